# =============================================================================
# stage_timing.tcl : one mode at one corner on a saved stage
# =============================================================================

# Environment: DESIGN_ODB, DESIGN_SDC, MODE, CORNER (slow, typical or fast),
# PARASITICS (placement, global_routing or extracted), TREE (1 once the
# clock tree is built), PLATFORM_DIR, REPORT and SUMMARY. One corner a
# session, as sign-off reads it.
set libs   $::env(PLATFORM_DIR)/lib/NLDM
set corner [dict get {slow SS typical TT fast FF} $::env(CORNER)]
foreach vt {RVT LVT SLVT} {
    foreach file [glob $libs/asap7sc7p5t_{AO,OA,SIMPLE}_${vt}_${corner}_nldm_211120.lib.gz \
                       $libs/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                       $libs/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib] {
        read_liberty $file
    }
}
read_db $::env(DESIGN_ODB)

set ::clock_tree_built $::env(TREE)
read_sdc $::env(DESIGN_SDC)
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
source $::env(PLATFORM_DIR)/setRC.tcl

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

switch $::env(PARASITICS) {
    placement      { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    extracted      {
        set spef [file rootname $::env(REPORT)].spef
        source [file join [file dirname [info script]] .. flow common open_extraction.tcl]
        extract_open $::env(PLATFORM_DIR)/rcx_patterns.rules $spef
        read_spef $spef
    }
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set setup     [sta::worst_slack -max]
set hold      [sta::worst_slack -min]
set setup_tns [sta::total_negative_slack -max]
set hold_tns  [sta::total_negative_slack -min]
set summary [open $::env(SUMMARY) a]
puts $summary [format "%-10s %-8s wns %8.1f tns %9.1f hold %7.1f hold_tns %8.1f" $::env(MODE) $::env(CORNER) \
    $setup $setup_tns $hold $hold_tns]
close $summary

set report $::env(REPORT)
report_checks -path_delay max -group_path_count 20 -format end -digits 1 > $report
report_checks -path_delay min -group_path_count 20 -format end -digits 1 >> $report
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $report
report_clock_skew -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
