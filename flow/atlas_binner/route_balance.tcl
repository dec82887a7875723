# =============================================================================
# route_balance.tcl : tree balance on global routes, then repair
# =============================================================================

source [file join [file dirname [info script]] clock_balance.tcl]

set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -global_routing
balance_trees global "Trees on global routes"

# Slew, load and setup on the balanced trees. Hold waits for the extracted
# wires of the routed design, since global routes read the clk tree about
# 70 ps slower than extraction at SS.
global_route -start_incremental
repair_design_helper
repair_timing_helper -setup
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt
estimate_parasitics -global_routing

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
