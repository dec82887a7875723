# =============================================================================
# level.mk : make targets of the binner top
# =============================================================================

# Included by the project's Makefile, after the tile's part, from the root.

TOP            := $(BUILD)/atlas_binner
TOP_WORK       := $(TOP)/orfs
TOP_RESULTS    := $(TOP_WORK)/results/asap7/atlas_binner/base
TOP_FLOW       := flow/atlas_binner
TOP_FINAL      := $(TOP)/final

TOP_RTL        := $(addprefix rtl/,clock_gate.sv register_fifo.sv sram_256x32.sv sram_256x128.sv \
                                   binner_input.sv hit_merge.sv append_bank.sv chunk_pool.sv \
                                   chunk_output.sv axi_regs.sv atlas_binner.sv)
TOP_SDC        := constraints/atlas_binner.func.sdc
TOP_KEEP       := binner_input hit_merge register_fifo append_bank chunk_pool chunk_output axi_regs
TOP_CONFIG     := $(TOP_FLOW)/config.mk
TOP_FLOORPLAN  := $(addprefix $(TOP_FLOW)/,barred_cells.tcl geometry.tcl floorplan.tcl taps.tcl grid.tcl \
                                  route_layers.tcl) \
                  flow/common/scan_swap.tcl
TOP_PLACE      := $(addprefix $(TOP_FLOW)/,pins.tcl pin_places.txt scan_stitch.tcl place_repair.tcl) \
                  $(addprefix flow/common/,post_global_place.tcl flow_checks.tcl release_regions.tcl)
TOP_DONT_USE   := $(TILE_DONT_USE)

# The tile enters as its abstract and timing views from the tile flow
TILE_VIEWS     ?= $(TILE)/views
TILE_LEF       := $(TILE_VIEWS)/shadow_tile.lef
TILE_LIB_SLOW  := $(TILE_VIEWS)/shadow_tile_slow.lib
TILE_LIB_FAST  := $(TILE_VIEWS)/shadow_tile_fast.lib
TILE_CLOCK     := $(TILE_VIEWS)/shadow_tile_slow.clock
TOP_MACROS     := $(TILE_LEF) $(TILE_LIB_SLOW) $(TILE_LIB_FAST) $(TILE_CLOCK)
SRAM_LIBS      := $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

ORFS_TOP       = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                 DESIGN_CONFIG=$(PROJECT_ROOT)/$(TOP_CONFIG) \
                 WORK_HOME=$(PROJECT_ROOT)/$(TOP_WORK) \
                 DONT_USE_CELLS='$(TOP_DONT_USE)' \
                 TILE_LEF=$(abspath $(TILE_LEF)) \
                 TILE_LIB_SLOW=$(abspath $(TILE_LIB_SLOW)) \
                 TILE_LIB_FAST=$(abspath $(TILE_LIB_FAST)) \
                 TILE_CLOCK=$(abspath $(TILE_CLOCK))

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# The tile and the SRAMs are black boxes, timed by their views
.PHONY: synth-top floorplan-top place-top early-top
synth-top: $(TOP)/synth.odb

$(STAMPS)/synth-top: $(TOP_RTL) $(TOP_SDC) $(TILE_LIB_SLOW) $(TILE_LIB_FAST) tools/synth.tcl FORCE
	@$(STAMP) $@ $(TOP_RTL) $(TOP_SDC) $(TILE_LIB_SLOW) tools/synth.tcl tools/tools.mk -- "keep $(TOP_KEEP)"

