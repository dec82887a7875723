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
