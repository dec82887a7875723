# =============================================================================
# instance_drop_tile.tcl : one tile instance's own static drop
# =============================================================================

# Environment: DESIGN_ODB, DESIGN_SDC, PARASITICS, PLATFORM_DIR, INSTANCE,
# SCOPE, ACTIVITY, SPAN (run or window), FEEDS, SUPPLY, SCALE, CHECK_BREAK,
# OUTPUT
set libs $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach file [glob $libs/asap7sc7p5t_{AO,OA,SIMPLE}_${vt}_TT_nldm_211120.lib.gz \
                       $libs/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz \
                       $libs/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib] {
        read_liberty $file
    }
}
read_db $::env(DESIGN_ODB)
read_sdc $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PARASITICS)
source [file join [file dirname [info script]] saif_activity.tcl]

set scene  [sta::cmd_scene]
set output $::env(OUTPUT)
file mkdir [file dirname $output]

# CHECK_BREAK=power triples every cell's power, to see the check fail
set factor [expr {$::env(CHECK_BREAK) eq "power" ? 3.0 : 1.0}]
if {$factor != 1.0} { puts "Planted: every cell of $::env(INSTANCE) draws three times its power" }

# -----------------------------------------------------------------------------
# Power of the instance
# -----------------------------------------------------------------------------

set activity [annotate_saif $::env(ACTIVITY) $::env(SCOPE) clk]
set power_mw [expr {1e3 * $factor * [lindex [sta::design_power $scene] 3]}]
utl::report [format "%s: %.2f mW over %.0f ns, %d of %d pins annotated" $::env(INSTANCE) $power_mw \
    [dict get $activity duration_ns] [dict get $activity pins] [dict get $activity signal_pins]]

# The whole run's activity serves only to compare with the tile's sign-off,
# which counts over the whole run. The timer takes minutes to price a second
# set of activities in one session, so each set gets a session of its own.
if {$::env(SPAN) eq "run"} {
    set report [open $output.run.txt w]
    puts $report [format "instance      %s" $::env(INSTANCE)]
    puts $report [format "power_run_mw  %.4f" $power_mw]
    close $report
    exit
}

# -----------------------------------------------------------------------------
# Current at each feed point
# -----------------------------------------------------------------------------

# Each cell draws its own power times the scale
set scale  [expr {$factor * $::env(SCALE)}]
set block  [ord::get_db_block]
set to_um  [expr {1.0 / [$block getDbUnitsPerMicron]}]
set drawn  {}
foreach inst [get_cells *] {
    set watts [expr {$scale * [lindex [sta::instance_power $inst $scene] 3]}]
    if {$watts > 0} {
        set_pdnsim_inst_power -inst [get_full_name $inst] -power $watts
        set box [[$block findInst [get_full_name $inst]] getBBox]
        lappend drawn [expr {([$box xMin] + [$box xMax]) * $to_um / 2}] \
            [expr {([$box yMin] + [$box yMax]) * $to_um / 2}] $watts
    }
}

# The top's session draws the instance's current at the feed points, each
# point the power of the cells nearest to it. The feed points of a net lie
# on a grid of strap columns and pin rows, so the nearest is found on each
# axis.
proc nearest {values value} {
    set index [lsearch -sorted -real -bisect $values $value]
    if {$index < 0} { return [lindex $values 0] }
    set below [lindex $values $index]
    set above [lindex $values [expr {min($index + 1, [llength $values] - 1)}]]
    return [expr {$value - $below <= $above - $value ? $below : $above}]
}
foreach net {VDD VSS} {
    set sources $::env(FEEDS).$net.loc
    if {![file exists $sources]} { utl::error FLW 993 "No feed points in $sources." }
    set handle [open $sources]
    set share [dict create]
    foreach point [split [string trim [read $handle]] \n] {
        if {![regexp {^([-0-9.]+), ([-0-9.]+), [-0-9.]+, [-0-9.]+$} $point -> x y]} {
            utl::error FLW 998 "Unread line in $sources: $point"
        }
        dict set share [format "%.3f %.3f" $x $y] 0.0
    }
    close $handle
    set columns [lsort -real -unique [lmap key [dict keys $share] {lindex $key 0}]]
    set rows    [lsort -real -unique [lmap key [dict keys $share] {lindex $key 1}]]
    if {[dict size $share] != [llength $columns] * [llength $rows]} {
        utl::error FLW 993 "The feed points in $sources are no full grid of columns and rows."
    }
    foreach {x y watts} $drawn {
        set key [format "%.3f %.3f" [nearest $columns $x] [nearest $rows $y]]
        dict set share $key [expr {[dict get $share $key] + $watts}]
    }
    set handle [open $output.$net.share w]
    dict for {key watts} $share { puts $handle [format "%s %.6e" $key $watts] }
    close $handle
}

# -----------------------------------------------------------------------------
# Static drop fed at the feed points
# -----------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl
set_pdnsim_net_voltage -net VDD -voltage $::env(SUPPLY)
set_pdnsim_net_voltage -net VSS -voltage 0.0

set report [open $output.txt w]
puts $report [format "instance      %s" $::env(INSTANCE)]
puts $report [format "power_mw      %.4f" $power_mw]
puts $report [format "scaled_mw     %.4f" [expr {$::env(SCALE) * $power_mw}]]
puts $report [format "annotated     %d %d" [dict get $activity pins] [dict get $activity signal_pins]]
foreach net {VDD VSS} {
    set sources $::env(FEEDS).$net.loc
    set level [expr {$net eq "VDD" ? $::env(SUPPLY) : 0.0}]
    analyze_power_grid -net $net -vsrc $sources -voltage_file $output.$net.csv

    # Worst cell supply pin
    set csv [open $output.$net.csv]
    gets $csv
    set worst 0.0
    set where {}
    while {[gets $csv line] >= 0} {
        set fields [split $line ,]
        if {[llength $fields] != 6} { utl::error FLW 998 "Unread line in $output.$net.csv: $line" }
        lassign $fields name terminal layer x y volts
        set drop [expr {abs($level - $volts)}]
        if {$drop > $worst} {
            set worst $drop
            set where [list [string map {\\ {}} $name] $x $y]
        }
    }
    close $csv
    if {$where eq ""} { utl::error FLW 994 "No supply pin of $net in $output.$net.csv." }
    puts $report [format "drop_%s_mv   %.4f %s %s %s" $net [expr {1e3 * $worst}] {*}$where]
}
close $report