$(TOP)/synth.odb $(TOP)/synth/atlas_binner.v &: $(STAMPS)/synth-top
	@mkdir -p $(TOP)/synth $(TOP_RESULTS)
	SYNTH_TOP=atlas_binner SYNTH_RTL="$(TOP_RTL)" SYNTH_SDC=$(TOP_SDC) SYNTH_LIBS="$(SRAM_LIBS) $(TILE_LIB_SLOW)" SYNTH_KEEP="$(TOP_KEEP)" \
	SYNTH_NETLIST=$(TOP)/synth/atlas_binner.v SYNTH_REPORTS=$(TOP)/synth SYNTH_STAGES=$(TOP)/synth/stages \
	SCAN_EN_FREE=1 $(SYNTHESIZE) > $(TOP)/synth/synth.log 2>&1 || (tail -20 $(TOP)/synth/synth.log; exit 1)
	@grep -h "FLOW-040\|SLVT share" $(TOP)/synth/synth.log
	cp $(TOP)/synth/atlas_binner.v $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(ORFS_TOP) do-1_synth
	cp $(TOP_RESULTS)/1_synth.odb $@

# -----------------------------------------------------------------------------
# Floorplan, grid and scan swap
# -----------------------------------------------------------------------------

floorplan-top: $(TOP)/floorplan.odb

$(STAMPS)/floorplan-top: $(TOP)/synth.odb FORCE
	@$(STAMP) $@ $(TOP)/synth/atlas_binner.v $(TOP_SDC) $(TOP_CONFIG) $(TOP_FLOORPLAN) $(TOP_MACROS) \
	    tools/tools.mk -- "dont_use $(TOP_DONT_USE)"

$(TOP)/floorplan.odb: $(STAMPS)/floorplan-top
	cp $(TOP)/synth.odb $(TOP_RESULTS)/1_synth.odb
	$(ORFS_TOP) do-floorplan
	cp $(TOP_RESULTS)/2_floorplan.odb $@

# -----------------------------------------------------------------------------
# Placement and scan chains
# -----------------------------------------------------------------------------

place-top: $(TOP)/placed.def

$(STAMPS)/place-top: $(TOP)/floorplan.odb FORCE
	@$(STAMP) $@ $(STAMPS)/floorplan-top $(TOP_PLACE) -- "dont_use $(TOP_DONT_USE)"

$(TOP)/place.odb: $(STAMPS)/place-top
	cp $(TOP)/floorplan.odb $(TOP_RESULTS)/2_floorplan.odb
	$(ORFS_TOP) do-place
	cp $(TOP_RESULTS)/3_place.odb $@

$(TOP)/placed.def: $(TOP)/place.odb scripts/write_def.tcl
	DESIGN_ODB=$(TOP)/place.odb DESIGN_DEF=$@ $(call pnr_script,scripts/write_def.tcl,$(TOP)/write_def.log)

early-top: $(TOP)/placed.def
	signoff run signoff/$(TOP_SIGNOFF).toml --early $(TOP)/placed.def

# -----------------------------------------------------------------------------
# Bumps, drop and timing of the placed top
# -----------------------------------------------------------------------------

.PHONY: bumps-top report-top image-top

# Feed points for sign-off, written from the placed grid into signoff/
bumps-top: $(TOP)/placed.def
	python3 $(TOP_FLOW)/bumps.py $(TOP)/placed.def --toml signoff/atlas_binner.bumps.toml

# Power of one tile at its placement, for the top's drop estimate
$(TOP)/tile_power.txt: $(TILE)/place.odb $(TOP_FLOW)/tile_power.tcl
	DESIGN_ODB=$(TILE)/place.odb DESIGN_SDC=constraints/shadow_tile.func.sdc REPORT=$@ \
	$(call pnr_script,$(TOP_FLOW)/tile_power.tcl,$(TOP)/tile_power.log)

# Placed timing at the slow corner, power and static drop from the bumps
report-top: $(TOP)/placed.def $(TOP)/tile_power.txt $(TOP_FLOW)/placed_report.tcl $(TOP_FLOW)/upper_metal_rc.tcl \
            $(TOP_FLOW)/bumps.py
	python3 $(TOP_FLOW)/bumps.py $(TOP)/placed.def --vsrc $(TOP)/sources
	$(ORFS_TOP) run RUN_SCRIPT=$(PROJECT_ROOT)/$(TOP_FLOW)/placed_report.tcl RUN_LOG_NAME_STEM=placed_report \
	    TOP_REPORTS=$(abspath $(TOP))/report TOP_SOURCES=$(abspath $(TOP))/sources \
	    TILE_POWER=$(abspath $(TOP))/tile_power.txt > $(TOP)/placed_report.log 2>&1 \
	    || (tail -20 $(TOP)/placed_report.log; exit 1)
	@cat $(TOP)/report/summary.txt

