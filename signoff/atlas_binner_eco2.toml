# =============================================================================
# atlas_binner_eco2.toml : sign-off configuration of release 1.3's top
# =============================================================================

include  = ["signoff/atlas_binner.limits.toml", "signoff/atlas_binner.bumps.toml",
            "signoff/atlas_binner.settings.toml"]
design   = "designs/atlas_binner_eco2.json"
patience = 8

# The tile's views come from its own flow; -D tile_views=... points at others
[vars]
tile_views = "build/shadow_tile/views"

# The patched RTL's synthesis, and release 1.2's top after the ECO
[files]
synth = "build/eco2/synth/atlas_binner.v"
def   = "build/eco2/final/atlas_binner.def"
gds   = "build/eco2/final/atlas_binner.gds"

# -----------------------------------------------------------------------------
# Frozen layout
# -----------------------------------------------------------------------------

# A metal-only change: every cell stays, and the masks from V4 up are kept.
# The flag's spare flop joins the lead clock net of frame_end_accepted.
[frozen]
start  = "build/atlas_binner/final/atlas_binner.def"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8", "V9"]
except = ["spare_09_sdfhx1"]
reason = "release 1.3 connects release 1.2's spare cells in M1 to M4 and V1 to V3 alone, and the spare flop that holds STATUS.frame_done becomes a sink of the clock net input_lead_clock_5"

# -----------------------------------------------------------------------------
# Release 1.3 goals
# -----------------------------------------------------------------------------

# No cell is added, removed, moved or resized
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# Twelve spares join the logic by 12 new nets and 13 of release 1.2's: the
# seven nets that the new gates read, the three global-value nets that now
# feed a spare in place of their released loads, the lead clock net, the
# scan enable net, and the spare group's tie net, which keeps one NAND2
# (Release 1.3 ECO Plan, section 3). frame_end_accepted's output is both a
# read net and the flag's scan input.
[[goal]]
figure = "nets_rerouted"
max    = 25

# Margins and budgets of release 1.2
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
