# =============================================================================
# clock_tree_finish.tcl : SRAM clocks, tree balance, then timing repair
# =============================================================================

set block [ord::get_db_block]

source [file join [file dirname [info script]] clock_balance.tcl]

# -----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# -----------------------------------------------------------------------------

# Each SRAM gets a copy of the leaf buffer that drives the registers
# nearest its clock pin, fed from the same net, so that it is clocked with
# them without loading their leaf. A leaf qualifies when the way back to
# the clock's root net passes buffers alone, no clock gate and no odd count
# of inverters. The copy stands just outside the macro's pin edge.
#
# The macros want 50 ps of hold at their input pins at every corner, which
# the bank registers' own clock-to-output does not give on a shared leaf.
# The copy is therefore fed SRAM_CLOCK_LEAD buffer levels above the leaf,
# so the macro's clock leads its launching registers by that much. Its
# input paths, whose setup it shortens, had hold buffers in that place, and
# its read paths gain the same time.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return "NULL"
}

proc reaches_root {net root} {
    set inverted 0
    while {[$net getName] ne $root} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return 0 }
        set master [[$driver getInst] getMaster]
        if {[string match ICG* [$master getName]]} { return 0 }
        set inputs {}
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} { lappend inputs $iterm }
        }
        if {[llength $inputs] != 1} { return 0 }
        if {[string match INV* [$master getName]]} { incr inverted }
        set net [[lindex $inputs 0] getNet]
        if {$net eq "NULL"} { return 0 }
    }
    return [expr {$inverted % 2 == 0}]
}

proc register_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" \
                && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# The clock net some buffer levels above a net, through buffers only. A net
# that a clock gate or a port drives is never taken, since a clock gate is a
# weak driver and each copy adds a load to the net it is fed from.
proc buffer_driven {net} {
    set driver [driver_of $net]
    return [expr {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]}]
}

proc levels_up {net levels} {
    for {set level 0} {$level < $levels} {incr level} {
        if {![buffer_driven $net]} break
        set above "NULL"
        foreach pin [[[driver_of $net] getInst] getITerms] {
            if {[$pin isInputSignal]} { set above [$pin getNet] }
        }
        if {$above eq "NULL" || ![buffer_driven $above]} break
        set net $above
    }
    return $net
}

set leaves [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && [$net getSigType] ne "SIGNAL"} continue
    set sinks [register_sinks $net]
    if {![llength $sinks]} continue
    set driver [driver_of $net]
    if {$driver eq "NULL" || [string match ICG* [[[$driver getInst] getMaster] getName]]} continue
    set x 0.0
    set y 0.0
    foreach iterm $sinks {
        lassign [[$iterm getInst] getLocation] sink_x sink_y
        set x [expr {$x + $sink_x}]
        set y [expr {$y + $sink_y}]
    }
    dict set leaves [$net getName] [list $net [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}

foreach entry $::sram_clock_pins {
    lassign $entry name root
    set inst  [$block findInst $name]
    set iterm [$inst findITerm clk]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best     "NULL"
    set distance 0
    dict for {leaf place} $leaves {
        lassign $place net x y
        set gap [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best ne "NULL" && $gap >= $distance} continue
        if {![reaches_root $net $root]} continue
        set best     $net
        set distance $gap
    }
    if {$best eq "NULL"} { utl::error FLW 962 "No leaf of $root for SRAM $name." }

    set leaf   [[driver_of $best] getInst]
    set feed   "NULL"
    foreach pin [$leaf getITerms] {
        if {[$pin isInputSignal]} { set feed [$pin getNet] }
    }
    set feed   [levels_up $feed $::env(SRAM_CLOCK_LEAD)]
    set plain  [string map {\\ {} [ _ ] _ . _} $name]
    set copy   [odb::dbInst_create $block [$leaf getMaster] ${plain}_clock_buffer]
    set clock  [odb::dbNet_create $block ${plain}_clock]
    $clock setSigType CLOCK
    foreach pin [$copy getITerms] {
        if {[$pin isInputSignal]} { $pin connect $feed }
        if {[$pin isOutputSignal]} { $pin connect $clock }
    }
    $iterm connect $clock

    set box  [$inst getBBox]
    set step [expr {2 * [$block getDbUnitsPerMicron]}]
    set x    [expr {$pin_x - [$box xMin] < [$box xMax] - $pin_x ? [$box xMin] - $step : [$box xMax] + $step}]
    $copy setLocation $x $pin_y
    $copy setPlacementStatus PLACED
    utl::report [format "SRAM %s clocked by a copy of %s, whose sinks lie %.1f um away" \
        $name [$leaf getName] [expr {double($distance) / [$block getDbUnitsPerMicron]}]]
}

# -----------------------------------------------------------------------------
# Registers that capture input ports
# -----------------------------------------------------------------------------

# The port budgets give input data no time after the mean register arrival,
# so a register at that arrival needs about three hold buffers a port bit.
# The registers whose D cone reaches an input port within two logic levels,
# or the clock gates in front of them, move to a copy of their leaf buffer
# fed INPUT_CLOCK_LEAD levels higher.
# Their input paths keep hundreds of ps of setup in hand, and the paths
# that they launch gain what the port paths lose.
proc reaches_input {iterm depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return 0 }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT" && [$bterm getSigType] ne "CLOCK"} {
            return [expr {![string match scan_* [$bterm getName]]}]
        }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return 0 }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] || [string match ICG* $master] || [[$inst getMaster] isBlock]} { return 0 }
    if {![string match BUF* $master]} {
        if {$depth == 0} { return 0 }
        incr depth -1
    }
    foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] && [reaches_input $pin $depth]} { return 1 }
    }
    return 0
}