image-top: $(TOP)/placed.def $(TOP_FLOW)/image.tcl
	DESIGN_DEF=$(TOP)/placed.def DESIGN_IMAGE=$(TOP)/placed.png TILE_LEF=$(TILE_LEF) \
	QT_QPA_PLATFORM=offscreen openroad -exit $(TOP_FLOW)/image.tcl > $(TOP)/image.log 2>&1

# -----------------------------------------------------------------------------
# Timing of each stage
# -----------------------------------------------------------------------------

# Both modes at both corners, each in a session of its own as sign-off reads
# them: $(call top_timing,ODB,PARASITICS,TREE,FOLDER)
TOP_MODES_SDC  := constraints/atlas_binner.func.sdc constraints/atlas_binner.scan_shift.sdc

define top_timing
	@rm -rf $(4) && mkdir -p $(4)
	@for mode in func scan_shift; do for corner in slow fast; do \
	    DESIGN_ODB=$(1) DESIGN_SDC=constraints/atlas_binner.$$mode.sdc MODE=$$mode CORNER=$$corner \
	    PARASITICS=$(2) TREE=$(3) TILE_VIEWS=$(TILE_VIEWS) REPORT=$(4)/$${mode}_$${corner}.txt \
	    SUMMARY=$(4)/summary.txt $(call pnr_script,$(TOP_FLOW)/stage_timing.tcl,$(4)/$${mode}_$${corner}.log) \
	    || exit 1; \
	done; done
	@cat $(4)/summary.txt
endef

TOP_TIMING     := $(TOP_FLOW)/stage_timing.tcl flow/common/open_extraction.tcl $(TOP_MODES_SDC) $(TILE_LIB_SLOW) $(TILE_LIB_FAST)

$(TOP)/timing/place/summary.txt: $(TOP)/place.odb $(TOP_TIMING)
	$(call top_timing,$(TOP)/place.odb,placement,0,$(TOP)/timing/place)

$(TOP)/timing/cts/summary.txt: $(TOP)/cts.odb $(TOP_TIMING)
	$(call top_timing,$(TOP)/cts.odb,placement,1,$(TOP)/timing/cts)

$(TOP)/timing/groute/summary.txt: $(TOP)/groute.odb $(TOP_TIMING)
	$(call top_timing,$(TOP)/groute.odb,global_routing,1,$(TOP)/timing/groute)

$(TOP)/timing/final/summary.txt: $(TOP_FINAL)/atlas_binner.odb $(TOP_TIMING)
	$(call top_timing,$(TOP_FINAL)/atlas_binner.odb,extracted,1,$(TOP)/timing/final)

# -----------------------------------------------------------------------------
# Clock trees and repair at both corners
# -----------------------------------------------------------------------------

TOP_CTS        := $(addprefix $(TOP_FLOW)/,clock_tree_prepare.tcl clock_tree_finish.tcl clock_balance.tcl) \
                  flow/common/scan_reorder.tcl flow/common/clock_gate_sizing.tcl \
                  tools/keep_tree.tcl
TOP_GROUTE     := $(TOP_FLOW)/route_balance.tcl

.PHONY: timing-place-top cts-top
timing-place-top: $(TOP)/timing/place/summary.txt
cts-top: $(TOP)/cts.odb $(TOP)/timing/cts/summary.txt

$(STAMPS)/cts-top: $(TOP)/place.odb FORCE
	@$(STAMP) $@ $(STAMPS)/place-top $(TOP_CTS) $(TOP_SDC) $(TILE_CLOCK) -- "dont_use $(TOP_DONT_USE)"

