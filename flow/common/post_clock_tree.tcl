# =============================================================================
# post_clock_tree.tcl : scan order and port budgets, then repair
# =============================================================================

source [file join [file dirname [info script]] scan_reorder.tcl]

# The constraints are read again now that the tree is built, so that every
# port delay counts from the mean arrival at the registers rather than from
# the ideal clock edge.
set ::clock_tree_built 1
source $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Setup at both corners
# -----------------------------------------------------------------------------

# Hold is repaired once, on the extracted wires of the routed design
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew -digits 1
