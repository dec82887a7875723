# =============================================================================
# scan_sim.mk : simulator command of the scan chain runs
# =============================================================================

# The routed netlist runs on the kit's cell models with their specify blocks
# off, so every register starts unknown and the shift is zero-delay. The top's
# 300,000 cells shift in seconds, so three threads are plenty.
SCAN_THREADS  ?= 3

# $(call scan_simulate,FILE_LIST,DEFINES,SOURCES)
scan_simulate = $(POPPY) sim -nospecify --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) \
                --top scan_chain_tb $(addprefix -D,$(2)) -f $(1) $(3)
