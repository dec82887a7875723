# =============================================================================
# eco2_bench.mk : release 1.3 testbench, mutants and reset check
# =============================================================================

# Included by eco2.mk. The commands and runs are those of tb/bench.mk,
# tb/reset.mk and the simulator's includes, on the files of the patched copy.

ECO2_BENCH_DIR   := $(ECO2)/tb
ECO2_BENCH_FILES := $(addprefix $(ECO2_SOURCE)/,$(BENCH_FILES))
ECO2_BENCH_PROBE := $(addprefix $(ECO2_SOURCE)/,$(BENCH_PROBES))
ECO2_BENCH_RTL   := $(patsubst rtl/%,$(ECO2_SOURCE)/rtl/%,$(BENCH_RTL))

# The twelve runs of release 1.2 and the frame-done run
ECO2_BENCH_RUNS  := $(BENCH_RUNS) @test=frame_done

# -----------------------------------------------------------------------------
# Top-level testbench
# -----------------------------------------------------------------------------

# The targets of tb/bench.mk, on the patched copy's files. A variable given
# on the command line drops the probe that sim adds for itself, so the
# probe is named here.
ECO2_BENCH_MAKE   = $(MAKE) --no-print-directory BENCH_DIR=$(ECO2_BENCH_DIR) \
                    BENCH_PROBES="$(ECO2_BENCH_PROBE)" BENCH_RTL="$(ECO2_BENCH_RTL)" \
                    BENCH_RUNS="$(ECO2_BENCH_RUNS)"

.PHONY: bench-eco2 sim-eco2
bench-eco2: $(ECO2_SOURCE)/applied
	$(ECO2_BENCH_MAKE) BENCH_FILES="$(ECO2_BENCH_FILES)" bench

sim-eco2: $(ECO2_SOURCE)/applied
	$(ECO2_BENCH_MAKE) BENCH_FILES="$(ECO2_BENCH_FILES) $(ECO2_BENCH_PROBE)" sim

# -----------------------------------------------------------------------------
# Frame-done run on a routed top
# -----------------------------------------------------------------------------

# The patched bench's frame-done and ID checks on a routed top's netlist,
# with the tiles as RTL, in the four-state simulator from unknown register
# values. Release 1.3's top must pass. On release 1.2's
# (ECO2_NETLIST=build/atlas_binner/final/atlas_binner.v) the run must fail.
ECO2_NETLIST      ?= $(ECO2_FINAL)/atlas_binner.v
ECO2_NETLIST_RUN   = $(ECO2_BENCH_DIR)/netlist$(if $(filter $(ECO2_FINAL)/atlas_binner.v,$(ECO2_NETLIST)),,_other)
ECO2_NETLIST_RTL  := $(addprefix $(ECO2_SOURCE)/,$(TILE_RTL))

.PHONY: bench-netlist-eco2
bench-netlist-eco2: $(ECO2_SOURCE)/applied
	@test -s $(ECO2_NETLIST) || { echo "$@: $(ECO2_NETLIST) not found"; exit 1; }
	@rm -rf $(ECO2_NETLIST_RUN) && mkdir -p $(ECO2_NETLIST_RUN)/cells
	@for vt in L SL; do for model in $(RESET_RVT); do \
	    sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model \
	        > $(ECO2_NETLIST_RUN)/cells/$$(basename $$model .v)_$$vt.v; \
	done; done
	$(MAKE) --no-print-directory BENCH_DIR=$(ECO2_NETLIST_RUN) BENCH_RUNS="@test=frame_done" \
	    BENCH_FILES="$(ECO2_BENCH_FILES)" SIM_NETLIST_FILES="$(ECO2_NETLIST) $(ECO2_NETLIST_RTL) $(RESET_MACROS) \
	    $(RESET_RVT) $(ECO2_NETLIST_RUN)/cells/*.v" sim-netlist

# -----------------------------------------------------------------------------
# Hand mutants of the changed lines
# -----------------------------------------------------------------------------

# Each mutant of eco/eco2_mutants.txt is applied to a copy of the patched
# RTL, and the frame-done and reset runs must catch it. A mutant whose bench
# does not build counts as not caught. CHECK_BREAK=mutants adds a mutant
# that changes nothing, which must survive and fail the check. The bench is
# built without the compiler's optimization, which takes a seventh of the
# time and changes no verdict.
ECO2_MUTANTS      := eco/eco2_mutants.txt
ECO2_MUTANT_DIR    = $(ECO2)/mutants$(filter-out _none,_$(CHECK_BREAK))
ECO2_MUTANT_FLAGS  = $(subst -j $(shell nproc),-j 4,$(BENCH_VFLAGS)) -MAKEFLAGS OPT_FAST=-O0
TAB               := $(shell printf '\t')

