# =============================================================================
# shadow_tile_1200.toml : sign-off of the tile, 1.2 GHz grade
# =============================================================================

include = "signoff/shadow_tile_1200.limits.toml"
design  = "designs/shadow_tile.json"

# The RTL comparison's proof of the tile's registers takes about 12 minutes,
# and a patience of 4 cut it off at 10, which left 124 easy points undecided
patience = 16

[files]
synth = "build/shadow_tile/synth/shadow_tile.v"
def   = "build/shadow_tile/final/shadow_tile.def"
gds   = "build/shadow_tile/final/shadow_tile.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/shadow_tile.func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/shadow_tile.scan_shift.sdc"]

# -----------------------------------------------------------------------------
# Port budgets of the tile
# -----------------------------------------------------------------------------

# Every port is registered inside the tile and at the top's spine, so each
# side of the spine wire gets 35% of the period (291.7 ps).
[[timing.port]]
name      = "scan_*"
modes     = ["scan_shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# Functional ports are held still in scan shift and timed like the scan
# ports, with the functional mode's least input delay
[[timing.port]]
name      = "*"
modes     = ["scan_shift"]
input_ns  = [0.020, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# The scan ports are live in functional mode only through the chain ends
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.2917]
output_ns = [0.0, 0.2917]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# Inputs arrive at least 20 ps after the mean register arrival, since the
# top drives each from a flop through an inverter and the spine wire, and
# outputs change no earlier than 30 ps after it, since the top captures
# them near its mean arrival (Shadow Atlas Binner Specification, section 4.3)
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.020, 0.2917]
output_ns = [-0.030, 0.2917]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

# Activity of the peak workload, over the window in which the top's bench
# sends back-to-back primitives, as the top's own run takes it. The top
# draws this power at each tile instance.
[power]
workload = "test=workload"
from_ns  = "workload_from_ns"
to_ns    = "workload_to_ns"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched after global placement"

# -----------------------------------------------------------------------------
# Reserved bits
# -----------------------------------------------------------------------------

# No light register has a field in bits 30 to 24 of the configuration write
# data (Shadow Atlas Binner Interface, section 6.2), so the tile never
# reads them
[[allow]]
what   = "unread_input"
names  = ["cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]",
          "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]"]
reason = "bits 30 to 24 of the light registers are reserved, and writes to them are ignored"

# -----------------------------------------------------------------------------
# Macros of the top, which the top's bench holds around the tile
# -----------------------------------------------------------------------------

# The kit's models OR each write into the old word; these overwrite it
[[macro]]
name  = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]

# -----------------------------------------------------------------------------
# Release 1.4 goals
# -----------------------------------------------------------------------------

# Margins of the 1.2 GHz grade, release 1.2's 20.87 mW scaled by 1.2/1.125
# with about 4% for faster cells, and 5% over release 1.2's cell area
[[goal]]
figure = "setup_slack_ns"
min    = 0.010

[[goal]]
figure = "hold_slack_ns"
min    = 0.007

[[goal]]
figure = "power_mw"
max    = 23.2

[[goal]]
figure = "cell_area_um2"
max    = 4888.7
