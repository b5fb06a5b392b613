# -----------------------------------------------------------------------------
# Makefile : Crewel-XTC releases 1.0 to 1.2
# -----------------------------------------------------------------------------

SHELL     := /bin/bash
BUILD     := build
PDK_ROOT  ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
PYTHON    ?= python3
KEY       := $(PYTHON) scripts/stage_key.py

# This folder as the repository root sees it, its build folder from there,
# and the release's tool commands
HERE       := release1
ROOT_BUILD := build/r1
TOOLS      := ../tools/release1

export PDK_ROOT

include $(TOOLS)/tools.mk
include $(TOOLS)/eco.mk
include $(TOOLS)/unit.mk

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
  2_2_chains           scan_stitch          2_1_global \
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
  2_2_chains           scan_stitch          2_1_global \
  2_place              place_detail         2_2_chains

# Stage outputs that other tools read as DEF.
DEF_STAGES := 1_floorplan 2_2_chains 2_place

.PHONY: eco1-src eco1-synth eco1 signoff-eco1 handoff-eco1
.PHONY: all synth-lane place-lane synth-top place-top ci ci-eco1 ci-function ci-flow ci-early early-defs \
        route-lane route-top gds-lane gds-top views-lane signoff-lane signoff-top signoff release-check own-checks flat-timing clock-report budgets views-check hold-area floorplan-checks own-check-faults pin-orders handoff clean-lane clean-top FORCE

all: place-lane place-top

# build is a link to the root's build/r1, made on first use. Every path below
# and every check script's default stays as released, and sign-off, which runs
# from the root, reads the same files under build/r1.
$(BUILD):
	mkdir -p ../$(ROOT_BUILD)
	ln -sfn ../$(ROOT_BUILD) $@

$(BUILD)/.linked: | $(BUILD)
	touch $@

-include $(BUILD)/.linked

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
	  $(TOOLS)/synth.tcl $(TOOLS)/tools.mk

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
	  $$(SDC_$(1)) $$(wildcard constraints/$(1).common.sdc) $$(VIEWS_$(1)) $(TOOLS)/tools.mk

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

# Every landing: the top's bench, coverage and mutants, both levels' design
# descriptions, the lane's flow through placement with its equivalence and
# floorplan check, and the early constraint run of each level.
CI_SIGNOFF := $(BUILD)/signoff

# OPEN and PARTIAL verdicts exit 0, FAIL and ERROR stop make.
SIGNOFF_CORES ?= 8
# Sign-off runs from the repository root, where its lock check and paths
# start, so the configuration and its output folder are named from there.
signoff_run = cd .. && signoff run $(HERE)/$(1) $(2) -j $(SIGNOFF_CORES) --out $(ROOT_BUILD)/$(patsubst $(BUILD)/%,%,$(3))
CI_TOP_CHECKS  := --only lock,design,bench,coverage,mutants
CI_LANE_CHECKS := --only lock,design

ci: ci-function ci-flow ci-early ci-eco1
	@echo "ci: 4 passed, 0 failed"

ci-function:
	$(call signoff_run,signoff/xtc_top.toml,$(CI_TOP_CHECKS),$(CI_SIGNOFF)/ci_top)
	$(call signoff_run,signoff/xtc_lane.toml,$(CI_LANE_CHECKS),$(CI_SIGNOFF)/ci_lane)

# The ECO's bench and design description, on the patched copy
CI_ECO1_CHECKS := --only lock,design,bench

ci-eco1: $(BUILD)/eco1/design.json
	$(call signoff_run,signoff/xtc_top_eco1.toml,$(CI_ECO1_CHECKS),$(CI_SIGNOFF)/ci_eco1)

ci-early: $(BUILD)/xtc_lane/2_place.def $(BUILD)/xtc_top/synth.v views-lane
	$(call signoff_run,signoff/xtc_lane.toml,--early $(ROOT_BUILD)/xtc_lane/2_place.def,$(CI_SIGNOFF)/xtc_lane.early)
	$(call signoff_run,signoff/xtc_top.toml,--early $(ROOT_BUILD)/xtc_top/synth.v,$(CI_SIGNOFF)/xtc_top.early)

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
	$(PYTHON) scripts/scan_shift.py --simulator "$(SCAN_SIMULATOR)" --level xtc_lane
	$(PYTHON) scripts/scan_shift.py --simulator "$(SCAN_SIMULATOR)" --level xtc_top

