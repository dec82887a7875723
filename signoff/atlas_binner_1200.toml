# =============================================================================
# atlas_binner_1200.toml : sign-off of the top, 1.2 GHz grade
# =============================================================================

include  = ["signoff/atlas_binner_1200.limits.toml", "signoff/atlas_binner.bumps.toml",
            "signoff/atlas_binner.settings.toml"]
design   = "designs/atlas_binner.json"
patience = 8

# The tile's views come from its own flow; -D tile_views=... points at others
[vars]
tile_views = "build/shadow_tile/views"

[files]
synth = "build/atlas_binner/synth/atlas_binner.v"
def   = "build/atlas_binner/final/atlas_binner.def"
gds   = "build/atlas_binner/final/atlas_binner.gds"

# -----------------------------------------------------------------------------
# Release 1.4 goals
# -----------------------------------------------------------------------------

# Margins of the 1.2 GHz grade, release 1.3's 241.40 mW for the block scaled
# by 1.2/1.125 with about 4% for faster cells, and 5% over release 1.2's
# cell area of the top
[[goal]]
figure = "setup_slack_ns"
min    = 0.010

[[goal]]
figure = "hold_slack_ns"
min    = 0.007

[[goal]]
figure = "power_mw"
max    = 268.0

[[goal]]
figure = "cell_area_um2"
max    = 4763.8

# -----------------------------------------------------------------------------
# Pool cases
# -----------------------------------------------------------------------------

# The overflow run once more on tests/pool_cases, whose frames put all their
# chunks in one bin, so that each frame discards the most that the Interface,
# section 5.2, allows and one index lost more shows (tb/README.rst)
[[extra_bench]]
top      = "atlas_binner_tb"
files    = ["tb/axi_lite_master.sv", "tb/chunk_scoreboard.sv", "tb/atlas_binner_tb.sv"]
plusargs = ["+test=overflow +cases=tests/pool_cases"]

# A slot marked exhausted with four to seven indices left: the pool run in
# the four-state simulator fails on it, and so does the mutant check, which
# runs the extra bench with no mutant on
[[fault]]
patch   = "tests/faults/pool_exhausted_early.patch"
command = "make sim-pool"
says    = "discarded, expected"
