# =============================================================================
# drop.mk : static drop of every tile instance at 1.25 times peak power
# =============================================================================

# Included by the project's Makefile after the level flows. Like the other
# own checks, it reads the routed levels and sign-off's parasitics as they
# stand and names no flow stage as a prerequisite, so a missing input fails
# it. CHECK_BREAK=power (three times the power) or bumps (every other bump
# left out) writes into a folder of its own.

include tools/activity.mk

OWN_CHECKS     += instance-ir

DROP_ROOT      := $(BUILD)/drop
DROP_ACTIVITY  := $(DROP_ROOT)/activity
DROP           := $(DROP_ROOT)/ir$(filter-out _none,_$(CHECK_BREAK))
DROP_SIGNOFF   := $(BUILD)/signoff

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

# The specification's 3% per rail at 1.25 times the peak workload's power.
# Power and drop are taken at sign-off's power corner, TT at 0.70 V.
DROP_SCALE     ?= 1.25
DROP_LIMIT     ?= 3.0
DROP_SUPPLY    ?= 0.70
DROP_TILES     ?= 0 1 2 3 4 5 6 7

# Zero-delay activity of the same netlists over the same spans as sign-off's
# leaves only the simulators' start states between the two, so each power
# must lie within 5% of sign-off's
DROP_TOLERANCE ?= 0.05

# The maps go to runs/ir with DROP_MAPS=runs/ir
DROP_MAPS      ?= $(DROP)/maps

DROP_CELLS     := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))
DROP_LIBERTY   := $(TILE_VIEWS)/shadow_tile_typical.lib $(SRAM_LIBS)
DROP_PLUSARGS  := +test=workload +cases=$(BENCH_CASES) +period_ns=$(BENCH_PERIOD)

# A figure of a level's sign-off report: $(call signoff_figure,LEVEL,CHECK,FIGURES)
signoff_figure = python3 -c 'import json, sys; figures = json.load(open(sys.argv[1]))["checks"][sys.argv[2]]["figures"]; \
                 print(sum(figures[name]["value"] for name in sys.argv[3:]))' \
                 $(DROP_SIGNOFF)/$(1)/report.json $(2) $(3)

# The SRAMs' power at full access rate, as the locked limits give it
sram_power     = python3 -c 'import sys, tomllib; limits = tomllib.load(open(sys.argv[1], "rb")); \
                 print(" ".join(f"{name} {value}" for name, value in limits["power"]["macro_mw"].items()))' \
                 signoff/$(TOP_SIGNOFF).limits.toml

# -----------------------------------------------------------------------------
# Activity of the peak workload
# -----------------------------------------------------------------------------

# The bench on the RTL gives the workload window, as it does for sign-off
$(DROP_ACTIVITY)/window.log: $(BENCH_FILES) $(BENCH_RTL)
	@mkdir -p $(DROP_ACTIVITY)
	$(SIMULATE) $(SIM_FLAGS) $(BENCH_FILES) $(BENCH_RTL) $(BENCH_CELLS) $(DROP_PLUSARGS) > $@.part 2>&1 \
	    || (tail -5 $@.part; exit 1)
	@grep -q "^BENCH PASS" $@.part || (echo "$@: the workload run did not pass"; exit 1)
	@mv $@.part $@
	@grep -h "^FIGURE workload" $@

# The simulator takes the routed netlists with the kit's RVT models, so
# their LVT and SLVT cells are read under their RVT names. The netlists are
# stamped by content and copied in the recipes, so that no flow stage
# becomes a prerequisite.
DROP_NETLISTS  := $(TOP_FINAL)/atlas_binner.v $(TILE_FINAL)/shadow_tile.v
DROP_GATES     := $(BENCH_FILES) $(DROP_ACTIVITY)/atlas_binner.v $(DROP_ACTIVITY)/shadow_tile.v \
                  macros/fakeram_256x128.sv macros/fakeram7_256x32.sv $(DROP_CELLS)

$(DROP_ACTIVITY)/inputs.stamp: FORCE
	@$(STAMP) $@ $(DROP_NETLISTS) $(BENCH_FILES) macros/fakeram_256x128.sv macros/fakeram7_256x32.sv \
	    $(DROP_CELLS) tools/activity.mk -- "plusargs $(DROP_PLUSARGS)"

define copy_netlists
	@for netlist in $(DROP_NETLISTS); do \
	    sed 's/_ASAP7_75t_S\?L /_ASAP7_75t_R /' $$netlist > $(DROP_ACTIVITY)/$$(basename $$netlist) || exit 1; \
	done
endef

# The whole run on the netlists, which must pass
$(DROP_ACTIVITY)/run.saif: $(DROP_ACTIVITY)/inputs.stamp
	$(copy_netlists)
	$(call sim_activity,$@,atlas_binner_tb.dut,,,$(DROP_GATES) $(DROP_PLUSARGS)) > $(DROP_ACTIVITY)/run.log 2>&1 \
	    || (tail -5 $(DROP_ACTIVITY)/run.log; rm -f $@; exit 1)
	@grep -q "^BENCH PASS" $(DROP_ACTIVITY)/run.log || (echo "$@: the run on the netlists did not pass"; rm -f $@; exit 1)

