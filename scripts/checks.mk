# =============================================================================
# checks.mk : own checks of the routed and floorplanned levels
# =============================================================================

# Included by the project's Makefile after both levels' flows. The checks
# read the layouts as they stand and name no flow stage as a prerequisite,
# so that a check never starts the flow. make signoff builds the layouts and
# runs the sign-off command before them, and a check whose input is missing
# fails.

CHECKS         := $(BUILD)/checks
SIGNOFF_TILE   := $(BUILD)/signoff/$(TILE_SIGNOFF)
SIGNOFF_TOP    := $(BUILD)/signoff/$(TOP_SIGNOFF)

OWN_CHECKS     += flat-timing vt-share-tile vt-share-top start-utilization-tile

# -----------------------------------------------------------------------------
# Flat timing of both levels
# -----------------------------------------------------------------------------

# Both modes at SS and FF, each in a session of its own, from the netlists
# and parasitics that sign-off exported at each level, held to the grade's
# margins of 10 ps of setup and 7 ps of hold. Every session runs,
# and the target fails at the end if one failed. CHECK_BREAK=spef or clock
# writes into a folder of its own.
FLAT           := $(CHECKS)/flat$(filter-out _none,_$(CHECK_BREAK))
FLAT_SETUP_MIN ?= 10
FLAT_HOLD_MIN  ?= 7

.PHONY: flat-timing
flat-timing:
	@rm -rf $(FLAT) && mkdir -p $(FLAT)
	@status=0; \
	for mode in func scan_shift; do for corner in SS FF; do \
	    MODE=$$mode CORNER=$$corner DESIGN_SDC=constraints/atlas_binner.$$mode.sdc \
	    TILE_LEVEL=$(SIGNOFF_TILE) TOP_LEVEL=$(SIGNOFF_TOP) LINK_WARNINGS="$(PNR_LINK_WARNINGS)" \
	    TIMER_SIGNOFF="$(PNR_TIMER_SIGNOFF)" TIMER_JOINED="$(PNR_TIMER_JOINED)" \
	    SETUP_MIN=$(FLAT_SETUP_MIN) HOLD_MIN=$(FLAT_HOLD_MIN) \
	    CHECK_BREAK=$(CHECK_BREAK) \
	    REPORT=$(FLAT)/$${mode}_$${corner}.txt SUMMARY=$(FLAT)/summary.txt \
	    $(call pnr_script,scripts/flat_timing.tcl,$(FLAT)/$${mode}_$${corner}.log) || status=1; \
	    grep -h "^Planted\|^flat_timing\|FLW-\|^Error" $(FLAT)/$${mode}_$${corner}.log; \
	done; done; \
	if [ -f $(FLAT)/summary.txt ]; then cat $(FLAT)/summary.txt; fi; \
	exit $$status

# -----------------------------------------------------------------------------
# SLVT share of the routed top
# -----------------------------------------------------------------------------

# The top's own cells alone: the tiles and SRAMs are blocks and count at
# their own level. CHECK_BREAK=slvt swaps RVT cells for SLVT in the session.
.PHONY: vt-share-top
vt-share-top:
	@mkdir -p $(CHECKS)
	DESIGN_ODB=$(TOP_FINAL)/atlas_binner.odb SLVT_SHARE_MAX=$(SLVT_SHARE_MAX) CHECK_BREAK=$(CHECK_BREAK) \
	REPORT=$(CHECKS)/vt_share_top.txt $(call pnr_script,scripts/vt_share.tcl,$(CHECKS)/vt_share_top.log) \
	    || (grep -h "Planted\|vt_share\|FLW-094\|^Error" $(CHECKS)/vt_share_top.log; exit 1)
	@grep -h "vt_share" $(CHECKS)/vt_share_top.log

# -----------------------------------------------------------------------------
# Starting utilization of the tile
# -----------------------------------------------------------------------------

# The specification's starting utilization, which fixed the tile's outline
START_UTILIZATION ?= 56

# The synthesized netlist's cell area over the core of the tile's
# floorplan, and the outline of both levels. CHECK_BREAK=outline draws the
# tile's core a tenth shorter in the session.
.PHONY: start-utilization-tile
start-utilization-tile:
	@mkdir -p $(CHECKS)
	@DESIGN_ODB=$(TOP)/floorplan.odb REPORT=$(CHECKS)/outline_top.txt \
	$(call pnr_script,scripts/start_utilization.tcl,$(CHECKS)/outline_top.log) \
	    || (tail -3 $(CHECKS)/outline_top.log; exit 1)
	DESIGN_ODB=$(TILE)/floorplan.odb SYNTH_NETLIST=$(TILE)/synth/shadow_tile.v \
	START_UTILIZATION=$(START_UTILIZATION) CHECK_BREAK=$(CHECK_BREAK) REPORT=$(CHECKS)/start_utilization.txt \
	$(call pnr_script,scripts/start_utilization.tcl,$(CHECKS)/start_utilization.log) \
	    || (grep -h "Planted\|  start \|^start_utilization\|FLW-\|^Error" $(CHECKS)/start_utilization.log; exit 1)
	@cat $(CHECKS)/start_utilization.txt $(CHECKS)/outline_top.txt
	@grep -h "^start_utilization" $(CHECKS)/start_utilization.log