.PHONY: mutants-eco2
mutants-eco2: $(ECO2_SOURCE)/applied
	@test -s $(ECO2_MUTANTS) || { echo "$@: $(ECO2_MUTANTS) not found or empty"; exit 1; }
	@rm -rf $(ECO2_MUTANT_DIR) && mkdir -p $(ECO2_MUTANT_DIR)
	@{ grep -v '^#' $(ECO2_MUTANTS) | grep -v '^$$'; \
	   if [ "$(CHECK_BREAK)" = mutants ]; then printf 's/no such line//$(TAB)planted: changes nothing\n'; fi; } \
	    > $(ECO2_MUTANT_DIR)/list.txt
	@survived=0; total=0; \
	while IFS='$(TAB)' read -r edit label; do \
	    total=$$((total + 1)); folder=$(ECO2_MUTANT_DIR)/$$total; mkdir -p $$folder/rtl; \
	    cp $(ECO2_SOURCE)/rtl/*.sv $$folder/rtl/; \
	    sed -i -e "$$edit" $$folder/rtl/axi_regs.sv; \
	    $(MAKE) --no-print-directory BENCH_DIR=$$folder/tb BENCH_FILES="$(ECO2_BENCH_FILES)" \
	        BENCH_PROBES="$(ECO2_BENCH_PROBE)" BENCH_VFLAGS="$(ECO2_MUTANT_FLAGS)" \
	        BENCH_RTL="$(patsubst $(ECO2_SOURCE)/rtl/%,$$folder/rtl/%,$(ECO2_BENCH_RTL))" \
	        BENCH_RUNS="@test=frame_done @test=reset" bench > $$folder/bench.log 2>&1; status=$$?; \
	    if [ ! -x $$folder/tb/obj/V$(BENCH_TOP) ]; then verdict="NOT BUILT"; survived=$$((survived + 1)); \
	    elif [ $$status -eq 0 ]; then verdict=SURVIVED; survived=$$((survived + 1)); \
	    else verdict=CAUGHT; fi; \
	    printf "%-9s %2d  %s\n" "$$verdict" $$total "$$label"; \
	done < $(ECO2_MUTANT_DIR)/list.txt; \
	echo "mutants-eco2: $$((total - survived)) of $$total caught"; \
	test $$total -gt 0 && test $$survived -eq 0

# -----------------------------------------------------------------------------
# Four-state reset check
# -----------------------------------------------------------------------------

ECO2_RESET_DIR   := $(ECO2)/reset
ECO2_RESET_BENCH := $(addprefix $(ECO2_SOURCE)/tb/,tile_reset_probe.sv reset_check_tb.sv)
ECO2_RESET_RTL   := $(addprefix $(ECO2_SOURCE)/,$(filter rtl/%.sv,$(ECO2_COPIED)))

# The routed top under the check. Release 1.2's top is
# build/atlas_binner/final/atlas_binner.v, on which the check must fail.
ECO2_RESET_TOP   ?= $(ECO2_FINAL)/atlas_binner.v

.PHONY: four-state-reset-eco2 four-state-reset-netlist-eco2
four-state-reset-eco2: $(ECO2_SOURCE)/applied
	$(call reset_run,$(RESET_SIM),$(ECO2_RESET_BENCH) $(ECO2_BENCH_PROBE) $(ECO2_RESET_RTL) $(RESET_MACROS) \
	    $(RESET_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v,$(ECO2_RESET_DIR)/rtl)

# Renamed copies of the RVT models stand in for the LVT and SLVT cells, as
# in the release's netlist check
four-state-reset-netlist-eco2: $(ECO2_SOURCE)/applied
	@for netlist in $(ECO2_RESET_TOP) $(TILE_FINAL)/shadow_tile.v; do \
	    test -s $$netlist || { echo "$@: $$netlist not found, both levels must be routed first"; exit 1; }; \
	done
	@rm -rf $(ECO2_RESET_DIR)/cells
	@mkdir -p $(ECO2_RESET_DIR)/cells
	@for vt in L SL; do for model in $(RESET_RVT); do \
	    sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model \
	        > $(ECO2_RESET_DIR)/cells/$$(basename $$model .v)_$$vt.v; \
	done; done
	$(call reset_run,$(RESET_SIM_NETLIST),$(ECO2_RESET_BENCH) $(ECO2_RESET_TOP) $(TILE_FINAL)/shadow_tile.v $(RESET_MACROS) \
	    $(RESET_RVT) $(ECO2_RESET_DIR)/cells/*.v,$(ECO2_RESET_DIR)/netlist)
