# =============================================================================
# clock_tree_prepare.tcl : clock wires and clock gates before the tree
# =============================================================================

source [file join [file dirname [info script]] clock_tree_wires.tcl]
source [file join [file dirname [info script]] clock_gate_sizing.tcl]
