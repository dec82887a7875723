# =============================================================================
# atlas_binner.settings.toml : settings of the binner top, every release
# =============================================================================

related_clocks = [["clk", "axi_clk"]]

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/atlas_binner.func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/atlas_binner.scan_shift.sdc"]

# -----------------------------------------------------------------------------
# Budgets of clocks and resets
# -----------------------------------------------------------------------------

# Both clocks come from the SoC's clock tree through a buffer like the data
[[timing.port]]
name      = "clk"
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "axi_clk"
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# Each reset comes from the SoC's synchronizer of its own clock and gets the
# budget of the interface beside it.
[[timing.port]]
name      = "rst_n"
modes     = ["func"]
input_ns  = [0.0, 0.400]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "axi_rst_n"
modes     = ["func"]
input_ns  = [0.0, 0.890]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# Scan ports are live in functional mode only through the chain ends
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# Functional ports are held still in scan shift and timed like the scan ports
[[timing.port]]
name      = "*"
modes     = ["scan_shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

# The kit's models OR each write into the old word; these overwrite it
[[macro]]
name  = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]

# The hardened tile, by its own flow's views and its own sign-off run
[[macro]]
name   = "shadow_tile"
report = "build/signoff/shadow_tile_1200/report.json"
lef    = "$tile_views/shadow_tile.lef"
gds    = "build/shadow_tile/final/shadow_tile.gds"
lib    = { slow = "$tile_views/shadow_tile_slow.lib", typical = "$tile_views/shadow_tile_typical.lib", fast = "$tile_views/shadow_tile_fast.lib" }

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

# Activity of the peak workload, over the window in which the bench sends
# back-to-back primitives, as it prints the window's ends
[power]
workload = "test=workload"
from_ns  = "workload_from_ns"
to_ns    = "workload_to_ns"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

# The tiles' scan inputs are read only in shift, and the chains rewire them
[[inserted]]
hold   = { scan_en = 0, "g_tile*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched after global placement"

# -----------------------------------------------------------------------------
# AXI4-Lite port
# -----------------------------------------------------------------------------

# Addresses are byte addresses of 32-bit registers whose bits 1 and 0 are
# ignored (Shadow Atlas Binner Interface, section 6.1)
[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "bits 1 and 0 of a byte address select no register"

# The port answers OKAY (0) or SLVERR (2) alone (section 6.3)
[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "both responses that the port gives have a low bit of 0"
