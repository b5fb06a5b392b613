# -----------------------------------------------------------------------------
# Makefile : spare report refuses a lane with one region bare
# -----------------------------------------------------------------------------
# The report must pass on the lane's own DEF and fail on a copy without the
# clusters of region 0, the band between the banks, naming the far cell.

ROOT := $(abspath ../../..)
DEF  ?= $(ROOT)/build/xtc_lane/2_place.def
WORK ?= $(ROOT)/build/bad_spares

.PHONY: check
check:
	mkdir -p $(WORK)
	cd $(ROOT) && python3 scripts/spare_report.py $(DEF) > $(WORK)/good.log 2>&1
	sed -E '/^COMPONENTS/,/^END COMPONENTS/{/^ *- spare_0_[0-9]+_[0-9]+_/d}' $(DEF) > $(WORK)/bare.def
	cd $(ROOT) && ! python3 scripts/spare_report.py $(WORK)/bare.def > $(WORK)/bare.log 2>&1
	cat $(WORK)/bare.log
	grep -q "^MISS  farthest logic cell .* from full cluster 1_" $(WORK)/bare.log
	grep -q "SPARES FAIL" $(WORK)/bare.log
	cd $(ROOT) && ! python3 scripts/spare_report.py $(WORK)/absent.def > $(WORK)/absent.log 2>&1
	grep -q "^MISS  missing input" $(WORK)/absent.log
	@echo "bad_spares: the spare report refused the lane without its band's clusters"
