# =============================================================================
# spare_list.tcl : spare cells of a saved layout, with places
# =============================================================================

# Environment: DESIGN_ODB, REPORT and SPARES_USED, a file of the spares
# that an ECO has connected, if any. Fails when a free spare has lost its
# tie, its fixed place or its dont_touch, or drives a net, and when a used
# spare has lost its place or dont_touch or is still tied.
read_db $::env(DESIGN_ODB)
set block  [ord::get_db_block]
set to_dbu [$block getDbUnitsPerMicron]

proc microns {value} { return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]] }
proc area {master} {
    set to_dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {double([$master getWidth]) * [$master getHeight] / $to_dbu / $to_dbu}]
}

# -----------------------------------------------------------------------------
# Spares and their groups
# -----------------------------------------------------------------------------

set rows      {}
set problems  {}
set groups    [dict create]
set spares    0
set ties      0
set spare_area 0.0
set cell_area  0.0
set counts    [dict create]
set free      [dict create]
set used      [dict create]
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
    set in [open $::env(SPARES_USED)]
    foreach name [split [string trim [read $in]] \n] { dict set used $name 1 }
    close $in
    if {![dict size $used]} { utl::error FLW 996 "No spare named in $::env(SPARES_USED)." }
}
set in_use 0

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
        set cell_area [expr {$cell_area + [area $master]}]
    }
    set name [$inst getName]
    if {![regexp {^spare_(\d+)_} $name -> group]} continue
    dict set groups $group 1
    set spare_area [expr {$spare_area + [area $master]}]
    set box [$inst getBBox]
    lappend rows [list $group $name [$master getName] [$box xMin] [$box yMin] [$inst getOrient]]

    set tie "spare_${group}_tie"
    if {[string match TIE* [$master getName]]} { incr ties } else { incr spares; dict incr counts [$master getName] }
    if {![$inst isDoNotTouch]} { lappend problems "$name is not dont_touch" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { lappend problems "$name is [$inst getPlacementStatus]" }
    if {[dict exists $used $name]} {
        dict unset used $name
        incr in_use
        lset rows end end "[$inst getOrient] used"
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[[$iterm getMTerm] getIoType] eq "INPUT" && ($net eq "NULL" || [$net getName] eq $tie)} {
                lappend problems "$name/[[$iterm getMTerm] getName] is used but on [expr {$net eq "NULL" ? "no net" : $tie}]"
            }
        }
        continue
    }
    if {![string match TIE* [$master getName]]} { dict incr free "$group [$master getName]" }
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        set pin [$mterm getName]
        if {[$mterm getIoType] eq "INPUT" || [string match TIE* [$master getName]]} {
            if {$net eq "NULL" || [$net getName] ne $tie} { lappend problems "$name/$pin is off $tie" }
        } elseif {$net ne "NULL"} {
            lappend problems "$name/$pin drives [$net getName]"
        }
    }
}
foreach group [dict keys $groups] {
    set net [$block findNet "spare_${group}_tie"]
    if {$net eq "NULL"} {
        lappend problems "spare_${group}_tie is missing"
    } elseif {![$net isDoNotTouch]} {
        lappend problems "spare_${group}_tie is not dont_touch"
    }
}
if {![llength $rows]} { utl::error FLW 997 "No spare cell in $::env(DESIGN_ODB)." }
foreach name [dict keys $used] { lappend problems "$name is named as used but is no spare of the layout" }

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set lines [list [format "%s: %d spare groups, %d spares and %d tie cells, %.2f um2, %.2f%% of %.1f um2 of cells" \
    [$block getName] [dict size $groups] $spares $ties $spare_area [expr {100 * $spare_area / $cell_area}] $cell_area]]
dict for {master count} [lsort -stride 2 -index 0 $counts] { lappend lines [format "  %-22s %3d" $master $count] }
if {$in_use} {
    lappend lines [format "%d spares in use, %d free" $in_use [expr {$spares - $in_use}]] "Free spares by group:"
    set masters [lsort [dict keys $counts]]
    lappend lines [format "  %-5s %s" group [join [lmap master $masters { format %-20s $master }] " "]]
    foreach group [lsort [dict keys $groups]] {
        lappend lines [format "  %-5s %s" $group [join [lmap master $masters {
            format %-20s [expr {[dict exists $free "$group $master"] ? [dict get $free "$group $master"] : 0}] }] " "]]
    }
}
set summary [llength $lines]
lappend lines "" [format "%-5s %-22s %-22s %9s %9s %s" group name cell x_um y_um orientation]
foreach row [lsort -index 1 $rows] {
    lassign $row group name master x y orient
    lappend lines [format "%-5s %-22s %-22s %9s %9s %s" $group $name $master [microns $x] [microns $y] $orient]
}

set report [open $::env(REPORT) w]
puts $report [join $lines \n]
close $report
puts [join [lrange $lines 0 [expr {$summary - 1}]] \n]

if {[llength $problems]} {
    foreach problem [lrange $problems 0 19] { puts "Spare cell: $problem" }
    puts "spare_list: [llength $problems] faults in the spare cells"
    exit 1
}
if {$in_use} {
    puts "spare_list: $in_use used spares fixed and dont_touch, every free spare fixed, dont_touch and tied, with its outputs open"
} else {
    puts "spare_list: every spare fixed, dont_touch and tied, with its outputs open"
}
