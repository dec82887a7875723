# =============================================================================
# reset_sim.mk : simulator command of the four-state reset check
# =============================================================================

# poppy starts every register and memory unknown when no start state is
# named, which is what the check needs, so none is given here.
RESET_SIM         = $(POPPY) sim --top reset_check_tb --threads 1 --build-threads 2

# The cells' timing blocks stay out of the zero-delay netlist run
RESET_SIM_NETLIST = $(RESET_SIM) -nospecify