# The shift check must refuse a lane netlist with one chain link cut.
scan-sim-cut: $(BUILD)/xtc_lane/2_2_chains.odb
	! $(PYTHON) scripts/scan_shift.py --simulator "$(SCAN_SIMULATOR)" --level xtc_lane --cut 1

# =============================================================================
# Later stages
# =============================================================================

# Every level from its sources to GDS and its sign-off, then the project's own
# checks across both levels, then the same for ECO 1 on release 1.0's top and
# for ECO 2 on ECO 1's. Run it as 'make -k signoff' so that every check
# reports even when an earlier one fails.
TIMER ?= sta

signoff: signoff-lane signoff-top own-checks signoff-eco1 own-checks-eco1 signoff-eco2 own-checks-eco2

own-checks: flat-timing clock-report budgets views-check hold-area floorplan-checks xsim scan-sim

release-check:
	$(MAKE) signoff-lane signoff-top signoff-eco1 signoff-eco2 SIGNOFF_FLAGS=--release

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

# Each own check must refuse a bad input.
own-check-faults: xsim-bad scan-sim-cut scan-capture-bad
	$(MAKE) -C tests/cases/bad_timing_inputs TIMER=$(TIMER)
	$(MAKE) -C tests/cases/bad_floorplan
	$(MAKE) -C tests/cases/bad_budgets TIMER=$(TIMER)
	$(MAKE) -C tests/cases/bad_views TIMER=$(TIMER)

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
	  $$(SDC_$(1)) $$(wildcard constraints/$(1).common.sdc) $$(VIEWS_$(1)) $(TOOLS)/tools.mk

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/keys/$(2).key
	$$(call layout,$(1),flow/$(3).tcl,$(BUILD)/$(1)/$(4).odb,$$@,$(if $(filter 5_final,$(2)),$(BUILD)/$(1)/final.def))
endef

$(foreach i,$(shell seq 1 3 $(words $(ROUTE_STAGES))),\
  $(eval $(call route_stage_rules,xtc_lane,$(word $(i),$(ROUTE_STAGES)),$(word $(shell expr $(i) + 1),$(ROUTE_STAGES)),$(word $(shell expr $(i) + 2),$(ROUTE_STAGES)))))

LANE := $(BUILD)/xtc_lane

# The released pictures are in the repository's runs, so a rebuild draws its
# own into the build folder.
PICTURES := $(BUILD)/pictures
SRAM_GDS_xtc_lane := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_2048x64_c2_bm_bist.gds

$(LANE)/final.def $(LANE)/final.v $(LANE)/final.spef: $(LANE)/5_final.odb

route-lane: $(LANE)/5_final.odb

# =============================================================================
# Lane GDS and picture
# =============================================================================

$(LANE)/final.gds: $(LANE)/final.def scripts/merge_gds.py
	klayout -zz -r scripts/merge_gds.py -rd input_def=$< -rd output_gds=$@ -rd macros="$(SRAM_GDS_xtc_lane)" \
	  > $(LANE)/logs/gds.log 2>&1 || { tail -20 $(LANE)/logs/gds.log; rm -f $@; exit 1; }

$(PICTURES)/xtc_lane.png: $(LANE)/final.def scripts/layout_image.tcl
	@mkdir -p $(@D)
	DEF=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/layout_image.tcl \
	  > $(LANE)/logs/image.log 2>&1 || { tail -20 $(LANE)/logs/image.log; exit 1; }

gds-lane: $(LANE)/final.gds $(PICTURES)/xtc_lane.png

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
	$(call signoff_run,signoff/xtc_lane.toml,$(SIGNOFF_FLAGS),$(BUILD)/signoff/xtc_lane)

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

$(PICTURES)/xtc_top.png: $(TOP)/final.def scripts/layout_image.tcl
	@mkdir -p $(@D)
	DEF=$< IMAGE=$@ LEFS="$(TOP_MACRO_LEFS)" QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/layout_image.tcl \
	  > $(TOP)/logs/image.log 2>&1 || { tail -20 $(TOP)/logs/image.log; exit 1; }

gds-top: $(TOP)/final.gds $(PICTURES)/xtc_top.png

# The top's levels check reads the lane's own sign-off report.
signoff-top: gds-top $(TOP)/final.v
	$(call signoff_run,signoff/xtc_top.toml,$(SIGNOFF_FLAGS),$(BUILD)/signoff/xtc_top)

# =============================================================================
# Hand-off
# =============================================================================

