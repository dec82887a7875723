# =============================================================================
# eco1.mk : release 1.1, reset of the AXI4-Lite response registers
# =============================================================================

# Included by the project's Makefile after the top's part. Release 1.0 stays
# as it is: the RTL and test change is a patch applied to a copy of rtl/ and
# tb/, and the layout change is a script on release 1.0's final top.

ECO1           := $(BUILD)/eco1
ECO1_SOURCE    := $(ECO1)/source
ECO1_PATCH     := eco/eco1.patch
ECO1_COPIED    := $(sort $(wildcard rtl/*.sv tb/*))

# Release 1.0's final top, by a name that the own checks' overrides of
# TOP_FINAL leave alone
ECO1_BASE      := $(TOP)/final

# -----------------------------------------------------------------------------
# Patched copy of the RTL and testbench
# -----------------------------------------------------------------------------

.PHONY: eco1-source
eco1-source: $(ECO1_SOURCE)/applied

$(STAMPS)/eco1-source: $(ECO1_PATCH) $(ECO1_COPIED) FORCE
	@$(STAMP) $@ $(ECO1_PATCH) $(ECO1_COPIED)

$(ECO1_SOURCE)/applied: $(STAMPS)/eco1-source
	rm -rf $(ECO1_SOURCE)
	mkdir -p $(ECO1_SOURCE)
	cp -r rtl tb $(ECO1_SOURCE)/
	patch -d $(ECO1_SOURCE) -p1 --no-backup-if-mismatch --quiet < $(ECO1_PATCH)
	@touch $@

# The testbench and the four-state reset check on the patched copy
include eco/eco1_bench.mk

# -----------------------------------------------------------------------------
# Synthesis of the patched top
# -----------------------------------------------------------------------------

# The same settings as release 1.0's top, on the patched copy
ECO1_RTL       := $(addprefix $(ECO1_SOURCE)/,$(TOP_RTL))
ECO1_SYNTH     := $(ECO1)/synth

.PHONY: synth-eco1
synth-eco1: $(ECO1_SYNTH)/atlas_binner.v

$(STAMPS)/synth-eco1: $(ECO1_SOURCE)/applied $(TOP_SDC) $(TILE_LIB_SLOW) $(TILE_LIB_FAST) tools/synth.tcl FORCE
	@$(STAMP) $@ $(ECO1_RTL) $(TOP_SDC) $(TILE_LIB_SLOW) tools/synth.tcl tools/tools.mk -- "keep $(TOP_KEEP)"

$(ECO1_SYNTH)/atlas_binner.v: $(STAMPS)/synth-eco1
	@mkdir -p $(ECO1_SYNTH)
	SYNTH_TOP=atlas_binner SYNTH_RTL="$(ECO1_RTL)" SYNTH_SDC=$(TOP_SDC) SYNTH_LIBS="$(SRAM_LIBS) $(TILE_LIB_SLOW)" SYNTH_KEEP="$(TOP_KEEP)" \
	SYNTH_NETLIST=$@ SYNTH_REPORTS=$(ECO1_SYNTH) SYNTH_STAGES=$(ECO1_SYNTH)/stages \
	SCAN_EN_FREE=1 $(SYNTHESIZE) > $(ECO1_SYNTH)/synth.log 2>&1 || (tail -20 $(ECO1_SYNTH)/synth.log; exit 1)

# -----------------------------------------------------------------------------
# Cones of the changed registers
# -----------------------------------------------------------------------------

# The endpoints whose function the patch changes, found by simulation of
# both syntheses, each mapped onto release 1.0's routed top
ECO1_LEFS      := $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(TILE_LEF)
ECO1_CONES     := eco/eco1_cones.py eco/eco1.endpoints

.PHONY: cones-eco1
cones-eco1: $(ECO1)/edits.tcl

$(ECO1)/edits.tcl: $(ECO1_SYNTH)/atlas_binner.v $(TOP)/synth/atlas_binner.v $(ECO1_BASE)/atlas_binner.v \
                   $(ECO1_BASE)/atlas_binner.def $(ECO1_CONES)
	python3 eco/eco1_cones.py --base $(TOP)/synth/atlas_binner.v --patched $(ECO1_SYNTH)/atlas_binner.v \
	    --layout $(ECO1_BASE)/atlas_binner.v --def $(ECO1_BASE)/atlas_binner.def --lef $(ECO1_LEFS) \
	    --platform $(PLATFORM_DIR) --expect eco/eco1.endpoints --prefix u_regs.eco1 \
	    --tcl $@ --report $(ECO1)/cones.txt
	@head -1 $(ECO1)/cones.txt
	@grep "^New cells" $(ECO1)/cones.txt

# -----------------------------------------------------------------------------
# ECO on release 1.0's final top
# -----------------------------------------------------------------------------

# The layout flow's own variant keeps the ECO's stages apart from release
# 1.0's, which stay as make built them
ORFS_ECO1      = $(ORFS_TOP) FLOW_VARIANT=eco1
ECO1_RESULTS   := $(TOP_WORK)/results/asap7/atlas_binner/eco1
ECO1_FINAL     := $(ECO1)/final

.PHONY: eco1-top gds-eco1
eco1-top: $(ECO1)/eco.odb

$(ECO1)/eco.odb: $(ECO1)/edits.tcl eco/eco1.tcl $(ECO1_BASE)/atlas_binner.odb
	rm -rf $(ECO1_RESULTS) $(TOP_WORK)/logs/asap7/atlas_binner/eco1 $(TOP_WORK)/reports/asap7/atlas_binner/eco1
	mkdir -p $(ECO1_RESULTS)
	cp $(ECO1_BASE)/atlas_binner.odb $(ECO1_RESULTS)/5_start.odb
	cp $(TOP_RESULTS)/6_final.sdc $(ECO1_RESULTS)/5_start.sdc
	$(ORFS_ECO1) run RUN_SCRIPT=$(PROJECT_ROOT)/eco/eco1.tcl RUN_LOG_NAME_STEM=5_eco1 \
	    ECO1_EDITS=$(abspath $(ECO1)/edits.tcl) > $(ECO1)/eco.log 2>&1 || (tail -30 $(ECO1)/eco.log; exit 1)
	@grep "ECO \|^worst\|^tns" $(ECO1)/eco.log
	cp $(ECO1_RESULTS)/5_route.odb $@

gds-eco1: $(ECO1_FINAL)/atlas_binner.gds

# In the drop check's own make, TOP_FINAL names these files already
ifndef ECO1_NESTED
$(ECO1_FINAL)/atlas_binner.odb $(ECO1_FINAL)/atlas_binner.def $(ECO1_FINAL)/atlas_binner.v \
$(ECO1_FINAL)/atlas_binner.gds &: $(ECO1)/eco.odb $(TILE_GDS)
	@mkdir -p $(ECO1_FINAL)
	$(ORFS_ECO1) do-finish
	$(ORFS_ECO1) TILE_GDS=$(abspath $(TILE_GDS)) do-gds
	cp $(ECO1_RESULTS)/6_final.odb $(ECO1_FINAL)/atlas_binner.odb
	cp $(ECO1_RESULTS)/6_final.def $(ECO1_FINAL)/atlas_binner.def
	cp $(ECO1_RESULTS)/6_final.v   $(ECO1_FINAL)/atlas_binner.v
	cp $(ECO1_RESULTS)/6_final.gds $(ECO1_FINAL)/atlas_binner.gds
endif

# -----------------------------------------------------------------------------
# Views of the ECO'd top
# -----------------------------------------------------------------------------

# Abstract and timing views as for release 1.0's top, each corner in a
# session of its own
ECO1_VIEWS     := $(ECO1)/views

.PHONY: views-eco1
views-eco1: $(ECO1_VIEWS)/atlas_binner.lef $(ECO1_VIEWS)/atlas_binner_fast.lib $(ECO1_VIEWS)/atlas_binner_typical.lib

$(ECO1_VIEWS)/atlas_binner.lef $(ECO1_VIEWS)/atlas_binner_slow.lib &: $(ECO1_FINAL)/atlas_binner.odb scripts/top_views.tcl \
                                                                  $(TOP_SDC) $(TILE_LIB_SLOW)
	@mkdir -p $(ECO1_VIEWS)
	DESIGN_ODB=$(ECO1_FINAL)/atlas_binner.odb DESIGN_SDC=$(TOP_SDC) VIEW_CORNER=slow TILE_VIEWS=$(TILE_VIEWS) \
	VIEW_LIB=$(ECO1_VIEWS)/atlas_binner_slow.lib VIEW_LEF=$(ECO1_VIEWS)/atlas_binner.lef \
	$(call pnr_script,scripts/top_views.tcl,$(ECO1_VIEWS)/slow.log)

$(ECO1_VIEWS)/atlas_binner_%.lib: $(ECO1_FINAL)/atlas_binner.odb scripts/top_views.tcl $(TOP_SDC) $(TILE_VIEWS)/shadow_tile_%.lib
	@mkdir -p $(ECO1_VIEWS)
	DESIGN_ODB=$(ECO1_FINAL)/atlas_binner.odb DESIGN_SDC=$(TOP_SDC) VIEW_CORNER=$* TILE_VIEWS=$(TILE_VIEWS) \
	VIEW_LIB=$@ $(call pnr_script,scripts/top_views.tcl,$(ECO1_VIEWS)/$*.log)

# Release 1.1's levels as the hand-off and the drop check read them: the
# ECO'd top and release 1.0's tile, with their sign-off runs
ECO1_LEVELS    := $(ECO1)/levels

.PHONY: levels-eco1
levels-eco1:
	@mkdir -p $(ECO1_LEVELS) $(ECO1)/signoff
	@ln -sfn ../../shadow_tile $(ECO1_LEVELS)/shadow_tile
	@ln -sfn .. $(ECO1_LEVELS)/atlas_binner
	@ln -sfn ../../signoff/shadow_tile $(ECO1)/signoff/shadow_tile
	@ln -sfn ../../signoff/atlas_binner_eco1 $(ECO1)/signoff/atlas_binner

# -----------------------------------------------------------------------------
# Sign-off and own checks of the ECO'd top
# -----------------------------------------------------------------------------

.PHONY: signoff-eco1
signoff-eco1: gds-eco1 views-tile eco1-source
	signoff run signoff/atlas_binner_eco1.toml --out $(BUILD)/signoff/atlas_binner_eco1 -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)

# The project's checks of the released top, run again on the ECO'd one from
# its own sign-off run's netlists and parasitics, each in a folder of its
# own. Like those checks they name no flow stage, so the ECO'd top and its
# sign-off run must come first.
ECO1_CHECKS    := scan-chains-top-eco1 flat-timing-eco1 vt-share-top-eco1 instance-ir-eco1 \
                  four-state-reset-eco1 four-state-reset-netlist-eco1

.PHONY: scan-chains-top-eco1 flat-timing-eco1 vt-share-top-eco1 instance-ir-eco1
scan-chains-top-eco1:
	$(call scan_chains,$(ECO1)/scan,--top atlas_binner --netlist $(ECO1_FINAL)/atlas_binner.v \
	    --block $(TILE_FINAL)/shadow_tile.v $(addprefix --macro ,$(SCAN_SRAMS)) \
	    $(addprefix --first-stage ,$(SCAN_FIRST_STAGES)),SCAN_TOP)

flat-timing-eco1:
	$(MAKE) --no-print-directory CHECKS=$(ECO1)/checks SIGNOFF_TOP=$(BUILD)/signoff/atlas_binner_eco1 flat-timing

vt-share-top-eco1:
	@mkdir -p $(ECO1)/checks
	DESIGN_ODB=$(ECO1_FINAL)/atlas_binner.odb SLVT_SHARE_MAX=$(SLVT_SHARE_MAX) CHECK_BREAK=$(CHECK_BREAK) \
	REPORT=$(ECO1)/checks/vt_share_top.txt $(call pnr_script,scripts/vt_share.tcl,$(ECO1)/checks/vt_share_top.log) \
	    || (grep -h "vt_share\|FLW-094\|^Error" $(ECO1)/checks/vt_share_top.log; exit 1)
	@grep -h "vt_share" $(ECO1)/checks/vt_share_top.log

# The drop check reads the top from TOP_FINAL and its sign-off run from
# DROP_SIGNOFF, so both point at release 1.1 in a make of its own
instance-ir-eco1: levels-eco1
	$(MAKE) --no-print-directory ECO1_NESTED=1 TOP_FINAL=$(ECO1_FINAL) DROP_ROOT=$(ECO1)/drop \
	    DROP_SIGNOFF=$(ECO1)/signoff instance-ir

# -----------------------------------------------------------------------------
# Hand-off set of release 1.1
# -----------------------------------------------------------------------------

.PHONY: handoff-eco1 handoff-check-eco1
handoff-eco1: views-eco1 views-tile gds-tile gds-eco1 levels-eco1
	$(MAKE) --no-print-directory ROUTED_LEVELS=$(ECO1_LEVELS) HANDOFF=$(ECO1)/handoff handoff-set

handoff-check-eco1:
	$(MAKE) --no-print-directory ROUTED_LEVELS=$(ECO1_LEVELS) HANDOFF=$(ECO1)/handoff handoff-check

# -----------------------------------------------------------------------------
# The tile stays release 1.0's
# -----------------------------------------------------------------------------

# The ECO leaves the tile alone, so its final DEF must be byte for byte the
# one that release 1.0's scripts build, whose digest eco/shadow_tile.def.sha256
# holds. CHECK_BREAK=tile checks a copy with one cell moved by a site.
ECO1_TILE_DIGEST := eco/shadow_tile.def.sha256
ECO1_CHECKS    += tile-unchanged-eco1

.PHONY: tile-unchanged-eco1 tile-digest-eco1
tile-unchanged-eco1:
	@test -s $(TILE_FINAL)/shadow_tile.def || { echo "$@: $(TILE_FINAL)/shadow_tile.def not found"; exit 1; }
	@def=$(TILE_FINAL)/shadow_tile.def; \
	if [ "$(CHECK_BREAK)" = tile ]; then \
	    mkdir -p $(ECO1) && def=$(ECO1)/shadow_tile_moved.def; \
	    awk '!done && match($$0, /PLACED \( [0-9]+/) { x = substr($$0, RSTART + 9, RLENGTH - 9) + 54; \
	         sub(/PLACED \( [0-9]+/, "PLACED ( " x); done = 1 } { print }' $(TILE_FINAL)/shadow_tile.def > $$def; \
	    echo "Planted: one cell of the tile moved by a site in $$def"; \
	fi; \
	want=$$(grep -v '^#' $(ECO1_TILE_DIGEST) | cut -d' ' -f1); have=$$(sha256sum $$def | cut -d' ' -f1); \
	if [ "$$want" != "$$have" ]; then echo "$@: FAIL, $$def has digest $$have, release 1.0's is $$want"; exit 1; fi; \
	echo "$@: PASS, $$def is release 1.0's ($$have)"

tile-digest-eco1:
	@{ echo "# Generated by make tile-digest-eco1 from the tile that release 1.0's scripts build"; \
	   sha256sum $(TILE_FINAL)/shadow_tile.def | sed 's|  .*/|  |'; } > $(ECO1_TILE_DIGEST)
	@cat $(ECO1_TILE_DIGEST)

# -----------------------------------------------------------------------------
# Picture of the new cells
# -----------------------------------------------------------------------------

# The ECO's cells highlighted among the response registers, kept as
# runs/atlas_binner_eco1_cells.png
ECO1_IMAGE     ?= $(ECO1)/cells.png

.PHONY: image-eco1
image-eco1: $(ECO1_FINAL)/atlas_binner.def eco/eco1_image.tcl
	@mkdir -p $(dir $(ECO1_IMAGE))
	DESIGN_DEF=$(ECO1_FINAL)/atlas_binner.def DESIGN_IMAGE=$(ECO1_IMAGE) TILE_LEF=$(TILE_LEF) \
	QT_QPA_PLATFORM=offscreen openroad -gui -exit eco/eco1_image.tcl > $(ECO1)/image.log 2>&1 \
	    || (tail -3 $(ECO1)/image.log; exit 1)
	@grep -h "^eco1_image" $(ECO1)/image.log
