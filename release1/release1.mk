# -----------------------------------------------------------------------------
# release1.mk : rebuild and checks of releases 1.0 to 1.2
# -----------------------------------------------------------------------------

# Releases 1.0 to 1.2 build in release1/ as released, into build/r1. Their
# sign-off runs from here, the repository root.
RELEASE1       := release1
RELEASE1_BUILD := build/r1

# The root exports its own lane views and may set its own constraints, and
# the released Makefile takes either from the environment in place of its
# own, so the sub-make runs without them.
RELEASE1_MAKE  := env -u LANE_VIEWS -u SDC_xtc_lane -u SDC_xtc_top $(MAKE) -C $(RELEASE1)

.PHONY: release1-layouts release1-compare release1-frozen signoff-release1 release-check-release1 ci-release1

# =============================================================================
# Layouts
# =============================================================================

# Lane, top (1.0), ECO 1 top (1.1) and ECO 2 top (1.2), and the lane's views
# at every corner, which the tops' sign-off reads
RELEASE1_LAYOUTS := xtc_lane xtc_top eco1/xtc_top eco2/xtc_top

release1-layouts:
	$(RELEASE1_MAKE) $(foreach layout,$(RELEASE1_LAYOUTS),build/$(layout)/final.def build/$(layout)/final.gds) views-lane

# Every final DEF must equal run 015's byte for byte. A missing DEF fails.
release1-compare:
	grep -v '^#' $(RELEASE1)/run015_final_def.sha256 | sha256sum --check --strict -

# =============================================================================
# Sign-off
# =============================================================================

RELEASE1_SIGNOFF_CORES ?= 4

# $(call release1_signoff,configuration,checks,output folder)
release1_signoff = signoff run $(RELEASE1)/signoff/$(1).toml $(2) -j $(RELEASE1_SIGNOFF_CORES) \
  --out $(RELEASE1_BUILD)/signoff/$(3)

# Both ECOs' frozen starts on the rebuilt layouts
release1-frozen:
	$(call release1_signoff,xtc_top_eco1,--only frozen,xtc_top_eco1.frozen)
	$(call release1_signoff,xtc_top_eco2,--only frozen,xtc_top_eco2.frozen)

# Every level and ECO with its own checks, as released
signoff-release1:
	$(RELEASE1_MAKE) -k signoff

release-check-release1:
	$(RELEASE1_MAKE) release-check

# =============================================================================
# Continuous integration
# =============================================================================

# Lock and design of the four configurations and the bench of ECO 1's
# patched copy. None needs a layout.
RELEASE1_CI_CHECKS      := --only lock,design
RELEASE1_CI_ECO1_CHECKS := --only lock,design,bench

ci-release1:
	$(RELEASE1_MAKE) eco1-src
	$(call release1_signoff,xtc_lane,$(RELEASE1_CI_CHECKS),ci_lane)
	$(call release1_signoff,xtc_top,$(RELEASE1_CI_CHECKS),ci_top)
	$(call release1_signoff,xtc_top_eco1,$(RELEASE1_CI_ECO1_CHECKS),ci_eco1)
	$(call release1_signoff,xtc_top_eco2,$(RELEASE1_CI_CHECKS),ci_eco2)
