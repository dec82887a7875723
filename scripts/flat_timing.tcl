# =============================================================================
# flat_timing.tcl : tile and top timed flat, one mode and corner
# =============================================================================

# Environment: MODE, CORNER (SS or FF), DESIGN_SDC (the top's SDC of the
# mode), TILE_LEVEL and TOP_LEVEL (each level's sign-off folder), SETUP_MIN
# and HOLD_MIN (ps), PLATFORM_DIR, TIMER_SIGNOFF and TIMER_JOINED (the
# commands that have the timer read a gate's joined inputs one at a time, as
# sign-off does, or switching together),
# LINK_WARNINGS (the ids of the warnings that linking from Liberty alone
# gives), REPORT, SUMMARY and CHECK_BREAK. CHECK_BREAK=spef leaves out the
# parasitics of the last tile instance, and clock takes a tenth of each
# period off the setup budget, to see the check fail.
set mode     $::env(MODE)
set corner   $::env(CORNER)
set tile_dir $::env(TILE_LEVEL)
set top_dir  $::env(TOP_LEVEL)
set break    $::env(CHECK_BREAK)

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

set libs [file join $::env(PLATFORM_DIR) lib NLDM]
set inputs [list $tile_dir/layout/final.v $top_dir/layout/final.v \
                 $tile_dir/parasitics/$corner.spef $top_dir/parasitics/$corner.spef \
                 $::env(DESIGN_SDC) $libs/fakeram7_256x32.lib $libs/fakeram_256x128.lib]
foreach file $inputs {
    if {![file readable $file]} { utl::error FLW 970 "Missing input $file." }
}
if {$corner ni {SS FF}} { utl::error FLW 971 "Corner $corner is neither SS nor FF." }

