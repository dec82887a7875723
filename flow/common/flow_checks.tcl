# =============================================================================
# flow_checks.tcl : stops the flow on gaps in constraints or supplies
# =============================================================================

set block    [ord::get_db_block]
set problems {}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# Every endpoint timed, every port with a delay, every register clocked.
# A spare flop holds its clock pin at its group's tie cell and is no gap,
# so clock pins are checked here rather than by check_setup.
set report [with_output_to_variable gaps {
    check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -unconstrained_endpoints \
        -loops -generated_clocks -clock_gating
}]
if {[string trim $gaps] ne ""} {
    puts $gaps
    lappend problems "check_setup reports gaps in the constraints"
}

proc tied {pin} {
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    return [expr {[llength $driver] && [string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]}]
}
set unclocked {}
foreach pin [all_registers -clock_pins] {
    if {![llength [get_property $pin clocks]] && ![tied $pin]} { lappend unclocked [get_full_name $pin] }
}
if {[llength $unclocked]} {
    puts "Unclocked register pins: [lrange $unclocked 0 9]"
    lappend problems "[llength $unclocked] register clock pins have no clock"
}

# Every pattern of every query in each mode's constraints finds something.
# The committed files are read again with the object queries wrapped, and
# each pattern is looked up alone, since a list of patterns finds something
# as long as one of them does. Later stages read the flow's own copy, so the
# constraints left behind here do not matter.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename ::$query ::unchecked_$query
    proc ::$query {args} [string map [list QUERY $query] {
        set options  [lrange $args 0 end-1]
        set patterns [lindex $args end]
        if {"-quiet" ni $args && "-of_objects" ni $options && ![string match -* $patterns]} {
            foreach pattern $patterns {
                if {![llength [uplevel 1 [list ::unchecked_QUERY {*}$options -quiet $pattern]]]} {
                    lappend ::unmatched_queries "QUERY $pattern"
                }
            }
        }
        return [uplevel 1 [list ::unchecked_QUERY {*}$args]]
    }]
}
foreach sdc $::env(CHECK_SDC_FILES) {
    set ::unmatched_queries {}
    read_sdc $sdc
    foreach query $::unmatched_queries { lappend problems "[file tail $sdc]: $query matches nothing" }
}
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename ::$query {}
    rename ::unchecked_$query ::$query
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

# A macro is fixed, inside the core and clear of every other macro
set core   [$block getCoreArea]
set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? $inst : ""}
}] {}]
foreach macro $macros {
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend problems "macro [$macro getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "macro [$macro getName] lies outside the core"
    }
    foreach other $macros {
        if {$other eq $macro} continue
        set far [$other getBBox]
        if {[$box xMin] < [$far xMax] && [$far xMin] < [$box xMax] &&
            [$box yMin] < [$far yMax] && [$far yMin] < [$box yMax]} {
            lappend problems "macros [$macro getName] and [$other getName] overlap"
        }
    }
}

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------

# Every supply pin of every cell on a net, and each supply net in one piece.
# Cells are not yet on rows, so the grid is checked as in the floorplan.
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend problems "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend problems "supply $net is not in one piece: $message"
    }
}

if {[llength $problems]} {
    foreach problem [lrange $problems 0 19] { puts "Flow check: $problem" }
    utl::error FLW 931 "[llength $problems] flow checks failed after global placement."
}
utl::report "Flow checks passed: constraints, macros and supplies"
