# =============================================================================
# route_balance.tcl : tree balance on global routes, then repair
# =============================================================================

source [file join [file dirname [info script]] clock_balance.tcl]

set_dont_use $::env(DONT_USE_CELLS)

# Port nets
# Setup repair on global routes can rebuild a cone from a port's own net and
# leave logic on the port beside its buffer. The nets of the data ports are
# therefore kept from here on, each with its buffer alone. Earlier repairs
# stay free to rebuffer them, since kept from the placed repair on they
# changed the tree and cost the input ports hold buffers.
set block [ord::get_db_block]
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    [[$block findBTerm [get_name $port]] getNet] setDoNotTouch 1
}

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