$(TOP)/cts.odb $(TOP)/cts.sdc &: $(STAMPS)/cts-top
	cp $(TOP)/place.odb $(TOP_RESULTS)/3_place.odb
	$(ORFS_TOP) do-cts
	cp $(TOP_RESULTS)/4_cts.odb $(TOP)/cts.odb
	cp $(TOP_RESULTS)/4_cts.sdc $(TOP)/cts.sdc

# -----------------------------------------------------------------------------
# Global and detailed routing
# -----------------------------------------------------------------------------

# Global routing stops on any overflow, so that detailed routing starts only
# from a clean route
.PHONY: groute-top route-top
groute-top: $(TOP)/groute.odb $(TOP)/timing/groute/summary.txt

$(STAMPS)/groute-top: $(TOP)/cts.odb FORCE
	@$(STAMP) $@ $(STAMPS)/cts-top $(TOP_GROUTE) -- "dont_use $(TOP_DONT_USE)"

$(TOP)/groute.odb $(TOP)/groute.sdc &: $(STAMPS)/groute-top
	cp $(TOP)/cts.odb $(TOP_RESULTS)/4_cts.odb
	cp $(TOP)/cts.sdc $(TOP_RESULTS)/4_cts.sdc
	$(ORFS_TOP) do-5_1_grt
	cp $(TOP_RESULTS)/5_1_grt.odb $(TOP)/groute.odb
	cp $(TOP_RESULTS)/5_1_grt.sdc $(TOP)/groute.sdc

# Detailed routing, antenna repair and filler cells
route-top: $(TOP)/route.odb

$(STAMPS)/route-top: $(TOP)/groute.odb FORCE
	@$(STAMP) $@ $(STAMPS)/groute-top

$(TOP)/route.odb $(TOP)/route.sdc &: $(STAMPS)/route-top
	cp $(TOP)/groute.odb $(TOP_RESULTS)/5_1_grt.odb
	cp $(TOP)/groute.sdc $(TOP_RESULTS)/5_1_grt.sdc
	$(ORFS_TOP) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(TOP_RESULTS)/5_route.odb $(TOP)/route.odb
	cp $(TOP_RESULTS)/5_route.sdc $(TOP)/route.sdc

# -----------------------------------------------------------------------------
# ECO on the routed design
# -----------------------------------------------------------------------------

# The axi_clk chain set again and hold repaired on extracted wires, with
# each edited net routed again
TOP_ECO        := $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/clock_balance.tcl flow/common/eco_round.tcl flow/common/open_extraction.tcl \
                  $(TOP_SDC) constraints/atlas_binner.scan_shift.sdc

.PHONY: eco-top
eco-top: $(TOP)/eco.odb

$(STAMPS)/eco-top: $(TOP)/route.odb FORCE
	@$(STAMP) $@ $(STAMPS)/route-top $(TOP_ECO)

$(TOP)/eco.odb $(TOP)/eco.sdc &: $(STAMPS)/eco-top
	cp $(TOP)/route.odb $(TOP_RESULTS)/5_route.odb
	cp $(TOP)/route.sdc $(TOP_RESULTS)/5_route.sdc
	rm -f $(TOP_RESULTS)/5_eco.odb $(TOP_RESULTS)/5_eco.sdc
	$(ORFS_TOP) run RUN_SCRIPT=$(PROJECT_ROOT)/$(TOP_FLOW)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco > /dev/null
	cp $(TOP_RESULTS)/5_eco.odb $(TOP)/eco.odb
	cp $(TOP_RESULTS)/5_eco.sdc $(TOP)/eco.sdc

# -----------------------------------------------------------------------------
# Final database, DEF and GDS
# -----------------------------------------------------------------------------

# The final stage writes the database and the DEF that sign-off reads, and
# the GDS is streamed from that DEF with the tile's own GDS merged in. The
# SRAMs have no layout in the platform and stay empty cells.
TILE_GDS       ?= $(TILE)/final/shadow_tile.gds

