# =============================================================================
# clock_tree_prepare.tcl : clock wires and SRAM clock pins before the tree
# =============================================================================

# The platform prices clock wires at 51 ohm/um, near M2. The trunks are
# routed on M4 to M6, and M5 has 19 ohm/um, so the trees are built and
# balanced against M5's figures.
set_wire_rc -clock -layer M5

source $::env(PROJECT_ROOT)/flow/common/clock_gate_sizing.tcl

# -----------------------------------------------------------------------------
# SRAM clock pins
# -----------------------------------------------------------------------------

# The tree builder puts macros on a tree of their own, which clocked the
# SRAMs well ahead of the bank registers that read and write them. Their
# clock pins leave the net while the trees are built, and the finishing
# hook hangs each on a leaf of the register tree beside it.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm clk]
    set net   [$iterm getNet]
    if {$net eq "NULL"} { utl::error FLW 960 "SRAM [$inst getName] has no clock net." }
    lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
    $iterm disconnect
}
utl::report "Took [llength $::sram_clock_pins] SRAM clock pins off their nets for the tree"
