# =============================================================================
# bench.mk : Verilator build and runs of the top-level testbench
# =============================================================================

BENCH_DIR     := $(BUILD)/tb
BENCH_TOP     := atlas_binner_tb
BENCH_FILES   := tb/axi_lite_master.sv tb/chunk_scoreboard.sv tb/atlas_binner_tb.sv
# Bound inside the design, so sign-off's bench, which is BENCH_FILES alone,
# leaves it out
BENCH_PROBES  := tb/face_unit_probe.sv
BENCH_RTL     := $(sort $(wildcard rtl/*.sv)) macros/fakeram_256x128.sv macros/fakeram7_256x32.sv
BENCH_CELLS   := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_EXE     := $(BENCH_DIR)/obj/V$(BENCH_TOP)

# clk period in ns, as sign-off appends it
BENCH_PERIOD  ?= 0.8333
BENCH_CASES   ?= tests/cases
BENCH_SEED    ?= 1

# The fourteen runs, one plusargs entry each, with + written as @ and the
# space as a comma, so that make can iterate over them. Sign-off's list
# takes twelve and carries the frame-done run in place of the eof run, and
# its extra bench the overflow run on the pool cases. A run that names its
# own cases keeps them.
POOL_RUN      := @test=overflow,@cases=tests/pool_cases
BENCH_RUNS    ?= @test=workload @test=throughput @test=tile_rate @test=latency \
                 @test=reset @test=axi @test=eof @test=overflow @test=manyface \
                 @test=random,@seed=1 @test=geometry @test=random,@seed=2 @test=frame_done \
                 $(POOL_RUN)

# Registers and memories start from random values, as in gate simulation
BENCH_VFLAGS  := --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
                 --x-assign unique --x-initial unique -j $(shell nproc)
BENCH_START   = +verilator+rand+reset+2 +verilator+seed+$(BENCH_SEED)

.PHONY: bench bench-build
bench-build: $(BENCH_EXE)

$(BENCH_EXE): $(BENCH_FILES) $(BENCH_PROBES) $(BENCH_RTL) tb/bench.mk
	@mkdir -p $(BENCH_DIR)
	verilator $(BENCH_VFLAGS) --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/obj \
	    $(BENCH_FILES) $(BENCH_PROBES) $(BENCH_RTL) $(BENCH_CELLS) > $(BENCH_DIR)/build.log 2>&1 \
	    || (grep -m 20 "%Error" $(BENCH_DIR)/build.log; exit 1)

# Runs every entry of BENCH_RUNS with the simulator command $(1) and leaves
# each log in the folder $(2). The table lists the verdict, the figures and
# the wall time of every run, and the first error of a failing one.
define bench_table
	@mkdir -p $(2)
	@failed=0; total_start=$$(date +%s.%N); \
	for run in $(BENCH_RUNS); do \
	    plusargs=$$(echo $$run | tr '@,' '+ '); \
	    name=$$(echo $$run | tr -d '@' | tr ',/' '_.'); \
	    log=$(2)/$$name.log; \
	    case "$$plusargs" in *+cases=*) cases= ;; *) cases=+cases=$(BENCH_CASES) ;; esac; \
	    start=$$(date +%s.%N); \
	    $(1) $$plusargs $$cases +period_ns=$(BENCH_PERIOD) > $$log 2>&1; status=$$?; \
	    seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	    verdict=$$(grep "^BENCH " $$log | tail -1); \
	    figures=$$(grep "^FIGURE" $$log | cut -d' ' -f2- | tr '\n' ' '); \
	    printf "%-24s %-11s %6.2f s  %s\n" "$$name" "$${verdict:-no verdict}" $$seconds "$$figures"; \
	    if [ $$status -ne 0 ] || [ "$$verdict" != "BENCH PASS" ] || grep -q "BENCH FAIL" $$log; then \
	        failed=$$((failed + 1)); grep -m 1 "ERROR" $$log; \
	    fi; \
	done; \
	printf "total %.2f s, %d failed\n" $$(awk "BEGIN { print $$(date +%s.%N) - $$total_start }") $$failed; \
	test $$failed -eq 0
endef

bench: $(BENCH_EXE)
	$(call bench_table,$(BENCH_EXE) $(BENCH_START),$(BENCH_DIR)/runs)

# The checker must fail on a bad case: one expected entry of the geometry
# case gets its lowest ID bit inverted.
.PHONY: bench-fault
bench-fault: $(BENCH_EXE)
	@rm -rf $(BENCH_DIR)/fault
	@mkdir -p $(BENCH_DIR)/fault
	@cp -r $(BENCH_CASES)/geometry $(BENCH_DIR)/fault/
	@awk 'NR == 10 { digits = "0123456789abcdef"; \
	                 value = index(digits, tolower(substr($$0, 12, 1))) - 1; \
	                 value = value % 2 ? value - 1 : value + 1; \
	                 $$0 = substr($$0, 1, 11) substr(digits, value + 1, 1) } { print }' \
	    $(BENCH_CASES)/geometry/expect.hex > $(BENCH_DIR)/fault/geometry/expect.hex
	@$(BENCH_EXE) +test=geometry +cases=$(BENCH_DIR)/fault $(BENCH_START) +period_ns=$(BENCH_PERIOD) \
	    > $(BENCH_DIR)/fault/geometry.log 2>&1; \
	if grep -q "^BENCH FAIL" $(BENCH_DIR)/fault/geometry.log; then \
	    grep -m 1 "ERROR" $(BENCH_DIR)/fault/geometry.log; echo "bench-fault: the altered entry was caught"; \
	else \
	    echo "bench-fault: the altered entry was not caught"; exit 1; \
	fi

sim: BENCH_FILES += $(BENCH_PROBES)

# The overflow run on the pool cases alone, in the four-state simulator,
# which builds it in seconds (section 3.1 of tb/README.rst)
.PHONY: sim-pool
sim-pool:
	@$(MAKE) --no-print-directory sim BENCH_RUNS=$(POOL_RUN) BENCH_DIR=$(BUILD)/tb_pool

-include tools/sim.mk