# -----------------------------------------------------------------------------
# Hold buffers of both routed levels
# -----------------------------------------------------------------------------

# Each level's hold buffers counted by the endpoint that each repairs, held
# to the grade's bounds. CHECK_BREAK=hold_buffers sets the bound one under
# the count in the session, to see it fail.
OWN_CHECKS     += hold-buffers-tile hold-buffers-top
HOLD_BUFFERS_TILE ?= 1000
HOLD_BUFFERS_TOP  ?= 1900

.PHONY: hold-buffers-tile
hold-buffers-tile:
	@mkdir -p $(CHECKS)
	DESIGN_ODB=$(TILE_FINAL)/shadow_tile.odb REPORT=$(CHECKS)/hold_buffers_tile.txt \
	HOLD_BUFFERS_MAX=$(HOLD_BUFFERS_TILE) CHECK_BREAK=$(CHECK_BREAK) \
	$(call pnr_script,scripts/hold_buffers.tcl,$(CHECKS)/hold_buffers_tile.log) \
	    || (grep -h "Planted\|FLW-097" $(CHECKS)/hold_buffers_tile.log; exit 1)
	@cat $(CHECKS)/hold_buffers_tile.txt
	@grep -h "^hold_buffers" $(CHECKS)/hold_buffers_tile.log

.PHONY: hold-buffers-top
hold-buffers-top:
	@mkdir -p $(CHECKS)
	DESIGN_ODB=$(TOP_FINAL)/atlas_binner.odb REPORT=$(CHECKS)/hold_buffers_top.txt \
	HOLD_BUFFERS_MAX=$(HOLD_BUFFERS_TOP) CHECK_BREAK=$(CHECK_BREAK) \
	$(call pnr_script,scripts/hold_buffers.tcl,$(CHECKS)/hold_buffers_top.log) \
	    || (grep -h "Planted\|FLW-097" $(CHECKS)/hold_buffers_top.log; exit 1)
	@cat $(CHECKS)/hold_buffers_top.txt
	@grep -h "^hold_buffers" $(CHECKS)/hold_buffers_top.log

# Hold buffers of each level by the cause of the worst hold path through
# each, at FF on extracted wires; a report, not a check
OWN_REPORTS    += hold-causes-tile hold-causes-top
HOLD_SKEW_PS   ?= 10

.PHONY: hold-causes-tile hold-causes-top
hold-causes-tile:
	@mkdir -p $(CHECKS)/hold_causes
	DESIGN_ODB=$(TILE_FINAL)/shadow_tile.odb DESIGN_SDC=constraints/shadow_tile.func.sdc CORNER=fast \
	PATHS=$(CHECKS)/hold_causes/tile_fast.paths \
	$(call pnr_script,scripts/hold_paths.tcl,$(CHECKS)/hold_causes/tile_fast.log)
	python3 scripts/hold_causes.py $(CHECKS)/hold_causes/tile_fast.paths $(CHECKS)/hold_causes_tile.txt $(HOLD_SKEW_PS)

hold-causes-top:
	@mkdir -p $(CHECKS)/hold_causes
	DESIGN_ODB=$(TOP_FINAL)/atlas_binner.odb DESIGN_SDC=constraints/atlas_binner.func.sdc CORNER=fast \
	TILE_VIEWS=$(TILE_VIEWS) PATHS=$(CHECKS)/hold_causes/top_fast.paths \
	$(call pnr_script,scripts/hold_paths.tcl,$(CHECKS)/hold_causes/top_fast.log)
	python3 scripts/hold_causes.py $(CHECKS)/hold_causes/top_fast.paths $(CHECKS)/hold_causes_top.txt $(HOLD_SKEW_PS)

# Gcell edges that global routing left over the router's adjusted capacity,
# grouped by place with the units of their nets; a report, not a check
OWN_REPORTS    += overflow-tile overflow-top

.PHONY: overflow-tile overflow-top
overflow-tile:
	@mkdir -p $(CHECKS)
	python3 scripts/route_overflow.py $(TILE_WORK)/reports/asap7/shadow_tile/base/congestion_final.rpt \
	    $(CHECKS)/overflow_tile.txt 10

overflow-top:
	@mkdir -p $(CHECKS)
	python3 scripts/route_overflow.py $(TOP)/orfs/reports/asap7/atlas_binner/base/congestion_final.rpt \
	    $(CHECKS)/overflow_top.txt 10
