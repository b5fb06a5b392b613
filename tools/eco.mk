# -----------------------------------------------------------------------------
# eco.mk : layout command for ECO folders
# -----------------------------------------------------------------------------

# As 'layout' in tools.mk, with the outputs and logs in a folder of their own.
# $(call layout_at,level,folder,script,input database,output database,output DEF)
layout_at_log = $(2)/logs/$(notdir $(basename $(5))).log
layout_at = mkdir -p $(2)/logs && \
  LEVEL=$(1) BUILD_DIR=$(2) SDC=$(SDC_$(1)) FLOW_HOME=$(FLOW_HOME) \
  $(if $(4),INPUT_DB=$(4)) OUTPUT_DB=$(5) $(if $(6),OUTPUT_DEF=$(6)) \
  laypnr -threads $(LAYOUT_THREADS) -no_splash -exit $(3) > $(layout_at_log) 2>&1 \
  || { tail -30 $(layout_at_log); rm -f $(5); exit 1; }; \
  if grep -E "\[WARNING STA-[0-9]+\] .* not found" $(layout_at_log); then \
    echo "$(3): a constraint matches nothing" >&2; rm -f $(5); exit 1; fi
