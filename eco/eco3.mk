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

# The changed netlist is proven equal to the patched RTL's synthesis before
# routing, register by register, so that the next state of the read data
# register is compared too.
$(ECO3_TOP)/equiv.ok: $(ECO3_TOP)/6_1_netlist.v $(ECO3_TOP)/synth.v $(LANE)/final.v
	tools/equivalence_eco.sh $< $(ECO3_TOP)/synth.v $(ECO3_TOP)/register_map.txt $(LANE)/final.v $(ECO3_TOP)/equiv
	touch $@

# The same proof must find a difference, not merely fail to answer, in the
# netlist with the flag ORed in after the read qualifier, which loads it on
# a STATUS write.
ECO3_TRIAL := $(ECO3)/unqualified

$(ECO3_TRIAL)/6_1_unqualified.v: export ECO_DIR := $(ECO3_TRIAL)
$(ECO3_TRIAL)/6_1_unqualified.v: export ECO3_READ_TERM := unqualified
$(ECO3_TRIAL)/6_1_unqualified.v: $(ECO3_TOP)/keys/6_1_netlist.key
	$(call layout_at,xtc_top,$(ECO3_TRIAL),flow/eco3.tcl,$(TOP)/5_final.odb,$(ECO3_TRIAL)/unused.odb)

$(ECO3_TRIAL)/refused.ok: $(ECO3_TRIAL)/6_1_unqualified.v $(ECO3_TOP)/synth.v $(LANE)/final.v
	status=0; tools/equivalence_eco.sh $< $(ECO3_TOP)/synth.v $(ECO3_TRIAL)/register_map.txt $(LANE)/final.v \
	  $(ECO3_TRIAL)/equiv || status=$$?; \
	if [ $$status -ne 1 ]; then echo "eco3: the unqualified read term was not refused (exit $$status)" >&2; exit 1; fi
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

# =============================================================================
# Hand-off
# =============================================================================

# The release's views of the top, written from the ECO's final database and
# its own sign-off parasitics. Release 2.0's lane views are copied beside
# them, so that the flat checks read one set.
HANDOFF_ECO3     := $(BUILD)/handoff_eco3
HANDOFF_ECO3_RUN ?= 021
ECO3_SIGNOFF     ?= $(BUILD)/signoff/xtc_top_eco3
ECO3_SESSIONS    := $(HANDOFF_ECO3)/sessions/xtc_top

HANDOFF_ECO3_VIEWS := $(addprefix $(HANDOFF_ECO3)/xtc_lane/,$(call handoff_files,xtc_lane)) \
  $(addprefix $(HANDOFF_ECO3)/xtc_top/,$(call handoff_files,xtc_top))

$(foreach file,$(call handoff_files,xtc_lane),\
  $(eval $(call handoff_copy,$(HANDOFF_ECO3)/xtc_lane/$(file),$(HANDOFF)/xtc_lane/$(file))))

$(eval $(call handoff_copy,$(HANDOFF_ECO3)/xtc_top/xtc_top.gds,$(ECO3_TOP)/final.gds))
$(eval $(call handoff_copy,$(HANDOFF_ECO3)/xtc_top/xtc_top.v,$(ECO3_TOP)/final.v))
$(foreach corner,$(LANE_VIEW_CORNERS),\
  $(eval $(call handoff_copy,$(HANDOFF_ECO3)/xtc_top/xtc_top_$(corner).spef,$(ECO3_SIGNOFF)/parasitics/$(SPEF_CORNER_$(corner)).spef)))

$(HANDOFF_ECO3)/xtc_top/xtc_top_pin_order.csv: $(ECO3_TOP)/final.def scripts/pin_order.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/pin_order.py $< > $@ || { rm -f $@; exit 1; }

# Timing views and abstract, one session each as in release 2.0's hand-off
$(HANDOFF_ECO3)/keys/xtc_top.key: $(ECO3_TOP)/6_final.odb $(HANDOFF_BLOCKS_xtc_top) FORCE
	@mkdir -p $(@D)
	@$(KEY) $@ $< flow/handoff.tcl flow/report.tcl flow/xtc_top.tcl $(foreach mode,$(HANDOFF_MODES),constraints/xtc_top.$(mode).sdc) \
	  constraints/xtc_top.common.sdc $(HANDOFF_BLOCKS_xtc_top)

