# =============================================================================
# synth.tcl : gatesyn script for both levels
# =============================================================================

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default ne ""} { return $default }
    error "synth.tcl: $name is not set"
}

set top       [setting SYNTH_TOP]
set sources   [setting SYNTH_RTL]
set sdc       [setting SYNTH_SDC]
set netlist   [setting SYNTH_NETLIST]
set reports   [setting SYNTH_REPORTS]
set stages    [setting SYNTH_STAGES]
set params    [setting SYNTH_PARAMS none]
set keep      [setting SYNTH_KEEP none]
set macro_libs [setting SYNTH_LIBS none]
set threads   [setting SYNTH_THREADS 8]
set slvt_max  [setting SLVT_SHARE_MAX 0.32]
set platform  [setting PLATFORM_DIR]
file mkdir $reports

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

# Slow corner in three thresholds. RVT first, so that its units and ties lead.
set thresholds {R RVT L LVT SL SLVT}
foreach {tag vt} $thresholds {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
    read_liberty {*}[glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
# Views of macros and hardened tiles come last, since the first file read
# sets the units
if {$macro_libs ne "none"} {
    foreach file $macro_libs { read_liberty $file }
}
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach {tag vt} $thresholds {
    read_lef -library $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

# Weak cells are barred as in the platform, to ease routing. Only rising-edge
# flops whose scan twin exists may be used (DFFHQNx1-3 become SDFHx1-3 once
# the floorplan is made), and clock gates come only from clock_gate.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFL* DFFASR* DHL* DLL*
    SDF* ICG*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

set parameters {}
if {$params ne "none"} {
    foreach pair $params { lappend parameters -parameter $pair }
}
read_rtl -top $top {*}$parameters {*}$sources
set_reset_inputs rst_n

# Registers stay as written and store the RTL's polarity, so that the layout
# can be proved against the RTL register by register.
set_design_rules -same_polarity
if {$keep ne "none"} { set_keep_hierarchy $keep }
set_register_policy keep
set_keep_registers
set_thread_count $threads

read_sdc -read_dir /opt/signoff $sdc

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# High effort also builds at medium and keeps the better. At the 1.2 GHz
# grade's 833.3 ps, medium gave the tile 4,079.5 um2 (57.8% of its fixed
# core) and the routed tile 23.70 mW; high gave 3,956.9 um2 (56.1%) with the
# clock met by the same estimate.
synthesize -stages $stages -effort high
report_results                > $reports/results.txt
report_estimate -path_count 4 > $reports/estimate.txt
report_cell_usage -flat       > $reports/cells.txt
report_checks -path_count 20  > $reports/paths.txt
write_netlist -flat -paths $netlist

# -----------------------------------------------------------------------------
# Threshold share
# -----------------------------------------------------------------------------

# Count instances by the Vt suffix of their cells in the flat usage report
set counts [dict create R 0 L 0 SL 0]
set report [open $reports/cells.txt]
foreach line [split [read $report] \n] {
    if {[regexp {^\s*(\d+)\s+\S+\s+\S+_ASAP7_75t_(R|L|SL)$} $line -> count tag]} {
        dict incr counts $tag $count
    }
}
close $report
set total [expr [join [dict values $counts] +]]
set share [expr {$total ? double([dict get $counts SL]) / $total : 0}]
set summary [open $reports/vt_share.txt w]
puts $summary [format "cells %d RVT %d LVT %d SLVT %d slvt_share %.3f limit %.2f" \
    $total [dict get $counts R] [dict get $counts L] [dict get $counts SL] $share $slvt_max]
close $summary
puts [format "SLVT share %.1f%% of %d cells" [expr {100 * $share}] $total]
if {$share > $slvt_max} {
    error [format "SLVT share %.1f%% is over %.0f%%" [expr {100 * $share}] [expr {100 * $slvt_max}]]
}
