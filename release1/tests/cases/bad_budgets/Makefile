# -----------------------------------------------------------------------------
# Makefile : budget check refuses an impossible budget
# -----------------------------------------------------------------------------
# The check must exit non-zero and print its own FAIL line. TIMER is the
# router's timer, and the root Makefile passes the flow's binary.

TIMER  ?= sta
ROOT   := $(abspath ../../..)
HERE   := tests/cases/bad_budgets
LOGS   := build/bad_budgets
SLOW   := XTC_BUDGET_CORNERS=slow_1p08V_125C

.PHONY: check
check:
	mkdir -p $(ROOT)/$(LOGS)
	cd $(ROOT) && ! $(SLOW) XTC_BUDGETS=$(HERE)/impossible.tcl $(TIMER) -no_init -exit scripts/check_budgets.tcl \
	  > $(LOGS)/impossible.log 2>&1
	test `grep -c "^BUDGET ROW u_lane[0-3] *input_max .* miss " $(ROOT)/$(LOGS)/impossible.log` -eq 4
	grep -q "^BUDGET FAIL .*misses" $(ROOT)/$(LOGS)/impossible.log
	cd $(ROOT) && ! $(SLOW) XTC_BUDGETS=$(HERE)/absent.tcl $(TIMER) -no_init -exit scripts/check_budgets.tcl \
	  > $(LOGS)/absent.log 2>&1
	grep -q "^BUDGET FAIL budgets $(HERE)/absent.tcl" $(ROOT)/$(LOGS)/absent.log
	@echo "bad_budgets: the budget check refused the impossible budget"
