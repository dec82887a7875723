# =============================================================================
# eco_round.tcl : edits on a routed design, rerouted and extracted
# =============================================================================

source [file join [file dirname [info script]] open_extraction.tcl]

# Timing reads the extraction through a SPEF file
proc extract {} {
    set spef $::env(RESULTS_DIR)/5_eco.spef
    extract_open $::env(RCX_RULES) $spef
    read_spef $spef
}

# Each net is known by its pins and their places
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set names {}
        foreach iterm [$net getITerms] {
            lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]@[[$iterm getInst] getLocation]"
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

# After the edits, the nets whose pins changed or moved lose their wires,
# and global and detailed routing take up those nets alone before the
# design is extracted again
proc eco_round {script} {
    set before [net_pins]
    global_route -start_incremental
    uplevel 1 $script
    detailed_placement
    set touched 0
    dict for {name pins} [net_pins] {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
        set net [[ord::get_db_block] findNet $name]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        incr touched
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 0
    extract
    utl::report "ECO round routed $touched nets again"
}

# -----------------------------------------------------------------------------
# Setup and hold on extracted wires
# -----------------------------------------------------------------------------

# Hold is repaired here alone, once the tree and the wires are final, so
# that no buffer answers a skew that an earlier wire estimate showed. The
# buffers move their neighbours, so setup is repaired in the same rounds,
# ahead of hold. Each round repairs both corners and routes the edits; a
# round that leaves neither slack better ends the repair.
proc repair_routed_rounds {setup_margin hold_margin rounds} {
    set setup [sta::worst_slack -max]
    set hold  [sta::worst_slack -min]
    utl::report [format "Before repair: setup %.1f ps, hold %.1f ps, against margins of %.1f and %.1f" \
        $setup $hold $setup_margin $hold_margin]
    for {set round 1} {$round <= $rounds} {incr round} {
        if {$setup >= $setup_margin && $hold >= $hold_margin} break
        eco_round {
            if {[sta::worst_slack -max] < $setup_margin} {
                repair_timing -setup -setup_margin $setup_margin -repair_tns 100
            }
            repair_timing -hold -hold_margin $hold_margin
        }
        set next_setup [sta::worst_slack -max]
        set next_hold  [sta::worst_slack -min]
        utl::report [format "After round %d: setup %.1f ps, hold %.1f ps" $round $next_setup $next_hold]
        if {$next_setup <= $setup && $next_hold <= $hold} break
        set setup $next_setup
        set hold  $next_hold
    }
}

# -----------------------------------------------------------------------------
# Power on extracted wires
# -----------------------------------------------------------------------------

# Repair swaps cells on near paths to LVT and SLVT, which draw more than
# RVT at the same size, flops most of all. Where every path through such a
# cell keeps a guard over the setup margin, the cell goes to a slower
# threshold of the same footprint, which needs no new wires: first LVT and
# SLVT cells to RVT, then the SLVT cells that stay to LVT, whose delay
# differs less. The guard falls over the batches, from eight times GUARD
# to the last of THRESHOLD_STEPS. Cells on paths that then fall under the margin go back
# to their own threshold, and hold, which slower cells can only help, is
# read again.
proc slack_through {inst} {
    set worst 1e9
    foreach pin [get_pins -quiet -of_objects $inst] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
    }
    return $worst
}

proc threshold_batches {from to setup_margin guard steps} {
    set db [ord::get_db]
    set total 0
    set restored 0

    # Largest slack first, so that each batch sees the delay that the ones
    # before it added
    foreach step $steps {
        set swapped [dict create]
        foreach inst [[ord::get_db_block] getInsts] {
            if {[$inst isDoNotTouch]} continue
            set master [[$inst getMaster] getName]
            if {![regexp {^(.*)_ASAP7_75t_([A-Z]+)$} $master -> base vt] || $vt ni $from} continue
            if {[regexp {^(ICG|TAP|FILL|DECAP)} $base] || [string match clk* [$inst getName]]} continue
            if {[$db findMaster ${base}_ASAP7_75t_$to] eq "NULL"} continue
            set name [$inst getName]
            if {[slack_through [get_cells $name]] < $setup_margin + $step * $guard} continue
            dict set swapped $name $master
        }
        dict for {name master} $swapped {
            [[ord::get_db_block] findInst $name] swapMaster [$db findMaster [regsub {_[A-Z]+$} $master _$to]]
        }
        incr total [dict size $swapped]

        # Paths under the margin take this batch's cells back, until none
        # of them is left on such a path
        for {set pass 0} {$pass < 10 && [sta::worst_slack -max] < $setup_margin} {incr pass} {
            set back 0
            dict for {name master} $swapped {
                if {[slack_through [get_cells $name]] >= $setup_margin} continue
                [[ord::get_db_block] findInst $name] swapMaster [$db findMaster $master]
                dict unset swapped $name
                incr back
            }
            incr restored $back
            if {!$back} break
        }
    }
    utl::report [format "Threshold recovery %s to %s: %d cells swapped, %d of them taken back; setup %.1f ps" \
        [join $from /] $to $total $restored [sta::worst_slack -max]]
}

proc recover_thresholds {setup_margin hold_margin guard steps} {
    threshold_batches {L SL} R $setup_margin $guard $steps
    threshold_batches {SL} L $setup_margin $guard [lmap step $steps { expr {$step <= 2 ? $step : [continue]} }]
    utl::report [format "After threshold recovery: setup %.1f ps, hold %.1f ps" \
        [sta::worst_slack -max] [sta::worst_slack -min]]
    if {[sta::worst_slack -min] < $hold_margin} {
        eco_round {
            repair_timing -hold -hold_margin $hold_margin
        }
        utl::report [format "After hold repair: setup %.1f ps, hold %.1f ps" \
            [sta::worst_slack -max] [sta::worst_slack -min]]
    }
}