# Each reading step runs with its messages caught, and any warning stops the
# run, since a name that fails to match leaves part of the design untimed.
proc step {name body {expected {}}} {
    with_output_to_variable text { uplevel #0 $body }
    foreach line [split $text \n] {
        if {![regexp {^\[?(WARNING|Warning|ERROR|Error)} $line]} continue
        if {[llength $expected] && [regexp [join $expected |] $line]} continue
        utl::error FLW 972 "$name: $line"
    }
    return $text
}

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

step libraries {
    foreach vt {RVT LVT SLVT} {
        foreach file [glob $libs/asap7sc7p5t_{AO,OA,SIMPLE}_${vt}_${corner}_nldm_211120.lib.gz \
                           $libs/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                           $libs/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib] {
            read_liberty $file
        }
    }
    foreach sram {fakeram7_256x32 fakeram_256x128} {
        read_liberty $libs/$sram.lib
    }
}

# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------

# Without LEF the design is linked from Liberty for timing alone, and a
# cell that no library holds stops the link
step netlists {
    read_verilog $tile_dir/layout/final.v
    read_verilog $top_dir/layout/final.v
    if {![link_design -no_black_boxes atlas_binner]} { utl::error FLW 976 "A cell of the netlists is in no library." }
} $::env(LINK_WARNINGS)

set tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name == shadow_tile" *] { get_full_name $cell }]]
if {![llength $tiles]} { utl::error FLW 974 "The top holds no shadow_tile instance." }

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

step "top parasitics" { read_spef $top_dir/parasitics/$corner.spef }

set annotated $tiles
if {$break eq "spef"} {
    set annotated [lrange $tiles 0 end-1]
    puts "Planted: no parasitics read for [lindex $tiles end]"
}
foreach instance $annotated {
    step "parasitics of $instance" { read_spef -path $instance $tile_dir/parasitics/$corner.spef }
}

# -----------------------------------------------------------------------------
# Annotation coverage
# -----------------------------------------------------------------------------

# A driver without parasitics passes only where its net has no load at all:
# unread SRAM outputs, spare tie cells and unread address bits
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
set partial     0
set section     ""
foreach line [split $annotation \n] {
    if {[regexp {Found (\d+) partially unannotated} $line -> count]} {
        set partial $count
        set section partial
    } elseif {[regexp {Found \d+ unannotated} $line]} {
        set section full
    } elseif {$section eq "full" && [string trim $line] ne ""} {
        lappend unannotated [string trim $line]
    }
}

set loaded {}
foreach name $unannotated {
    set object [get_pins -quiet $name]
    if {![llength $object]} { set object [get_ports -quiet $name] }
    if {![llength $object]} { utl::error FLW 973 "Unannotated driver $name is neither pin nor port." }
    set net [get_nets -quiet -of_objects $object]
    if {![llength $net]} continue
    set others [llength [get_pins -quiet -of_objects $net]]
    incr others [llength [get_ports -quiet -of_objects $net]]
    if {$others > 1} { lappend loaded $name }
}
set unloaded [expr {[llength $unannotated] - [llength $loaded]}]
if {[llength $loaded] || $partial} {
    utl::error FLW 975 "[llength $loaded] nets with loads have no parasitics and $partial have them in part,\
        such as [lrange $loaded 0 4]."
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# The functional SDC holds scan_en low unless the flow frees it
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
step constraints {
    read_sdc $::env(DESIGN_SDC)
    set_propagated_clock [all_clocks]
}

# The break keeps the specification's 27 ps setup uncertainty and adds a
# tenth of the period to it
if {$break eq "clock"} {
    foreach clock [all_clocks] {
        set_clock_uncertainty -setup [expr {27.0 + 0.1 * [get_property $clock period]}] $clock
    }
    puts "Planted: setup uncertainty raised by a tenth of each period"
}

# -----------------------------------------------------------------------------
# Slack
# -----------------------------------------------------------------------------

# Joined inputs switching together, for the report alone
eval $::env(TIMER_JOINED)
set joined_setup [sta::worst_slack -max]
set joined_hold  [sta::worst_slack -min]
eval $::env(TIMER_SIGNOFF)

set failures {}
with_output_to_variable setup_check { check_setup -unconstrained_endpoints }
set unconstrained 0
regexp {There are (\d+) unconstrained endpoints} $setup_check -> unconstrained
if {$unconstrained} { lappend failures "$unconstrained unconstrained endpoints" }

set setup     [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold      [sta::worst_slack -min]
set hold_tns  [sta::total_negative_slack -min]
# The release's margins: setup at least SETUP_MIN and hold at least
# HOLD_MIN (ps), as at each level's own sign-off
set setup_min $::env(SETUP_MIN)
set hold_min  $::env(HOLD_MIN)
if {$setup < $setup_min} { lappend failures [format "setup %.1f ps under %.1f" $setup $setup_min] }
if {$hold < $hold_min}   { lappend failures [format "hold %.1f ps under %.1f" $hold $hold_min] }

# Worst slack of the endpoints at each level and in each tile instance
set worst [dict create]
set worst_pin [dict create]
foreach pin [sta::endpoints] {
    set name  [get_full_name $pin]
    set level top
    foreach instance $tiles {
        if {[string first $instance/ $name] == 0} { set level $instance; break }
    }
    foreach side {max min} {
        set slack [get_property $pin slack_$side]
        if {![string is double -strict $slack]} continue
        if {![dict exists $worst $level $side] || $slack < [dict get $worst $level $side]} {
            dict set worst $level $side $slack
            dict set worst_pin $level $side $pin
        }
    }
}

# Paths through a tile's ports, which neither level's own sign-off times
# whole
set edge {}
foreach instance $tiles {
    lappend edge {*}[get_pins -of_objects [get_cells $instance]]
}
foreach side {max min} {
    set crossing($side) NaN
    foreach end [find_timing_paths -path_delay $side -through $edge -group_path_count 1] {
        set slack [sta::time_sta_ui [$end slack]]
        if {$crossing($side) eq "NaN" || $slack < $crossing($side)} { set crossing($side) $slack }
    }
}

proc level_worst {levels side} {
    upvar worst worst
    set values {}
    foreach level $levels {
        if {[dict exists $worst $level $side]} { lappend values [dict get $worst $level $side] }
    }
    if {![llength $values]} { return NaN }
    return [tcl::mathfunc::min {*}$values]
}

# -----------------------------------------------------------------------------
# Summary and reports
# -----------------------------------------------------------------------------

set summary [open $::env(SUMMARY) a]
puts $summary [format "%-10s %-2s setup %6.1f tns %5.1f hold %5.1f | joined %6.1f %5.1f | tiles %6.1f %5.1f | top %6.1f %5.1f | edge %6.1f %5.1f | unannotated %d unconstrained %d" \
    $mode $corner $setup $setup_tns $hold $joined_setup $joined_hold \
    [level_worst $tiles max] [level_worst $tiles min] [level_worst top max] [level_worst top min] \
    $crossing(max) $crossing(min) [llength $loaded] $unconstrained]
close $summary

set report [open $::env(REPORT) w]
puts $report "Flat timing of atlas_binner, mode $mode, corner $corner"
puts $report "Netlists:   $top_dir/layout/final.v $tile_dir/layout/final.v"
puts $report "Parasitics: $top_dir/parasitics/$corner.spef, $tile_dir/parasitics/$corner.spef on [llength $annotated] instances"
puts $report "Constraints: $::env(DESIGN_SDC)"
puts $report "Joined inputs of a gate read one at a time, as at sign-off. Read switching together:\
    setup [format %.1f $joined_setup] ps, hold [format %.1f $joined_hold] ps"
puts $report ""
puts $report [format "%-20s %9s %9s" endpoints setup hold]
foreach level [concat top $tiles] {
    puts $report [format "%-20s %9.1f %9.1f" $level [level_worst $level max] [level_worst $level min]]
}
puts $report [format "%-20s %9.1f %9.1f" "through tile ports" $crossing(max) $crossing(min)]
puts $report ""
puts $report "Drivers without parasitics: [llength $loaded] with loads, $unloaded without, $partial in part"
foreach name $loaded { puts $report "  $name" }
puts $report "Unconstrained endpoints: $unconstrained"
puts $report ""
close $report

report_checks -path_delay max -group_path_count 20 -format end -digits 1 >> $::env(REPORT)
report_checks -path_delay min -group_path_count 20 -format end -digits 1 >> $::env(REPORT)
report_checks -path_delay max -fields {fanout cap slew} -digits 1 >> $::env(REPORT)
report_checks -path_delay min -fields {fanout cap slew} -digits 1 >> $::env(REPORT)
report_checks -path_delay max -through $edge -group_path_count 10 -format end -digits 1 >> $::env(REPORT)
report_checks -path_delay min -through $edge -group_path_count 10 -format end -digits 1 >> $::env(REPORT)
report_checks -path_delay min -through $edge -fields {fanout cap slew} -digits 1 >> $::env(REPORT)

# The worst hold paths that end at the top and inside a tile, to set
# against each level's own sign-off
set inside [lindex $tiles 0]
foreach instance $tiles {
    if {[dict get $worst $instance min] < [dict get $worst $inside min]} { set inside $instance }
}
foreach level [list top $inside] {
    report_checks -path_delay min -to [dict get $worst_pin $level min] -fields {fanout cap slew} -digits 1 \
        >> $::env(REPORT)
}

if {[llength $failures]} {
    puts [format "flat_timing: %s %s failed: %s (joined inputs: setup %.1f ps, hold %.1f ps)" \
        $mode $corner [join $failures {, }] $joined_setup $joined_hold]
    exit 1
}
puts [format "flat_timing: %s %s passed, setup %.1f ps, hold %.1f ps (joined inputs %.1f and %.1f)" \
    $mode $corner $setup $hold $joined_setup $joined_hold]
