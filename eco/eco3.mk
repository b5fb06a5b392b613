# -----------------------------------------------------------------------------
# eco3.mk : ECO 3, metal-only drop flag on release 2.0's top
# -----------------------------------------------------------------------------

# Release 2.0 builds as above. The change is eco/eco3.patch, applied to a
# copy of these sources, and layout stages that start from the released
# routed top with its lanes as released. Nothing here enters a key of
# release 2.0's stages.
ECO3       := $(BUILD)/eco3
ECO3_SRC   := $(ECO3)/src
ECO3_TOP   := $(ECO3)/xtc_top
ECO3_TREE  := $(shell find rtl tb model tests/cases scripts doc design.json designs -type f -not -path '*/__pycache__/*' | sort)
ECO3_INPUT := $(filter rtl/% tb/% model/% tests/cases/% doc/% scripts/design_json.py design.json,$(ECO3_TREE))

.PHONY: eco3-src eco3-synth

# =============================================================================
# Patched copy
# =============================================================================

$(ECO3)/keys/src.key: FORCE
	@mkdir -p $(@D)
	@$(KEY) $@ eco/eco3.patch scripts/eco_design_json.py $(ECO3_INPUT)

$(ECO3)/design.json: $(ECO3)/keys/src.key
	rm -rf $(ECO3_SRC) && mkdir -p $(ECO3_SRC)
	tar -cf - $(ECO3_TREE) | tar -xf - -C $(ECO3_SRC)
	patch -s -p1 -d $(ECO3_SRC) < eco/eco3.patch
	$(PYTHON) scripts/eco_design_json.py $(ECO3_SRC) > $@ || { rm -f $@; exit 1; }

eco3-src: $(ECO3)/design.json

# =============================================================================
# Synthesis of the patched RTL
# =============================================================================

RTL_eco3 = $(patsubst %,$(ECO3_SRC)/%,$(RTL_xtc_top))

$(ECO3_TOP)/keys/synth.key: $(ECO3)/design.json $(VIEWS_xtc_top) FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(RTL_eco3) > $(ECO3_TOP)/rtl.f
	@$(KEY) $@ $(RTL_eco3) $(SDC_xtc_top) constraints/xtc_top.common.sdc $(VIEWS_xtc_top) tools/synth.tcl tools/tools.mk

$(ECO3_TOP)/synth.v: $(ECO3_TOP)/keys/synth.key
	$(call synthesize,xtc_top,$(ECO3_TOP),$(ECO3_TOP)/rtl.f,$(SDC_xtc_top),$(BLACKBOXES_xtc_top),$(filter %_slow.lib,$(VIEWS_xtc_top)))

eco3-synth: $(ECO3_TOP)/synth.v
