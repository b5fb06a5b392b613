# -----------------------------------------------------------------------------
# Makefile : floorplan check refuses a broken lane
# -----------------------------------------------------------------------------
# The check must exit non-zero and name each planted miss.

ROOT := $(abspath ../../..)
HERE := tests/cases/bad_floorplan
LOGS := build/bad_floorplan

.PHONY: check
check:
	mkdir -p $(ROOT)/$(LOGS)
	cd $(ROOT) && ! python3 scripts/check_floorplan.py xtc_lane $(HERE)/floorplan.def $(HERE)/placed.def \
	  $(HERE)/settings.tcl > $(LOGS)/check.log 2>&1
	grep -q "^MISS  utilisation" $(ROOT)/$(LOGS)/check.log
	grep -q "^MISS  macro u_bank0.u_macro in DEF orientation E" $(ROOT)/$(LOGS)/check.log
	grep -q "^MISS  macro u_bank1.u_macro: 2 cells inside its keep-out" $(ROOT)/$(LOGS)/check.log
	grep -q "^MISS  1 lane pins off the south edge" $(ROOT)/$(LOGS)/check.log
	grep -q "^MISS  1 scan chains of 2" $(ROOT)/$(LOGS)/check.log
	grep -q "^MISS  signal_layers Metal1-Metal6" $(ROOT)/$(LOGS)/check.log
	cd $(ROOT) && ! python3 scripts/check_floorplan.py xtc_lane $(HERE)/floorplan.def $(HERE)/absent.def \
	  > $(LOGS)/absent.log 2>&1
	grep -q "^MISS  missing input" $(ROOT)/$(LOGS)/absent.log
	@echo "bad_floorplan: the floorplan check refused the broken lane"