# $(call handoff_eco3_session,view file,view,corner,constraints,session)
define handoff_eco3_session
$(HANDOFF_ECO3)/xtc_top/$(1): export HANDOFF_VIEW := $(2)
$(HANDOFF_ECO3)/xtc_top/$(1): export HANDOFF_FILE := $(HANDOFF_ECO3)/xtc_top/$(1)
$(HANDOFF_ECO3)/xtc_top/$(1): export HANDOFF_CORNER := $(3)
$(HANDOFF_ECO3)/xtc_top/$(1): export HANDOFF_CONSTRAINTS := $(4)
$(HANDOFF_ECO3)/xtc_top/$(1): export LANE_VIEWS := $(LANE)
$(HANDOFF_ECO3)/xtc_top/$(1): $(HANDOFF_ECO3)/keys/xtc_top.key
	@mkdir -p $$(@D)
	( $$(call layout_at,xtc_top,$(ECO3_SESSIONS),flow/handoff.tcl,$(ECO3_TOP)/6_final.odb,$(ECO3_SESSIONS)/handoff_$(5).odb) ) \
	  || { rm -f $$@; exit 1; }
endef

$(foreach mode,$(HANDOFF_MODES),\
  $(eval $(call handoff_eco3_session,xtc_top.$(mode).sdc,sdc,slow,constraints/xtc_top.$(mode).sdc,$(mode))))
$(eval $(call handoff_eco3_session,xtc_top.lef,lef,slow,$(SDC_xtc_top),abstract))
$(foreach corner,$(LANE_VIEW_CORNERS),\
  $(eval $(call handoff_eco3_session,xtc_top_$(corner).lib,lib,$(corner),$(SDC_xtc_top),$(corner))))

.PHONY: handoff-eco3
handoff-eco3: $(HANDOFF_ECO3_VIEWS) scripts/handoff_manifest.py
	$(PYTHON) scripts/handoff_manifest.py --run $(HANDOFF_ECO3_RUN) --out $(HANDOFF_ECO3)/manifest.txt \
	  --database xtc_lane=$(LANE)/5_final.odb --database xtc_top=$(ECO3_TOP)/6_final.odb \
	  --released xtc_lane=$(HANDOFF_RUN) $(HANDOFF_ECO3_VIEWS)

# =============================================================================
# Own checks
# =============================================================================

.PHONY: own-checks-eco3 flat-timing-eco3 clock-report-eco3 budgets-eco3 views-check-eco3 hold-area-eco3 \
        floorplan-checks-eco3 xsim-eco3 counter-saturation-eco3 scan-sim-eco3 scan-capture-eco3 \
        strap-check-eco3 spare-report-eco3 pin-compare-eco3 eco3-check-faults

own-checks-eco3: eco3-equivalence flat-timing-eco3 clock-report-eco3 budgets-eco3 views-check-eco3 hold-area-eco3 \
  floorplan-checks-eco3 xsim-eco3 counter-saturation-eco3 scan-sim-eco3 scan-capture-eco3 strap-check-eco3 \
  spare-report-eco3 pin-compare-eco3

# Flat checks on the ECO's hand-off set, with release 2.0's lanes
flat-timing-eco3 clock-report-eco3 budgets-eco3: signoff-lane signoff-eco3 handoff-eco3
flat-timing-eco3:
	XTC_HANDOFF=$(HANDOFF_ECO3) $(TIMER) -no_init -exit scripts/flat_timing.tcl
clock-report-eco3:
	XTC_HANDOFF=$(HANDOFF_ECO3) XTC_CLOCK_REPORT=$(BUILD)/clock_report_eco3 $(TIMER) -no_init -exit scripts/clock_report.tcl
budgets-eco3:
	XTC_HANDOFF=$(HANDOFF_ECO3) $(TIMER) -no_init -exit scripts/check_budgets.tcl

views-check-eco3: handoff-eco3
	$(PYTHON) scripts/check_views.py $(HANDOFF_ECO3) --timer $(TIMER) --work $(BUILD)/views_check_eco3

hold-area-eco3: $(LANE)/final.v $(ECO3_TOP)/final.v
	$(PYTHON) scripts/hold_buffer_area.py --top $(ECO3_TOP)/final.v --lane $(LANE)/final.v

# The outline is read from release 2.0's floorplan, the rest from the ECO's
# final layout.
floorplan-checks-eco3: $(TOP)/1_floorplan.def $(ECO3_TOP)/final.def
	$(PYTHON) scripts/check_floorplan.py xtc_top $(TOP)/1_floorplan.def $(ECO3_TOP)/final.def

# Four-state runs of the patched copy's bench and RTL
xsim-eco3: $(ECO3)/design.json
	$(PYTHON) scripts/xsim.py --simulator "$(XSIM_SIMULATOR)" --out $(BUILD)/xsim_eco3 --design $(ECO3)/design.json

# The patched register file's counters through saturation
COUNTERS_ECO3 = $(ECO3_SRC)/tb/unit/xtc_counters_tb.sv $(ECO3_SRC)/rtl/top/xtc_regs.sv \
  $(ECO3_SRC)/rtl/top/xtc_version_straps.sv $(ECO3_SRC)/rtl/common/xtc_clock_gate.sv

