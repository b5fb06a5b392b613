# -----------------------------------------------------------------------------
# Makefile : flat timing scripts refuse broken inputs
# -----------------------------------------------------------------------------
# Each script must exit non-zero and print its own FAIL line. TIMER is the
# router's timer, and the root Makefile passes the flow's binary.

TIMER  ?= sta
ROOT   := $(abspath ../../..)
HERE   := tests/cases/bad_timing_inputs
LOGS   := build/bad_timing_inputs
BROKEN := XTC_TOP_NETLIST=$(HERE)/top_final.v XTC_LANE_NETLIST=$(HERE)/lane_final.v \
          XTC_TOP_PARASITICS=$(HERE)/parasitics XTC_LANE_PARASITICS=$(HERE)/parasitics
ABSENT := XTC_TOP_PARASITICS=$(HERE)/absent XTC_LANE_PARASITICS=$(HERE)/absent

.PHONY: check
check:
	mkdir -p $(ROOT)/$(LOGS)
	cd $(ROOT) && ! $(BROKEN) $(TIMER) -no_init -exit scripts/flat_timing.tcl > $(LOGS)/flat.log 2>&1
	grep -q "^FLAT FAIL .*netlists" $(ROOT)/$(LOGS)/flat.log
	cd $(ROOT) && ! $(BROKEN) $(TIMER) -no_init -exit scripts/clock_report.tcl > $(LOGS)/clock.log 2>&1
	grep -q "^CLOCK FAIL .*netlists" $(ROOT)/$(LOGS)/clock.log
	cd $(ROOT) && ! $(ABSENT) $(TIMER) -no_init -exit scripts/flat_timing.tcl > $(LOGS)/absent.log 2>&1
	grep -q "^FLAT FAIL .*missing" $(ROOT)/$(LOGS)/absent.log
	cd $(ROOT) && ! python3 scripts/hold_buffer_area.py --top $(HERE)/top_final.v --lane $(HERE)/lane_final.v > $(LOGS)/hold.log 2>&1
	grep -q "^HOLD FAIL" $(ROOT)/$(LOGS)/hold.log
	@echo "bad_timing_inputs: every script refused the broken inputs"
