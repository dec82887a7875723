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

# -----------------------------------------------------------------------------
# Tiles against the top's registers
# -----------------------------------------------------------------------------

# The tiles' port budgets count from the tile's mean register arrival, and
# the top's from its own, so both means must meet. A tile's registers see its
# clock pin's arrival plus the tile's own mean insertion, which the tile's
# views step writes beside the slow view at its port's ideal slew. The view's
# max_clock_tree_path gives how that grows with the pin's slew. The tree
# builder balances the tile pins by the latest register alone, which left
# the grade's tile registers 60 ps before the top's at SS in flat timing: the
# hits and credits from the tiles took 549 hold buffers at FF, and the top's
# output ports lost that much setup against the flat mean. Each tile's pin
# is therefore fed through buffers at its own pin until its registers meet
# the mean of the top's, within half a step. This is done once, on the built
# tree, since routing adds alike to both sides.
proc tile_insertion_table {} {
    set handle [open $::env(TILE_LIB_SLOW)]
    set text   [read $handle]
    close $handle
    if {![regexp {template_3\)\s*\{[^\}]*index_1\("([^"]+)"\)} $text -> index] ||
        ![regexp {max_clock_tree_path;\s*cell_rise\(template_3\)\s*\{\s*values\("([^"]+)"\)} $text -> values]} {
        utl::error FLW 962 "No max_clock_tree_path in $::env(TILE_LIB_SLOW)."
    }
    set handle [open $::env(TILE_CLOCK)]
    set text   [read $handle]
    close $handle
    if {![regexp {clk_mean_insertion_ps\s+([0-9.]+)} $text -> mean]} {
        utl::error FLW 964 "No mean insertion in $::env(TILE_CLOCK)."
    }
    return [list [split $index ,] [split $values ,] $mean]
}

proc table_at {table slew} {
    lassign $table index values
    for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
    set x0 [lindex $index [expr {$i - 1}]]
    set x1 [lindex $index $i]
    set y0 [lindex $values [expr {$i - 1}]]
    set y1 [lindex $values $i]
    return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

proc tile_arrival {pin table} {
    set growth [expr {[table_at $table [get_property $pin slew_max_rise]] - [table_at $table 0]}]
    return [expr {[get_property $pin arrival_max_rise] + [lindex $table 2] + $growth}]
}

# The buffer goes, and its loads move back to its input's net
proc remove_tile_step {prefix} {
    set block [ord::get_db_block]
    set step  "NULL"
    foreach inst [$block getInsts] {
        if {[string match ${prefix}* [$inst getName]]} { set step $inst }
    }
    if {$step eq "NULL"} { utl::error FLW 963 "No buffer named $prefix to take out." }
    set input  [[$step findITerm A] getNet]
    set output [[$step findITerm Y] getNet]
    odb::dbInst_destroy $step
    foreach iterm [$output getITerms] {
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbNet_destroy $output
}

proc balance_tiles {stage label} {
    set table  [tile_insertion_table]
    set target [mean_arrival clk max]
    set added  0
    foreach inst [get_cells -quiet -hierarchical -filter "ref_name == shadow_tile"] {
        set name [get_full_name $inst]
        set pin  [get_pins $name/clk]
        set steps 0
        while {$steps < 8} {
            set gap   [expr {$target - [tile_arrival $pin $table]}]
            set index "[regsub -all {[^A-Za-z0-9]+} $name _]_$steps"
            balance_edit $stage {
                insert_buffer -load_pins [list $pin] -buffer_cell BUFx12f_ASAP7_75t_L \
                    -buffer_name tile_clock_balance_$index -net_name tile_clock_balance_$index
            }
            set step [expr {[tile_arrival $pin $table] - $target + $gap}]
            if {$step <= 0 || $gap < $step / 2.0} {
                balance_edit $stage { remove_tile_step tile_clock_balance_$index }
                break
            }
            incr steps
            incr added
        }
        utl::report [format "%s, %s: registers at %.1f ps against %.1f, %d steps" $label $name \
            [tile_arrival $pin $table] $target $steps]
    }
    utl::report "$label: $added tile clock buffers"
}