# The workload window alone, which ends the run at its close
$(DROP_ACTIVITY)/window.saif: $(DROP_ACTIVITY)/inputs.stamp $(DROP_ACTIVITY)/window.log
	$(copy_netlists)
	@from=$$(awk '/^FIGURE workload_from_ns/ { print $$3 * 1000 }' $(DROP_ACTIVITY)/window.log); \
	to=$$(awk '/^FIGURE workload_to_ns/ { print $$3 * 1000 }' $(DROP_ACTIVITY)/window.log); \
	test -n "$$from" -a -n "$$to" || (echo "$@: no window in window.log"; exit 1); \
	echo "$@: $$from to $$to ps"; \
	$(call sim_activity,$@,atlas_binner_tb.dut,$$from,$$to,$(DROP_GATES) $(DROP_PLUSARGS)) \
	    > $(DROP_ACTIVITY)/window_gates.log 2>&1; \
	test -s $@ || (tail -5 $(DROP_ACTIVITY)/window_gates.log; exit 1)

.PHONY: instance-activity
instance-activity: $(DROP_ACTIVITY)/run.saif $(DROP_ACTIVITY)/window.saif

# -----------------------------------------------------------------------------
# Drop of each tile instance and of the top
# -----------------------------------------------------------------------------

# Where the top feeds each instance, then each instance in sessions of its
# own (power over the run, then power and drop over the window), the top
# from the bumps with the sums and checks, and the maps. The maps are drawn
# also when the check fails.
.PHONY: instance-ir
instance-ir: instance-activity
	@rm -rf $(DROP) && mkdir -p $(DROP)/logs
	@echo "instance-ir: feed points"
	@DESIGN_ODB=$(TOP_FINAL)/atlas_binner.odb TILE_MASTER=shadow_tile SUPPLY=$(DROP_SUPPLY) FOLDER=$(DROP)/feeds \
	$(call pnr_script,scripts/tile_feeds.tcl,$(DROP)/logs/feeds.log) || (tail -3 $(DROP)/logs/feeds.log; exit 1)
	@for index in $(DROP_TILES); do for span in run window; do \
	    echo "instance-ir: g_tile[$$index].u_tile over the $$span"; \
	    DESIGN_ODB=$(TILE_FINAL)/shadow_tile.odb DESIGN_SDC=$(TILE_SDC) \
	    PARASITICS=$(DROP_SIGNOFF)/$(TILE_SIGNOFF)/parasitics/TT.spef \
	    INSTANCE="g_tile[$$index].u_tile" SCOPE="atlas_binner_tb/dut/g_tile[$$index].u_tile" \
	    ACTIVITY=$(DROP_ACTIVITY)/$$span.saif SPAN=$$span FEEDS=$(DROP)/feeds/tile$$index \
	    SUPPLY=$(DROP_SUPPLY) SCALE=$(DROP_SCALE) CHECK_BREAK=$(CHECK_BREAK) OUTPUT=$(DROP)/tiles/tile$$index \
	    $(call pnr_script,scripts/instance_drop_tile.tcl,$(DROP)/logs/tile$${index}_$$span.log) \
	        || (grep -h "^Error\|FLW-" $(DROP)/logs/tile$${index}_$$span.log; exit 1) || exit 1; \
	done; done
	@echo "instance-ir: the top from its bumps"
	@python3 $(TOP_FLOW)/bumps.py $(TOP_FINAL)/atlas_binner.def --vsrc $(DROP)/sources --volts $(DROP_SUPPLY)
	@tile_mw=$$($(call signoff_figure,$(TILE_SIGNOFF),power,power_mw)) \
	&& cells_mw=$$($(call signoff_figure,$(TOP_SIGNOFF),power,clock_power_mw sequential_power_mw combinational_power_mw)) \
	&& srams=$$($(sram_power)) \
	&& window_ns=$$(awk '/^FIGURE workload_from_ns/ { from = $$3 } /^FIGURE workload_to_ns/ { to = $$3 } \
	    END { if (to > from) print to - from }' $(DROP_ACTIVITY)/window.log) && test -n "$$window_ns" \
	|| exit 1; \
	DESIGN_ODB=$(TOP_FINAL)/atlas_binner.odb DESIGN_SDC=$(TOP_SDC) \
	PARASITICS=$(DROP_SIGNOFF)/$(TOP_SIGNOFF)/parasitics/TT.spef LIBERTY="$(DROP_LIBERTY)" \
	UPPER_METAL_RC=$(TOP_FLOW)/upper_metal_rc.tcl TILE_MASTER=shadow_tile TILES=$(DROP)/tiles \
	ACTIVITY=$(DROP_ACTIVITY)/window.saif SCOPE=atlas_binner_tb/dut SOURCES=$(DROP)/sources \
	WINDOW_NS=$$window_ns SUPPLY=$(DROP_SUPPLY) SCALE=$(DROP_SCALE) SRAM_MW="$$srams" LIMIT_PCT=$(DROP_LIMIT) \
	SIGNOFF_TILE_MW=$$tile_mw SIGNOFF_CELLS_MW=$$cells_mw POWER_TOLERANCE=$(DROP_TOLERANCE) \
	CHECK_BREAK=$(CHECK_BREAK) FOLDER=$(DROP)/top \
	$(call pnr_script,scripts/instance_drop_top.tcl,$(DROP)/logs/top.log); status=$$?; \
	grep -h "^Planted\|^Error\|FLW-" $(DROP)/logs/top.log; \
	if [ -s $(DROP)/top/summary.txt ]; then \
	    cat $(DROP)/top/summary.txt; \
	    python3 scripts/ir_map.py $(DROP)/top --tiles $(DROP)/tiles --supply $(DROP_SUPPLY) --scale $(DROP_SCALE) \
	        --output $(DROP_MAPS) || status=1; \
	fi; \
	exit $$status
