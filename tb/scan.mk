# =============================================================================
# scan.mk : scan shift through every chain of both routed levels
# =============================================================================

-include tools/scan_sim.mk

SCAN          := $(BUILD)/scan
SCAN_CELLS    := $(PLATFORM_DIR)/verilog/stdcell
SCAN_SRAMS    := macros/fakeram_256x128.sv macros/fakeram7_256x32.sv
SCAN_SEED     ?= 1

# The RTL has no synchronizer wrapper, because the AXI4-Lite hand-off is
# synchronous and both resets come from registers on their own clocks. The
# first stage of a synchronizer added later must be named here, or the trace
# fails on the wrapper.
SCAN_FIRST_STAGES ?=

# CHECK_BREAK=chain bypasses one flop of SCAN_CUT_CHAIN in a copy of the
# netlist, and the copy is shifted against the routed chain's figures
SCAN_CUT_CHAIN ?= 1
SCAN_CUT       = $(if $(filter chain,$(CHECK_BREAK)),--cut $(SCAN_CUT_CHAIN))
SCAN_SUFFIX    = $(if $(filter chain,$(CHECK_BREAK)),_cut)

# Trace, then shift: $(call scan_chains,FOLDER,TRACE_ARGUMENTS,DEFINES).
# The run passes only on the simulator's exit status and its SCAN PASS line.
define scan_chains
	@$(if $(value scan_simulate),true,echo "$@: no simulator command, tools/scan_sim.mk not found"; exit 1)
	@rm -rf $(1) && mkdir -p $(1)
	@python3 scripts/scan_chains.py --out $(1) --cells $(SCAN_CELLS) --rtl $(wildcard rtl/*.sv) \
	    $(SCAN_CUT) $(2) > $(1)/trace.log 2>&1; status=$$?; cat $(1)/trace.log; exit $$status
	@/usr/bin/time -o $(1)/usage.txt -f "wall %e s, peak memory %M KB" \
	    $(call scan_simulate,$(1)/sources.f,$(3),tb/scan_chain_tb.sv) +seed=$(SCAN_SEED) \
	    > $(1)/shift.log 2>&1; status=$$?; \
	grep -h "^ERROR" $(1)/shift.log | head -n 12; \
	sed -n '/^chain /,/^SCAN /p' $(1)/shift.log; \
	echo "shift: $$(tail -n 1 $(1)/usage.txt)"; \
	if [ $$status -ne 0 ] || ! grep -q "^SCAN PASS" $(1)/shift.log; then \
	    grep -h -m 3 "^FATAL\|: error:" $(1)/shift.log; echo "$@: FAIL, exit status $$status, log in $(1)/shift.log"; exit 1; \
	fi
endef

.PHONY: scan-chains-tile scan-chains-top
scan-chains-tile: $(TILE_FINAL)/shadow_tile.v
	$(call scan_chains,$(SCAN)/tile$(SCAN_SUFFIX),--top shadow_tile --netlist $<,)

scan-chains-top: $(TOP_FINAL)/atlas_binner.v $(TILE_FINAL)/shadow_tile.v
	$(call scan_chains,$(SCAN)/top$(SCAN_SUFFIX),--top atlas_binner --netlist $< \
	    --block $(TILE_FINAL)/shadow_tile.v $(addprefix --macro ,$(SCAN_SRAMS)) \
	    $(addprefix --first-stage ,$(SCAN_FIRST_STAGES)),SCAN_TOP)

OWN_CHECKS += scan-chains-tile scan-chains-top
