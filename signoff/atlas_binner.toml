# =============================================================================
# atlas_binner.toml : sign-off configuration of the binner top
# =============================================================================

include  = ["signoff/atlas_binner.limits.toml", "signoff/atlas_binner.bumps.toml",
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
# Release 1.2 goals
# -----------------------------------------------------------------------------

# Margins of the release, and the recovery's block power and the top's cell
# area against release 1.0's 246.09 mW and 4,757.28 um2 (Shadow Atlas
# Binner Release 1.2 Recovery Plan, section 1)
[[goal]]
figure = "setup_slack_ns"
min    = 0.020

[[goal]]
figure = "hold_slack_ns"
min    = 0.007

[[goal]]
figure = "power_mw"
max    = 243.0

[[goal]]
figure = "cell_area_um2"
max    = 4757.28
