# =============================================================================
# handoff.mk : hand-off set of both levels and its stand-alone check
# =============================================================================

# Included by the project's Makefile after both levels' flows. make handoff
# builds the levels and their views, then gathers the set. handoff-set,
# handoff-check, lef-compare and image-units-tile read the levels as they
# stand under ROUTED_LEVELS (each level's final/ and views/ folders), name no
# flow stage as a prerequisite, and fail on a missing input.

ROUTED_LEVELS  ?= $(BUILD)
HANDOFF        ?= $(BUILD)/handoff
HANDOFF_WORK   ?= $(HANDOFF)_work

HANDOFF_LEVELS := shadow_tile atlas_binner
HANDOFF_MODES  := func scan_shift

# A session of the open timing tool: $(call handoff_session,SCRIPT,LOG)
handoff_session = openroad -no_init -threads $(TOOL_THREADS) -exit $(1) > $(2) 2>&1

.PHONY: handoff handoff-set handoff-sdc handoff-check lef-compare image-units-tile

# -----------------------------------------------------------------------------
# Hand-off set
# -----------------------------------------------------------------------------

handoff: views-tile views-top gds-tile gds-top
	@$(MAKE) --no-print-directory handoff-set

# GDS, LEF, Liberty, netlist, SPEF and SDC of each level, gathered for
# integration, with the tile's pin order and the drop maps. The functional
# SDC starts from the one the Liberty views were written from, without
# driving cells, and the scan shift SDC from the committed one.
handoff-set:
	@rm -rf $(HANDOFF) $(HANDOFF_WORK) && mkdir -p $(HANDOFF)/ir $(HANDOFF_WORK)
	@for level in $(HANDOFF_LEVELS); do \
	    mkdir -p $(HANDOFF)/$$level && \
	    cp $(ROUTED_LEVELS)/$$level/final/$$level.gds $(ROUTED_LEVELS)/$$level/final/$$level.v \
	       $(ROUTED_LEVELS)/$$level/views/$$level.lef $(ROUTED_LEVELS)/$$level/views/$${level}_*.lib \
	       $(ROUTED_LEVELS)/$$level/views/$${level}_*.spef $(HANDOFF)/$$level/ || exit 1; \
	done
	cp flow/shadow_tile/pin_order.txt $(HANDOFF)/shadow_tile/shadow_tile_pin_order.txt
	cp runs/ir/*.png $(HANDOFF)/ir/
	$(MAKE) --no-print-directory handoff-sdc
	@ls -l $(HANDOFF)/*

# Each mode's SDC sources the sign-off command's SDC procedures for its port
# budgets, which an integrator does not have. Each is read as sign-off reads
# it at SS and at FF, recording the slacks, and then at both corners at
# once, where write_sdc fixes the reference register nearest the mean clock
# arrival at both and writes the set's file.
handoff_source = $(if $(filter func,$(2)),$(ROUTED_LEVELS)/$(1)/views/$(1)_slow.sdc,constraints/$(1).$(2).sdc)

handoff-sdc:
	@rm -f $(HANDOFF_WORK)/reference.txt
	@$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corners,slow fast both, \
	    echo "handoff-sdc: $(level) $(mode) at $(corners)"; \
	    DESIGN=$(level) MODE=$(mode) CORNERS="$(if $(filter both,$(corners)),slow fast,$(corners))" \
	    LEVEL_DIR=$(HANDOFF)/$(level) TILE_DIR=$(HANDOFF)/shadow_tile SOURCE_SDC=$(call handoff_source,$(level),$(mode)) \
	    SDC_OUT=$(if $(filter both,$(corners)),$(HANDOFF)/$(level)/$(level).$(mode).sdc,$(HANDOFF_WORK)/$(level).$(mode).$(corners).sdc) \
	    RECORD=$(HANDOFF_WORK)/reference.txt \
	    $(call handoff_session,scripts/handoff_sdc.tcl,$(HANDOFF_WORK)/$(level).$(mode).$(corners).log) \
	        || { grep -h "FLW-\|^Error" $(HANDOFF_WORK)/$(level).$(mode).$(corners).log; exit 1; };)))
	@cat $(HANDOFF_WORK)/reference.txt

# -----------------------------------------------------------------------------
# The set read alone
# -----------------------------------------------------------------------------

# Each level in both modes at SS and FF, each in a fresh session of its own
# as sign-off reads them, from the set's files and the kit alone. The GDS of
# each level is read and held to its LEF. Every session runs, and the target
# fails at the end if one failed. CHECK_BREAK=file (a parasitics file
# missing) or source (a call of those procedures put back in the SDC) writes into a
# folder of its own.
HANDOFF_CHECK  := $(HANDOFF_WORK)/check$(filter-out _none,_$(CHECK_BREAK))

handoff-check:
	@rm -rf $(HANDOFF_CHECK) && mkdir -p $(HANDOFF_CHECK)
	@status=0; \
	for level in $(HANDOFF_LEVELS); do for mode in $(HANDOFF_MODES); do for corner in slow fast; do \
	    run=$${level}_$${mode}_$$corner; \
	    DESIGN=$$level MODE=$$mode CORNER=$$corner HANDOFF=$(HANDOFF) REFERENCE=$(HANDOFF_WORK)/reference.txt \
	    REPORT=$(HANDOFF_CHECK)/$$run.txt SUMMARY=$(HANDOFF_CHECK)/summary.txt CHECK_BREAK=$(CHECK_BREAK) \
	    $(call handoff_session,scripts/handoff_check.tcl,$(HANDOFF_CHECK)/$$run.log) || status=1; \
	    grep -h "^Planted\|^handoff_check\|FLW-\|^Error" $(HANDOFF_CHECK)/$$run.log; \
	done; done; done; \
	python3 scripts/handoff_gds.py $(HANDOFF) $(HANDOFF_CHECK)/gds.txt || status=1; \
	if [ -f $(HANDOFF_CHECK)/summary.txt ]; then cat $(HANDOFF_CHECK)/summary.txt; fi; \
	exit $$status

# -----------------------------------------------------------------------------
# Abstracts against a released set
# -----------------------------------------------------------------------------

# Each level's LEF under ROUTED_LEVELS held to the one of the same name in
# LEF_REFERENCE, so that a speed grade keeps the released outline, pins and
# pin shapes. The obstructions are reported only. Both levels are compared,
# and the target fails at the end if one differs.
LEF_REFERENCE  ?=

lef-compare:
	@test -n "$(LEF_REFERENCE)" || \
	    { echo "lef-compare: needs LEF_REFERENCE, a folder holding shadow_tile.lef and atlas_binner.lef"; exit 1; }
	@status=0; \
	for level in $(HANDOFF_LEVELS); do \
	    python3 scripts/lef_compare.py $(LEF_REFERENCE)/$$level.lef $(ROUTED_LEVELS)/$$level/views/$$level.lef \
	        --macro $$level || status=1; \
	done; \
	exit $$status

# -----------------------------------------------------------------------------
# Picture of the tile by unit
# -----------------------------------------------------------------------------

# The routed tile with its cells coloured by unit, kept as
# runs/shadow_tile_units.png
TILE_UNITS_IMAGE ?= $(TILE)/units.png

image-units-tile:
	@mkdir -p $(dir $(TILE_UNITS_IMAGE))
	DESIGN_DEF=$(ROUTED_LEVELS)/shadow_tile/final/shadow_tile.def DESIGN_IMAGE=$(TILE_UNITS_IMAGE) IMAGE_WIDTH=640 \
	QT_QPA_PLATFORM=offscreen $(call handoff_session,scripts/tile_units_image.tcl,$(basename $(TILE_UNITS_IMAGE)).log) \
	    || (grep -h "FLW-\|^Error" $(basename $(TILE_UNITS_IMAGE)).log; exit 1)
	@grep -h "^tile_units_image" $(basename $(TILE_UNITS_IMAGE)).log