# Every view of both levels from the routed databases, and a manifest of
# their hashes, the commit and the run that the databases come from.
HANDOFF        := $(BUILD)/handoff
HANDOFF_RUN    ?= 013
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
# ECO 1 on release 1.0: counter writes and the version field
# =============================================================================

# Release 1.0 rebuilds as above. The change is eco/eco1.patch, applied to a
# copy of these sources, and layout stages that start from the released
# routed top with its lanes as released.
ECO1       := $(BUILD)/eco1
ECO1_SRC   := $(ECO1)/src
ECO1_TOP   := $(ECO1)/xtc_top
ECO1_TREE  := $(shell find rtl tb model tests/cases scripts design.json designs -type f -not -path '*/__pycache__/*' | sort)
ECO1_INPUT := $(filter rtl/% tb/% model/% tests/cases/% scripts/design_json.py design.json,$(ECO1_TREE))

$(ECO1)/keys/src.key: FORCE
	@$(KEY) $@ eco/eco1.patch scripts/eco_design_json.py $(ECO1_INPUT)

$(ECO1)/design.json: $(ECO1)/keys/src.key
	rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	tar -cf - $(ECO1_TREE) | tar -xf - -C $(ECO1_SRC)
	patch -s -p1 -d $(ECO1_SRC) < eco/eco1.patch
	$(PYTHON) scripts/eco_design_json.py $(ECO1_SRC) $(ROOT_BUILD)/eco1/src > $@ || { rm -f $@; exit 1; }

RTL_eco1 = $(patsubst %,$(ECO1_SRC)/%,$(RTL_xtc_top))

$(ECO1_TOP)/keys/synth.key: $(ECO1)/design.json $(VIEWS_xtc_top) FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(RTL_eco1) > $(ECO1_TOP)/rtl.f
	@$(KEY) $@ $(RTL_eco1) $(SDC_xtc_top) constraints/xtc_top.common.sdc $(VIEWS_xtc_top) $(TOOLS)/synth.tcl $(TOOLS)/tools.mk

$(ECO1_TOP)/synth.v: $(ECO1_TOP)/keys/synth.key
	$(call synthesize,xtc_top,$(ECO1_TOP),$(ECO1_TOP)/rtl.f,$(SDC_xtc_top),$(BLACKBOXES_xtc_top),$(filter %_slow.lib,$(VIEWS_xtc_top)))

eco1-src: $(ECO1)/design.json
eco1-synth: $(ECO1_TOP)/synth.v

# Registers whose next state the patch changes: both event counters, the
# error flag of a register access and the two ID bits of the read data.
ECO1_REGISTERS := u_regs.skipped_count*/D u_regs.dropped_count*/D u_regs.host_error$$*/D \
  u_regs.host_rdata[[]0]*/D u_regs.host_rdata[[]1]*/D
ECO1_LEFS := $(addprefix $(FLOW_HOME)/platforms/ihp-sg13g2/lef/,sg13g2_stdcell.lef \
  RM_IHPSG13_1P_2048x64_c2_bm_bist.lef RM_IHPSG13_1P_1024x16_c2_bm_bist.lef) $(LANE_VIEWS)/xtc_lane.lef

$(ECO1_TOP)/cones.tcl: $(ECO1_TOP)/synth.v scripts/eco_cones.py
	$(PYTHON) scripts/eco_cones.py --netlist $< $(foreach register,$(ECO1_REGISTERS),--register '$(register)') \
	  $(addprefix --lef ,$(ECO1_LEFS)) --tcl $@ --report $(ECO1_TOP)/cones.rpt || { rm -f $@; exit 1; }

# Settings and views that every ECO stage reads
ECO1_STAGES_SCRIPTS := flow/setup.tcl flow/corners.tcl flow/report.tcl flow/xtc_top.tcl \
  $(SDC_xtc_top) constraints/xtc_top.common.sdc $(VIEWS_xtc_top) $(TOOLS)/tools.mk $(TOOLS)/eco.mk

$(ECO1_TOP)/keys/6_1_eco.key: $(TOP)/5_final.odb $(ECO1_TOP)/cones.tcl FORCE
	@$(KEY) $@ $< $(ECO1_TOP)/cones.tcl flow/eco1.tcl $(ECO1_STAGES_SCRIPTS)

$(ECO1_TOP)/6_1_eco.odb: export ECO_DIR := $(ECO1_TOP)
$(ECO1_TOP)/6_1_eco.odb: export ECO_EDITS := $(ECO1_TOP)/cones.tcl
$(ECO1_TOP)/6_1_eco.odb: $(ECO1_TOP)/keys/6_1_eco.key
	$(call layout_at,xtc_top,$(ECO1_TOP),flow/eco1.tcl,$(TOP)/5_final.odb,$@)

