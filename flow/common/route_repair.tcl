# =============================================================================
# route_repair.tcl : slew, load and setup repair on global routes
# =============================================================================

# Hold waits for the extracted wires of the routed design, so that no
# buffer answers a skew that the global routes' estimate shows
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -global_routing

global_route -start_incremental
repair_design_helper
repair_timing_helper -setup
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt
estimate_parasitics -global_routing

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
