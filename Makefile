# =============================================================================
# Makefile : shadow atlas binner, every result from committed files
# =============================================================================

PROJECT_ROOT  := $(CURDIR)
FLOW_HOME     ?= /opt/orfs/flow
PLATFORM_DIR  := $(FLOW_HOME)/platforms/asap7
BUILD         := build
STAMPS        := $(BUILD)/stamps

include tools/tools.mk
-include tb/bench.mk
-include model/murphi/model.mk

export PROJECT_ROOT FLOW_HOME PLATFORM_DIR

# The 1.2 GHz speed grade's sign-off configurations, which also name their
# run folders under build/signoff
TILE_SIGNOFF   := shadow_tile_1200
TOP_SIGNOFF    := atlas_binner_1200

STAMP          = scripts/input_stamp.sh
FORCE:

.DEFAULT_GOAL := all
.PHONY: all FORCE
all: place-tile place-top

# -----------------------------------------------------------------------------
# Shadow tile: sources and settings
# -----------------------------------------------------------------------------

TILE           := $(BUILD)/shadow_tile
TILE_WORK      := $(TILE)/orfs
TILE_RESULTS   := $(TILE_WORK)/results/asap7/shadow_tile/base
TILE_LOGS      := $(TILE_WORK)/logs/asap7/shadow_tile/base

TILE_RTL       := $(addprefix rtl/,clock_gate.sv recip_table.sv light_config.sv tile_front.sv \
                                   face_dispatch.sv face_unit.sv bin_walker.sv tile_output.sv \
                                   shadow_tile.sv)
TILE_SDC       := constraints/shadow_tile.func.sdc
TILE_PARAMS    ?=
TILE_KEEP      := tile_front light_config face_unit bin_walker tile_output
TILE_CONFIG    := flow/shadow_tile/config.mk flow/shadow_tile/pin_order.txt
TILE_FLOORPLAN := flow/common/tile_floorplan.tcl flow/common/scan_swap.tcl flow/common/tile_grid.tcl
TILE_PLACE     := flow/common/scan_stitch.tcl flow/common/post_global_place.tcl \
                  flow/common/flow_checks.tcl flow/common/release_regions.tcl \
                  flow/common/place_repair.tcl
TILE_CTS       := $(addprefix flow/common/,clock_tree_prepare.tcl clock_tree_wires.tcl clock_gate_sizing.tcl \
                                   post_clock_tree.tcl scan_reorder.tcl)
TILE_GROUTE    := flow/common/route_repair.tcl
TILE_ECO       := flow/common/routed_hold.tcl flow/common/eco_round.tcl flow/common/open_extraction.tcl $(TILE_SDC)
TILE_FINAL     := $(TILE)/final

# Weak cells as in the platform, flops without a rising-edge scan twin, and
# clock gates, which come only from the RTL's clock_gate
TILE_DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DFFASR* DHL* DLL* ICG* SDFL*

ORFS_TILE      = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                 DESIGN_CONFIG=$(PROJECT_ROOT)/flow/shadow_tile/config.mk \
                 WORK_HOME=$(PROJECT_ROOT)/$(TILE_WORK) \
                 DONT_USE_CELLS='$(TILE_DONT_USE)'

# -----------------------------------------------------------------------------
# Shadow tile: synthesis
# -----------------------------------------------------------------------------

.PHONY: synth-tile floorplan-tile place-tile early-tile
synth-tile: $(TILE)/synth.odb

$(STAMPS)/synth-tile: $(TILE_RTL) $(TILE_SDC) tools/synth.tcl FORCE
	@$(STAMP) $@ $(TILE_RTL) $(TILE_SDC) tools/synth.tcl tools/tools.mk -- "params $(TILE_PARAMS)" "keep $(TILE_KEEP)"

