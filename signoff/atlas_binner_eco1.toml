# =============================================================================
# atlas_binner_eco1.toml : sign-off configuration of release 1.1's top
# =============================================================================

include  = ["signoff/atlas_binner.limits.toml", "signoff/atlas_binner.bumps.toml",
            "signoff/atlas_binner.settings.toml"]
design   = "designs/atlas_binner_eco1.json"
patience = 8

# The tile's views come from its own flow; -D tile_views=... points at others
[vars]
tile_views = "build/shadow_tile/views"

# The patched RTL's synthesis, and release 1.0's top after the ECO
[files]
synth = "build/eco1/synth/atlas_binner.v"
def   = "build/eco1/final/atlas_binner.def"
gds   = "build/eco1/final/atlas_binner.gds"

# -----------------------------------------------------------------------------
# Frozen layout
# -----------------------------------------------------------------------------

[frozen]
start  = "build/atlas_binner/final/atlas_binner.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.1 is a functional ECO on release 1.0's routed top, which keeps its ports, pins, outline, placement and clock tree"

# -----------------------------------------------------------------------------
# Size of the ECO
# -----------------------------------------------------------------------------

# No released cell moves or goes
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

# The patch changes 34 register inputs (32 of rdata, slave_error and the
# answer gate's enable), and each new function is the released one gated by
# a signal that the layout already has, so one gate each
[[goal]]
figure = "cells_added"
max    = 34

# Each changed input reroutes at most its released net, its new net and the
# net of its gating signal
[[goal]]
figure = "nets_rerouted"
max    = 102
