# =============================================================================
# checks.mk : own checks of the routed and floorplanned levels
# =============================================================================

# Included by the project's Makefile after both levels' flows. The checks
# read the layouts as they stand and name no flow stage as a prerequisite,
# so that a check never starts the flow. make signoff builds the layouts and
# runs the sign-off command before them, and a check whose input is missing
# fails.

CHECKS         := $(BUILD)/checks
SIGNOFF_TILE   := $(BUILD)/signoff/shadow_tile
SIGNOFF_TOP    := $(BUILD)/signoff/atlas_binner

OWN_CHECKS     += flat-timing

# -----------------------------------------------------------------------------
# Flat timing of both levels
# -----------------------------------------------------------------------------

# Both modes at SS and FF, each in a session of its own, from the netlists
# and parasitics that sign-off exported at each level. Every session runs,
# and the target fails at the end if one failed. CHECK_BREAK=spef or clock
# writes into a folder of its own.
FLAT           := $(CHECKS)/flat$(filter-out _none,_$(CHECK_BREAK))

.PHONY: flat-timing
flat-timing:
	@rm -rf $(FLAT) && mkdir -p $(FLAT)
	@status=0; \
	for mode in func scan_shift; do for corner in SS FF; do \
	    MODE=$$mode CORNER=$$corner DESIGN_SDC=constraints/atlas_binner.$$mode.sdc \
	    TILE_LEVEL=$(SIGNOFF_TILE) TOP_LEVEL=$(SIGNOFF_TOP) LINK_WARNINGS="$(PNR_LINK_WARNINGS)" \
	    CHECK_BREAK=$(CHECK_BREAK) \
	    REPORT=$(FLAT)/$${mode}_$${corner}.txt SUMMARY=$(FLAT)/summary.txt \
	    $(call pnr_script,scripts/flat_timing.tcl,$(FLAT)/$${mode}_$${corner}.log) || status=1; \
	    grep -h "^Planted\|^flat_timing\|FLW-\|^Error" $(FLAT)/$${mode}_$${corner}.log; \
	done; done; \
	if [ -f $(FLAT)/summary.txt ]; then cat $(FLAT)/summary.txt; fi; \
	exit $$status
