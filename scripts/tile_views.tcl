# =============================================================================
# tile_views.tcl : abstract and one corner's timing view of a tile
# =============================================================================

# Environment: DESIGN_ODB, DESIGN_SDC, VIEW_CORNER (slow, typical or fast), VIEW_LIB,
# (with the mean register clock arrival of a routed tile in VIEW_LIB's .clock),
# VIEW_LEF (written with the slow view only), VIEW_PARASITICS (placement, or
# extracted for a routed tile), PLATFORM_DIR.
# One corner a session: with both loaded, the fast view takes the slow
# clock-to-output and hides hold misses at the top.
set libs   $::env(PLATFORM_DIR)/lib/NLDM
set corner [dict get {slow SS typical TT fast FF} $::env(VIEW_CORNER)]
foreach vt {RVT LVT SLVT} {
    foreach file [glob $libs/asap7sc7p5t_{AO,OA,SIMPLE}_${vt}_${corner}_nldm_211120.lib.gz \
                       $libs/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                       $libs/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib] {
        read_liberty $file
    }
}
read_db $::env(DESIGN_ODB)
set routed [expr {$::env(VIEW_PARASITICS) eq "extracted"}]

# The model would count the clock port's driving cell into every arc, so the
# constraints are read without their set_driving_cell lines
set source [open $::env(DESIGN_SDC)]
set text   [regsub -all -line {^set_driving_cell .*$} [read $source] {}]
close $source
set view_sdc [file rootname $::env(VIEW_LIB)].sdc
set sink [open $view_sdc w]
puts -nonewline $sink $text
close $sink
set ::clock_tree_built $routed
read_sdc $view_sdc
if {$routed} { set_propagated_clock [all_clocks] }

source $::env(PLATFORM_DIR)/setRC.tcl
if {$routed} {
    set spef [file rootname $::env(VIEW_LIB)].spef
    source [file join [file dirname [info script]] .. flow common open_extraction.tcl]
    extract_open $::env(PLATFORM_DIR)/rcx_patterns.rules $spef
    read_spef $spef
} else {
    estimate_parasitics -placement
}
write_timing_model -library_name shadow_tile_$::env(VIEW_CORNER) $::env(VIEW_LIB)

# The view gives the earliest and latest register only, so the mean arrival
# at the registers, which the top balances against its own, is written
# beside it
if {$routed} {
    set mean  [mean_clock_arrival clk]
    set table [open [file rootname $::env(VIEW_LIB)].clock w]
    puts $table [format "clk_mean_insertion_ps %.2f" $mean]
    close $table
}
if {[info exists ::env(VIEW_LEF)]} { write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF) }