.PHONY: gds-top
gds-top: $(TOP_FINAL)/atlas_binner.gds $(TOP)/timing/final/summary.txt

$(STAMPS)/gds-top: $(TOP)/eco.odb FORCE
	@$(STAMP) $@ $(STAMPS)/eco-top $(TILE_GDS) $(TOP_FLOW)/upper_metal_rc.tcl

$(TOP_FINAL)/atlas_binner.odb $(TOP_FINAL)/atlas_binner.def $(TOP_FINAL)/atlas_binner.v \
$(TOP_FINAL)/atlas_binner.gds &: $(STAMPS)/gds-top
	@mkdir -p $(TOP_FINAL)
	cp $(TOP)/eco.odb $(TOP_RESULTS)/5_route.odb
	cp $(TOP)/eco.sdc $(TOP_RESULTS)/5_route.sdc
	$(ORFS_TOP) do-finish
	$(ORFS_TOP) TILE_GDS=$(abspath $(TILE_GDS)) do-gds
	cp $(TOP_RESULTS)/6_final.odb $(TOP_FINAL)/atlas_binner.odb
	cp $(TOP_RESULTS)/6_final.def $(TOP_FINAL)/atlas_binner.def
	cp $(TOP_RESULTS)/6_final.v   $(TOP_FINAL)/atlas_binner.v
	cp $(TOP_RESULTS)/6_final.gds $(TOP_FINAL)/atlas_binner.gds

.PHONY: image-routed-top
image-routed-top: $(TOP_FINAL)/atlas_binner.def $(TOP_FLOW)/image.tcl
	DESIGN_DEF=$(TOP_FINAL)/atlas_binner.def DESIGN_IMAGE=$(TOP)/routed.png TILE_LEF=$(TILE_LEF) IMAGE_WIDTH=480 \
	QT_QPA_PLATFORM=offscreen openroad -exit $(TOP_FLOW)/image.tcl > $(TOP)/routed_image.log 2>&1

# -----------------------------------------------------------------------------
# Views of the top
# -----------------------------------------------------------------------------

# Abstract and timing views of the routed top with extracted parasitics,
# each corner in a session of its own
TOP_VIEWS      := $(TOP)/views

.PHONY: views-top
views-top: $(TOP_VIEWS)/atlas_binner.lef $(TOP_VIEWS)/atlas_binner_fast.lib $(TOP_VIEWS)/atlas_binner_typical.lib

$(TOP_VIEWS)/atlas_binner.lef $(TOP_VIEWS)/atlas_binner_slow.lib &: $(TOP_FINAL)/atlas_binner.odb scripts/top_views.tcl flow/common/open_extraction.tcl $(TOP_SDC) $(TILE_LIB_SLOW)
	@mkdir -p $(TOP_VIEWS)
	DESIGN_ODB=$(TOP_FINAL)/atlas_binner.odb DESIGN_SDC=$(TOP_SDC) VIEW_CORNER=slow TILE_VIEWS=$(TILE_VIEWS) \
	VIEW_LIB=$(TOP_VIEWS)/atlas_binner_slow.lib VIEW_LEF=$(TOP_VIEWS)/atlas_binner.lef \
	$(call pnr_script,scripts/top_views.tcl,$(TOP_VIEWS)/slow.log)

$(TOP_VIEWS)/atlas_binner_%.lib: $(TOP_FINAL)/atlas_binner.odb scripts/top_views.tcl flow/common/open_extraction.tcl $(TOP_SDC) $(TILE_VIEWS)/shadow_tile_%.lib
	@mkdir -p $(TOP_VIEWS)
	DESIGN_ODB=$(TOP_FINAL)/atlas_binner.odb DESIGN_SDC=$(TOP_SDC) VIEW_CORNER=$* TILE_VIEWS=$(TILE_VIEWS) \
	VIEW_LIB=$@ $(call pnr_script,scripts/top_views.tcl,$(TOP_VIEWS)/$*.log)
