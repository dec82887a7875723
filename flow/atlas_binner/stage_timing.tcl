# =============================================================================
# stage_timing.tcl : top timing of one mode and corner
# =============================================================================

# Environment: DESIGN_ODB, DESIGN_SDC, MODE, CORNER (slow, typical or fast),
# PARASITICS (placement, global_routing or extracted), TREE, TILE_VIEWS,
# PLATFORM_DIR, REPORT and SUMMARY. One corner a session, as sign-off reads
# it, with the tile by its view of that corner and the SRAMs by their one
# typical view.
set platform $::env(PLATFORM_DIR)
set libs     $platform/lib/NLDM
set corner   $::env(CORNER)
set process  [dict get {slow SS typical TT fast FF} $corner]
foreach vt {RVT LVT SLVT} {
    foreach file [glob $libs/asap7sc7p5t_{AO,OA,SIMPLE}_${vt}_${process}_nldm_211120.lib.gz \
                       $libs/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                       $libs/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib] {
        read_liberty $file
    }
}
foreach sram {fakeram7_256x32 fakeram_256x128} {
    read_liberty $libs/$sram.lib
}
read_liberty $::env(TILE_VIEWS)/shadow_tile_$corner.lib
read_db $::env(DESIGN_ODB)

set ::clock_tree_built $::env(TREE)
read_sdc $::env(DESIGN_SDC)
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
source $platform/setRC.tcl

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

switch $::env(PARASITICS) {
    placement      { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    extracted      {
        source [file join [file dirname [info script]] .. common open_extraction.tcl]
        extract_open $platform/rcx_patterns.rules $::env(REPORT).spef
        read_spef $::env(REPORT).spef
    }
}

# -----------------------------------------------------------------------------
# Clock arrivals by kind of sink
# -----------------------------------------------------------------------------

# Mean and spread of the arrival at the registers of each clock, at the
# SRAMs and at the tiles' clock pins. A tile pin's figure adds the tile's own
# insertion delay from its view (max_clock_tree_path, rising, at the pin's
# slew), so it stands for the tile's registers.
proc tile_insertion {view} {
    set text  [read [set handle [open $view]]][close $handle]
    regexp {template_3\)\s*\{[^\}]*index_1\("([^"]+)"\)} $text -> index
    regexp {max_clock_tree_path;\s*cell_rise\(template_3\)\s*\{\s*values\("([^"]+)"\)} $text -> values
    return [list [split $index ,] [split $values ,]]
}
proc interpolate {table slew} {
    lassign $table index values
    for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
    set x0 [lindex $index [expr {$i - 1}]]
    set x1 [lindex $index $i]
    set y0 [lindex $values [expr {$i - 1}]]
    set y1 [lindex $values $i]
    return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}
set insertion [tile_insertion $::env(TILE_VIEWS)/shadow_tile_$corner.lib]

proc arrival_of {pin} {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || [string is double -strict $arrival] == 0 || abs($arrival) > 1e6} { return "" }
    return $arrival
}

set groups [dict create]
foreach pin [get_pins -hierarchical */clk] {
    set inst    [get_property $pin instance]
    set master  [get_property [get_property $inst liberty_cell] name]
    set arrival [arrival_of $pin]
    if {$arrival eq ""} continue
    if {$master eq "shadow_tile"} {
        set slew [get_property $pin slew_max_rise]
        dict lappend groups tiles [expr {$arrival + [interpolate $insertion $slew]}]
    } elseif {[string match fakeram* $master]} {
        dict lappend groups srams $arrival
    }
}
foreach clock {clk axi_clk scan_clk} {
    if {![llength [get_clocks -quiet $clock]]} continue
    foreach pin [get_pins -quiet -hierarchical */CLK] {
        set clocks [get_property $pin clocks]
        if {![llength $clocks] || [lsearch -exact [get_property $clocks full_name] $clock] < 0} continue
        set arrival [arrival_of $pin]
        if {$arrival ne ""} { dict lappend groups $clock $arrival }
    }
}

# -----------------------------------------------------------------------------
# Summary and reports
# -----------------------------------------------------------------------------

set setup     [sta::worst_slack -max]
set hold      [sta::worst_slack -min]
set setup_tns [sta::total_negative_slack -max]
set hold_tns  [sta::total_negative_slack -min]
set summary [open $::env(SUMMARY) a]
puts $summary [format "%-10s %-8s wns %8.1f tns %10.1f hold %7.1f hold_tns %9.1f" $::env(MODE) $corner \
    $setup $setup_tns $hold $hold_tns]
# Ideal clocks have no arrivals to compare
if {!$::clock_tree_built} { set groups [dict create] }
dict for {kind arrivals} $groups {
    set count [llength $arrivals]
    set mean  [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
    puts $summary [format "  %-9s %5d sinks  mean %6.1f  min %6.1f  max %6.1f" $kind $count $mean \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
close $summary

set report $::env(REPORT)
report_checks -path_delay max -group_path_count 30 -format end -digits 1 > $report
report_checks -path_delay min -group_path_count 30 -format end -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $report
report_clock_skew -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
