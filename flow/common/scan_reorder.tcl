# =============================================================================
# scan_reorder.tcl : scan chains reordered by clock leaf after the tree
# =============================================================================

# The chains were stitched by location before the tree, so nearly every
# shift path joined flops on two different leaves, and their skew took
# hold buffers (about 3,700 at the top). Each chain keeps its flops, its
# tiles and its ends. Only the order of the flops within each run between
# two fixed ends changes: the flops are grouped by the net on their clock
# pin, the groups are visited nearest first, and within a group the flops
# are too. Flops on axi_clk stay last in each run.
set block [ord::get_db_block]

proc plain {name} { return [string map {\\ {}} $name] }

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return "NULL"
}

proc first_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return "NULL"
}

proc first_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return $iterm }
    }
    return "NULL"
}

# Setup repair may have put buffers or pairs of inverters on a shift path,
# and the order below joins each scan input straight to the stage before
# it, so both count as wire. The search follows them four cells deep and
# takes only the scan inputs behind an even count of inverters, which
# leaves out the logic that inverts a flop's output.
proc is_buffer {inst} { return [regexp {^(BUF|INV)} [[$inst getMaster] getName]] }

# The chain's next scan input behind a net: a flop's SI, a tile's scan_in
# or the scan_out port, each as kind and terminal
proc next_stage {net} {
    set queue [list [list $net 0 0]]
    set found {}
    while {[llength $queue]} {
        lassign [lindex $queue 0] net inverted depth
        set queue [lrange $queue 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && !$inverted} { lappend found [list port $bterm] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin    [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                if {!$inverted} { lappend found [list flop $iterm] }
            } elseif {$master eq "shadow_tile" && [string match scan_in* $pin]} {
                if {!$inverted} { lappend found [list tile $iterm] }
            } elseif {[is_buffer $inst] && $depth < 4} {
                set output [first_output $inst]
                set flip   [string match INV* $master]
                if {[$output getNet] ne "NULL"} {
                    lappend queue [list [$output getNet] [expr {$inverted ^ $flip}] [expr {$depth + 1}]]
                }
            }
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 972 "Scan net [plain [$net getName]] reaches [llength $found] scan inputs."
    }
    return [lindex $found 0]
}

# The net that a stage's scan output drives
proc stage_output {kind iterm} {
    set inst [$iterm getInst]
    if {$kind eq "flop"} { return [[$inst findITerm QN] getNet] }
    set pin [string map {scan_in scan_out} [[$iterm getMTerm] getName]]
    return [[$inst findITerm $pin] getNet]
}

proc location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    return [list $x $y]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Nearest first from a place, over items of {place payload}
proc nearest_order {items place} {
    set order {}
    while {[llength $items]} {
        set best  0
        set reach -1
        set index 0
        foreach item $items {
            set gap [distance [lindex $item 0] $place]
            if {$reach < 0 || $gap < $reach} {
                set best  $index
                set reach $gap
            }
            incr index
        }
        set item  [lindex $items $best]
        set items [lreplace $items $best $best]
        lappend order [lindex $item 1]
        set place [lindex $item 0]
    }
    return [list $order $place]
}

proc clock_port_of {iterm} {
    set net [[[$iterm getInst] findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [net_driver $net]
        if {$driver eq "NULL"} break
        set inst  [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [first_input $inst] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

# Flops of one run by leaf, leaves nearest first from the run's start
proc leaf_order {flops place} {
    set leaves [dict create]
    foreach iterm $flops {
        set leaf [[[$iterm getInst] findITerm CLK] getNet]
        dict lappend leaves [$leaf getName] $iterm
    }
    set groups {}
    dict for {leaf members} $leaves {
        set x 0
        set y 0
        foreach iterm $members {
            lassign [location $iterm] member_x member_y
            incr x $member_x
            incr y $member_y
        }
        set count [llength $members]
        lappend groups [list [list [expr {$x / $count}] [expr {$y / $count}]] $members]
    }
    set order {}
    foreach members [lindex [nearest_order $groups $place] 0] {
        set items [lmap iterm $members { list [location $iterm] $iterm }]
        lassign [nearest_order $items $place] part place
        set order [concat $order $part]
    }
    return [list $order $place]
}

# -----------------------------------------------------------------------------
# Chains
# -----------------------------------------------------------------------------

set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} { incr chains }
if {!$chains} { utl::error FLW 973 "The design has no scan_in port." }

set moved  0
set leaves_before 0
set leaves_after  0
for {set chain 0} {$chain < $chains} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net     [$scan_in getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
            set net [[first_output [$iterm getInst]] getNet]
        }
    }

    # Runs of flops between the fixed stages
    set start  $net
    set runs   {}
    set run    {}
    set fixed  {}
    while {1} {
        lassign [next_stage $net] kind terminal
        if {$kind eq "flop"} {
            lappend run $terminal
            set net [stage_output flop $terminal]
            continue
        }
        lappend runs $run
        set run {}
        lappend fixed [list $kind $terminal]
        if {$kind eq "port"} break
        set net [stage_output tile $terminal]
    }

    # Each run is ordered from where its feeding net is driven
    set net $start
    set index 0
    foreach run $runs stop $fixed {
        lassign $stop kind terminal
        set driver [net_driver $net]
        set place  [expr {$driver eq "NULL" ? [list 0 0] : [location $driver]}]
        set core {}
        set axi  {}
        foreach iterm $run {
            if {[clock_port_of $iterm] eq "axi_clk"} { lappend axi $iterm } else { lappend core $iterm }
        }
        lassign [leaf_order $core $place] order place
        lassign [leaf_order $axi $place] tail place
        set order [concat $order $tail]

        set previous ""
        foreach iterm $run {
            set leaf [[[$iterm getInst] findITerm CLK] getNet]
            if {$leaf ne $previous} { incr leaves_before }
            set previous $leaf
        }
        set previous ""
        foreach iterm $order {
            set leaf [[[$iterm getInst] findITerm CLK] getNet]
            if {$leaf ne $previous} { incr leaves_after }
            set previous $leaf
            if {[$iterm getNet] ne $net} {
                $iterm disconnect
                $iterm connect $net
                incr moved
            }
            set net [stage_output flop $iterm]
        }

        # The stage after the run takes the run's last output
        if {$kind eq "tile"} {
            if {[$terminal getNet] ne $net} {
                $terminal disconnect
                $terminal connect $net
            }
            set net [stage_output tile $terminal]
        } else {
            set feed [net_driver [$terminal getNet]]
            if {$feed ne "NULL" && [is_buffer [$feed getInst]]} {
                set input [first_input [$feed getInst]]
                if {[$input getNet] ne $net} {
                    $input disconnect
                    $input connect $net
                }
            } elseif {[$terminal getNet] ne $net} {
                $terminal disconnect
                $terminal connect $net
            }
        }
        incr index
    }
}

# -----------------------------------------------------------------------------
# Buffers left without loads
# -----------------------------------------------------------------------------

# Spare cells, whose outputs stay open, are dont_touch and stay

set removed 0
set again 1
while {$again} {
    set again 0
    foreach inst [$block getInsts] {
        if {![is_buffer $inst] || [[$inst getMaster] getType] ne "CORE" || [$inst isDoNotTouch]} continue
        set output [first_output $inst]
        set net    [$output getNet]
        if {$net ne "NULL" && ([llength [$net getBTerms]] || [llength [$net getITerms]] > 1)} continue
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} continue
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
        incr removed
        set again 1
    }
}
utl::report "$chains scan chains by clock leaf: $moved scan inputs moved, leaf changes $leaves_before before and\
$leaves_after after, $removed unloaded buffers removed"