$(TILE)/synth.odb $(TILE)/synth/shadow_tile.v &: $(STAMPS)/synth-tile
	@mkdir -p $(TILE)/synth $(TILE_RESULTS)
	SYNTH_TOP=shadow_tile SYNTH_RTL="$(TILE_RTL)" SYNTH_SDC=$(TILE_SDC) SYNTH_PARAMS="$(TILE_PARAMS)" SYNTH_KEEP="$(TILE_KEEP)" \
	SYNTH_NETLIST=$(TILE)/synth/shadow_tile.v SYNTH_REPORTS=$(TILE)/synth SYNTH_STAGES=$(TILE)/synth/stages \
	SCAN_EN_FREE=1 $(SYNTHESIZE) > $(TILE)/synth/synth.log 2>&1 || (tail -20 $(TILE)/synth/synth.log; exit 1)
	@grep -h "FLOW-040\|SLVT share" $(TILE)/synth/synth.log
	cp $(TILE)/synth/shadow_tile.v $(TILE_RESULTS)/1_2_yosys.v
	cp $(TILE_SDC) $(TILE_RESULTS)/1_2_yosys.sdc
	$(ORFS_TILE) do-1_synth
	cp $(TILE_RESULTS)/1_synth.odb $@

# Trial synthesis at each accepted number of face units; the count nearest
# the planned 26,000 cells picks FACE_UNITS
.PHONY: sweep-tile
sweep-tile: $(TILE_RTL) $(TILE_SDC) tools/synth.tcl
	@for units in 2 3 4; do \
	    folder=$(BUILD)/flow_tile/sweep/faces_$$units; mkdir -p $$folder; \
	    SYNTH_TOP=shadow_tile SYNTH_RTL="$(TILE_RTL)" SYNTH_SDC=$(TILE_SDC) SYNTH_PARAMS=FACE_UNITS=$$units \
	    SYNTH_KEEP="$(TILE_KEEP)" SYNTH_NETLIST=$$folder/shadow_tile.v SYNTH_REPORTS=$$folder \
	    SYNTH_STAGES=$$folder/stages SCAN_EN_FREE=1 $(SYNTHESIZE) > $$folder/synth.log 2>&1 || exit 1; \
	    echo "FACE_UNITS=$$units $$(cat $$folder/vt_share.txt) $$(grep -h '^area' $$folder/results.txt)"; \
	done

# -----------------------------------------------------------------------------
# Shadow tile: floorplan, grid and scan swap
# -----------------------------------------------------------------------------

floorplan-tile: $(TILE)/floorplan.odb

$(STAMPS)/floorplan-tile: $(TILE)/synth.odb FORCE
	@$(STAMP) $@ $(TILE)/synth/shadow_tile.v $(TILE_SDC) $(TILE_CONFIG) $(TILE_FLOORPLAN) tools/tools.mk -- "dont_use $(TILE_DONT_USE)"

$(TILE)/floorplan.odb: $(STAMPS)/floorplan-tile
	cp $(TILE)/synth.odb $(TILE_RESULTS)/1_synth.odb
	$(ORFS_TILE) do-floorplan
	cp $(TILE_RESULTS)/2_floorplan.odb $@

# -----------------------------------------------------------------------------
# Shadow tile: placement and scan chains
# -----------------------------------------------------------------------------

place-tile: $(TILE)/placed.def

$(STAMPS)/place-tile: $(TILE)/floorplan.odb FORCE
	@$(STAMP) $@ $(STAMPS)/floorplan-tile $(TILE_PLACE) -- "dont_use $(TILE_DONT_USE)"

$(TILE)/place.odb: $(STAMPS)/place-tile
	cp $(TILE)/floorplan.odb $(TILE_RESULTS)/2_floorplan.odb
	$(ORFS_TILE) do-place
	cp $(TILE_RESULTS)/3_place.odb $@

$(TILE)/placed.def: $(TILE)/place.odb scripts/write_def.tcl
	DESIGN_ODB=$(TILE)/place.odb DESIGN_DEF=$@ $(call pnr_script,scripts/write_def.tcl,$(TILE)/write_def.log)

early-tile: $(TILE)/placed.def
	signoff run signoff/$(TILE_SIGNOFF).toml --early $(TILE)/placed.def

# -----------------------------------------------------------------------------
# Shadow tile: timing of each stage
# -----------------------------------------------------------------------------

