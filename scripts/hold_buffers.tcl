# =============================================================================
# hold_buffers.tcl : hold buffers of a layout by the endpoint they repair
# =============================================================================

# Environment: DESIGN_ODB, REPORT, and HOLD_BUFFERS_MAX for a level's bound
# (CHECK_BREAK=hold_buffers sets it one under the count, to see it fail).
# A hold buffer is a cell that hold repair
# added (named hold*). Each chain of them is followed downstream to the pins
# that it feeds, and upstream through buffers to its driver, so that a port
# behind its input buffer counts as the port. The buffer is counted in the
# first class that matches: SRAM input pins, top input ports, tile input
# pins, scan input pins of flops, top output ports, other register pins.
read_db $::env(DESIGN_ODB)
set block [ord::get_db_block]

proc is_hold {inst} { return [string match hold* [$inst getName]] }

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return "NULL"
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return [$iterm getNet] }
    }
    return "NULL"
}

# Pins and ports that a chain of hold buffers reaches
proc sinks_of {inst} {
    set sinks {}
    set queue [list [output_net $inst]]
    while {[llength $queue]} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[is_hold $load]} {
                lappend queue [output_net $load]
            } else {
                lappend sinks [list pin $iterm]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend sinks [list port $bterm] }
        }
    }
    return $sinks
}

# The driver at the head of a chain, a pin or a port
proc source_of {inst} {
    set net [input_net $inst]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port $bterm] }
        }
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} { return [list none {}] }
        set head [$driver getInst]
        if {![is_hold $head] && ![string match BUF* [[$head getMaster] getName]]} { return [list pin $driver] }
        set net [input_net $head]
    }
    return [list none {}]
}

proc sink_class {sink} {
    lassign $sink kind term
    if {$kind eq "port"} { return output_port }
    set master [[$term getInst] getMaster]
    set cell   [$master getName]
    set pin    [[$term getMTerm] getName]
    if {[string match fakeram* $cell]} { return sram }
    if {$cell eq "shadow_tile"} { return tile }
    if {[string match SDF* $cell] && $pin in {SI SE}} { return scan }
    return register
}

set classes {sram input_port tile scan output_port register}
set counts  [dict create]
foreach class $classes { dict set counts $class 0 }
set total 0
foreach inst [$block getInsts] {
    if {![is_hold $inst]} continue
    incr total
    set found {}
    foreach sink [sinks_of $inst] { lappend found [sink_class $sink] }
    if {[lindex [source_of $inst] 0] eq "port"} { lappend found input_port }
    set class ""
    foreach candidate $classes {
        if {$candidate in $found} { set class $candidate; break }
    }
    if {$class eq ""} { utl::error FLW 970 "Hold buffer [$inst getName] reaches no pin or port." }
    dict incr counts $class
}
if {!$total} { utl::warn FLW 971 "No hold buffer in $::env(DESIGN_ODB)." }

set cells 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
    incr cells
}
set report [open $::env(REPORT) w]
puts $report [format "%-12s %6d of %d cells" hold_buffers $total $cells]
foreach class $classes { puts $report [format "%-12s %6d" $class [dict get $counts $class]] }
close $report
puts [format "hold buffers %d of %d cells: %s" $total $cells $counts]

# -----------------------------------------------------------------------------
# Bound
# -----------------------------------------------------------------------------

if {[info exists ::env(HOLD_BUFFERS_MAX)] && $::env(HOLD_BUFFERS_MAX) ne ""} {
    set bound $::env(HOLD_BUFFERS_MAX)
    if {[info exists ::env(CHECK_BREAK)] && $::env(CHECK_BREAK) eq "hold_buffers"} {
        set bound [expr {$total - 1}]
        puts "Planted: bound set to $bound"
    }
    if {$total > $bound} { utl::error FLW 972 "$total hold buffers, over the bound of $bound." }
    puts "hold_buffers $total within $bound"
}
