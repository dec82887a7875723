# =============================================================================
# eco_round.tcl : edits on a routed design, rerouted and extracted
# =============================================================================

# Timing reads the extraction through a SPEF file
proc extract {} {
    set spef $::env(RESULTS_DIR)/5_eco.spef
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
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