# Both modes at both corners, each in a session of its own as sign-off reads
# them: $(call tile_timing,ODB,PARASITICS,TREE,FOLDER)
define tile_timing
	@rm -rf $(4) && mkdir -p $(4)
	@for mode in func scan_shift; do for corner in slow fast; do \
	    DESIGN_ODB=$(1) DESIGN_SDC=constraints/shadow_tile.$$mode.sdc MODE=$$mode CORNER=$$corner \
	    PARASITICS=$(2) TREE=$(3) REPORT=$(4)/$${mode}_$${corner}.txt SUMMARY=$(4)/summary.txt \
	    $(call pnr_script,scripts/stage_timing.tcl,$(4)/$${mode}_$${corner}.log) || exit 1; \
	done; done
	@cat $(4)/summary.txt
endef

TILE_MODES_SDC := constraints/shadow_tile.func.sdc constraints/shadow_tile.scan_shift.sdc

$(TILE)/timing/place/summary.txt: $(TILE)/place.odb scripts/stage_timing.tcl flow/common/open_extraction.tcl $(TILE_MODES_SDC)
	$(call tile_timing,$(TILE)/place.odb,placement,0,$(TILE)/timing/place)

$(TILE)/timing/cts/summary.txt: $(TILE)/cts.odb scripts/stage_timing.tcl flow/common/open_extraction.tcl $(TILE_MODES_SDC)
	$(call tile_timing,$(TILE)/cts.odb,placement,1,$(TILE)/timing/cts)

$(TILE)/timing/groute/summary.txt: $(TILE)/groute.odb scripts/stage_timing.tcl flow/common/open_extraction.tcl $(TILE_MODES_SDC)
	$(call tile_timing,$(TILE)/groute.odb,global_routing,1,$(TILE)/timing/groute)

$(TILE)/timing/final/summary.txt: $(TILE_FINAL)/shadow_tile.odb scripts/stage_timing.tcl flow/common/open_extraction.tcl $(TILE_MODES_SDC)
	$(call tile_timing,$(TILE_FINAL)/shadow_tile.odb,extracted,1,$(TILE)/timing/final)

# -----------------------------------------------------------------------------
# Shadow tile: clock tree and repair at both corners
# -----------------------------------------------------------------------------

.PHONY: cts-tile
cts-tile: $(TILE)/cts.odb $(TILE)/timing/cts/summary.txt

$(STAMPS)/cts-tile: $(TILE)/place.odb FORCE
	@$(STAMP) $@ $(STAMPS)/place-tile $(TILE_CTS) $(TILE_SDC) -- "dont_use $(TILE_DONT_USE)"

$(TILE)/cts.odb $(TILE)/cts.sdc &: $(STAMPS)/cts-tile
	cp $(TILE)/place.odb $(TILE_RESULTS)/3_place.odb
	$(ORFS_TILE) do-cts
	cp $(TILE_RESULTS)/4_cts.odb $(TILE)/cts.odb
	cp $(TILE_RESULTS)/4_cts.sdc $(TILE)/cts.sdc

# -----------------------------------------------------------------------------
# Shadow tile: global and detailed routing
# -----------------------------------------------------------------------------

# Global routing stops where an edge is short of tracks. What is left over
# the adjusted capacity is judged from its log before detailed routing.
.PHONY: groute-tile route-tile
groute-tile: $(TILE)/groute.odb $(TILE)/timing/groute/summary.txt

$(STAMPS)/groute-tile: $(TILE)/cts.odb FORCE
	@$(STAMP) $@ $(STAMPS)/cts-tile $(TILE_GROUTE) -- "dont_use $(TILE_DONT_USE)"

$(TILE)/groute.odb $(TILE)/groute.sdc &: $(STAMPS)/groute-tile
	cp $(TILE)/cts.odb $(TILE_RESULTS)/4_cts.odb
	cp $(TILE)/cts.sdc $(TILE_RESULTS)/4_cts.sdc
	$(ORFS_TILE) do-5_1_grt
	cp $(TILE_RESULTS)/5_1_grt.odb $(TILE)/groute.odb
	cp $(TILE_RESULTS)/5_1_grt.sdc $(TILE)/groute.sdc

# Detailed routing, antenna repair and filler cells
route-tile: $(TILE)/route.odb

$(STAMPS)/route-tile: $(TILE)/groute.odb FORCE
	@$(STAMP) $@ $(STAMPS)/groute-tile