counter-saturation-eco3: $(ECO3)/design.json
	$(call unit_bench,xtc_counters_tb,$(COUNTERS_ECO3),$(BUILD)/counter_saturation_eco3/run.log)

# Shift and capture through the final netlist, whose chains must be release
# 2.0's: the flag flip-flop keeps its place in its chain.
scan-sim-eco3: $(LANE)/2_2_chains.odb $(TOP)/2_2_chains.odb $(LANE)/final.v $(ECO3_TOP)/final.v
	$(PYTHON) scripts/scan_shift.py --simulator "$(SCAN_SIMULATOR)" --level xtc_top --stage final \
	  --netlist $(ECO3_TOP)/final.v --out $(BUILD)/scan_shift/xtc_top_eco3

scan-capture-eco3: $(SCAN_CAPTURE_INPUTS) $(ECO3_TOP)/final.v
	$(PYTHON) scripts/scan_capture.py --simulator "$(SCAN_SIMULATOR)" --netlist $(ECO3_TOP)/final.v \
	  --lane-netlist $(LANE)/final.v --chains $(TOP)/scan_chains.rpt --lane-chains $(LANE)/scan_chains.rpt \
	  --out $(BUILD)/scan_capture/xtc_top_eco3

strap-check-eco3: $(ECO3_TOP)/final.v
	$(STRAP_CHECK) $< --version 0x04

spare-report-eco3: $(ECO3_TOP)/final.def
	$(SPARE_REPORT) --used $<

# Outline, pins and pin order of the ECO's hand-off views against release
# 2.0's own hand-off set
pin-compare-eco3: handoff handoff-eco3
	$(PYTHON) scripts/compare_pins.py $(PIN_LEVELS) --write $(BUILD)/pins_release_2_0.txt
	$(PYTHON) scripts/compare_pins.py \
	  $(foreach level,$(HANDOFF_LEVELS),--level $(level) $(HANDOFF_ECO3)/$(level)/$(level).lef $(HANDOFF_ECO3)/$(level)/$(level)_pin_order.csv) \
	  --reference $(BUILD)/pins_release_2_0.txt

# The routing stage must refuse a list that names a clock net: a leaf of the
# core clock tree is added to the changed nets.
ECO3_CLOCK_TRIAL := $(ECO3)/clock_trial

.PHONY: eco3-route-clock-bad
eco3-route-clock-bad: export ECO_DEF := $(ECO3_TOP)/6_1_netlist.def
eco3-route-clock-bad: export ECO_NETS := $(ECO3_CLOCK_TRIAL)/nets.txt
eco3-route-clock-bad: export ECO_ROUTE_HOOKS := tools/eco_route_hooks.tcl
eco3-route-clock-bad: $(ECO3_TOP)/6_1_netlist.def
	rm -rf $(ECO3_CLOCK_TRIAL) && mkdir -p $(ECO3_CLOCK_TRIAL)
	clock_net=$$(grep -o -m 1 "clknet_leaf_[0-9]*_core_clk" $(ECO3_TOP)/6_1_netlist.v | head -1); \
	  test -n "$$clock_net" && { cat $(ECO3_TOP)/changed_nets.txt; echo "$$clock_net"; } > $(ECO3_CLOCK_TRIAL)/nets.txt
	if ( $(call layout_at,xtc_top,$(ECO3_CLOCK_TRIAL),flow/eco_route.tcl,,$(ECO3_CLOCK_TRIAL)/unused.odb,$(ECO3_CLOCK_TRIAL)/unused.def) ) \
	  > $(ECO3_CLOCK_TRIAL)/run.txt 2>&1; then echo "eco3: a clock net was routed" >&2; exit 1; fi
	grep "eco_route: FAIL .*: clock net" $(ECO3_CLOCK_TRIAL)/logs/unused.log

# Each of ECO 3's own checks must refuse a bad input.
eco3-check-faults: $(ECO3_TRIAL)/refused.ok eco3-route-clock-bad
	$(MAKE) -C tests/cases/bad_splice check WORK=$(abspath $(BUILD)/bad_splice)
	$(MAKE) -C tests/cases/bad_spares_used DEF=$(abspath $(ECO3_TOP)/final.def) WORK=$(abspath $(BUILD)/bad_spares_used)

# =============================================================================
# Continuous integration
# =============================================================================

# Lock, design and bench of the patched copy, and the splice's refusals.
# None needs a layout.
CI_ECO3_CHECKS := --only lock,design,bench

.PHONY: ci-eco3
ci-eco3: $(ECO3)/design.json
	$(call signoff_run,signoff/xtc_top_eco3.toml,$(CI_ECO3_CHECKS),$(CI_SIGNOFF)/ci_eco3)
	$(MAKE) -C tests/cases/bad_splice check WORK=$(abspath $(BUILD)/bad_splice)
