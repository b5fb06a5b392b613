# -----------------------------------------------------------------------------
# tools.mk : release 1.x synthesis, layout and equivalence commands
# -----------------------------------------------------------------------------

SYNTH_THREADS  ?= 4
LAYOUT_THREADS ?= 4

# =============================================================================
# Synthesis
# =============================================================================

# $(call synthesize,level,build dir,file list,sdc,black boxes,block views)
synthesize = mkdir -p $(2)/logs && \
  LEVEL=$(1) OUT_DIR=$(2) FILE_LIST=$(3) SDC=$(4) BLACKBOXES="$(5)" BLOCK_LIBS="$(6)" \
  THREADS=$(SYNTH_THREADS) gatesyn $(TOOLS)/synth.tcl > $(2)/logs/synth.log 2>&1 \
  || { tail -30 $(2)/logs/synth.log; exit 1; }

# =============================================================================
# Layout
# =============================================================================

# A constraint that names nothing only warns in the tool, so the log is
# searched for it and the stage fails.
# $(call layout,level,script,input database,output database,output DEF)
layout_log = $(BUILD)/$(1)/logs/$(notdir $(basename $(4))).log
layout = mkdir -p $(BUILD)/$(1)/logs && \
  LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) SDC=$(SDC_$(1)) FLOW_HOME=$(FLOW_HOME) \
  $(if $(3),INPUT_DB=$(3)) OUTPUT_DB=$(4) $(if $(5),OUTPUT_DEF=$(5)) \
  laypnr -threads $(LAYOUT_THREADS) -no_splash -exit $(2) > $(layout_log) 2>&1 \
  || { tail -30 $(layout_log); rm -f $(4); exit 1; }; \
  if grep -E "\[WARNING STA-[0-9]+\] .* not found" $(layout_log); then \
    echo "$(2): a constraint matches nothing" >&2; rm -f $(4); exit 1; fi

# =============================================================================
# Equivalence
# =============================================================================

# $(call equivalence,level,netlist,file list)
equivalence = $(TOOLS)/equivalence.sh $(1) $(2) $(3) $(BUILD)/$(1)/equiv

# =============================================================================
# Simulation
# =============================================================================

# Four-state runs of the top's bench and scan shift through a stitched
# netlist. The check scripts put their file list where {files} stands.
SIM_THREADS ?= 2
XSIM_SIMULATOR = poppy sim --top xtc_tb --seed 1 -nospecify --threads $(SIM_THREADS) \
  --build-threads $(SIM_THREADS) --cache $(BUILD)/xsim/cache -f {files}
SCAN_SIMULATOR = poppy sim --top scan_tb --seed 1 -nospecify --threads $(SIM_THREADS) \
  --build-threads $(SIM_THREADS) --cache $(BUILD)/scan_shift/cache -f {files}
