# =============================================================================
# eco2.mk : release 1.3, frame-done flag and ID revision on spares
# =============================================================================

# Included by the project's Makefile after the top's part. Release 1.2 stays
# as it is: the RTL, test and document change is a patch applied to a copy
# of rtl/, tb/ and doc/, and the layout change is a metal-only script on
# release 1.2's final top that connects spare cells.

ECO2           := $(BUILD)/eco2
ECO2_SOURCE    := $(ECO2)/source
ECO2_PATCH     := eco/eco2.patch
ECO2_COPIED    := $(sort $(wildcard rtl/*.sv tb/* doc/*.rst))

# Release 1.2's final top, by a name that the own checks' overrides of
# TOP_FINAL leave alone
ECO2_BASE      := $(TOP)/final

# -----------------------------------------------------------------------------
# Patched copy of the RTL, testbench and documents
# -----------------------------------------------------------------------------

.PHONY: eco2-source
eco2-source: $(ECO2_SOURCE)/applied

$(STAMPS)/eco2-source: $(ECO2_PATCH) $(ECO2_COPIED) FORCE
	@$(STAMP) $@ $(ECO2_PATCH) $(ECO2_COPIED)

$(ECO2_SOURCE)/applied: $(STAMPS)/eco2-source
	rm -rf $(ECO2_SOURCE)
	mkdir -p $(ECO2_SOURCE)
	cp -r rtl tb doc $(ECO2_SOURCE)/
	patch -d $(ECO2_SOURCE) -p1 --no-backup-if-mismatch --quiet < $(ECO2_PATCH)
	@touch $@

# The testbench, mutants and four-state reset check on the patched copy
include eco/eco2_bench.mk

# -----------------------------------------------------------------------------
# Synthesis of the patched top
# -----------------------------------------------------------------------------

# The same settings as release 1.2's top, on the patched copy. Sign-off's
# equivalence check proves the ECO'd layout against this netlist.
ECO2_RTL       := $(addprefix $(ECO2_SOURCE)/,$(TOP_RTL))
ECO2_SYNTH     := $(ECO2)/synth

.PHONY: synth-eco2
synth-eco2: $(ECO2_SYNTH)/atlas_binner.v

$(STAMPS)/synth-eco2: $(ECO2_SOURCE)/applied $(TOP_SDC) $(TILE_LIB_SLOW) $(TILE_LIB_FAST) tools/synth.tcl FORCE
	@$(STAMP) $@ $(ECO2_RTL) $(TOP_SDC) $(TILE_LIB_SLOW) tools/synth.tcl tools/tools.mk -- "keep $(TOP_KEEP)"

$(ECO2_SYNTH)/atlas_binner.v: $(STAMPS)/synth-eco2
	@mkdir -p $(ECO2_SYNTH)
	SYNTH_TOP=atlas_binner SYNTH_RTL="$(ECO2_RTL)" SYNTH_SDC=$(TOP_SDC) SYNTH_LIBS="$(SRAM_LIBS) $(TILE_LIB_SLOW)" \
	SYNTH_KEEP="$(TOP_KEEP)" SYNTH_NETLIST=$@ SYNTH_REPORTS=$(ECO2_SYNTH) SYNTH_STAGES=$(ECO2_SYNTH)/stages \
	SCAN_EN_FREE=1 $(SYNTHESIZE) > $(ECO2_SYNTH)/synth.log 2>&1 || (tail -20 $(ECO2_SYNTH)/synth.log; exit 1)

# -----------------------------------------------------------------------------
# Metal-only ECO on release 1.2's final top
# -----------------------------------------------------------------------------

# Three sessions: the edits on release 1.2's database, routing of the
# changed nets on M2 to M4 with every other wire held, and the database
# read back from the DEF into which their wiring is spliced. The layers
# that the changed nets may hold before and after are M1 to M4.
ECO2_LAYERS    := M1 M2 M3 M4
ECO2_ROUTING   := M2 M3 M4
ECO2_LEFS       = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                  $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                  $(abspath $(TILE_LEF))
ECO2_SCRIPTS   := eco/eco2.tcl eco/eco2_route.tcl eco/eco2_splice.py eco/eco2_final.tcl

# The layout flow's own variant keeps the ECO's final stages apart from
# release 1.2's, which stay as make built them
ORFS_ECO2      = $(ORFS_TOP) FLOW_VARIANT=eco2
ECO2_RESULTS   := $(TOP_WORK)/results/asap7/atlas_binner/eco2
ECO2_LAYOUT    := $(ECO2)/layout
ECO2_FINAL     := $(ECO2)/final

.PHONY: eco2-top gds-eco2
eco2-top: $(ECO2_LAYOUT)/eco2.odb

$(STAMPS)/eco2-top: $(STAMPS)/gds-top FORCE
	@$(STAMP) $@ $(STAMPS)/gds-top $(ECO2_SCRIPTS) $(TILE_LEF) -- "layers $(ECO2_LAYERS)" "routing $(ECO2_ROUTING)"

$(ECO2_LAYOUT)/eco2.odb: $(STAMPS)/eco2-top
	rm -rf $(ECO2_LAYOUT) && mkdir -p $(ECO2_LAYOUT)
	ECO2_BASE_ODB=$(ECO2_BASE)/atlas_binner.odb ECO2_LAYERS="$(ECO2_LAYERS)" \
	ECO2_CHANGED=$(ECO2_LAYOUT)/changed.txt ECO2_DONT_TOUCH=$(ECO2_LAYOUT)/dont_touch.txt \
	ECO2_USED=$(ECO2_LAYOUT)/used_spares.txt ECO2_EDITED_DEF=$(ECO2_LAYOUT)/edited.def \
	$(call pnr_script,eco/eco2.tcl,$(ECO2_LAYOUT)/edit.log) || (tail -5 $(ECO2_LAYOUT)/edit.log; exit 1)
	@grep -h "^ECO " $(ECO2_LAYOUT)/edit.log
	ECO2_LEFS="$(ECO2_LEFS)" ECO2_EDITED_DEF=$(ECO2_LAYOUT)/edited.def ECO2_CHANGED=$(ECO2_LAYOUT)/changed.txt \
	ECO2_ROUTING_LAYERS="$(ECO2_ROUTING)" ECO2_ROUTE_DRC=$(ECO2_LAYOUT)/route_drc.rpt \
	ECO2_ROUTED_DEF=$(ECO2_LAYOUT)/routed.def \
	$(call pnr_script,eco/eco2_route.tcl,$(ECO2_LAYOUT)/route.log) || (tail -5 $(ECO2_LAYOUT)/route.log; exit 1)
	@grep -h "^ECO \|DRT-0199" $(ECO2_LAYOUT)/route.log | tail -n 2
	python3 eco/eco2_splice.py --edited $(ECO2_LAYOUT)/edited.def --routed $(ECO2_LAYOUT)/routed.def \
	    --changed $(ECO2_LAYOUT)/changed.txt --out $(ECO2_LAYOUT)/spliced.def
	ECO2_LEFS="$(ECO2_LEFS)" ECO2_SPLICED_DEF=$(ECO2_LAYOUT)/spliced.def \
	ECO2_DONT_TOUCH=$(ECO2_LAYOUT)/dont_touch.txt ECO2_ODB=$@ \
	$(call pnr_script,eco/eco2_final.tcl,$(ECO2_LAYOUT)/final.log) || (tail -5 $(ECO2_LAYOUT)/final.log; exit 1)

gds-eco2: $(ECO2_FINAL)/atlas_binner.gds

# The flow's final report and GDS stream, as for release 1.2's top. In the
# drop check's own make, TOP_FINAL names these files already.
ifndef ECO2_NESTED
$(ECO2_FINAL)/atlas_binner.odb $(ECO2_FINAL)/atlas_binner.def $(ECO2_FINAL)/atlas_binner.v \
$(ECO2_FINAL)/atlas_binner.gds &: $(ECO2_LAYOUT)/eco2.odb $(TILE_GDS)
	@mkdir -p $(ECO2_FINAL)
	rm -rf $(ECO2_RESULTS) $(TOP_WORK)/logs/asap7/atlas_binner/eco2 $(TOP_WORK)/reports/asap7/atlas_binner/eco2
	mkdir -p $(ECO2_RESULTS)
	cp $(ECO2_LAYOUT)/eco2.odb $(ECO2_RESULTS)/6_1_fill.odb
	cp $(TOP_RESULTS)/6_final.sdc $(ECO2_RESULTS)/6_1_fill.sdc
	$(ORFS_ECO2) do-6_report
	$(ORFS_ECO2) TILE_GDS=$(abspath $(TILE_GDS)) do-gds
	cp $(ECO2_RESULTS)/6_final.odb $(ECO2_FINAL)/atlas_binner.odb
	cp $(ECO2_RESULTS)/6_final.def $(ECO2_FINAL)/atlas_binner.def
	cp $(ECO2_RESULTS)/6_final.v   $(ECO2_FINAL)/atlas_binner.v
	cp $(ECO2_RESULTS)/6_final.gds $(ECO2_FINAL)/atlas_binner.gds
endif

# Timing of the ECO'd top at both corners in both modes, as for release 1.2's
.PHONY: timing-eco2
timing-eco2: $(ECO2)/timing/summary.txt

$(ECO2)/timing/summary.txt: $(ECO2_FINAL)/atlas_binner.odb $(TOP_TIMING)
	$(call top_timing,$(ECO2_FINAL)/atlas_binner.odb,extracted,1,$(ECO2)/timing)

# Picture of the used spares and the new wires
.PHONY: image-eco2
image-eco2: $(ECO2_FINAL)/atlas_binner.def $(ECO2_LAYOUT)/eco2.odb scripts/eco_image.tcl
	DESIGN_DEF=$(ECO2_FINAL)/atlas_binner.def DESIGN_IMAGE=$(ECO2)/eco2_wires.png TILE_LEF=$(TILE_LEF) \
	ECO_NETS=$(ECO2_LAYOUT)/changed.txt ECO_CELLS=$(ECO2_LAYOUT)/used_spares.txt IMAGE_WIDTH=800 \
	IMAGE_AREA="190 2 230 38" QT_QPA_PLATFORM=offscreen openroad -gui -exit scripts/eco_image.tcl \
	    > $(ECO2)/image.log 2>&1 || (tail -3 $(ECO2)/image.log; exit 1)
	@grep -h "^eco_image" $(ECO2)/image.log

# -----------------------------------------------------------------------------
# Views of the ECO'd top
# -----------------------------------------------------------------------------

# Abstract and timing views as for release 1.2's top, each corner in a
# session of its own
ECO2_VIEWS     := $(ECO2)/views

.PHONY: views-eco2
views-eco2: $(ECO2_VIEWS)/atlas_binner.lef $(ECO2_VIEWS)/atlas_binner_fast.lib $(ECO2_VIEWS)/atlas_binner_typical.lib

$(ECO2_VIEWS)/atlas_binner.lef $(ECO2_VIEWS)/atlas_binner_slow.lib &: $(ECO2_FINAL)/atlas_binner.odb scripts/top_views.tcl \
                                                                  $(TOP_SDC) $(TILE_LIB_SLOW)
	@mkdir -p $(ECO2_VIEWS)
	DESIGN_ODB=$(ECO2_FINAL)/atlas_binner.odb DESIGN_SDC=$(TOP_SDC) VIEW_CORNER=slow TILE_VIEWS=$(TILE_VIEWS) \
	VIEW_LIB=$(ECO2_VIEWS)/atlas_binner_slow.lib VIEW_LEF=$(ECO2_VIEWS)/atlas_binner.lef \
	$(call pnr_script,scripts/top_views.tcl,$(ECO2_VIEWS)/slow.log)

$(ECO2_VIEWS)/atlas_binner_%.lib: $(ECO2_FINAL)/atlas_binner.odb scripts/top_views.tcl $(TOP_SDC) $(TILE_VIEWS)/shadow_tile_%.lib
	@mkdir -p $(ECO2_VIEWS)
	DESIGN_ODB=$(ECO2_FINAL)/atlas_binner.odb DESIGN_SDC=$(TOP_SDC) VIEW_CORNER=$* TILE_VIEWS=$(TILE_VIEWS) \
	VIEW_LIB=$@ $(call pnr_script,scripts/top_views.tcl,$(ECO2_VIEWS)/$*.log)

# Release 1.3's levels as the hand-off and the drop check read them: the
# ECO'd top and release 1.2's tile, with their sign-off runs
ECO2_LEVELS    := $(ECO2)/levels

.PHONY: levels-eco2
levels-eco2:
	@mkdir -p $(ECO2_LEVELS) $(ECO2)/signoff
	@ln -sfn ../../shadow_tile $(ECO2_LEVELS)/shadow_tile
	@ln -sfn .. $(ECO2_LEVELS)/atlas_binner
	@ln -sfn ../../signoff/shadow_tile $(ECO2)/signoff/shadow_tile
	@ln -sfn ../../signoff/atlas_binner_eco2 $(ECO2)/signoff/atlas_binner

# -----------------------------------------------------------------------------
# Sign-off and own checks of the ECO'd top
# -----------------------------------------------------------------------------

.PHONY: signoff-eco2
signoff-eco2: gds-eco2 views-tile eco2-source synth-eco2
	signoff run signoff/atlas_binner_eco2.toml --out $(BUILD)/signoff/atlas_binner_eco2 -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)

# The project's checks of the released top, run again on the ECO'd one from
# its own sign-off run's netlists and parasitics, each in a folder of its
# own. Like those checks they name no flow stage, so the ECO'd top and its
# sign-off run must come first.
ECO2_CHECKS    := scan-chains-top-eco2 flat-timing-eco2 vt-share-top-eco2 instance-ir-eco2 spares-top-eco2 \
                  four-state-reset-eco2 four-state-reset-netlist-eco2 bench-eco2 bench-netlist-eco2 mutants-eco2

.PHONY: scan-chains-top-eco2 flat-timing-eco2 vt-share-top-eco2 instance-ir-eco2 spares-top-eco2
scan-chains-top-eco2: eco2-source
	$(call scan_chains,$(ECO2)/scan$(SCAN_SUFFIX),--top atlas_binner --netlist $(ECO2_FINAL)/atlas_binner.v \
	    --block $(TILE_FINAL)/shadow_tile.v $(addprefix --macro ,$(SCAN_SRAMS)) \
	    $(addprefix --first-stage ,$(SCAN_FIRST_STAGES)),SCAN_TOP)

flat-timing-eco2:
	$(MAKE) --no-print-directory CHECKS=$(ECO2)/checks SIGNOFF_TOP=$(BUILD)/signoff/atlas_binner_eco2 flat-timing

vt-share-top-eco2:
	$(MAKE) --no-print-directory CHECKS=$(ECO2)/checks ECO2_NESTED=1 TOP_FINAL=$(ECO2_FINAL) vt-share-top

# The drop check reads the top from TOP_FINAL and its sign-off run from
# DROP_SIGNOFF, so both point at release 1.3 in a make of its own. Its
# workload runs with the patched bench and RTL, whose final read of STATUS
# expects the flag that release 1.3 sets.
instance-ir-eco2: levels-eco2 eco2-source
	$(MAKE) --no-print-directory ECO2_NESTED=1 TOP_FINAL=$(ECO2_FINAL) DROP_ROOT=$(ECO2)/drop \
	    DROP_SIGNOFF=$(ECO2)/signoff BENCH_FILES="$(ECO2_BENCH_FILES)" BENCH_RTL="$(ECO2_BENCH_RTL)" instance-ir

# Used spares apart from free ones: a free spare must still be tied, fixed
# and dont_touch
spares-top-eco2:
	$(MAKE) --no-print-directory CHECKS=$(ECO2)/checks ECO2_NESTED=1 TOP_FINAL=$(ECO2_FINAL) \
	    SPARES_USED=$(abspath $(ECO2_LAYOUT)/used_spares.txt) spares-top

# -----------------------------------------------------------------------------
# Hand-off set of release 1.3
# -----------------------------------------------------------------------------

.PHONY: handoff-eco2 handoff-check-eco2
handoff-eco2: views-eco2 views-tile gds-tile gds-eco2 levels-eco2
	$(MAKE) --no-print-directory ROUTED_LEVELS=$(ECO2_LEVELS) HANDOFF=$(ECO2)/handoff handoff-set

handoff-check-eco2:
	$(MAKE) --no-print-directory ROUTED_LEVELS=$(ECO2_LEVELS) HANDOFF=$(ECO2)/handoff handoff-check

# -----------------------------------------------------------------------------
# The ECO's start is release 1.2's top
# -----------------------------------------------------------------------------

# The script names nets of release 1.2's database, so the top that make
# rebuilt must be release 1.2's byte for byte, whose digest
# eco/atlas_binner.def.sha256 holds. CHECK_BREAK=base checks a copy with one
# cell moved by a site.
ECO2_BASE_DIGEST := eco/atlas_binner.def.sha256
ECO2_CHECKS    += base-unchanged-eco2

.PHONY: base-unchanged-eco2
base-unchanged-eco2:
	@test -s $(ECO2_BASE)/atlas_binner.def || { echo "$@: $(ECO2_BASE)/atlas_binner.def not found"; exit 1; }
	@def=$(ECO2_BASE)/atlas_binner.def; \
	if [ "$(CHECK_BREAK)" = base ]; then \
	    mkdir -p $(ECO2) && def=$(ECO2)/atlas_binner_moved.def; \
	    awk '!done && match($$0, /PLACED \( [0-9]+/) { x = substr($$0, RSTART + 9, RLENGTH - 9) + 54; \
	         sub(/PLACED \( [0-9]+/, "PLACED ( " x); done = 1 } { print }' $(ECO2_BASE)/atlas_binner.def > $$def; \
	    echo "Planted: one cell of the top moved by a site in $$def"; \
	fi; \
	want=$$(grep -v '^#' $(ECO2_BASE_DIGEST) | cut -d' ' -f1); have=$$(sha256sum $$def | cut -d' ' -f1); \
	if [ "$$want" != "$$have" ]; then echo "$@: FAIL, $$def has digest $$have, release 1.2's is $$want"; exit 1; fi; \
	echo "$@: PASS, $$def is release 1.2's ($$have)"

# -----------------------------------------------------------------------------
# The tile stays release 1.2's
# -----------------------------------------------------------------------------

# The ECO leaves the tile alone, so its final DEF must be byte for byte the
# one that release 1.2's scripts build, whose digest eco/shadow_tile.def.sha256
# holds. CHECK_BREAK=tile checks a copy with one cell moved by a site.
ECO2_TILE_DIGEST := eco/shadow_tile.def.sha256
ECO2_CHECKS    += tile-unchanged-eco2

.PHONY: tile-unchanged-eco2 tile-digest-eco2
tile-unchanged-eco2:
	@test -s $(TILE_FINAL)/shadow_tile.def || { echo "$@: $(TILE_FINAL)/shadow_tile.def not found"; exit 1; }
	@def=$(TILE_FINAL)/shadow_tile.def; \
	if [ "$(CHECK_BREAK)" = tile ]; then \
	    mkdir -p $(ECO2) && def=$(ECO2)/shadow_tile_moved.def; \
	    awk '!done && match($$0, /PLACED \( [0-9]+/) { x = substr($$0, RSTART + 9, RLENGTH - 9) + 54; \
	         sub(/PLACED \( [0-9]+/, "PLACED ( " x); done = 1 } { print }' $(TILE_FINAL)/shadow_tile.def > $$def; \
	    echo "Planted: one cell of the tile moved by a site in $$def"; \
	fi; \
	want=$$(grep -v '^#' $(ECO2_TILE_DIGEST) | cut -d' ' -f1); have=$$(sha256sum $$def | cut -d' ' -f1); \
	if [ "$$want" != "$$have" ]; then echo "$@: FAIL, $$def has digest $$have, release 1.2's is $$want"; exit 1; fi; \
	echo "$@: PASS, $$def is release 1.2's ($$have)"

tile-digest-eco2:
	@{ echo "# Generated by make tile-digest-eco2 from the tile that release 1.2's scripts build"; \
	   sha256sum $(TILE_FINAL)/shadow_tile.def | sed 's|  .*/|  |'; } > $(ECO2_TILE_DIGEST)
	@cat $(ECO2_TILE_DIGEST)
