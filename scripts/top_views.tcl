# =============================================================================
# top_views.tcl : abstract and one corner's timing view of the top
# =============================================================================

# Environment: DESIGN_ODB, DESIGN_SDC, VIEW_CORNER (slow, typical or fast),
# VIEW_LIB, VIEW_LEF (written with the slow view only), TILE_VIEWS,
# PLATFORM_DIR. One corner a session, with the tiles by their view of the
# same corner and the SRAMs by their one typical view.
set platform $::env(PLATFORM_DIR)
set libs     $platform/lib/NLDM
set corner   $::env(VIEW_CORNER)
set process  [dict get {slow SS typical TT fast FF} $corner]
foreach vt {RVT LVT SLVT} {
    foreach file [glob $libs/asap7sc7p5t_{AO,OA,SIMPLE}_${vt}_${process}_nldm_211120.lib.gz \
                       $libs/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                       $libs/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib] {
        read_liberty $file
    }
}
foreach sram {fakeram7_256x32 fakeram_256x128} {
    read_liberty $libs/$sram.lib
}
read_liberty $::env(TILE_VIEWS)/shadow_tile_$corner.lib
read_db $::env(DESIGN_ODB)

# -----------------------------------------------------------------------------
# Constraints without driving cells
# -----------------------------------------------------------------------------

# The model would count the clock ports' driving cell into every arc
set source [open $::env(DESIGN_SDC)]
set text   [regsub -all -line {^set_driving_cell .*$} [read $source] {}]
close $source
set view_sdc [file rootname $::env(VIEW_LIB)].sdc
set sink [open $view_sdc w]
puts -nonewline $sink $text
close $sink
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Parasitics and views
# -----------------------------------------------------------------------------

source $platform/setRC.tcl
set spef [file rootname $::env(VIEW_LIB)].spef
source [file join [file dirname [info script]] .. flow common open_extraction.tcl]
extract_open $platform/rcx_patterns.rules $spef
read_spef $spef

write_timing_model -library_name atlas_binner_$corner $::env(VIEW_LIB)
if {[info exists ::env(VIEW_LEF)]} { write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF) }