$(ECO1_TOP)/keys/6_final.key: $(ECO1_TOP)/6_1_eco.odb FORCE
	@$(KEY) $@ $< flow/finish.tcl $(ECO1_STAGES_SCRIPTS)

$(ECO1_TOP)/6_final.odb: $(ECO1_TOP)/keys/6_final.key
	$(call layout_at,xtc_top,$(ECO1_TOP),flow/finish.tcl,$(ECO1_TOP)/6_1_eco.odb,$@,$(ECO1_TOP)/final.def)

$(ECO1_TOP)/final.def $(ECO1_TOP)/final.v: $(ECO1_TOP)/6_final.odb

$(ECO1_TOP)/final.gds: $(ECO1_TOP)/final.def $(LANE)/final.gds scripts/merge_gds.py
	klayout -zz -r scripts/merge_gds.py -rd input_def=$< -rd output_gds=$@ \
	  -rd macros="$(TOP_MACRO_GDS)" -rd lefs="$(abspath $(LANE_VIEWS)/xtc_lane.lef)" \
	  > $(ECO1_TOP)/logs/gds.log 2>&1 || { tail -20 $(ECO1_TOP)/logs/gds.log; rm -f $@; exit 1; }

$(PICTURES)/xtc_top_eco1.png: $(ECO1_TOP)/final.def scripts/layout_image.tcl
	@mkdir -p $(@D)
	DEF=$< IMAGE=$@ LEFS="$(TOP_MACRO_LEFS)" QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/layout_image.tcl \
	  > $(ECO1_TOP)/logs/image.log 2>&1 || { tail -20 $(ECO1_TOP)/logs/image.log; exit 1; }

eco1: $(ECO1)/design.json $(ECO1_TOP)/final.gds $(ECO1_TOP)/final.v $(PICTURES)/xtc_top_eco1.png

# The ECO's levels check reads the lane's own sign-off report of this build.
signoff-eco1: eco1
	$(call signoff_run,signoff/xtc_top_eco1.toml,$(SIGNOFF_FLAGS),$(BUILD)/signoff/xtc_top_eco1)

# =============================================================================
# ECO 1 hand-off
# =============================================================================

# The release's twelve views of the top, written from the ECO's routed
# database and its own sign-off parasitics. The released lane's views are
# copied beside them, so that the flat checks read one set.
HANDOFF_ECO1     := $(BUILD)/handoff_eco1
HANDOFF_ECO1_RUN ?= 014
ECO1_SIGNOFF     ?= $(BUILD)/signoff/xtc_top_eco1
ECO1_SESSIONS    := $(HANDOFF_ECO1)/sessions/xtc_top

HANDOFF_ECO1_VIEWS := $(addprefix $(HANDOFF_ECO1)/xtc_lane/,$(call handoff_files,xtc_lane)) \
  $(addprefix $(HANDOFF_ECO1)/xtc_top/,$(call handoff_files,xtc_top))

# Released lane
$(foreach file,$(call handoff_files,xtc_lane),\
  $(eval $(call handoff_copy,$(HANDOFF_ECO1)/xtc_lane/$(file),$(HANDOFF)/xtc_lane/$(file))))

# Layout, netlist and parasitics of the ECO top
$(eval $(call handoff_copy,$(HANDOFF_ECO1)/xtc_top/xtc_top.gds,$(ECO1_TOP)/final.gds))
$(eval $(call handoff_copy,$(HANDOFF_ECO1)/xtc_top/xtc_top.v,$(ECO1_TOP)/final.v))
$(foreach corner,$(LANE_VIEW_CORNERS),\
  $(eval $(call handoff_copy,$(HANDOFF_ECO1)/xtc_top/xtc_top_$(corner).spef,$(ECO1_SIGNOFF)/parasitics/$(SPEF_CORNER_$(corner)).spef)))

$(HANDOFF_ECO1)/xtc_top/xtc_top_pin_order.csv: $(ECO1_TOP)/final.def scripts/pin_order.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/pin_order.py $< > $@ || { rm -f $@; exit 1; }

