# =============================================================================
# handoff_sdc.tcl : one mode's constraints written out with values resolved
# =============================================================================

# Environment: DESIGN, MODE, CORNERS (slow, fast or "slow fast"), LEVEL_DIR (the
# level's hand-off folder, with its netlist and parasitics), TILE_DIR (the
# tile's hand-off folder, for the top), SOURCE_SDC, SDC_OUT, RECORD and
# PLATFORM_DIR. The source SDC takes its port budgets from the sign-off
# command's SDC procedures, which count them from the register nearest the mean
# clock arrival. With both corners in one session those procedures pick the
# register nearest the mean at both, and write_sdc fixes that choice as a
# plain -reference_pin, so the file stands alone. The two corners' libraries
# differ in the arcs of a few logic cells, which a two-corner session drops
# for the second, but not in the clock tree's cells, whose arrivals alone
# decide the choice. With one corner the session reads the source as
# sign-off does and appends its slacks to RECORD.
set design   $::env(DESIGN)
set mode     $::env(MODE)
set corners  $::env(CORNERS)
set level    $::env(LEVEL_DIR)
set platform $::env(PLATFORM_DIR)
set libs     $platform/lib/NLDM

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

set inputs [list $level/$design.v $::env(SOURCE_SDC)]
foreach corner $corners {
    lappend inputs $level/${design}_$corner.spef
}
set srams {}
if {$design eq "atlas_binner"} {
    set srams {fakeram7_256x32 fakeram_256x128}
    foreach corner $corners {
        lappend inputs $::env(TILE_DIR)/shadow_tile_$corner.lib
    }
    lappend inputs $::env(TILE_DIR)/shadow_tile.lef
}
foreach file $inputs {
    if {![file readable $file] || [file size $file] == 0} { utl::error FLW 943 "Missing input $file." }
}

# -----------------------------------------------------------------------------
# Kit, macros and netlist
# -----------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram $srams {
    read_lef $platform/lef/$sram.lef
}
if {$design eq "atlas_binner"} { read_lef $::env(TILE_DIR)/shadow_tile.lef }

define_corners {*}$corners
foreach corner $corners {
    set process [dict get {slow SS fast FF} $corner]
    foreach vt {RVT LVT SLVT} {
        foreach file [glob $libs/asap7sc7p5t_{AO,OA,SIMPLE}_${vt}_${process}_nldm_211120.lib.gz \
                           $libs/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                           $libs/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib] {
            read_liberty -corner $corner $file
        }
    }
    foreach sram $srams {
        read_liberty -corner $corner $libs/$sram.lib
    }
    if {$design eq "atlas_binner"} { read_liberty -corner $corner $::env(TILE_DIR)/shadow_tile_$corner.lib }
}

read_verilog $level/$design.v
link_design $design
foreach corner $corners {
    read_spef -corner $corner $level/${design}_$corner.spef
}

# -----------------------------------------------------------------------------
# Constraints as sign-off reads them
# -----------------------------------------------------------------------------

# The functional SDC holds scan_en low unless the flow frees it
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $::env(SOURCE_SDC)
set_propagated_clock [all_clocks]

if {[llength $corners] == 1} {
    with_output_to_variable text { check_setup -unconstrained_endpoints }
    set unconstrained 0
    regexp {There are (\d+) unconstrained endpoints} $text -> unconstrained
    set record [open $::env(RECORD) a]
    puts $record [format "%-12s %-10s %-4s setup %8.1f tns %8.1f hold %6.1f tns %6.1f unconstrained %d" \
        $design $mode $corners [sta::worst_slack -max] [sta::total_negative_slack -max] \
        [sta::worst_slack -min] [sta::total_negative_slack -min] $unconstrained]
    close $record
}

# -----------------------------------------------------------------------------
# Resolved file
# -----------------------------------------------------------------------------

set written $::env(SDC_OUT).written
write_sdc -no_timestamp -digits 4 $written
set source [open $written]
set body   [read $source]
close $source
file delete $written

# A leftover call of those procedures or a file read would tie the set to this
# machine again
foreach pattern {{^\s*source\s} {at_mean_arrival} {mean_clock_arrival} {::env}} {
    if {[regexp -line $pattern $body line]} { utl::error FLW 944 "write_sdc left '$line' in $::env(SDC_OUT)." }
}
foreach required {create_clock set_input_delay set_output_delay set_timing_derate set_clock_uncertainty set_case_analysis} {
    if {[string first $required $body] < 0} { utl::error FLW 945 "$::env(SDC_OUT) holds no $required." }
}

# A derate on the SRAMs' library cells is written once for each corner's
# copy of the library, under the same name, so repeated lines are dropped
set sink [open $::env(SDC_OUT) w]
puts $sink "# [file tail $::env(SDC_OUT)] : $design, $mode mode, for integration"
puts $sink "# Written by write_sdc from [file tail $::env(SOURCE_SDC)] on the routed netlist and parasitics,"
puts $sink "# with clocks propagated. Port delays count from the clock pin of the register"
puts $sink "# nearest the mean clock arrival at [join $corners { and }]."
set seen [dict create]
foreach line [split [string trimright $body \n] \n] {
    if {![string match "#*" $line]} {
        if {[dict exists $seen $line]} continue
        dict set seen $line 1
    }
    puts $sink $line
}
close $sink
puts "handoff_sdc: wrote $::env(SDC_OUT) from $::env(SOURCE_SDC) at [join $corners { and }]"
