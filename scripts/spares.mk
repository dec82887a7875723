# =============================================================================
# spares.mk : spare cell lists and their reach
# =============================================================================

# The placement stages of both levels also depend on the spare cell script
TILE_PLACE     += flow/common/spare_cells.tcl
TOP_PLACE      += flow/common/spare_cells.tcl