# Timing views and abstract, one session each as in the release's hand-off
$(HANDOFF_ECO1)/keys/xtc_top.key: $(ECO1_TOP)/6_final.odb $(HANDOFF_BLOCKS_xtc_top) FORCE
	@$(KEY) $@ $< flow/handoff.tcl flow/report.tcl flow/xtc_top.tcl $(foreach mode,$(HANDOFF_MODES),constraints/xtc_top.$(mode).sdc) \
	  constraints/xtc_top.common.sdc $(HANDOFF_BLOCKS_xtc_top)

# $(call handoff_eco1_session,view file,view,corner,constraints,session)
define handoff_eco1_session
$(HANDOFF_ECO1)/xtc_top/$(1): export HANDOFF_VIEW := $(2)
$(HANDOFF_ECO1)/xtc_top/$(1): export HANDOFF_FILE := $(HANDOFF_ECO1)/xtc_top/$(1)
$(HANDOFF_ECO1)/xtc_top/$(1): export HANDOFF_CORNER := $(3)
$(HANDOFF_ECO1)/xtc_top/$(1): export HANDOFF_CONSTRAINTS := $(4)
$(HANDOFF_ECO1)/xtc_top/$(1): export LANE_VIEWS := $(LANE)
$(HANDOFF_ECO1)/xtc_top/$(1): $(HANDOFF_ECO1)/keys/xtc_top.key
	@mkdir -p $$(@D)
	( $$(call layout_at,xtc_top,$(ECO1_SESSIONS),flow/handoff.tcl,$(ECO1_TOP)/6_final.odb,$(ECO1_SESSIONS)/handoff_$(5).odb) ) \
	  || { rm -f $$@; exit 1; }
endef

$(foreach mode,$(HANDOFF_MODES),\
  $(eval $(call handoff_eco1_session,xtc_top.$(mode).sdc,sdc,slow,constraints/xtc_top.$(mode).sdc,$(mode))))
$(eval $(call handoff_eco1_session,xtc_top.lef,lef,slow,$(SDC_xtc_top),abstract))
$(foreach corner,$(LANE_VIEW_CORNERS),\
  $(eval $(call handoff_eco1_session,xtc_top_$(corner).lib,lib,$(corner),$(SDC_xtc_top),$(corner))))

handoff-eco1: $(HANDOFF_ECO1_VIEWS) scripts/handoff_manifest.py
	$(PYTHON) scripts/handoff_manifest.py --run $(HANDOFF_ECO1_RUN) --out $(HANDOFF_ECO1)/manifest.txt \
	  --database xtc_lane=$(LANE)/5_final.odb --database xtc_top=$(ECO1_TOP)/6_final.odb \
	  --released xtc_lane=$(HANDOFF_RUN) $(HANDOFF_ECO1_VIEWS)

# =============================================================================
# ECO 1 own checks
# =============================================================================

.PHONY: own-checks-eco1 flat-timing-eco1 clock-report-eco1 budgets-eco1 views-check-eco1 hold-area-eco1 \
        floorplan-checks-eco1 xsim-eco1 counter-saturation-eco1 scan-sim-eco1

own-checks-eco1: flat-timing-eco1 clock-report-eco1 budgets-eco1 views-check-eco1 hold-area-eco1 \
  floorplan-checks-eco1 xsim-eco1 counter-saturation-eco1 scan-sim-eco1

# Flat checks on the ECO's hand-off set, with the released lanes
flat-timing-eco1 clock-report-eco1 budgets-eco1: signoff-lane signoff-eco1 handoff-eco1
flat-timing-eco1:
	XTC_HANDOFF=$(HANDOFF_ECO1) $(TIMER) -no_init -exit scripts/flat_timing.tcl
clock-report-eco1:
	XTC_HANDOFF=$(HANDOFF_ECO1) XTC_CLOCK_REPORT=$(BUILD)/clock_report_eco1 $(TIMER) -no_init -exit scripts/clock_report.tcl
budgets-eco1:
	XTC_HANDOFF=$(HANDOFF_ECO1) $(TIMER) -no_init -exit scripts/check_budgets.tcl

views-check-eco1: handoff-eco1
	$(PYTHON) scripts/check_views.py $(HANDOFF_ECO1) --timer $(TIMER) --work $(BUILD)/views_check_eco1

hold-area-eco1: $(LANE)/final.v $(ECO1_TOP)/final.v
	$(PYTHON) scripts/hold_buffer_area.py --top $(ECO1_TOP)/final.v --lane $(LANE)/final.v

