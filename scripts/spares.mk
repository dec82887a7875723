# =============================================================================
# spares.mk : spare cell lists and their reach
# =============================================================================

# Included by the project's Makefile after the checks. Like the checks, the
# targets read the layouts as they stand and start no flow stage.

# The placement stages of both levels also depend on the spare cell script
TILE_PLACE     += flow/common/spare_cells.tcl
TOP_PLACE      += flow/common/spare_cells.tcl

OWN_CHECKS     += spares-tile spares-top spare-reach-top

# -----------------------------------------------------------------------------
# Spare lists
# -----------------------------------------------------------------------------

# Each spare with its cell and place in the final layout. The tile's list
# also gives the starting utilization with the spares added to the
# synthesized cells, over the same floorplan core.
.PHONY: spares-tile spares-top
spares-tile:
	@mkdir -p $(CHECKS)
	DESIGN_ODB=$(TILE_FINAL)/shadow_tile.odb REPORT=$(CHECKS)/spares_tile.txt \
	$(call pnr_script,scripts/spare_list.tcl,$(CHECKS)/spares_tile.log) \
	    || (grep -h "^Spare cell\|^spare_list\|FLW-\|^Error" $(CHECKS)/spares_tile.log; exit 1)
	@grep -h "^shadow_tile\|^  \|^spare_list" $(CHECKS)/spares_tile.log
	DESIGN_ODB=$(TILE)/floorplan.odb SYNTH_NETLIST=$(TILE)/synth/shadow_tile.v \
	START_UTILIZATION=$(START_UTILIZATION) SPARE_LIST=$(CHECKS)/spares_tile.txt CHECK_BREAK=none \
	REPORT=$(CHECKS)/start_utilization_spares.txt \
	$(call pnr_script,scripts/start_utilization.tcl,$(CHECKS)/start_utilization_spares.log) \
	    || (grep -h "  start \|^start_utilization\|FLW-\|^Error" $(CHECKS)/start_utilization_spares.log; exit 1)
	@tail -n 2 $(CHECKS)/start_utilization_spares.txt

# SPARES_USED names a file of the spares that an ECO has connected
SPARES_USED    ?=

spares-top:
	@mkdir -p $(CHECKS)
	DESIGN_ODB=$(TOP_FINAL)/atlas_binner.odb REPORT=$(CHECKS)/spares_top.txt SPARES_USED=$(SPARES_USED) \
	$(call pnr_script,scripts/spare_list.tcl,$(CHECKS)/spares_top.log) \
	    || (grep -h "^Spare cell\|^spare_list\|FLW-\|^Error" $(CHECKS)/spares_top.log; exit 1)
	@grep -h "^atlas_binner\|^  \|^spare_list\|spares in use\|^Free" $(CHECKS)/spares_top.log

# -----------------------------------------------------------------------------
# Reach of release 1.1's change
# -----------------------------------------------------------------------------

# Each of release 1.1's 34 gates takes a spare of its own function within
# this distance of its pin in the routed top, with no change to the layout.
# CHECK_BREAK=reach shrinks the reach to 1 um and writes a report of its own.
SPARE_REACH    ?= 30
REACH_RUN       = $(CHECKS)/spare_reach$(filter-out _none,_$(CHECK_BREAK))

.PHONY: spare-reach-top
spare-reach-top:
	@mkdir -p $(CHECKS)
	DESIGN_ODB=$(TOP_FINAL)/atlas_binner.odb REACH=$(SPARE_REACH) CHECK_BREAK=$(CHECK_BREAK) \
	REPORT=$(REACH_RUN).txt $(call pnr_script,scripts/spare_reach.tcl,$(REACH_RUN).log) \
	    || (grep -h "^Planted\|^spare_reach\|gates placed\|FLW-\|^Error" $(REACH_RUN).log; exit 1)
	@grep -h "gates placed\|^spare_reach" $(REACH_RUN).log

# Pictures of each level's spares among its cells
.PHONY: image-spares-tile image-spares-top
image-spares-tile:
	DESIGN_DEF=$(TILE_FINAL)/shadow_tile.def DESIGN_IMAGE=$(TILE)/spares.png IMAGE_WIDTH=800 \
	IMAGE_AREA="0 0 188.669 38.166" QT_QPA_PLATFORM=offscreen openroad -gui -exit scripts/spare_image.tcl \
	    > $(TILE)/spares_image.log 2>&1 || (tail -3 $(TILE)/spares_image.log; exit 1)
	@grep -h "^spare_image" $(TILE)/spares_image.log

image-spares-top:
	DESIGN_DEF=$(TOP_FINAL)/atlas_binner.def DESIGN_IMAGE=$(TOP)/spares.png TILE_LEF=$(TILE_LEF) IMAGE_WIDTH=240 \
	IMAGE_AREA="180 0 255 350" QT_QPA_PLATFORM=offscreen openroad -gui -exit scripts/spare_image.tcl \
	    > $(TOP)/spares_image.log 2>&1 || (tail -3 $(TOP)/spares_image.log; exit 1)
	@grep -h "^spare_image" $(TOP)/spares_image.log
