# =============================================================================
# reset.mk : four-state reset check on the RTL and the routed netlists
# =============================================================================

RESET_DIR       := $(BUILD)/reset
RESET_BENCH     := tb/tile_reset_probe.sv tb/reset_check_tb.sv
# Bound into the face units, which the routed netlists no longer hold
RESET_PROBES    := tb/face_unit_probe.sv
RESET_RTL       := $(sort $(wildcard rtl/*.sv))
RESET_MACROS    := macros/fakeram_256x128.sv macros/fakeram7_256x32.sv
RESET_MODELS    := $(PLATFORM_DIR)/verilog/stdcell
RESET_RVT       := $(sort $(wildcard $(RESET_MODELS)/asap7sc7p5t_*_RVT_*.v))
RESET_NETLISTS  := $(BUILD)/atlas_binner/final/atlas_binner.v $(BUILD)/shadow_tile/final/shadow_tile.v

OWN_CHECKS      += four-state-reset four-state-reset-netlist

-include tools/reset_sim.mk

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

# $(call reset_run,COMMAND,FILES,FOLDER) runs the bench and passes only on
# an exit status of 0 with the bench's pass line. An empty command, as when
# the simulator's include is missing, fails.
define reset_run
	@mkdir -p $(3)
	@if [ -z "$(strip $(1))" ]; then echo "$@: no simulator command, tools/reset_sim.mk not found"; exit 1; fi
	@start=$$(date +%s.%N); \
	$(1) $(2) > $(3)/sim.log 2>&1; status=$$?; \
	seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	grep -h "^checked\|^start\|rose:\|^cycles\|^first\|unknown (\|face unit probe\|stage valids" $(3)/sim.log; \
	if [ $$status -ne 0 ] || ! grep -q "^RESET CHECK PASS" $(3)/sim.log; then \
	    printf "%s: FAIL after %.1f s, exit status %d, log in %s\n" $@ $$seconds $$status $(3)/sim.log; exit 1; \
	fi; \
	printf "%s: PASS in %.1f s\n" $@ $$seconds
endef

# -----------------------------------------------------------------------------
# RTL
# -----------------------------------------------------------------------------

# CHECK_BREAK=reset runs the bench on a copy of the RTL in which the port
# register behind chunk_valid has lost its reset, to see the check fail.
ifeq ($(CHECK_BREAK),reset)
RESET_SOURCES   = $(addprefix $(RESET_DIR)/break/,$(notdir $(RESET_RTL)))
RESET_RUN_DIR   = $(RESET_DIR)/break
else
RESET_SOURCES   = $(RESET_RTL)
RESET_RUN_DIR   = $(RESET_DIR)/rtl
endif

.PHONY: four-state-reset four-state-reset-netlist
four-state-reset:
ifeq ($(CHECK_BREAK),reset)
	@rm -rf $(RESET_DIR)/break
	@mkdir -p $(RESET_DIR)/break
	@cp $(RESET_RTL) $(RESET_DIR)/break/
	@sed -i "/if (!reset_n) begin/,/end else begin/{/head_valid *<= 1'b0;/d}" $(RESET_DIR)/break/chunk_output.sv
	@if cmp -s rtl/chunk_output.sv $(RESET_DIR)/break/chunk_output.sv; then \
	    echo "$@: no reset of head_valid found in chunk_output.sv"; exit 1; \
	fi
	@diff rtl/chunk_output.sv $(RESET_DIR)/break/chunk_output.sv || true
endif
	$(call reset_run,$(RESET_SIM),$(RESET_BENCH) $(RESET_PROBES) $(RESET_SOURCES) $(RESET_MACROS) \
	    $(RESET_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v,$(RESET_RUN_DIR))

# -----------------------------------------------------------------------------
# Routed netlists
# -----------------------------------------------------------------------------

# The kit models only its RVT cells. The LVT and SLVT cells of the netlists
# have the same function, so renamed copies of the RVT models stand in for
# them, without the primitives that the RVT files already define.
four-state-reset-netlist:
	@for netlist in $(RESET_NETLISTS); do \
	    test -s $$netlist || { echo "$@: $$netlist not found, both levels must be routed first"; exit 1; }; \
	done
	@rm -rf $(RESET_DIR)/cells
	@mkdir -p $(RESET_DIR)/cells
	@for vt in L SL; do for model in $(RESET_RVT); do \
	    sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model \
	        > $(RESET_DIR)/cells/$$(basename $$model .v)_$$vt.v; \
	done; done
	$(call reset_run,$(RESET_SIM_NETLIST),$(RESET_BENCH) $(RESET_NETLISTS) $(RESET_MACROS) \
	    $(RESET_RVT) $(RESET_DIR)/cells/*.v,$(RESET_DIR)/netlist)