# The ECO keeps the release's floorplan and places its cells into the routed
# top, so the outline is read from the release's floorplan and the rest from
# the ECO's final layout. Utilisation is a target of the lane's floorplan
# alone, which is released.
floorplan-checks-eco1: $(TOP)/1_floorplan.def $(ECO1_TOP)/final.def
	$(PYTHON) scripts/check_floorplan.py xtc_top $(TOP)/1_floorplan.def $(ECO1_TOP)/final.def

# Four-state runs of the patched copy's bench and RTL
xsim-eco1: $(ECO1)/design.json
	$(PYTHON) scripts/xsim.py --simulator "$(XSIM_SIMULATOR)" --out $(BUILD)/xsim_eco1 --design $(ECO1)/design.json

# The patched register file's counters through saturation, which needs more
# skips than the top's bench can time out
COUNTERS_ECO1 = tb/unit/xtc_counters_tb.sv $(ECO1_SRC)/rtl/top/xtc_regs.sv $(ECO1_SRC)/rtl/common/xtc_clock_gate.sv

counter-saturation-eco1: $(ECO1)/design.json
	$(call unit_bench,xtc_counters_tb,$(COUNTERS_ECO1),$(BUILD)/counter_saturation_eco1/run.log)

# The final netlist is shifted, because the ECO's repair may put cells on a
# chain link. No flip-flop changes, so the release's chain lengths hold.
scan-sim-eco1: $(LANE)/2_2_chains.odb $(TOP)/2_2_chains.odb $(LANE)/final.v $(ECO1_TOP)/final.v
	$(PYTHON) scripts/scan_shift.py --simulator "$(SCAN_SIMULATOR)" --level xtc_top --stage final \
	  --netlist $(ECO1_TOP)/final.v --out $(BUILD)/scan_shift/xtc_top_eco1

# =============================================================================
# ECO 2: scan enable port buffer on ECO 1's top
# =============================================================================

# Release 1.2 is ECO 1's routed top with one buffer between the scan_en port
# and the flip-flop that its net reached unbuffered, and release 1.0's lanes.
# The RTL, synthesis and lanes are ECO 1's.
ECO2     := $(BUILD)/eco2
ECO2_TOP := $(ECO2)/xtc_top

.PHONY: eco2 signoff-eco2 handoff-eco2

$(ECO2_TOP)/keys/6_1_eco.key: $(ECO1_TOP)/6_final.odb FORCE
	@$(KEY) $@ $< flow/eco2.tcl $(ECO1_STAGES_SCRIPTS)

$(ECO2_TOP)/6_1_eco.odb: export ECO_DIR := $(ECO2_TOP)
$(ECO2_TOP)/6_1_eco.odb: $(ECO2_TOP)/keys/6_1_eco.key
	$(call layout_at,xtc_top,$(ECO2_TOP),flow/eco2.tcl,$(ECO1_TOP)/6_final.odb,$@)

$(ECO2_TOP)/keys/6_final.key: $(ECO2_TOP)/6_1_eco.odb FORCE
	@$(KEY) $@ $< flow/finish.tcl $(ECO1_STAGES_SCRIPTS)

$(ECO2_TOP)/6_final.odb: $(ECO2_TOP)/keys/6_final.key
	$(call layout_at,xtc_top,$(ECO2_TOP),flow/finish.tcl,$(ECO2_TOP)/6_1_eco.odb,$@,$(ECO2_TOP)/final.def)

$(ECO2_TOP)/final.def $(ECO2_TOP)/final.v: $(ECO2_TOP)/6_final.odb

$(ECO2_TOP)/final.gds: $(ECO2_TOP)/final.def $(LANE)/final.gds scripts/merge_gds.py
	klayout -zz -r scripts/merge_gds.py -rd input_def=$< -rd output_gds=$@ \
	  -rd macros="$(TOP_MACRO_GDS)" -rd lefs="$(abspath $(LANE_VIEWS)/xtc_lane.lef)" \
	  > $(ECO2_TOP)/logs/gds.log 2>&1 || { tail -20 $(ECO2_TOP)/logs/gds.log; rm -f $@; exit 1; }

$(PICTURES)/xtc_top_eco2.png: $(ECO2_TOP)/final.def scripts/layout_image.tcl
	@mkdir -p $(@D)
	DEF=$< IMAGE=$@ LEFS="$(TOP_MACRO_LEFS)" QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/layout_image.tcl \
	  > $(ECO2_TOP)/logs/image.log 2>&1 || { tail -20 $(ECO2_TOP)/logs/image.log; exit 1; }

