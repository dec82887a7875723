# =============================================================================
# hold_paths.tcl : worst hold path through each hold buffer
# =============================================================================

# Environment: DESIGN_ODB, DESIGN_SDC, CORNER (slow or fast), PLATFORM_DIR,
# TILE_VIEWS (the top only) and PATHS. One session a corner, as sign-off
# reads it. The functional SDC is read with scan_en free, as the flow
# repairs it, so that shift paths are timed with the functional clock.
set libs    $::env(PLATFORM_DIR)/lib/NLDM
set corner  $::env(CORNER)
set process [dict get {slow SS fast FF} $corner]
foreach vt {RVT LVT SLVT} {
    foreach file [glob $libs/asap7sc7p5t_{AO,OA,SIMPLE}_${vt}_${process}_nldm_211120.lib.gz \
                       $libs/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                       $libs/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib] {
        read_liberty $file
    }
}
if {[info exists ::env(TILE_VIEWS)] && $::env(TILE_VIEWS) ne ""} {
    foreach sram {fakeram7_256x32 fakeram_256x128} {
        read_liberty $libs/$sram.lib
    }
    read_liberty $::env(TILE_VIEWS)/shadow_tile_$corner.lib
}
read_db $::env(DESIGN_ODB)

set ::env(SCAN_EN_FREE) 1
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

set spef [file rootname $::env(PATHS)].spef
source [file join [file dirname [info script]] .. flow common open_extraction.tcl]
extract_open $::env(PLATFORM_DIR)/rcx_patterns.rules $spef
read_spef $spef

# -----------------------------------------------------------------------------
# One path a buffer
# -----------------------------------------------------------------------------

set count 0
set paths [open $::env(PATHS) w]
foreach inst [get_cells hold*] {
    set output [get_pins -of_objects $inst -filter "direction == output"]
    with_output_to_variable text {
        report_checks -path_delay min -through $output -format json -digits 3
    }
    puts $paths "BUFFER [get_full_name $inst]"
    puts $paths $text
    incr count
}
close $paths
utl::report "Wrote the worst hold path through each of $count hold buffers"
