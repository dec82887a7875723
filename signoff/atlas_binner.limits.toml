# =============================================================================
# atlas_binner.limits.toml : specification limits of the binner top
# =============================================================================

kind  = "block"
kit   = "asap7"
cells = 16000

# -----------------------------------------------------------------------------
# Power grid and routing
# -----------------------------------------------------------------------------

# The top's share of the drop at the peak workload's power. With the tile's
# 0.4%, it makes 3% at 1.25 times peak power, since static drop scales with
# current.
[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# SRAM power at full access rate
[power]
macro_mw.fakeram_256x128 = 6.0
macro_mw.fakeram7_256x32 = 2.5

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.8889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "axi_clk"
modes          = ["func"]
period_ns      = 1.7778
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "scan_clk"
modes          = ["scan_shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

# Primitive input from the adjacent geometry pipe
[[timing.port]]
name      = "prim_*"
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# Chunk output to the adjacent tile-list writer
[[timing.port]]
name      = "chunk_*"
modes     = ["func"]
input_ns  = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# AXI4-Lite from the distant fabric
[[timing.port]]
name      = "s_axi_*"
modes     = ["func"]
input_ns  = [0.0, 0.890]
output_ns = [0.0, 0.890]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# Scan
[[timing.port]]
name      = "scan_*"
modes     = ["scan_shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# -----------------------------------------------------------------------------
# Latency and throughput
# -----------------------------------------------------------------------------

# Primitive handshake to its first list write, without contention
[[goal]]
figure = "bench_first_write_cycles"
max    = 22

# Primitives averaging four appends bin at one per two cycles
[[goal]]
figure = "bench_bin_interval_x100"
max    = 200

# A tile takes one primitive per cycle within its face units
[[goal]]
figure = "bench_tile_interval_x100"
max    = 100

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

# Fixed at RTL freeze: the tile column of eight strips and its channels,
# with the spine and SRAMs beside it
[[goal]]
figure = "die_area_um2"
max    = 89250
