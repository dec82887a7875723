# =============================================================================
# sim.mk : testbench runs in poppy, four-state from a random start
# =============================================================================

SIM_SEED      ?= 1

# The design's registers and memories start from values drawn from the seed,
# and the bench itself stays four-state
SIM_FLAGS     := --top $(BENCH_TOP) --seed $(SIM_SEED) \
                 --two-state=random:$(SIM_SEED) --two-state-module atlas_binner

.PHONY: sim
sim:
	$(call bench_table,$(POPPY) sim $(SIM_FLAGS) $(BENCH_FILES) $(BENCH_RTL) $(BENCH_CELLS),$(BENCH_DIR)/sim)

# A routed netlist with the cells' models, from unknown register values:
# SIM_NETLIST_FILES names the netlist and every model that it needs
.PHONY: sim-netlist
sim-netlist:
	$(call bench_table,$(POPPY) sim --top $(BENCH_TOP) --seed $(SIM_SEED) -nospecify $(BENCH_FILES) $(SIM_NETLIST_FILES),$(BENCH_DIR)/sim)
