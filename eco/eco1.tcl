# =============================================================================
# eco1.tcl : response register reset on the released top
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_start.odb 5_start.sdc
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set db    [ord::get_db]
source $::env(ECO1_EDITS)

# -----------------------------------------------------------------------------
# Nets by their pins
# -----------------------------------------------------------------------------

# A net is known by its pins and their places, so that only the nets whose
# pins changed lose their wires
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set names {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend names "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]"
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

proc fail {message} {
    utl::error ECO 1 $message
}

set start_cells [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set before [net_pins]

# -----------------------------------------------------------------------------
# New cells beside their loads
# -----------------------------------------------------------------------------

# The fill gives way to the new cells and is placed again at the end, so
# that every gap the ECO does not touch gets back its own fill cells.
remove_fillers
global_route -start_incremental

set new_insts {}
foreach cell $eco_cells {
    lassign $cell name master_name x y
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { fail "no master $master_name" }
    if {[$block findInst $name] ne "NULL"} { fail "$name is already in the design" }
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend new_insts $inst
}

foreach connection $eco_connections {
    lassign $connection name pin net_name
    set inst [$block findInst $name]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $net_name] }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { fail "$name has no pin $pin" }
    $iterm connect $net
}

# Each changed register pin moves from its released net to the new one
foreach end $eco_ends {
    lassign $end name pin old_name new_name
    set iterm [[$block findInst $name] findITerm $pin]
    if {[[$iterm getNet] getName] ne $old_name} {
        fail "$name/$pin is on [[$iterm getNet] getName], not $old_name"
    }
    $iterm disconnect
    $iterm connect [$block findNet $new_name]
}

# Only the new cells may move: every released cell is held while the placer
# finds the new ones free sites, and gets its own status back afterwards.
set statuses [dict create]
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_insts $inst] >= 0} continue
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus FIRM }
}
detailed_placement
dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
}
global_connect

# -----------------------------------------------------------------------------
# Dead gates
# -----------------------------------------------------------------------------

# A gate whose outputs no longer drive anything is removed, as are the
# gates that fed only it. The released cones stay in use, so none is expected.
set swept 0
set more 1
while {$more} {
    set more 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [$master getType] ne "CORE"} continue
        if {[$master isSequential]} continue
        set outputs 0
        set loads 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            if {[$iterm getIoType] ne "OUTPUT"} continue
            incr outputs
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
        if {$outputs > 0 && $loads == 0} {
            utl::report "Swept [$inst getName]"
            odb::dbInst_destroy $inst
            incr swept
            set more 1
        }
    }
}
utl::report "ECO swept $swept dead gates"

# -----------------------------------------------------------------------------
# Routing of the changed nets
# -----------------------------------------------------------------------------

set rerouted {}
dict for {name pins} [net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    lappend rerouted $name
}
utl::report "ECO routes [llength $rerouted] nets again: [lsort $rerouted]"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco1_route_drc.rpt -verbose 0

# -----------------------------------------------------------------------------
# Fill, checks and save
# -----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

set moved 0
dict for {name place} $start_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { incr moved; utl::report "Removed $name"; continue }
    if {[list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] ne $place} {
        incr moved
        utl::report "Changed $name"
    }
}
utl::report "ECO added [llength $new_insts] cells, changed or removed $moved released cells"

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_eco1.spef
read_spef $::env(RESULTS_DIR)/5_eco1.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
