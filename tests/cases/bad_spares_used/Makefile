# -----------------------------------------------------------------------------
# Makefile : spare report of a changed layout refuses lost spares
# -----------------------------------------------------------------------------
# On the ECO top the report lists the spares in use and passes. A copy that
# lost an unused spare of a used cluster, and a copy without its NETS
# section, must both fail and say why.

ROOT := $(abspath ../../..)
DEF  ?= $(ROOT)/build/eco3/xtc_top/final.def
WORK ?= $(ROOT)/build/bad_spares_used

.PHONY: check
check:
	mkdir -p $(WORK)
	cd $(ROOT) && python3 scripts/spare_report.py --used $(DEF) > $(WORK)/good.log 2>&1
	grep -q "^used [1-9][0-9]* spares" $(WORK)/good.log
	grep -q "^spare_0_1_1_flop_0 " $(WORK)/good.log
	sed -E '/^COMPONENTS/,/^END COMPONENTS/{/^ *- spare_0_1_1_nand2_0 /d}' $(DEF) > $(WORK)/lost.def
	cd $(ROOT) && ! python3 scripts/spare_report.py --used $(WORK)/lost.def > $(WORK)/lost.log 2>&1
	cat $(WORK)/lost.log | grep "MISS"
	grep -q "^MISS  cluster 0_1_1 lacks nand2" $(WORK)/lost.log
	sed -e '/^NETS /,/^END NETS/d' $(DEF) > $(WORK)/no_nets.def
	cd $(ROOT) && ! python3 scripts/spare_report.py --used $(WORK)/no_nets.def > $(WORK)/no_nets.log 2>&1
	grep -q "^MISS  no NETS section" $(WORK)/no_nets.log
	@echo "bad_spares_used: the spare report refused the lost spare and the missing nets"