eco2: $(ECO1)/design.json $(ECO1_TOP)/synth.v $(ECO2_TOP)/final.gds $(ECO2_TOP)/final.v $(PICTURES)/xtc_top_eco2.png

signoff-eco2: eco2
	$(call signoff_run,signoff/xtc_top_eco2.toml,$(SIGNOFF_FLAGS),$(BUILD)/signoff/xtc_top_eco2)

# =============================================================================
# ECO 2 hand-off
# =============================================================================

HANDOFF_ECO2     := $(BUILD)/handoff_eco2
HANDOFF_ECO2_RUN ?= 015
ECO2_SIGNOFF     ?= $(BUILD)/signoff/xtc_top_eco2
ECO2_SESSIONS    := $(HANDOFF_ECO2)/sessions/xtc_top

HANDOFF_ECO2_VIEWS := $(addprefix $(HANDOFF_ECO2)/xtc_lane/,$(call handoff_files,xtc_lane)) \
  $(addprefix $(HANDOFF_ECO2)/xtc_top/,$(call handoff_files,xtc_top))

# Released lane
$(foreach file,$(call handoff_files,xtc_lane),\
  $(eval $(call handoff_copy,$(HANDOFF_ECO2)/xtc_lane/$(file),$(HANDOFF)/xtc_lane/$(file))))

# Layout, netlist and parasitics of the ECO top
$(eval $(call handoff_copy,$(HANDOFF_ECO2)/xtc_top/xtc_top.gds,$(ECO2_TOP)/final.gds))
$(eval $(call handoff_copy,$(HANDOFF_ECO2)/xtc_top/xtc_top.v,$(ECO2_TOP)/final.v))
$(foreach corner,$(LANE_VIEW_CORNERS),\
  $(eval $(call handoff_copy,$(HANDOFF_ECO2)/xtc_top/xtc_top_$(corner).spef,$(ECO2_SIGNOFF)/parasitics/$(SPEF_CORNER_$(corner)).spef)))

$(HANDOFF_ECO2)/xtc_top/xtc_top_pin_order.csv: $(ECO2_TOP)/final.def scripts/pin_order.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/pin_order.py $< > $@ || { rm -f $@; exit 1; }

$(HANDOFF_ECO2)/keys/xtc_top.key: $(ECO2_TOP)/6_final.odb $(HANDOFF_BLOCKS_xtc_top) FORCE
	@$(KEY) $@ $< flow/handoff.tcl flow/report.tcl flow/xtc_top.tcl $(foreach mode,$(HANDOFF_MODES),constraints/xtc_top.$(mode).sdc) \
	  constraints/xtc_top.common.sdc $(HANDOFF_BLOCKS_xtc_top)

# $(call handoff_eco2_session,view file,view,corner,constraints,session)
define handoff_eco2_session
$(HANDOFF_ECO2)/xtc_top/$(1): export HANDOFF_VIEW := $(2)
$(HANDOFF_ECO2)/xtc_top/$(1): export HANDOFF_FILE := $(HANDOFF_ECO2)/xtc_top/$(1)
$(HANDOFF_ECO2)/xtc_top/$(1): export HANDOFF_CORNER := $(3)
$(HANDOFF_ECO2)/xtc_top/$(1): export HANDOFF_CONSTRAINTS := $(4)
$(HANDOFF_ECO2)/xtc_top/$(1): export LANE_VIEWS := $(LANE)
$(HANDOFF_ECO2)/xtc_top/$(1): $(HANDOFF_ECO2)/keys/xtc_top.key
	@mkdir -p $$(@D)
	( $$(call layout_at,xtc_top,$(ECO2_SESSIONS),flow/handoff.tcl,$(ECO2_TOP)/6_final.odb,$(ECO2_SESSIONS)/handoff_$(5).odb) ) \
	  || { rm -f $$@; exit 1; }
endef

$(foreach mode,$(HANDOFF_MODES),\
  $(eval $(call handoff_eco2_session,xtc_top.$(mode).sdc,sdc,slow,constraints/xtc_top.$(mode).sdc,$(mode))))
$(eval $(call handoff_eco2_session,xtc_top.lef,lef,slow,$(SDC_xtc_top),abstract))
$(foreach corner,$(LANE_VIEW_CORNERS),\
  $(eval $(call handoff_eco2_session,xtc_top_$(corner).lib,lib,$(corner),$(SDC_xtc_top),$(corner))))

