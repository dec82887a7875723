# =============================================================================
# spare_reach.tcl : spares within reach of release 1.1's gates
# =============================================================================

# Environment: DESIGN_ODB, REACH (um), REPORT and CHECK_BREAK, which with
# reach shrinks the reach to 1 um, to see the check fail. The layout is
# read and never changed.
read_db $::env(DESIGN_ODB)
set block  [ord::get_db_block]
set to_dbu [$block getDbUnitsPerMicron]

set reach $::env(REACH)
if {$::env(CHECK_BREAK) eq "reach"} {
    set reach 1.0
    puts "Planted: reach shrunk to 1 um"
}
set reach [expr {round($reach * $to_dbu)}]

proc plain {name} { return [string map {\\ {}} $name] }
proc microns {value} { return [format %.1f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]] }

# -----------------------------------------------------------------------------
# Gates of release 1.1
# -----------------------------------------------------------------------------

# An AND2 at the D input of each response register, and an OR2 at the
# answer clock gate's enable
set gates {}
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if {[regexp {^u_regs\.(rdata\[\d+\]|slave_error)\$} $name -> register]} {
        lappend gates [list u_regs.$register AND2 [$inst findITerm D]]
    } elseif {$name eq "u_regs.u_answer_gate.u_cell"} {
        lappend gates [list $name OR2 [$inst findITerm ENA]]
    }
}
set wanted [expr {33 + 1}]
if {[llength $gates] != $wanted} {
    utl::error FLW 995 "Found [llength $gates] of the $wanted gate sites of release 1.1."
}

# -----------------------------------------------------------------------------
# Spares by function
# -----------------------------------------------------------------------------

# A function is met by one spare of it, or by the inverting gate and an
# inverter of the same group, which stand side by side
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set groups [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_(\d+)_([a-z]+\d*)x\d+(_\d+)?$} $name -> group cell]} continue
    dict lappend groups $group [list $cell $name [centre $inst]]
}
if {![dict size $groups]} { utl::error FLW 996 "No spare cell in $::env(DESIGN_ODB)." }

# Each unit is a list of {name place} for the one or two spares it takes
set units [dict create AND2 {} OR2 {}]
dict for {group members} $groups {
    set by_cell [dict create]
    foreach member $members {
        lassign $member cell name place
        dict lappend by_cell $cell [list $name $place]
    }
    foreach cell {and2 or2} function {AND2 OR2} {
        if {[dict exists $by_cell $cell]} {
            foreach spare [dict get $by_cell $cell] { dict lappend units $function [list $spare] }
        }
    }
    set inverters [expr {[dict exists $by_cell inv] ? [dict get $by_cell inv] : {}}]
    foreach cell {nand2 nor2} function {AND2 OR2} {
        if {![dict exists $by_cell $cell]} continue
        foreach spare [dict get $by_cell $cell] inverter $inverters {
            if {$spare eq "" || $inverter eq ""} continue
            dict lappend units $function [list $spare $inverter]
        }
    }
}

# -----------------------------------------------------------------------------
# Candidates
# -----------------------------------------------------------------------------

# Distance from the gate's pin to the farther spare centre of a unit
proc pin_place {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { return [centre [$iterm getInst]] }
    return [list $x $y]
}

proc unit_distance {place unit} {
    set far 0
    foreach spare $unit {
        lassign [lindex $spare 1] x y
        set far [expr {max($far, abs($x - [lindex $place 0]) + abs($y - [lindex $place 1]))}]
    }
    return $far
}

set candidates {}
foreach gate $gates {
    lassign $gate target function iterm
    set place [pin_place $iterm]
    set options {}
    set index 0
    foreach unit [dict get $units $function] {
        set distance [unit_distance $place $unit]
        if {$distance <= $reach} { lappend options [list [llength $unit] $distance "$function $index"] }
        incr index
    }
    lappend candidates [lsort -integer -index 0 [lsort -integer -index 1 $options]]
}

# -----------------------------------------------------------------------------
# Matching
# -----------------------------------------------------------------------------

# Augmenting paths, each gate trying single spares before pairs and the
# nearest first. The NAND2 and NOR2 pairs of one group take its inverters
# by index, so a pair whose inverter another pair holds is passed over.
set owner [dict create]
set used  [dict create]

proc unit_spares {key} {
    global units
    lassign $key function index
    return [lmap spare [lindex [dict get $units $function] $index] { lindex $spare 0 }]
}

proc augment {gate visited_name} {
    global candidates owner used
    upvar $visited_name visited
    foreach option [lindex $candidates $gate] {
        set key [lindex $option 2]
        if {[dict exists $visited $key]} continue
        dict set visited $key 1
        set blocked 0
        foreach spare [unit_spares $key] {
            if {[dict exists $used $spare] && [dict get $used $spare] ne $key} { set blocked 1 }
        }
        if {$blocked} continue
        if {![dict exists $owner $key] || [augment [dict get $owner $key] visited]} {
            dict set owner $key $gate
            foreach spare [unit_spares $key] { dict set used $spare $key }
            return 1
        }
    }
    return 0
}

for {set gate 0} {$gate < [llength $gates]} {incr gate} {
    set visited [dict create]
    augment $gate visited
}

set taken [dict create]
dict for {key gate} $owner { dict set taken $gate $key }

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set lines [list [format "Reach %s um from each pin to the spare centre, Manhattan" [microns $reach]] \
    [format "%-30s %-5s %-40s %8s" gate kind spares distance]]
set missing {}
set distances {}
for {set gate 0} {$gate < [llength $gates]} {incr gate} {
    lassign [lindex $gates $gate] target function iterm
    if {![dict exists $taken $gate]} {
        lappend missing $target
        lappend lines [format "%-30s %-5s %-40s %8s" $target $function "none within reach" --]
        continue
    }
    set key [dict get $taken $gate]
    set distance [unit_distance [pin_place $iterm] [lindex [dict get $units [lindex $key 0]] [lindex $key 1]]]
    lappend distances $distance
    lappend lines [format "%-30s %-5s %-40s %8s" $target $function [join [unit_spares $key] " + "] [microns $distance]]
}
if {[llength $distances]} {
    lappend lines [format "%d of %d gates placed, distance max %s um, mean %s um" [llength $distances] \
        [llength $gates] [microns [tcl::mathfunc::max {*}$distances]] \
        [microns [expr {[tcl::mathop::+ {*}$distances] / double([llength $distances])}]]]
}

set report [open $::env(REPORT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

if {[llength $missing]} {
    puts "spare_reach: [llength $missing] gates find no spare within [microns $reach] um: [lrange $missing 0 9]"
    exit 1
}
puts "spare_reach: all [llength $gates] gates find a spare of their own within [microns $reach] um"