$(TILE)/route.odb $(TILE)/route.sdc &: $(STAMPS)/route-tile
	cp $(TILE)/groute.odb $(TILE_RESULTS)/5_1_grt.odb
	cp $(TILE)/groute.sdc $(TILE_RESULTS)/5_1_grt.sdc
	$(ORFS_TILE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(TILE_RESULTS)/5_route.odb $(TILE)/route.odb
	cp $(TILE_RESULTS)/5_route.sdc $(TILE)/route.sdc

# -----------------------------------------------------------------------------
# Shadow tile: hold on the routed design
# -----------------------------------------------------------------------------

# Hold repaired at both corners on extracted wires, with each edited net
# routed again
.PHONY: eco-tile
eco-tile: $(TILE)/eco.odb

$(STAMPS)/eco-tile: $(TILE)/route.odb FORCE
	@$(STAMP) $@ $(STAMPS)/route-tile $(TILE_ECO) -- "dont_use $(TILE_DONT_USE)"

$(TILE)/eco.odb $(TILE)/eco.sdc &: $(STAMPS)/eco-tile
	cp $(TILE)/route.odb $(TILE_RESULTS)/5_route.odb
	cp $(TILE)/route.sdc $(TILE_RESULTS)/5_route.sdc
	rm -f $(TILE_RESULTS)/5_eco.odb $(TILE_RESULTS)/5_eco.sdc
	$(ORFS_TILE) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/routed_hold.tcl RUN_LOG_NAME_STEM=5_4_eco > /dev/null
	cp $(TILE_RESULTS)/5_eco.odb $(TILE)/eco.odb
	cp $(TILE_RESULTS)/5_eco.sdc $(TILE)/eco.sdc

# -----------------------------------------------------------------------------
# Shadow tile: final database, DEF and GDS
# -----------------------------------------------------------------------------

# The flow's final stage writes the database and the DEF that sign-off
# reads, and streams the GDS from that DEF
.PHONY: gds-tile
gds-tile: $(TILE_FINAL)/shadow_tile.gds $(TILE)/timing/final/summary.txt

$(STAMPS)/gds-tile: $(TILE)/eco.odb FORCE
	@$(STAMP) $@ $(STAMPS)/eco-tile

$(TILE_FINAL)/shadow_tile.odb $(TILE_FINAL)/shadow_tile.def $(TILE_FINAL)/shadow_tile.v \
$(TILE_FINAL)/shadow_tile.gds &: $(STAMPS)/gds-tile
	@mkdir -p $(TILE_FINAL)
	cp $(TILE)/eco.odb $(TILE_RESULTS)/5_route.odb
	cp $(TILE)/eco.sdc $(TILE_RESULTS)/5_route.sdc
	$(ORFS_TILE) do-finish
	$(ORFS_TILE) do-gds
	cp $(TILE_RESULTS)/6_final.odb $(TILE_FINAL)/shadow_tile.odb
	cp $(TILE_RESULTS)/6_final.def $(TILE_FINAL)/shadow_tile.def
	cp $(TILE_RESULTS)/6_final.v   $(TILE_FINAL)/shadow_tile.v
	cp $(TILE_RESULTS)/6_final.gds $(TILE_FINAL)/shadow_tile.gds

# -----------------------------------------------------------------------------
# Shadow tile: views for the top
# -----------------------------------------------------------------------------

# Abstract and timing views of the routed tile with extracted parasitics,
# each corner in a session of its own
.PHONY: views-tile
views-tile: $(TILE)/views/shadow_tile.lef $(TILE)/views/shadow_tile_fast.lib $(TILE)/views/shadow_tile_typical.lib

$(TILE)/views/shadow_tile.lef $(TILE)/views/shadow_tile_slow.lib $(TILE)/views/shadow_tile_slow.clock &: $(TILE_FINAL)/shadow_tile.odb scripts/tile_views.tcl flow/common/open_extraction.tcl $(TILE_SDC)
	@mkdir -p $(TILE)/views
	DESIGN_ODB=$(TILE_FINAL)/shadow_tile.odb DESIGN_SDC=$(TILE_SDC) VIEW_CORNER=slow VIEW_PARASITICS=extracted \
	VIEW_LIB=$(TILE)/views/shadow_tile_slow.lib VIEW_LEF=$(TILE)/views/shadow_tile.lef \
	$(call pnr_script,scripts/tile_views.tcl,$(TILE)/views/slow.log)

$(TILE)/views/shadow_tile_%.lib: $(TILE_FINAL)/shadow_tile.odb scripts/tile_views.tcl flow/common/open_extraction.tcl $(TILE_SDC)
	@mkdir -p $(TILE)/views
	DESIGN_ODB=$(TILE_FINAL)/shadow_tile.odb DESIGN_SDC=$(TILE_SDC) VIEW_CORNER=$* VIEW_PARASITICS=extracted \
	VIEW_LIB=$@ $(call pnr_script,scripts/tile_views.tcl,$(TILE)/views/$*.log)

# -----------------------------------------------------------------------------
# Shadow tile: checks on the routed design
# -----------------------------------------------------------------------------

# SLVT share of the routed tile; CHECK_BREAK=slvt swaps RVT cells for SLVT
# in the session to see it fail
SLVT_SHARE_MAX ?= 0.32

.PHONY: vt-share-tile
vt-share-tile: $(TILE_FINAL)/shadow_tile.odb
	DESIGN_ODB=$(TILE_FINAL)/shadow_tile.odb SLVT_SHARE_MAX=$(SLVT_SHARE_MAX) CHECK_BREAK=$(CHECK_BREAK) \
	REPORT=$(TILE)/vt_share.txt $(call pnr_script,scripts/vt_share.tcl,$(TILE)/vt_share.log) \
	    || (grep -h "Planted\|vt_share\|FLW-094" $(TILE)/vt_share.log; exit 1)
	@grep -h "vt_share" $(TILE)/vt_share.log

.PHONY: image-routed-tile
image-routed-tile: $(TILE_FINAL)/shadow_tile.def
	DESIGN_DEF=$(TILE_FINAL)/shadow_tile.def DESIGN_IMAGE=$(TILE)/routed.png IMAGE_RESOLUTION=0.25 \
	QT_QPA_PLATFORM=offscreen openroad -exit scripts/layout_image.tcl > $(TILE)/routed_image.log 2>&1

# -----------------------------------------------------------------------------
# Shadow tile: checks on the placed design
# -----------------------------------------------------------------------------

.PHONY: timing-tile equiv-tile check-floorplan-tile image-tile

# Setup and hold at the slow corner, ideal clocks, functional mode
timing-tile: $(TILE)/place.odb
	DESIGN_ODB=$(TILE)/place.odb DESIGN_SDC=$(TILE_SDC) REPORT=$(TILE)/placed_timing.txt \
	$(call pnr_script,scripts/placed_timing.tcl,$(TILE)/placed_timing.log)
	@head -3 $(TILE)/placed_timing.txt

# The placed netlist against the RTL, in the real folder behind build/
equiv-tile: $(TILE)/place.odb
	@mkdir -p $(TILE)/equiv
	DESIGN_ODB=$(TILE)/place.odb DESIGN_NETLIST=$(TILE)/equiv/placed.v \
	$(call pnr_script,scripts/equiv_netlist.tcl,$(TILE)/equiv/netlist.log)
	$(EQUIVALENCE) $(realpath $(TILE))/equiv shadow_tile $(TILE)/equiv/placed.v $(TILE)/synth/stages \
	    clk "$(TILE_PARAMS)" -- $(TILE_RTL)

# Static drop of the placed tile from its M6 pins, at an activity that stands
# in for the workload until its own is read: every net toggling at 0.5, or
# with TILE_ACTIVITY_KIND=input the inputs alone, propagated
TILE_ACTIVITY       ?= 0.5
TILE_ACTIVITY_KIND  ?= global

.PHONY: drop-tile
drop-tile: $(TILE)/place.odb
	@mkdir -p $(TILE)/drop
	DESIGN_ODB=$(TILE)/place.odb DESIGN_SDC=$(TILE_SDC) ACTIVITY=$(TILE_ACTIVITY) ACTIVITY_KIND=$(TILE_ACTIVITY_KIND) \
	REPORT=$(TILE)/drop/drop.txt \
	$(call pnr_script,scripts/tile_drop.tcl,$(TILE)/drop.log)
	@cat $(TILE)/drop/drop.txt

# The flow's own checks on the placed tile, to see them fail on a bad case:
# FLOW_SDC or CHECK_SDC from tests/cases, or CHECK_BREAK=supply or macro
FLOW_SDC       ?= $(TILE_SDC)
CHECK_SDC      ?= $(TILE_SDC) constraints/shadow_tile.scan_shift.sdc
CHECK_BREAK    ?= none

.PHONY: flow-checks-tile
flow-checks-tile: $(TILE)/place.odb
	DESIGN_ODB=$(TILE)/place.odb DESIGN_SDC=$(FLOW_SDC) CHECK_SDC_FILES="$(CHECK_SDC)" \
	CHECK_BREAK=$(CHECK_BREAK) SCAN_EN_FREE=1 \
	$(call pnr_script,scripts/run_flow_checks.tcl,$(TILE)/flow_checks.log) \
	    || (grep -h "Flow check\|Planted\|FLW-0931" $(TILE)/flow_checks.log; exit 1)
	@grep -h "Flow checks passed" $(TILE)/flow_checks.log

# Floorplan and scan targets; CHECK_BREAK=pin moves a pin to see it fail
check-floorplan-tile: $(TILE)/placed.def
	DESIGN_DEF=$(TILE)/placed.def FLOW_CONFIG=flow/shadow_tile/config.mk \
	PIN_ORDER=flow/shadow_tile/pin_order.txt SYNTH_RESULTS=$(TILE)/synth/results.txt CHECK_BREAK=$(CHECK_BREAK) \
	START_UTILIZATION=$(START_UTILIZATION) PENDING_FILE=signoff/pending PENDING_KEY=$(TILE_SIGNOFF)_start_utilization \
	$(call pnr_script,scripts/check_floorplan.tcl,$(TILE)/check_floorplan.log) \
	    || (grep -h "^FAIL\|check_floorplan" $(TILE)/check_floorplan.log; exit 1)
	@grep -h "^FAIL\|check_floorplan" $(TILE)/check_floorplan.log

image-tile: $(TILE)/placed.def
	DESIGN_DEF=$(TILE)/placed.def DESIGN_IMAGE=$(TILE)/placed.png IMAGE_RESOLUTION=0.25 \
	QT_QPA_PLATFORM=offscreen openroad -exit scripts/layout_image.tcl > $(TILE)/image.log 2>&1

# -----------------------------------------------------------------------------
# Shadow tile: continuous integration
# -----------------------------------------------------------------------------

# The flow through placement stops on its own checks; the placed netlist is
# then proved against the RTL and the placed DEF held to the floorplan,
# scan and sign-off's early checks.
.PHONY: ci-tile
ci-tile: place-tile
	$(MAKE) --no-print-directory check-floorplan-tile
	$(MAKE) --no-print-directory equiv-tile
	$(MAKE) --no-print-directory early-tile

# Everything that continuous integration runs, in three lanes side by side:
# sign-off's RTL and bench checks of the top, those of the tile, and the
# model's tests, the pool run in the four-state simulator, the flows and
# early checks. The top's mutant check is the longest, so its lane gets most
# of the cores. Each sign-off run has a folder of its own, since a run
# empties its folder.
CI_TOP_CORES   ?= 9
CI_TILE_CORES  ?= 4
CI_FLOW_CORES  ?= 2
SIGNOFF_CORES  ?= 8

CI_LANES       := ci-signoff-top ci-signoff-tile ci-flows
CI_FLOW_STEPS  := ci-model sim-pool ci-tile ci-top

.PHONY: ci ci-signoff ci-signoff-tile ci-signoff-top ci-flows ci-model ci-top
ci:
	@$(MAKE) --no-print-directory -j 3 --output-sync=target $(CI_LANES)

ci-signoff: ci-signoff-tile ci-signoff-top

ci-signoff-tile:
	signoff run signoff/$(TILE_SIGNOFF).toml --only lock,design,bench,coverage,mutants \
	    --out $(BUILD)/signoff/ci_shadow_tile -j $(CI_TILE_CORES)

ci-signoff-top:
	signoff run signoff/$(TOP_SIGNOFF).toml --only lock,design,bench,coverage,mutants \
	    --out $(BUILD)/signoff/ci_atlas_binner -j $(CI_TOP_CORES)

# The flows share the tile's build, so their steps run one after another.
# Each runs as a serial make: the layout flow's stage targets name no order
# among themselves, and with job slots free beside the other lanes the
# route stage's fill step once started before detailed routing had written
# its database.
ci-flows:
	@for step in $(CI_FLOW_STEPS); do \
	    $(MAKE) --no-print-directory -j 1 TOOL_THREADS=$(CI_FLOW_CORES) $$step || exit 1; \
	done

# The reference model's own tests, with the committed cases regenerated and compared
ci-model:
	python3 -m unittest discover -s model

# The top's constraints on its synthesized netlist, with the tile by its views
ci-top: views-tile
	$(MAKE) --no-print-directory synth-top
	signoff run signoff/$(TOP_SIGNOFF).toml --early $(BUILD)/atlas_binner/synth/atlas_binner.v \
	    --out $(BUILD)/signoff/early_atlas_binner

# -----------------------------------------------------------------------------
# Top level
# -----------------------------------------------------------------------------

# The top's flow brings its own targets; until it is there, these say so
ifneq ($(wildcard flow/atlas_binner/level.mk),)
include flow/atlas_binner/level.mk
else
.PHONY: synth-top floorplan-top place-top early-top
synth-top floorplan-top place-top early-top:
	@echo "$@: the top level's flow is not written yet"; exit 1
endif

# -----------------------------------------------------------------------------
# Own checks on the routed levels
# -----------------------------------------------------------------------------

# Each include adds its targets to OWN_CHECKS
-include tb/scan.mk
-include tb/reset.mk
-include scripts/checks.mk
-include scripts/handoff.mk
-include scripts/drop.mk
-include scripts/spares.mk

# -----------------------------------------------------------------------------
# Sign-off of every level
# -----------------------------------------------------------------------------

# Each level from its RTL to GDS and the sign-off command on it, the tile
# first, since the top's run reads the tile's verdict. The project's own
# checks follow, each a target that OWN_CHECKS names. Every step runs even when one
# before it failed, and the target fails at the end if any did.
SIGNOFF_STEPS   = signoff-tile signoff-top $(OWN_CHECKS) $(OWN_REPORTS)
SIGNOFF_LEVELS  = $(TILE_SIGNOFF) $(TOP_SIGNOFF)

.PHONY: signoff signoff-tile signoff-top
signoff:
	@rm -f $(BUILD)/signoff_failed
	@for step in $(SIGNOFF_STEPS); do \
	    echo "== $$step"; \
	    $(MAKE) --no-print-directory $$step || echo $$step >> $(BUILD)/signoff_failed; \
	done
	@for level in $(SIGNOFF_LEVELS); do \
	    python3 -c 'import json, sys; print(sys.argv[1], json.load(open(sys.argv[2]))["verdict"])' \
	        $$level $(BUILD)/signoff/$$level/report.json || echo "$$level: no report"; \
	done
	@if [ -s $(BUILD)/signoff_failed ]; then echo "make signoff failed in:" $$(cat $(BUILD)/signoff_failed); exit 1; fi
	@echo "make signoff: no step failed; a level that is OPEN has rows in signoff/pending"

# SIGNOFF_ARGS=--record writes each level's figures into runs/signoff.csv
SIGNOFF_ARGS   ?=

signoff-tile: gds-tile views-tile
	signoff run signoff/$(TILE_SIGNOFF).toml --out $(BUILD)/signoff/$(TILE_SIGNOFF) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)

signoff-top: gds-top
	signoff run signoff/$(TOP_SIGNOFF).toml --out $(BUILD)/signoff/$(TOP_SIGNOFF) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)

# -----------------------------------------------------------------------------
# Simulation and models
# -----------------------------------------------------------------------------

# The testbench and the protocol models bring their own targets; until they
# are there, these say so
ifeq ($(wildcard tb/bench.mk),)
.PHONY: sim bench
sim bench:
	@echo "$@: the testbench's make include is not written yet"; exit 1
endif
ifeq ($(wildcard model/murphi/model.mk),)
.PHONY: model
model:
	@echo "$@: the protocol models' make include is not written yet"; exit 1
endif

.PHONY: clean
clean:
	rm -rf $(BUILD)/shadow_tile $(BUILD)/flow_tile $(STAMPS)
