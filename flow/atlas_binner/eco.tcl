# =============================================================================
# eco.tcl : tree balance and hold of the routed top on extracted wires
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# The saved constraints hold the reference register of each port budget as
# the tree stage found it. They are read again, so that the port paths
# count from the mean arrival of the routed trees, as sign-off reads them,
# and scan_en's setup paths stay out of repair as after the tree.
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
set_false_path -setup -from [get_ports scan_en]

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
recover_thresholds $::env(RECOVERY_SETUP_MARGIN) $::env(HOLD_SLACK_MARGIN) $::env(THRESHOLD_GUARD) $::env(THRESHOLD_STEPS)

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
orfs_write_sdc $::env(RESULTS_DIR)/5_eco.sdc

# -----------------------------------------------------------------------------
# Hold in scan shift
# -----------------------------------------------------------------------------

# Scan shift times both trees as one clock against their joint mean, which
# puts the AXI4-Lite inputs about 5 ps nearer their hold limit at FF than
# the functional mode does. The shift constraints take the place of the
# functional clocks for one more hold round, after the functional ones are
# saved.
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]

# Sign-off's flat timing counts the shift port budgets from the mean over
# every register of the hierarchy. The tiles' registers sit later at FF
# than the top's, so the flat reference is later than the top's own, and
# output hold is tighter there: make signoff run 9 read the reference of
# s_axi_rdata[27] at 261.4 ps in flat timing against 253.0 ps here, and
# flat hold +6.4 ps against +14.7 ps. The outputs keep that much more
# hold here, so that repair holds them against the flat reference.
set_output_delay {*}[at_mean_arrival scan_clk] -min [expr {-$::env(SHIFT_OUTPUT_HOLD_GUARD)}] [all_outputs]
set shift_hold [sta::worst_slack -min]
utl::report [format "Scan shift hold %.1f ps against a margin of %.1f" $shift_hold $::env(HOLD_SLACK_MARGIN)]
if {$shift_hold < $::env(HOLD_SLACK_MARGIN)} {
    eco_round {
        repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
    }
    utl::report [format "Scan shift after repair: setup %.1f ps, hold %.1f ps" \
        [sta::worst_slack -max] [sta::worst_slack -min]]
}

# -----------------------------------------------------------------------------
# Fill and save
# -----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_eco.odb
