# =============================================================================
# eco.tcl : tree balance and hold of the routed top on extracted wires
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

source [file join [file dirname [info script]] clock_balance.tcl]
source $::env(PROJECT_ROOT)/flow/common/eco_round.tcl

# -----------------------------------------------------------------------------
# Trees on extracted wires
# -----------------------------------------------------------------------------

# Global routes read the clk tree about 60 ps slower than extraction at the
# slow corner, so the axi_clk chain set on them is set again here.
remove_fillers
extract
balance_trees detailed "Trees on extracted wires"

# -----------------------------------------------------------------------------
# Hold at both corners
# -----------------------------------------------------------------------------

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
