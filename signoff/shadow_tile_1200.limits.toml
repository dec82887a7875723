# =============================================================================
# shadow_tile_1200.limits.toml : limits of the tile at 1.2 GHz
# =============================================================================

kind  = "block"
kit   = "asap7"
cells = 26000

# -----------------------------------------------------------------------------
# Power grid and routing
# -----------------------------------------------------------------------------

# The tile's own share of the drop at the peak workload's power. With the
# top's 2.0%, it makes 3% at 1.25 times peak power, since static drop scales
# with current.
[limits]
ir_drop_pct = 0.4

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

# The 1.2 GHz speed grade
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.8333
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "scan_clk"
modes          = ["scan_shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

# The 1.125 GHz grade's outline, so that either grade fits the same floorplan
[[goal]]
figure = "die_area_um2"
max    = 7201