# A capture register behind a clock gate leads through its gate, whose
# clock pin moves in its place, once for each gate.
proc gate_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return "NULL" }
        set head [$driver getInst]
        if {[string match ICG* [[$head getMaster] getName]]} { return $head }
        if {![string match BUF* [[$head getMaster] getName]]} { return "NULL" }
        set net "NULL"
        foreach pin [$head getITerms] {
            if {[$pin isInputSignal]} { set net [$pin getNet] }
        }
    }
    return "NULL"
}

set capture [dict create]
set gates   [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {![reaches_input [$inst findITerm D] 2]} continue
    set gate [gate_of $inst]
    if {$gate ne "NULL"} {
        if {[dict exists $gates [$gate getName]]} continue
        dict set gates [$gate getName] 1
        set inst $gate
    }
    set leaf [[$inst findITerm CLK] getNet]
    dict lappend capture [$leaf getName] $inst
}
set moved 0
set index 0
set heads {}
dict for {name registers} $capture {
    set leaf   [$block findNet $name]
    set driver [driver_of $leaf]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    foreach pin [[$driver getInst] getITerms] {
        if {[$pin isInputSignal]} { set input [$pin getNet] }
    }
    set feed   [levels_up $input $::env(INPUT_CLOCK_LEAD)]
    if {$feed eq $input} continue

    # A leaf of capture registers alone is fed from above as it stands
    if {[llength [$leaf getITerms]] == [llength $registers] + 1} {
        foreach pin [[$driver getInst] getITerms] {
            if {[$pin isInputSignal]} { $pin disconnect; $pin connect $feed }
        }
        lappend heads [$driver getInst]
        incr moved [llength $registers]
        continue
    }
    set copy   [odb::dbInst_create $block [[$driver getInst] getMaster] input_lead_buffer_$index]
    set clock  [odb::dbNet_create $block input_lead_clock_$index]
    $clock setSigType CLOCK
    foreach pin [$copy getITerms] {
        if {[$pin isInputSignal]} { $pin connect $feed }
        if {[$pin isOutputSignal]} { $pin connect $clock }
    }
    set x 0
    set y 0
    foreach inst $registers {
        set pin [$inst findITerm CLK]
        $pin disconnect
        $pin connect $clock
        lassign [$inst getLocation] inst_x inst_y
        incr x $inst_x
        incr y $inst_y
        incr moved
    }
    $copy setLocation [expr {$x / [llength $registers]}] [expr {$y / [llength $registers]}]
    $copy setPlacementStatus PLACED
    lappend heads $copy
    incr index
}
utl::report "Input capture registers: $moved clock pins, [dict size $gates] of them clock gates, moved\
$::env(INPUT_CLOCK_LEAD) levels up, $index through leaf copies"

global_connect
detailed_placement
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# clk against axi_clk
# -----------------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/common/scan_reorder.tcl

balance_trees placement "Trees as built"
balance_tiles placement "Tiles as built"

# -----------------------------------------------------------------------------
# The input capture lead, bounded
# -----------------------------------------------------------------------------

# Sign-off holds every register at a port within 5% of the period of its
# clock's mean register arrival, 41.7 ps at 833.3 ps. One level up is not
# one fixed time: in make signoff run 10 the input FIFO's three write gates,
# moved one level up, put their 478 registers 52 ps before the mean at SS.
# Each moved leaf whose registers lead their clock's mean by more than
# INPUT_CLOCK_LEAD_MAX at the slow corner, on placement wires, therefore
# gets buffers of the tree's threshold in front of its input, the one of
# INPUT_LEAD_DELAY_CELLS that leaves the largest lead within the bound, so
# that the lead keeps as much of the input paths' hold as the bound allows
# and scales with the tree between the corners. The bound leaves room for
# the longer clock wires of the routed design.

