# =============================================================================
# clock_gate_sizing.tcl : clock gates sized by their registers
# =============================================================================

# The RTL's clock gates are the kit's weakest, and a gate in front of
# hundreds of registers then needs two buffer levels of its own. Each gate
# is sized by the registers behind it before the tree is built, in the
# tree's threshold (CLOCK_TREE_VT), so that its branch needs one level
# fewer. A gate keeps
# its footprint row and is legalized with the rest.
set vt $::env(CLOCK_TREE_VT)
set gate_sizes [list 32 ICGx1_ASAP7_75t_$vt 128 ICGx2_ASAP7_75t_$vt 256 ICGx3_ASAP7_75t_$vt 512 ICGx4_ASAP7_75t_$vt]
set gate_largest ICGx5_ASAP7_75t_$vt

set sized [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set registers [llength [$net getITerms]]
    incr registers -1
    set cell $gate_largest
    foreach {limit name} $gate_sizes {
        if {$registers <= $limit} { set cell $name; break }
    }
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} { utl::error FLW 980 "No cell $cell for clock gate sizing." }
    if {[[$inst getMaster] getName] ne $cell} { $inst swapMaster $master }
    dict incr sized $cell
}
utl::report "Clock gates sized by their registers: $sized"
detailed_placement
