# =============================================================================
# place_repair.tcl : setup repair of the placed top
# =============================================================================

# Placement leaves the long spine wires with slew buffers of the first
# threshold only. Setup repair here sizes and rebuffers them, so that the
# placed timing shows the RTL's own long paths rather than weak buffering.
# The stage does not carry the list of barred cells, so it is set again.
set_dont_use $::env(DONT_USE_CELLS)

estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin 0
detailed_placement
check_placement
estimate_parasitics -placement