# Register clock pins behind an instance, through buffers, inverters and
# clock gates
proc registers_behind {inst} {
    set found {}
    set nets {}
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend nets [$pin getNet] }
    }
    while {[llength $nets]} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set sink   [$iterm getInst]
            set master [[$sink getMaster] getName]
            if {[string match SDF* $master]} {
                if {[[$iterm getMTerm] getName] eq "CLK"} { lappend found "[$sink getName]/CLK" }
            } elseif {[string match BUF* $master] || [string match INV* $master] || [string match ICG* $master]} {
                foreach pin [$sink getITerms] {
                    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend nets [$pin getNet] }
                }
            }
        }
    }
    return $found
}

# Late arrival and clock of every register clock pin, by name without escapes
proc register_arrivals {} {
    set arrivals [dict create]
    foreach pin [get_pins -quiet -hierarchical */CLK] {
        if {![get_property $pin is_register_clock]} continue
        set clocks [get_property $pin clocks]
        if {![llength $clocks]} continue
        dict set arrivals [string map {\\ {}} [get_full_name $pin]] \
            [list [get_property $pin arrival_max_rise] [get_property [lindex $clocks 0] full_name]]
    }
    return $arrivals
}

# How far a head's registers lead their clock's mean arrival at the slow corner
proc head_lead {head} {
    set arrivals [register_arrivals]
    set total 0.0
    set count 0
    set clock ""
    foreach name [registers_behind $head] {
        set key [string map {\\ {}} $name]
        if {![dict exists $arrivals $key]} { utl::error FLW 965 "No arrival at $name." }
        lassign [dict get $arrivals $key] arrival clock
        set total [expr {$total + $arrival}]
        incr count
    }
    if {$count == 0} { return 0.0 }
    return [expr {[mean_arrival $clock max] - $total / $count}]
}

# One buffer in front of a head's input, named for its head and step
proc add_lead_delay {head cell name} {
    foreach pin [$head getITerms] {
        if {[$pin isInputSignal]} { set input $pin }
    }
    balance_edit placement {
        insert_buffer -load_pins [list [get_pins [$head getName]/[[$input getMTerm] getName]]] \
            -buffer_cell $cell -buffer_name $name -net_name $name
    }
}

set bound   $::env(INPUT_CLOCK_LEAD_MAX)
set delays  0
foreach head $heads {
    set lead  [head_lead $head]
    set start $lead
    set step  0
    set cells {}
    while {$lead > $bound && $step < 3} {
        set prefix "input_lead_delay_[regsub -all {[^A-Za-z0-9]+} [$head getName] _]_$step"
        set best  ""
        set chosen ""
        foreach cell $::env(INPUT_LEAD_DELAY_CELLS) {
            add_lead_delay $head $cell ${prefix}_try
            set tried [head_lead $head]
            balance_edit placement { remove_tile_step ${prefix}_try }
            if {$chosen eq "" || ($tried <= $bound && ($best > $bound || $tried > $best)) \
                    || ($best > $bound && $tried < $best)} {
                set best   $tried
                set chosen $cell
            }
        }
        add_lead_delay $head $chosen $prefix
        lappend cells $chosen
        set lead [head_lead $head]
        incr step
        incr delays
    }
    utl::report [format "Input lead of %s: %d registers %.1f ps before the mean, %.1f ps after %d delay buffers %s" \
        [$head getName] [llength [registers_behind $head]] $start $lead $step $cells]
    if {$lead > $bound} {
        utl::error FLW 966 [format "The registers behind %s still lead by %.1f ps, over %s ps." \
            [$head getName] $lead $::env(INPUT_CLOCK_LEAD_MAX)]
    }
}
utl::report "Input leads within $::env(INPUT_CLOCK_LEAD_MAX) ps, $delays delay buffers"

# The trees are taken as they now stand, so that setup repair may still
# move a register's clock a little where that closes a near miss.
source $::env(TREE_KEEP_TCL)

# -----------------------------------------------------------------------------
# Constraints against the built trees
# -----------------------------------------------------------------------------

# Port delays count from the mean arrival at the registers once the trees
# stand, so the constraints are read again.
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]

# The flow leaves scan_en free so that shift paths get hold repair. Its own
# setup paths exist in neither mode (held at 0 in func, 4 ns in shift), and
# after the tree they reach the early clock gates with the functional
# budget, so the repair is kept off them.
set_false_path -setup -from [get_ports scan_en]

# -----------------------------------------------------------------------------
# Setup at both corners
# -----------------------------------------------------------------------------

# Hold is repaired once, on the extracted wires of the routed design
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew -digits 1
report_clock_latency -include_internal_latency -digits 1