handoff-eco2: $(HANDOFF_ECO2_VIEWS) scripts/handoff_manifest.py
	$(PYTHON) scripts/handoff_manifest.py --run $(HANDOFF_ECO2_RUN) --out $(HANDOFF_ECO2)/manifest.txt \
	  --database xtc_lane=$(LANE)/5_final.odb --database xtc_top=$(ECO2_TOP)/6_final.odb \
	  --released xtc_lane=$(HANDOFF_RUN) $(HANDOFF_ECO2_VIEWS)

# =============================================================================
# ECO 2 own checks
# =============================================================================

.PHONY: own-checks-eco2 flat-timing-eco2 clock-report-eco2 budgets-eco2 views-check-eco2 hold-area-eco2 \
        floorplan-checks-eco2 scan-sim-eco2 scan-capture-eco2 scan-capture-bad

# The RTL is ECO 1's, so its four-state runs stand for both.
own-checks-eco2: flat-timing-eco2 clock-report-eco2 budgets-eco2 views-check-eco2 hold-area-eco2 \
  floorplan-checks-eco2 xsim-eco1 counter-saturation-eco1 scan-sim-eco2 scan-capture-eco2

flat-timing-eco2 clock-report-eco2 budgets-eco2: signoff-lane signoff-eco2 handoff-eco2
flat-timing-eco2:
	XTC_HANDOFF=$(HANDOFF_ECO2) $(TIMER) -no_init -exit scripts/flat_timing.tcl
clock-report-eco2:
	XTC_HANDOFF=$(HANDOFF_ECO2) XTC_CLOCK_REPORT=$(BUILD)/clock_report_eco2 $(TIMER) -no_init -exit scripts/clock_report.tcl
budgets-eco2:
	XTC_HANDOFF=$(HANDOFF_ECO2) $(TIMER) -no_init -exit scripts/check_budgets.tcl

views-check-eco2: handoff-eco2
	$(PYTHON) scripts/check_views.py $(HANDOFF_ECO2) --timer $(TIMER) --work $(BUILD)/views_check_eco2

hold-area-eco2: $(LANE)/final.v $(ECO2_TOP)/final.v
	$(PYTHON) scripts/hold_buffer_area.py --top $(ECO2_TOP)/final.v --lane $(LANE)/final.v

floorplan-checks-eco2: $(TOP)/1_floorplan.def $(ECO2_TOP)/final.def
	$(PYTHON) scripts/check_floorplan.py xtc_top $(TOP)/1_floorplan.def $(ECO2_TOP)/final.def

scan-sim-eco2: $(LANE)/2_2_chains.odb $(TOP)/2_2_chains.odb $(LANE)/final.v $(ECO2_TOP)/final.v
	$(PYTHON) scripts/scan_shift.py --simulator "$(SCAN_SIMULATOR)" --level xtc_top --stage final \
	  --netlist $(ECO2_TOP)/final.v --out $(BUILD)/scan_shift/xtc_top_eco2

# A capture of each clock domain on the final netlist, unloaded and compared
# with a run of the same netlist preset to the loaded state
SCAN_CAPTURE_INPUTS := $(LANE)/2_2_chains.odb $(TOP)/2_2_chains.odb $(LANE)/final.v $(ECO2_TOP)/final.v
SCAN_CAPTURE := $(PYTHON) scripts/scan_capture.py --simulator "$(SCAN_SIMULATOR)" --netlist $(ECO2_TOP)/final.v \
  --lane-netlist $(LANE)/final.v --chains $(TOP)/scan_chains.rpt --lane-chains $(LANE)/scan_chains.rpt

scan-capture-eco2: $(SCAN_CAPTURE_INPUTS)
	$(SCAN_CAPTURE) --out $(BUILD)/scan_capture/xtc_top_eco2

# The capture check must refuse a load of chain 9 that differs in one bit
# from the reference's, and name that bit, so that a crash is no pass.
scan-capture-bad: $(SCAN_CAPTURE_INPUTS)
	mkdir -p $(BUILD)/scan_capture
	! $(SCAN_CAPTURE) --alter-chain 9 --out $(BUILD)/scan_capture/xtc_top_eco2_bad > $(BUILD)/scan_capture/xtc_top_eco2_bad.txt
	cat $(BUILD)/scan_capture/xtc_top_eco2_bad.txt
	grep -q "mismatch: chain 9 " $(BUILD)/scan_capture/xtc_top_eco2_bad.txt

clean-lane:
	rm -rf $(BUILD)/xtc_lane
clean-top:
	rm -rf $(BUILD)/xtc_top

FORCE:
