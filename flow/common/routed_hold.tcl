# =============================================================================
# routed_hold.tcl : hold repair of a routed level on extracted wires
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# The saved constraints hold the reference register of each port budget as
# the tree stage found it. They are read again, so that the port paths
# count from the mean arrival of the routed tree, as sign-off reads them.
set ::clock_tree_built 1
source $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] eco_round.tcl]

remove_fillers
extract
repair_routed_rounds $::env(ROUTED_SETUP_MARGIN) $::env(HOLD_SLACK_MARGIN) 3
recover_thresholds $::env(ROUTED_SETUP_MARGIN) $::env(HOLD_SLACK_MARGIN) $::env(THRESHOLD_GUARD) $::env(THRESHOLD_STEPS)

# -----------------------------------------------------------------------------
# Fill and save
# -----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
orfs_write_db $::env(RESULTS_DIR)/5_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_eco.sdc
