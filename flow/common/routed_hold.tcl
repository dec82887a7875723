# =============================================================================
# routed_hold.tcl : hold repair of a routed level on extracted wires
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

source [file join [file dirname [info script]] eco_round.tcl]

remove_fillers
extract
repair_routed_rounds $::env(ROUTED_SETUP_MARGIN) $::env(HOLD_SLACK_MARGIN) 3
recover_thresholds $::env(ROUTED_SETUP_MARGIN) $::env(HOLD_SLACK_MARGIN) $::env(THRESHOLD_GUARD)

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
