# -----------------------------------------------------------------------------
# Makefile : Crewel-XTC implementation flow
# -----------------------------------------------------------------------------

SHELL     := /bin/bash
BUILD     := build
PDK_ROOT  ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
PYTHON    ?= python3
KEY       := $(PYTHON) scripts/stage_key.py

export PDK_ROOT

include tools/tools.mk
include tools/unit.mk

# =============================================================================
# Sources and constraints
# =============================================================================

RTL_COMMON := $(sort $(wildcard rtl/common/*.sv))
RTL_xtc_lane := $(RTL_COMMON) $(sort $(wildcard rtl/lane/*.sv))
RTL_xtc_top  := $(RTL_COMMON) $(sort $(wildcard rtl/lane/*.sv)) $(sort $(wildcard rtl/top/*.sv))

SDC_xtc_lane ?= constraints/xtc_lane.func.sdc
SDC_xtc_top  ?= constraints/xtc_top.func.sdc

BLACKBOXES_xtc_lane :=
BLACKBOXES_xtc_top  := xtc_lane

# The top reads the routed lane's views, one Liberty file a corner. Views of
# an earlier lane stage can stand in by LANE_VIEWS=FOLDER.
LANE_VIEWS  ?= $(BUILD)/xtc_lane
export LANE_VIEWS
VIEWS_xtc_lane :=
VIEWS_xtc_top  := $(LANE_VIEWS)/xtc_lane_slow.lib $(LANE_VIEWS)/xtc_lane_fast.lib $(LANE_VIEWS)/xtc_lane.lef

# =============================================================================
# Stages
# =============================================================================

# name                 script               previous stage
STAGES := \
  1_1_outline          floorplan            synth \
  1_2_macros           macros               1_1_outline \
  1_3_pins             pins                 1_2_macros \
  1_4_scan             scan_swap            1_3_pins \
  1_floorplan          grid                 1_4_scan \
  2_1_global           place_global         1_floorplan \
  2_1_spares           spares               2_1_global \
  2_2_chains           scan_stitch          2_1_spares \
  2_place              place_detail         2_2_chains

# The top places its own logic in regions of the strip ahead of global
# placement.
STAGES_xtc_lane := $(STAGES)
STAGES_xtc_top  := \
  1_1_outline          floorplan            synth \
  1_2_macros           macros               1_1_outline \
  1_3_pins             pins                 1_2_macros \
  1_4_scan             scan_swap            1_3_pins \
  1_floorplan          grid                 1_4_scan \
  1_5_regions          regions_top          1_floorplan \
  2_1_global           place_global         1_5_regions \
  2_1_spares           spares               2_1_global \
  2_2_chains           scan_stitch          2_1_spares \
  2_place              place_detail         2_2_chains

# Stage outputs that other tools read as DEF.
DEF_STAGES := 1_floorplan 2_2_chains 2_place

.PHONY: all synth-lane place-lane synth-top place-top ci ci-release1 ci-function ci-flow ci-early early-defs \
        route-lane route-top gds-lane gds-top views-lane signoff-lane signoff-top signoff release-check own-checks flat-timing clock-report budgets views-check hold-area floorplan-checks own-check-faults pin-orders pin-compare pin-compare-bad exceptions-report handoff clean-lane clean-top FORCE

all: place-lane place-top

synth-lane: $(BUILD)/xtc_lane/synth.v
place-lane: $(BUILD)/xtc_lane/2_place.odb $(BUILD)/xtc_lane/2_place.def
synth-top:  $(BUILD)/xtc_top/synth.v
place-top:  $(BUILD)/xtc_top/2_place.odb $(BUILD)/xtc_top/2_place.def

early-defs: $(BUILD)/xtc_lane/2_place.def $(BUILD)/xtc_top/2_place.def

# =============================================================================
# Synthesis
# =============================================================================

define synth_rules
$(BUILD)/$(1)/keys/synth.key: $$(VIEWS_$(1)) FORCE
	@mkdir -p $$(@D)
	@printf '%s\n' $$(RTL_$(1)) > $(BUILD)/$(1)/rtl.f
	@$(KEY) $$@ $$(RTL_$(1)) $$(SDC_$(1)) $$(wildcard constraints/$(1).common.sdc) $$(VIEWS_$(1)) \
	  tools/synth.tcl tools/tools.mk

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/keys/synth.key
	$$(call synthesize,$(1),$(BUILD)/$(1),$(BUILD)/$(1)/rtl.f,$$(SDC_$(1)),$$(BLACKBOXES_$(1)),$$(filter %_slow.lib,$$(VIEWS_$(1))))
	$(PYTHON) scripts/cell_report.py $(BUILD)/$(1)/synth.v $(1) > $(BUILD)/$(1)/synth_cells.txt
	@cat $(BUILD)/$(1)/synth_cells.txt
endef

$(eval $(call synth_rules,xtc_lane))
$(eval $(call synth_rules,xtc_top))

# =============================================================================
# Layout
# =============================================================================

# The key of a stage holds its input database, its scripts and those that
# every stage may source, the level's settings and constraints, and the block
# views that it reads.
FLOW_SHARED := flow/setup.tcl flow/corners.tcl flow/report.tcl flow/checks.tcl flow/lane_budgets.tcl

define stage_rules
$(BUILD)/$(1)/keys/$(2).key: $(BUILD)/$(1)/$(4).$(if $(filter synth,$(4)),v,odb) $$(VIEWS_$(1)) FORCE
	@$(KEY) $$@ $$< flow/$(3).tcl $$(wildcard flow/$(3)_$(1).tcl) $(FLOW_SHARED) flow/$(1).tcl \
	  $$(SDC_$(1)) $$(wildcard constraints/$(1).common.sdc) $$(VIEWS_$(1)) tools/tools.mk

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/keys/$(2).key
	$$(call layout,$(1),flow/$(3).tcl,$(if $(filter synth,$(4)),,$(BUILD)/$(1)/$(4).odb),$$@,$(BUILD)/$(1)/$(2).def)

$(if $(filter $(2),$(DEF_STAGES)),$(BUILD)/$(1)/$(2).def: $(BUILD)/$(1)/$(2).odb)
endef

$(foreach level,xtc_lane xtc_top,$(foreach i,$(shell seq 1 3 $(words $(STAGES_$(level)))),\
  $(eval $(call stage_rules,$(level),$(word $(i),$(STAGES_$(level))),$(word $(shell expr $(i) + 1),$(STAGES_$(level))),$(word $(shell expr $(i) + 2),$(STAGES_$(level)))))))

# =============================================================================
# Lane views for the top
# =============================================================================

# Each corner's view is written in a session of its own, and the reset
# pin's checks and the abstract's symmetry are set by the script.
LANE_VIEW_CORNERS := slow typ fast

# $(call lane_view_key,key,database)
define lane_view_key
$(BUILD)/xtc_lane/keys/$(1).key: $(2) FORCE
	@$$(KEY) $$@ $$< flow/views.tcl flow/setup.tcl flow/report.tcl flow/xtc_lane.tcl $$(SDC_xtc_lane) constraints/xtc_lane.common.sdc
endef

# $(call lane_view_lib,folder,database,key,corner)
define lane_view_lib
$(1)/xtc_lane_$(4).lib: export VIEW_CORNER := $(4)
$(1)/xtc_lane_$(4).lib: export VIEW_LIB := $(1)/xtc_lane_$(4).lib
$(1)/xtc_lane_$(4).lib: $(BUILD)/xtc_lane/keys/$(3).key
	@mkdir -p $(1) $(BUILD)/xtc_lane/views
	$$(call layout,xtc_lane,flow/views.tcl,$(2),$(BUILD)/xtc_lane/views/$(3)_$(4).odb)
endef

# $(call lane_view_lef,folder,database,key)
define lane_view_lef
$(1)/xtc_lane.lef: export VIEW_LEF := $(1)/xtc_lane.lef
$(1)/xtc_lane.lef: $(BUILD)/xtc_lane/keys/$(3).key
	@mkdir -p $(1) $(BUILD)/xtc_lane/views
	$$(call layout,xtc_lane,flow/views.tcl,$(2),$(BUILD)/xtc_lane/views/$(3)_abstract.odb)
endef

# Written like the routed lane's views below, from the legal placement.
$(eval $(call lane_view_key,placed_views,$(BUILD)/xtc_lane/2_place.odb))
$(foreach corner,slow fast,$(eval $(call lane_view_lib,$(BUILD)/xtc_lane/placed_views,$(BUILD)/xtc_lane/2_place.odb,placed_views,$(corner))))
$(eval $(call lane_view_lef,$(BUILD)/xtc_lane/placed_views,$(BUILD)/xtc_lane/2_place.odb,placed_views))

# =============================================================================
# Continuous integration
# =============================================================================

# The lane goes through global placement and its scan chains, and that
# netlist is proven against the RTL. The floorplan check reads the legal
# placement, because global placement still lets cells overlap keep-outs.
ci-flow: $(BUILD)/xtc_lane/2_2_chains.def $(BUILD)/xtc_lane/2_place.def
	$(call equivalence,xtc_lane,$(BUILD)/xtc_lane/2_2_chains.v,$(BUILD)/xtc_lane/rtl.f)
	$(PYTHON) scripts/check_floorplan.py xtc_lane $(BUILD)/xtc_lane/1_floorplan.def $(BUILD)/xtc_lane/2_place.def
	$(MAKE) spare-report-placed

# Every landing: the top's bench, coverage, mutants and planted faults, both
# levels' design descriptions, the lane's flow through placement with its
# equivalence and floorplan check, the spares of both placed levels, the early
# constraint run of each level, and the quick checks of releases 1.0 to 1.2.
CI_SIGNOFF := $(BUILD)/signoff

# OPEN and PARTIAL verdicts exit 0, FAIL and ERROR stop make.
SIGNOFF_CORES ?= 8
signoff_run = signoff run $(1) $(2) -j $(SIGNOFF_CORES) --out $(3)
CI_TOP_CHECKS  := --only lock,design,bench,coverage,mutants,faults
CI_LANE_CHECKS := --only lock,design

ci: ci-function ci-flow ci-early ci-release1
	@echo "ci: 4 passed, 0 failed"

ci-function:
	$(call signoff_run,signoff/xtc_top_r3.toml,$(CI_TOP_CHECKS),$(CI_SIGNOFF)/ci_top)
	$(call signoff_run,signoff/xtc_lane_r2.toml,$(CI_LANE_CHECKS),$(CI_SIGNOFF)/ci_lane)

ci-early: $(BUILD)/xtc_lane/2_place.def $(BUILD)/xtc_top/synth.v views-lane
	$(call signoff_run,signoff/xtc_lane_r2.toml,--early $(BUILD)/xtc_lane/2_place.def,$(CI_SIGNOFF)/xtc_lane.early)
	$(call signoff_run,signoff/xtc_top_r3.toml,--early $(BUILD)/xtc_top/synth.v,$(CI_SIGNOFF)/xtc_top.early)

# =============================================================================
# Own simulation checks
# =============================================================================

.PHONY: xsim xsim-bad scan-sim scan-sim-cut

# Four-state runs of the top with the SRAMs unknown
xsim:
	$(PYTHON) scripts/xsim.py --simulator "$(XSIM_SIMULATOR)" --out $(BUILD)/xsim

# The four-state check must refuse a bench that drives fft_valid unknown.
xsim-bad:
	! $(PYTHON) scripts/xsim.py --simulator "$(XSIM_SIMULATOR)" --out $(BUILD)/xsim_bad \
	  --defines tests/cases/bad_xsim_input/defines.f first_cycles

# Scan shift through every chain of both levels' stitched netlists
scan-sim: $(BUILD)/xtc_lane/2_2_chains.odb $(BUILD)/xtc_top/2_2_chains.odb
	$(PYTHON) scripts/scan_shift.py --simulator "$(SCAN_SIMULATOR)" --build $(BUILD) --level xtc_lane
	$(PYTHON) scripts/scan_shift.py --simulator "$(SCAN_SIMULATOR)" --build $(BUILD) --level xtc_top

# The shift check must refuse a lane netlist with one chain link cut.
scan-sim-cut: $(BUILD)/xtc_lane/2_2_chains.odb
	! $(PYTHON) scripts/scan_shift.py --simulator "$(SCAN_SIMULATOR)" --build $(BUILD) --level xtc_lane --cut 1

# The register file's counters through saturation, which needs more skips
# than the top's bench can time out
.PHONY: counter-saturation

COUNTERS = tb/unit/xtc_counters_tb.sv rtl/top/xtc_regs.sv rtl/top/xtc_version_straps.sv rtl/common/xtc_clock_gate.sv

counter-saturation:
	$(call unit_bench,xtc_counters_tb,$(COUNTERS),$(BUILD)/counter_saturation/run.log)

# =============================================================================
# Later stages
# =============================================================================

# Release 3.0: every level from its sources to GDS and its sign-off, then the
# project's own checks across both levels. Releases 1.0 to 1.2 have targets of
# their own (release1/release1.mk). Run it as 'make -k signoff' so that every
# check reports even when an earlier one fails.
TIMER ?= sta

signoff: signoff-lane signoff-top own-checks

own-checks: flat-timing clock-report budgets views-check hold-area floorplan-checks xsim scan-sim scan-capture \
  counter-saturation strap-check strap-trial spare-report pin-compare exceptions-report lane-compare

release-check:
	$(MAKE) signoff-lane signoff-top SIGNOFF_FLAGS=--release

# The flat checks time the hand-off set: both routed netlists, sign-off's
# parasitics and the top's stand-alone constraints (scripts/flat_inputs.tcl).
flat-timing clock-report budgets: signoff-lane signoff-top handoff
flat-timing:
	$(TIMER) -no_init -exit scripts/flat_timing.tcl
clock-report:
	$(TIMER) -no_init -exit scripts/clock_report.tcl
budgets:
	$(TIMER) -no_init -exit scripts/check_budgets.tcl

# The hand-off views of each level agree on their pins, each timing view is of
# its own corner, and each reads back into the timer under a one-cell wrapper.
views-check: handoff
	$(PYTHON) scripts/check_views.py $(HANDOFF) --timer $(TIMER) --work $(BUILD)/views_check

hold-area: $(BUILD)/xtc_lane/final.v $(BUILD)/xtc_top/final.v
	$(PYTHON) scripts/hold_buffer_area.py --top $(BUILD)/xtc_top/final.v --lane $(BUILD)/xtc_lane/final.v

floorplan-checks: $(BUILD)/xtc_lane/2_place.def $(BUILD)/xtc_top/2_place.def
	$(PYTHON) scripts/check_floorplan.py xtc_lane $(BUILD)/xtc_lane/1_floorplan.def $(BUILD)/xtc_lane/2_place.def
	$(PYTHON) scripts/check_floorplan.py xtc_top $(BUILD)/xtc_top/1_floorplan.def $(BUILD)/xtc_top/2_place.def

# Signal pin order of each level for the hand-off, read from its final DEF
pin-orders: $(BUILD)/xtc_lane/pin_order.csv $(BUILD)/xtc_top/pin_order.csv

$(BUILD)/%/pin_order.csv: $(BUILD)/%/final.def scripts/pin_order.py
	$(PYTHON) scripts/pin_order.py $< > $@

# Outline, pins and pin order of both levels' hand-off views equal release
# 1.2's, read from its hand-off set by scripts/compare_pins.py --write.
PIN_REFERENCE := tests/cases/release_1_2_pins/pins.txt
PIN_LEVELS     = $(foreach level,$(HANDOFF_LEVELS),--level $(level) $(HANDOFF)/$(level)/$(level).lef $(HANDOFF)/$(level)/$(level)_pin_order.csv)

pin-compare: handoff
	$(PYTHON) scripts/compare_pins.py $(PIN_LEVELS) --reference $(PIN_REFERENCE)

# The comparison must refuse a pin order with one pin moved to another layer.
pin-compare-bad: handoff
	mkdir -p $(BUILD)/pin_compare_bad
	sed '2s/,Metal[0-9],/,Metal9,/' $(HANDOFF)/xtc_lane/xtc_lane_pin_order.csv > $(BUILD)/pin_compare_bad/xtc_lane_pin_order.csv
	! $(PYTHON) scripts/compare_pins.py --reference $(PIN_REFERENCE) \
	  --level xtc_lane $(HANDOFF)/xtc_lane/xtc_lane.lef $(BUILD)/pin_compare_bad/xtc_lane_pin_order.csv \
	  --level xtc_top $(HANDOFF)/xtc_top/xtc_top.lef $(HANDOFF)/xtc_top/xtc_top_pin_order.csv

# The top's excepted endpoints by exception and mode, from its sign-off
exceptions-report: signoff-top
	$(PYTHON) scripts/excepted_endpoints.py $(BUILD)/signoff/xtc_top

# Each own check must refuse a bad input.
own-check-faults: xsim-bad scan-sim-cut scan-capture-bad strap-check-bad spare-report-bad pin-compare-bad lane-compare-bad
	$(MAKE) -C tests/cases/bad_timing_inputs TIMER=$(TIMER)
	$(MAKE) -C tests/cases/bad_floorplan
	$(MAKE) -C tests/cases/bad_budgets TIMER=$(TIMER)
	$(MAKE) -C tests/cases/bad_views TIMER=$(TIMER)

# =============================================================================
# Spare cells
# =============================================================================

.PHONY: spare-report spare-report-placed spare-report-bad

SPARE_REPORT := $(PYTHON) scripts/spare_report.py

# Spares by type, their share, the clusters and the farthest logic cell of
# each level, on the routed layout and, in CI, on the legal placement.
spare-report: $(BUILD)/xtc_lane/final.def $(BUILD)/xtc_top/final.def
	$(SPARE_REPORT) $(BUILD)/xtc_lane/final.def
	$(SPARE_REPORT) $(BUILD)/xtc_top/final.def

spare-report-placed: $(BUILD)/xtc_lane/2_place.def $(BUILD)/xtc_top/2_place.def
	$(SPARE_REPORT) $(BUILD)/xtc_lane/2_place.def
	$(SPARE_REPORT) $(BUILD)/xtc_top/2_place.def

# The report must refuse a lane whose band between the banks lost its clusters.
spare-report-bad: $(BUILD)/xtc_lane/2_place.def
	$(MAKE) -C tests/cases/bad_spares DEF=$(abspath $(BUILD)/xtc_lane/2_place.def) WORK=$(abspath $(BUILD)/bad_spares)

# =============================================================================
# Version straps
# =============================================================================

.PHONY: strap-check strap-check-bad strap-trial

STRAP_CHECK   := $(PYTHON) scripts/check_straps.py
STRAP_VERSION := $(shell sed -n "s/.*VERSION = 8'h\([0-9A-Fa-f]*\);/0x\1/p" rtl/top/xtc_version_straps.sv)

# Each version bit of the final top netlist is read from its own strap, with
# the tie cell of the other value beside it, and the straps give the RTL's
# version.
strap-check: $(BUILD)/xtc_top/final.v
	$(STRAP_CHECK) $< --version $(STRAP_VERSION)

# The check must refuse a copy with bit 0 read from a constant.
strap-check-bad: $(BUILD)/xtc_top/final.v
	$(MAKE) -C tests/cases/bad_straps NETLIST=$(abspath $<) WORK=$(abspath $(BUILD)/bad_straps)

# A metal-only change of the version to 0x06 on a copy of the final top
# netlist: bit 0 moves to the tie-low cell beside its strap, bit 1 to the
# tie-high cell beside its strap. The copy must give 0x06 and be equal to a
# copy of the RTL with that version, the lanes as black boxes.
STRAP_TRIAL := $(BUILD)/strap_trial

strap-trial: $(BUILD)/xtc_top/final.v
	rm -rf $(STRAP_TRIAL) && mkdir -p $(STRAP_TRIAL)/rtl
	cp $(RTL_xtc_top) $(STRAP_TRIAL)/rtl/
	sed -i "s/VERSION = 8'h05;/VERSION = 8'h06;/" $(STRAP_TRIAL)/rtl/xtc_version_straps.sv
	grep -q "VERSION = 8'h06;" $(STRAP_TRIAL)/rtl/xtc_version_straps.sv
	ls $(abspath $(STRAP_TRIAL))/rtl/*.sv > $(STRAP_TRIAL)/rtl.f
	sed -e '/strap\[[01]\]\.tie\.u_cell /s/(\.L_\(HI\|LO\)(.*));/();/' \
	    -e '/strap\[0\]\.tie\.u_other /s/();/(.L_LO(\\u_regs.version[0] ));/' \
	    -e '/strap\[1\]\.tie\.u_other /s/();/(.L_HI(\\u_regs.version[1] ));/' \
	    $< > $(STRAP_TRIAL)/final_0x06.v
	$(STRAP_CHECK) $(STRAP_TRIAL)/final_0x06.v --version 0x06
	tools/equivalence_top.sh $(STRAP_TRIAL)/final_0x06.v $(STRAP_TRIAL)/rtl.f $(STRAP_TRIAL)/equiv

# =============================================================================
# Clock tree, routing and finish
# =============================================================================

# name                 script               previous stage
ROUTE_STAGES := \
  3_1_tree             cts                  2_place \
  3_cts                repair               3_1_tree \
  4_1_global           route_global         3_cts \
  4_route              route_detail         4_1_global \
  4_2_eco              eco                  4_route \
  5_final              finish               4_2_eco

ROUTE_SCRIPTS := flow/setup.tcl flow/corners.tcl flow/report.tcl

define route_stage_rules
$(BUILD)/$(1)/keys/$(2).key: $(BUILD)/$(1)/$(4).odb $$(VIEWS_$(1)) FORCE
	@$(KEY) $$@ $$< flow/$(3).tcl $(ROUTE_SCRIPTS) flow/$(1).tcl \
	  $$(SDC_$(1)) $$(wildcard constraints/$(1).common.sdc) $$(VIEWS_$(1)) tools/tools.mk

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/keys/$(2).key
	$$(call layout,$(1),flow/$(3).tcl,$(BUILD)/$(1)/$(4).odb,$$@,$(if $(filter 5_final,$(2)),$(BUILD)/$(1)/final.def))
endef

$(foreach i,$(shell seq 1 3 $(words $(ROUTE_STAGES))),\
  $(eval $(call route_stage_rules,xtc_lane,$(word $(i),$(ROUTE_STAGES)),$(word $(shell expr $(i) + 1),$(ROUTE_STAGES)),$(word $(shell expr $(i) + 2),$(ROUTE_STAGES)))))

LANE := $(BUILD)/xtc_lane
SRAM_GDS_xtc_lane := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_2048x64_c2_bm_bist.gds

$(LANE)/final.def $(LANE)/final.v $(LANE)/final.spef: $(LANE)/5_final.odb

route-lane: $(LANE)/5_final.odb

# =============================================================================
# Lane GDS and picture
# =============================================================================

$(LANE)/final.gds: $(LANE)/final.def scripts/merge_gds.py
	klayout -zz -r scripts/merge_gds.py -rd input_def=$< -rd output_gds=$@ -rd macros="$(SRAM_GDS_xtc_lane)" \
	  > $(LANE)/logs/gds.log 2>&1 || { tail -20 $(LANE)/logs/gds.log; rm -f $@; exit 1; }

runs/xtc_lane_r2.png: $(LANE)/final.def scripts/layout_image.tcl
	DEF=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/layout_image.tcl \
	  > $(LANE)/logs/image.log 2>&1 || { tail -20 $(LANE)/logs/image.log; exit 1; }

runs/xtc_lane_r2_spares.png: $(LANE)/final.def scripts/layout_image.tcl
	DEF=$< IMAGE=$@ SPARES_ONLY=1 QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/layout_image.tcl \
	  > $(LANE)/logs/image_spares.log 2>&1 || { tail -20 $(LANE)/logs/image_spares.log; exit 1; }

gds-lane: $(LANE)/final.gds runs/xtc_lane_r2.png runs/xtc_lane_r2_spares.png

# =============================================================================
# Lane views for the top, routed
# =============================================================================

$(eval $(call lane_view_key,views,$(LANE)/5_final.odb))
$(foreach corner,$(LANE_VIEW_CORNERS),$(eval $(call lane_view_lib,$(LANE),$(LANE)/5_final.odb,views,$(corner))))
$(eval $(call lane_view_lef,$(LANE),$(LANE)/5_final.odb,views))

views-lane: $(LANE)/xtc_lane.lef $(foreach corner,$(LANE_VIEW_CORNERS),$(LANE)/xtc_lane_$(corner).lib)

# =============================================================================
# Lane sign-off
# =============================================================================

# A whole run takes four cores, and runs alone. SIGNOFF_FLAGS=--record makes
# it the run of record, which writes its row of runs/signoff.csv. A release
# is two steps on one build: 'make -k signoff SIGNOFF_FLAGS=--record', then
# 'make release-check', which runs both levels again under the release bars
# (--release), comparing each figure with that record; the sign-off command
# refuses the two flags in one run.
SIGNOFF_FLAGS ?=
signoff-lane: SIGNOFF_CORES := 4
signoff-lane: gds-lane views-lane
	$(call signoff_run,signoff/xtc_lane_r2.toml,$(SIGNOFF_FLAGS),$(BUILD)/signoff/xtc_lane)

# =============================================================================
# Top: clock tree, routing and finish
# =============================================================================

# The top builds its own clock trunk, puts diodes at the lanes' edges ahead
# of global routing, and balances its clock again on the routed wires.
# name                 script               previous stage
TOP_ROUTE_STAGES := \
  3_1_tree             clock_top            2_place \
  3_cts                repair               3_1_tree \
  3_2_antennas         antennas_top         3_cts \
  4_1_global           route_global         3_2_antennas \
  4_route              route_detail         4_1_global \
  4_2_eco              eco                  4_route \
  5_final              finish               4_2_eco

$(foreach i,$(shell seq 1 3 $(words $(TOP_ROUTE_STAGES))),\
  $(eval $(call route_stage_rules,xtc_top,$(word $(i),$(TOP_ROUTE_STAGES)),$(word $(shell expr $(i) + 1),$(TOP_ROUTE_STAGES)),$(word $(shell expr $(i) + 2),$(TOP_ROUTE_STAGES)))))

TOP := $(BUILD)/xtc_top

$(TOP)/final.def $(TOP)/final.v $(TOP)/final.spef: $(TOP)/5_final.odb

route-top: $(TOP)/5_final.odb

# The lanes' layout comes from the lane's own GDS, the SRAMs' from the kit.
SRAM_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds
TOP_MACRO_GDS := $(SRAM_GDS)/RM_IHPSG13_1P_2048x64_c2_bm_bist.gds \
  $(SRAM_GDS)/RM_IHPSG13_1P_1024x16_c2_bm_bist.gds $(LANE)/final.gds
TOP_MACRO_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_1024x16_c2_bm_bist.lef $(LANE_VIEWS)/xtc_lane.lef

# The DEF reader looks for a relative LEF path beside the DEF and, not finding
# it, places the mirrored lanes one lane width off, so the path is absolute.
$(TOP)/final.gds: $(TOP)/final.def $(LANE)/final.gds scripts/merge_gds.py
	klayout -zz -r scripts/merge_gds.py -rd input_def=$< -rd output_gds=$@ \
	  -rd macros="$(TOP_MACRO_GDS)" -rd lefs="$(abspath $(LANE_VIEWS)/xtc_lane.lef)" \
	  > $(TOP)/logs/gds.log 2>&1 || { tail -20 $(TOP)/logs/gds.log; rm -f $@; exit 1; }

runs/xtc_top_r3.png: $(TOP)/final.def scripts/layout_image.tcl
	DEF=$< IMAGE=$@ LEFS="$(TOP_MACRO_LEFS)" QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/layout_image.tcl \
	  > $(TOP)/logs/image.log 2>&1 || { tail -20 $(TOP)/logs/image.log; exit 1; }

runs/xtc_top_r3_spares.png: $(TOP)/final.def scripts/layout_image.tcl
	DEF=$< IMAGE=$@ SPARES_ONLY=1 IMAGE_AREA="0 0 5400 720" IMAGE_WIDTH=2400 LEFS="$(TOP_MACRO_LEFS)" \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/layout_image.tcl \
	  > $(TOP)/logs/image_spares.log 2>&1 || { tail -20 $(TOP)/logs/image_spares.log; exit 1; }

gds-top: $(TOP)/final.gds runs/xtc_top_r3.png runs/xtc_top_r3_spares.png

# The top's levels check reads the lane's own sign-off report.
signoff-top: gds-top $(TOP)/final.v
	$(call signoff_run,signoff/xtc_top_r3.toml,$(SIGNOFF_FLAGS),$(BUILD)/signoff/xtc_top)

# =============================================================================
# Hand-off
# =============================================================================

# Every view of both levels from the routed databases, and a manifest of
# their hashes, the commit and the run that the databases come from.
HANDOFF        := $(BUILD)/handoff
HANDOFF_RUN    ?= 023
HANDOFF_LEVELS := xtc_lane xtc_top
HANDOFF_MODES  := func shift capture

# Sign-off's own extraction, one file a corner
SPEF_CORNER_slow := slow_1p08V_125C
SPEF_CORNER_typ  := typ_1p20V_25C
SPEF_CORNER_fast := fast_1p32V_m40C

handoff_files = $(1).gds $(1).lef $(1).v \
  $(foreach corner,$(LANE_VIEW_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(1).$(mode).sdc) $(1)_pin_order.csv
HANDOFF_VIEWS := $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF)/$(level)/,$(call handoff_files,$(level))))

# $(call handoff_copy,view,source)
define handoff_copy
$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@ || { rm -f $$@; exit 1; }
endef

# The top's sessions read the routed lane's abstract and its Liberty of the
# same corner.
HANDOFF_BLOCKS_xtc_lane :=
HANDOFF_BLOCKS_xtc_top  := $(LANE)/xtc_lane.lef $(foreach corner,$(LANE_VIEW_CORNERS),$(LANE)/xtc_lane_$(corner).lib)

define handoff_key
$(HANDOFF)/keys/$(1).key: $(BUILD)/$(1)/5_final.odb $$(HANDOFF_BLOCKS_$(1)) FORCE
	@$$(KEY) $$@ $$< flow/handoff.tcl flow/report.tcl flow/$(1).tcl $(foreach mode,$(HANDOFF_MODES),constraints/$(1).$(mode).sdc) \
	  constraints/$(1).common.sdc $$(HANDOFF_BLOCKS_$(1))
endef

# One view a session. The session runs in a subshell, so that a failed one
# also removes its view.
# $(call handoff_session,level,view file,view,corner,constraints,session)
define handoff_session
$(HANDOFF)/$(1)/$(2): export HANDOFF_VIEW := $(3)
$(HANDOFF)/$(1)/$(2): export HANDOFF_FILE := $(HANDOFF)/$(1)/$(2)
$(HANDOFF)/$(1)/$(2): export HANDOFF_CORNER := $(4)
$(HANDOFF)/$(1)/$(2): export HANDOFF_CONSTRAINTS := $(5)
$(HANDOFF)/$(1)/$(2): export LANE_VIEWS := $(LANE)
$(HANDOFF)/$(1)/$(2): $(HANDOFF)/keys/$(1).key
	@mkdir -p $$(@D) $(HANDOFF)/sessions/$(1)
	( $$(call layout,$(1),flow/handoff.tcl,$(BUILD)/$(1)/5_final.odb,$(HANDOFF)/sessions/$(1)/handoff_$(6).odb) ) \
	  || { rm -f $$@; exit 1; }
endef

define handoff_pin_order
$(HANDOFF)/$(1)/$(1)_pin_order.csv: $(BUILD)/$(1)/final.def scripts/pin_order.py
	@mkdir -p $$(@D)
	$(PYTHON) scripts/pin_order.py $$< > $$@ || { rm -f $$@; exit 1; }
endef

# Both levels
$(foreach level,$(HANDOFF_LEVELS),\
  $(eval $(call handoff_copy,$(HANDOFF)/$(level)/$(level).gds,$(BUILD)/$(level)/final.gds))\
  $(eval $(call handoff_copy,$(HANDOFF)/$(level)/$(level).v,$(BUILD)/$(level)/final.v))\
  $(foreach corner,$(LANE_VIEW_CORNERS),\
    $(eval $(call handoff_copy,$(HANDOFF)/$(level)/$(level)_$(corner).spef,$(BUILD)/signoff/$(level)/parasitics/$(SPEF_CORNER_$(corner)).spef)))\
  $(eval $(call handoff_key,$(level)))\
  $(foreach mode,$(HANDOFF_MODES),\
    $(eval $(call handoff_session,$(level),$(level).$(mode).sdc,sdc,slow,constraints/$(level).$(mode).sdc,$(mode))))\
  $(eval $(call handoff_pin_order,$(level))))

# The lane's abstract and Liberty are its views for the top.
$(eval $(call handoff_copy,$(HANDOFF)/xtc_lane/xtc_lane.lef,$(LANE)/xtc_lane.lef))
$(foreach corner,$(LANE_VIEW_CORNERS),\
  $(eval $(call handoff_copy,$(HANDOFF)/xtc_lane/xtc_lane_$(corner).lib,$(LANE)/xtc_lane_$(corner).lib)))

# The top's abstract and Liberty are written from its functional constraints.
$(eval $(call handoff_session,xtc_top,xtc_top.lef,lef,slow,$(SDC_xtc_top),abstract))
$(foreach corner,$(LANE_VIEW_CORNERS),\
  $(eval $(call handoff_session,xtc_top,xtc_top_$(corner).lib,lib,$(corner),$(SDC_xtc_top),$(corner))))

handoff: $(HANDOFF_VIEWS) scripts/handoff_manifest.py
	$(PYTHON) scripts/handoff_manifest.py --run $(HANDOFF_RUN) --out $(HANDOFF)/manifest.txt \
	  --database xtc_lane=$(LANE)/5_final.odb --database xtc_top=$(TOP)/5_final.odb $(HANDOFF_VIEWS)

# =============================================================================
# Scan capture
# =============================================================================

.PHONY: scan-capture scan-capture-bad

# A capture of each clock domain on the final netlist, unloaded and compared
# with a run of the same netlist preset to the loaded state
SCAN_CAPTURE_INPUTS := $(LANE)/2_2_chains.odb $(TOP)/2_2_chains.odb $(LANE)/final.v $(TOP)/final.v
SCAN_CAPTURE := $(PYTHON) scripts/scan_capture.py --simulator "$(SCAN_SIMULATOR)" --netlist $(TOP)/final.v \
  --lane-netlist $(LANE)/final.v --chains $(TOP)/scan_chains.rpt --lane-chains $(LANE)/scan_chains.rpt

scan-capture: $(SCAN_CAPTURE_INPUTS)
	$(SCAN_CAPTURE) --out $(BUILD)/scan_capture/xtc_top

# The capture check must refuse a load of chain 9 that differs in one bit
# from the reference's, and name that bit, so that a crash is no pass.
scan-capture-bad: $(SCAN_CAPTURE_INPUTS)
	mkdir -p $(BUILD)/scan_capture
	! $(SCAN_CAPTURE) --alter-chain 9 --out $(BUILD)/scan_capture/xtc_top_bad > $(BUILD)/scan_capture/xtc_top_bad.txt
	cat $(BUILD)/scan_capture/xtc_top_bad.txt
	grep -q "mismatch: chain 9 " $(BUILD)/scan_capture/xtc_top_bad.txt

# =============================================================================
# Lane as released
# =============================================================================

.PHONY: lane-compare lane-compare-bad

# The lane is release 2.0's: its final DEF must equal run 019's byte for
# byte, and its GDS that run's layout. The GDS writer stamps the time, so the
# GDS sum is taken with the time stamps cleared. A missing file fails.
LANE_DEF_SUMS := tests/cases/release_2_0_lane/final_def.sha256
LANE_GDS_SUMS := tests/cases/release_2_0_lane/final_gds.sha256
LANE_LAYOUTS  := $(LANE)/final.def $(LANE)/final.gds

lane-compare: $(LANE_LAYOUTS)
	grep -v '^#' $(LANE_DEF_SUMS) | sha256sum --check --strict -
	$(PYTHON) scripts/gds_sum.py --check $(LANE_GDS_SUMS)

# The comparison must refuse a GDS whose sum differs in one digit.
lane-compare-bad: $(LANE_LAYOUTS)
	mkdir -p $(BUILD)/lane_compare_bad
	awk '/xtc_lane\/final.gds/ { $$0 = (substr($$0, 1, 1) == "0" ? "1" : "0") substr($$0, 2) } { print }' \
	  $(LANE_GDS_SUMS) > $(BUILD)/lane_compare_bad/gds.sha256
	! cmp -s $(LANE_GDS_SUMS) $(BUILD)/lane_compare_bad/gds.sha256
	! $(PYTHON) scripts/gds_sum.py --check $(BUILD)/lane_compare_bad/gds.sha256

clean-lane:
	rm -rf $(BUILD)/xtc_lane
clean-top:
	rm -rf $(BUILD)/xtc_top

FORCE:

include release1/release1.mk
