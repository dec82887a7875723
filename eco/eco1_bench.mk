# =============================================================================
# eco1_bench.mk : release 1.1 testbench and reset check on the patched copy
# =============================================================================

# Included by eco1.mk. The commands and runs are those of tb/bench.mk,
# tb/reset.mk and the simulator's includes, on the files of the patched copy.

ECO1_BENCH_DIR   := $(ECO1)/tb
ECO1_BENCH_FILES := $(addprefix $(ECO1_SOURCE)/,$(BENCH_FILES))
ECO1_BENCH_PROBE := $(addprefix $(ECO1_SOURCE)/,$(BENCH_PROBES))
ECO1_BENCH_RTL   := $(patsubst rtl/%,$(ECO1_SOURCE)/rtl/%,$(BENCH_RTL))

# -----------------------------------------------------------------------------
# Top-level testbench
# -----------------------------------------------------------------------------

# The targets of tb/bench.mk, on the patched copy's files. A variable given
# on the command line drops the probe that sim adds for itself, so the
# probe is named here.
ECO1_BENCH_MAKE   = $(MAKE) --no-print-directory BENCH_DIR=$(ECO1_BENCH_DIR) \
                    BENCH_PROBES="$(ECO1_BENCH_PROBE)" BENCH_RTL="$(ECO1_BENCH_RTL)"

.PHONY: bench-eco1 sim-eco1
bench-eco1: $(ECO1_SOURCE)/applied
	$(ECO1_BENCH_MAKE) BENCH_FILES="$(ECO1_BENCH_FILES)" bench

sim-eco1: $(ECO1_SOURCE)/applied
	$(ECO1_BENCH_MAKE) BENCH_FILES="$(ECO1_BENCH_FILES) $(ECO1_BENCH_PROBE)" sim

# -----------------------------------------------------------------------------
# Four-state reset check
# -----------------------------------------------------------------------------

ECO1_RESET_DIR   := $(ECO1)/reset
ECO1_RESET_BENCH := $(addprefix $(ECO1_SOURCE)/tb/,tile_reset_probe.sv reset_check_tb.sv)
ECO1_RESET_RTL   := $(addprefix $(ECO1_SOURCE)/,$(filter rtl/%.sv,$(ECO1_COPIED)))
ECO1_TILE_FINAL  := $(BUILD)/shadow_tile/final/shadow_tile.v

# The routed top under the check. Release 1.0's top is
# build/atlas_binner/final/atlas_binner.v, on which the check must fail.
ECO1_RESET_TOP   ?= $(ECO1)/final/atlas_binner.v

.PHONY: four-state-reset-eco1 four-state-reset-netlist-eco1
four-state-reset-eco1: $(ECO1_SOURCE)/applied
	$(call reset_run,$(RESET_SIM),$(ECO1_RESET_BENCH) $(ECO1_BENCH_PROBE) $(ECO1_RESET_RTL) $(RESET_MACROS) \
	    $(RESET_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v,$(ECO1_RESET_DIR)/rtl)

# Renamed copies of the RVT models stand in for the LVT and SLVT cells, as
# in the release's netlist check
four-state-reset-netlist-eco1: $(ECO1_SOURCE)/applied
	@for netlist in $(ECO1_RESET_TOP) $(ECO1_TILE_FINAL); do \
	    test -s $$netlist || { echo "$@: $$netlist not found, both levels must be routed first"; exit 1; }; \
	done
	@rm -rf $(ECO1_RESET_DIR)/cells
	@mkdir -p $(ECO1_RESET_DIR)/cells
	@for vt in L SL; do for model in $(RESET_RVT); do \
	    sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model \
	        > $(ECO1_RESET_DIR)/cells/$$(basename $$model .v)_$$vt.v; \
	done; done
	$(call reset_run,$(RESET_SIM_NETLIST),$(ECO1_RESET_BENCH) $(ECO1_RESET_TOP) $(ECO1_TILE_FINAL) $(RESET_MACROS) \
	    $(RESET_RVT) $(ECO1_RESET_DIR)/cells/*.v,$(ECO1_RESET_DIR)/netlist)
