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

# =============================================================================
# Base check
# =============================================================================

# The ECO is frozen against the rebuilt release 2.0, so that rebuild must be
# run 019's layout before any ECO stage runs.
$(ECO3)/base.ok: $(RELEASE2_LAYOUTS) $(RELEASE2_DEF_SUMS) $(RELEASE2_GDS_SUMS) scripts/gds_sum.py
	@mkdir -p $(@D)
	grep -v '^#' $(RELEASE2_DEF_SUMS) | sha256sum --check --strict -
	$(PYTHON) scripts/gds_sum.py --check $(RELEASE2_GDS_SUMS)
	touch $@

# =============================================================================
# Netlist change
# =============================================================================

# Settings and views that every ECO stage reads
ECO3_SCRIPTS := flow/setup.tcl flow/xtc_top.tcl $(SDC_xtc_top) constraints/xtc_top.common.sdc \
  $(VIEWS_xtc_top) tools/tools.mk tools/eco.mk

$(ECO3_TOP)/keys/6_1_netlist.key: $(TOP)/5_final.odb $(ECO3)/base.ok FORCE
	@mkdir -p $(@D)
	@$(KEY) $@ $< flow/eco3.tcl $(ECO3_SCRIPTS)

$(ECO3_TOP)/6_1_netlist.odb: export ECO_DIR := $(ECO3_TOP)
$(ECO3_TOP)/6_1_netlist.odb: $(ECO3_TOP)/keys/6_1_netlist.key
	$(call layout_at,xtc_top,$(ECO3_TOP),flow/eco3.tcl,$(TOP)/5_final.odb,$@,$(ECO3_TOP)/6_1_netlist.def)

$(ECO3_TOP)/6_1_netlist.def $(ECO3_TOP)/6_1_netlist.v $(ECO3_TOP)/changed_nets.txt: $(ECO3_TOP)/6_1_netlist.odb

# The changed netlist is proven equal to the patched RTL before routing.
$(ECO3_TOP)/equiv.ok: $(ECO3_TOP)/6_1_netlist.v $(ECO3_TOP)/synth.v
	tools/equivalence_top.sh $< $(ECO3_TOP)/rtl.f $(ECO3_TOP)/equiv
	touch $@

# The same proof must refuse the flag ORed in after the read qualifier,
# which loads it on a STATUS write.
ECO3_TRIAL := $(ECO3)/unqualified

$(ECO3_TRIAL)/6_1_unqualified.v: export ECO_DIR := $(ECO3_TRIAL)
$(ECO3_TRIAL)/6_1_unqualified.v: export ECO3_READ_TERM := unqualified
$(ECO3_TRIAL)/6_1_unqualified.v: $(ECO3_TOP)/keys/6_1_netlist.key
	$(call layout_at,xtc_top,$(ECO3_TRIAL),flow/eco3.tcl,$(TOP)/5_final.odb,$(ECO3_TRIAL)/unused.odb)

$(ECO3_TRIAL)/refused.ok: $(ECO3_TRIAL)/6_1_unqualified.v $(ECO3_TOP)/synth.v
	! tools/equivalence_top.sh $< $(ECO3_TOP)/rtl.f $(ECO3_TRIAL)/equiv
	touch $@

.PHONY: eco3-netlist eco3-equivalence
eco3-netlist: $(ECO3_TOP)/6_1_netlist.odb
eco3-equivalence: $(ECO3_TOP)/equiv.ok $(ECO3_TRIAL)/refused.ok

# =============================================================================
# Routing of the changed nets
# =============================================================================

# A scratch session from the patched DEF holds every other wire as fixed
# shapes and routes the changed nets alone. Their wiring is then spliced into
# the patched DEF, and the result is compared with release 2.0's final DEF:
# only the changed nets may differ.
$(ECO3_TOP)/keys/6_2_route.key: $(ECO3_TOP)/6_1_netlist.def $(ECO3_TOP)/equiv.ok FORCE
	@$(KEY) $@ $< $(ECO3_TOP)/changed_nets.txt flow/eco_route.tcl tools/eco_route_hooks.tcl scripts/splice_nets.py $(ECO3_SCRIPTS)

$(ECO3_TOP)/6_2_route.def: export ECO_DEF := $(ECO3_TOP)/6_1_netlist.def
$(ECO3_TOP)/6_2_route.def: export ECO_NETS := $(ECO3_TOP)/changed_nets.txt
$(ECO3_TOP)/6_2_route.def: export ECO_ROUTE_HOOKS := tools/eco_route_hooks.tcl
$(ECO3_TOP)/6_2_route.def: $(ECO3_TOP)/keys/6_2_route.key
	$(call layout_at,xtc_top,$(ECO3_TOP),flow/eco_route.tcl,,$(ECO3_TOP)/6_2_scratch.odb,$(ECO3_TOP)/6_2_scratch.def)
	$(PYTHON) scripts/splice_nets.py $(ECO3_TOP)/6_1_netlist.def $(ECO3_TOP)/6_2_scratch.def \
	  $(ECO3_TOP)/changed_nets.txt --base $(TOP)/final.def -o $@

# =============================================================================
# Final views
# =============================================================================

$(ECO3_TOP)/keys/6_final.key: $(ECO3_TOP)/6_2_route.def FORCE
	@$(KEY) $@ $< flow/eco3_finish.tcl flow/corners.tcl flow/report.tcl $(ECO3_SCRIPTS)

$(ECO3_TOP)/6_final.odb: export INPUT_DEF := $(ECO3_TOP)/6_2_route.def
$(ECO3_TOP)/6_final.odb: $(ECO3_TOP)/keys/6_final.key
	$(call layout_at,xtc_top,$(ECO3_TOP),flow/eco3_finish.tcl,,$@,$(ECO3_TOP)/final.def)

$(ECO3_TOP)/final.def $(ECO3_TOP)/final.v $(ECO3_TOP)/final.spef: $(ECO3_TOP)/6_final.odb

$(ECO3_TOP)/final.gds: $(ECO3_TOP)/final.def $(LANE)/final.gds scripts/merge_gds.py
	klayout -zz -r scripts/merge_gds.py -rd input_def=$< -rd output_gds=$@ \
	  -rd macros="$(TOP_MACRO_GDS)" -rd lefs="$(abspath $(LANE_VIEWS)/xtc_lane.lef)" \
	  > $(ECO3_TOP)/logs/gds.log 2>&1 || { tail -20 $(ECO3_TOP)/logs/gds.log; rm -f $@; exit 1; }

runs/xtc_top_eco3.png: $(ECO3_TOP)/final.def scripts/layout_image.tcl
	DEF=$< IMAGE=$@ LEFS="$(TOP_MACRO_LEFS)" QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/layout_image.tcl \
	  > $(ECO3_TOP)/logs/image.log 2>&1 || { tail -20 $(ECO3_TOP)/logs/image.log; exit 1; }

.PHONY: eco3 signoff-eco3
eco3: $(ECO3)/design.json $(ECO3_TOP)/synth.v $(ECO3_TOP)/final.gds $(ECO3_TOP)/final.v runs/xtc_top_eco3.png

# The ECO's levels check reads the lane's own sign-off report of this build.
signoff-eco3: eco3
	$(call signoff_run,signoff/xtc_top_eco3.toml,$(SIGNOFF_FLAGS),$(BUILD)/signoff/xtc_top_eco3)
