# =============================================================================
# clock_balance.tcl : axi_clk tree against clk at both corners
# =============================================================================

# The AXI4-Lite hand-off passes between the two clocks on ordinary paths,
# and scan shift times both trees as one clock against their joint mean
# arrival, so the smaller axi_clk tree is delayed at its root until its
# registers meet those of clk at both corners. The steps are buffers in a
# chain after the port, of the trees' own cell so that they scale with them
# between the corners. The chain is set after the tree on estimated wires
# and set again after global routing, whose clock routes run longer.

# Mean arrival at a clock's register clock pins, late (the slow corner,
# late derates) or early (the fast corner, early derates). Register clock
# pins only, so that the tiles' pins, whose trees continue inside, are left
# out, and only those that a clock reaches, so that the spare flops, whose
# clock pins are tied, are left out too.
proc mean_arrival {clock edge} {
    set total 0.0
    set count 0
    foreach pin [get_pins -quiet -hierarchical */CLK] {
        if {![get_property $pin is_register_clock]} continue
        set clocks [get_property $pin clocks]
        if {![llength $clocks]} continue
        set names [get_property $clocks full_name]
        if {[lsearch -exact $names $clock] < 0} continue
        set total [expr {$total + [get_property $pin arrival_${edge}_rise]}]
        incr count
    }
    if {$count == 0} { utl::error FLW 961 "No register is clocked by $clock." }
    return [expr {$total / $count}]
}

proc balance_report {label} {
    utl::report [format "%s: mean register arrival clk %.1f and axi_clk %.1f ps late, %.1f and %.1f ps early" \
        $label [mean_arrival clk max] [mean_arrival axi_clk max] [mean_arrival clk min] [mean_arrival axi_clk min]]
}

proc worst_gap {} {
    return [expr {max(abs([mean_arrival clk max] - [mean_arrival axi_clk max]), \
                      abs([mean_arrival clk min] - [mean_arrival axi_clk min]))}]
}

# -----------------------------------------------------------------------------
# Steps of the chain
# -----------------------------------------------------------------------------

# Each edit is timed on the wires of the stage: estimated after the tree,
# global routes after global routing, and after detailed routing the
# edited nets are routed again and the design extracted (eco_round).
proc balance_edit {stage script} {
    switch $stage {
        placement {
            uplevel 1 $script
            estimate_parasitics -placement
        }
        global {
            global_route -start_incremental
            uplevel 1 $script
            detailed_placement
            global_route -end_incremental
            estimate_parasitics -global_routing
        }
        detailed {
            uplevel 1 [list eco_round $script]
        }
    }
}

proc add_step {stage} {
    balance_edit $stage {
        set root [[[ord::get_db_block] findBTerm axi_clk] getNet]
        insert_buffer -net [$root getName] -buffer_cell BUFx12f_ASAP7_75t_R \
            -buffer_name axi_clk_balance -net_name axi_clk_balance
    }
}

# The step next to the port goes, and its loads move to the port's net
proc remove_step {stage} {
    set block [ord::get_db_block]
    set root  [[$block findBTerm axi_clk] getNet]
    set step  "NULL"
    foreach iterm [$root getITerms] {
        if {[string match axi_clk_balance* [[$iterm getInst] getName]]} { set step [$iterm getInst] }
    }
    if {$step eq "NULL"} { return 0 }
    balance_edit $stage {
        set output [[$step findITerm Y] getNet]
        odb::dbInst_destroy $step
        foreach iterm [$output getITerms] {
            $iterm disconnect
            $iterm connect $root
        }
        odb::dbNet_destroy $output
    }
    return 1
}

# -----------------------------------------------------------------------------
# Balance
# -----------------------------------------------------------------------------

# Steps are added while axi_clk is early and taken off while it is late at
# the slow corner. A step that leaves a larger worst gap over both corners
# than the one before is undone, and the chain stands.
proc balance_trees {stage label} {
    balance_report "$label, before"
    set worst [worst_gap]
    set steps 0
    while {$steps < 40} {
        set later [expr {[mean_arrival clk max] > [mean_arrival axi_clk max]}]
        if {$later} {
            add_step $stage
        } elseif {![remove_step $stage]} {
            break
        }
        set next [worst_gap]
        if {$next >= $worst} {
            if {$later} { remove_step $stage } else { add_step $stage }
            break
        }
        set worst $next
        incr steps
    }
    balance_report "$label, after $steps steps"
}
