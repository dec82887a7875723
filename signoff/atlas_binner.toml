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
