# =============================================================================
# post_global_place.tcl : spare cells, checks, then the regions end
# =============================================================================

set hooks [file dirname [info script]]
source $hooks/spare_cells.tcl
source $hooks/flow_checks.tcl
source $hooks/release_regions.tcl
