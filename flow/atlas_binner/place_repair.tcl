# =============================================================================
# place_repair.tcl : setup repair of the placed top
# =============================================================================

# Placement leaves the long spine wires with slew buffers of the first
# threshold only. Setup repair here sizes and rebuffers them, so that the
# placed timing shows the RTL's own long paths rather than weak buffering.
# The stage does not carry the list of barred cells, so it is set again.
set_dont_use $::env(DONT_USE_CELLS)

# Port nets
# Setup repair can rebuild a cone from a port's own net and leave logic on
# the port beside its buffer. The nets of the data ports are therefore kept
# from here on as port buffering left them, each with its buffer alone.
set block [ord::get_db_block]
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    [[$block findBTerm [get_name $port]] getNet] setDoNotTouch 1
}

estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin 0
detailed_placement
check_placement
estimate_parasitics -placement
