# =============================================================================
# instance_drop_top.tcl : top's drop at each tile instance, and the sums
# =============================================================================

# Environment: DESIGN_ODB, DESIGN_SDC, PARASITICS, PLATFORM_DIR, LIBERTY,
# UPPER_METAL_RC, TILE_MASTER, TILES (the tile sessions' folder), ACTIVITY,
# SCOPE, WINDOW_NS, SOURCES, SUPPLY, SCALE, SRAM_MW, LIMIT_PCT,
# SIGNOFF_TILE_MW, SIGNOFF_CELLS_MW, POWER_TOLERANCE, CHECK_BREAK, FOLDER
set folder $::env(FOLDER)
file mkdir $folder

set libs $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach file [glob $libs/asap7sc7p5t_{AO,OA,SIMPLE}_${vt}_TT_nldm_211120.lib.gz \
                       $libs/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz \
                       $libs/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib] {
        read_liberty $file
    }
}
foreach file $::env(LIBERTY) { read_liberty $file }
read_db $::env(DESIGN_ODB)
read_sdc $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PARASITICS)
source [file join [file dirname [info script]] saif_activity.tcl]

set block  [ord::get_db_block]
set to_um  [expr {1.0 / [$block getDbUnitsPerMicron]}]
set scene  [sta::cmd_scene]
set scale  $::env(SCALE)
set supply $::env(SUPPLY)

# CHECK_BREAK=power triples every cell's power, to see the check fail
set factor [expr {$::env(CHECK_BREAK) eq "power" ? 3.0 : 1.0}]
if {$factor != 1.0} { puts "Planted: every cell and SRAM of the top draws three times its power" }

# -----------------------------------------------------------------------------
# Tile instances' reports
# -----------------------------------------------------------------------------

# Every line of both reports of each instance is read
set tiles [dict create]
foreach file [lsort -dictionary [glob -nocomplain $::env(TILES)/tile*.txt]] {
    if {[string match *.run.txt $file]} continue
    set fields [dict create]
    foreach part [list $file [file rootname $file].run.txt] {
        if {![file exists $part]} { utl::error FLW 999 "No report $part." }
        set handle [open $part]
        while {[gets $handle line] >= 0} {
            if {[regexp {^instance +(\S+)$} $line -> name]} {
                dict set fields instance $name
            } elseif {[regexp {^(power_mw|scaled_mw|power_run_mw) +([-0-9.eE+]+)$} $line -> key value]} {
                dict set fields $key $value
            } elseif {[regexp {^annotated +(\d+) (\d+)$} $line -> pins total]} {
                dict set fields annotated [expr {100.0 * $pins / $total}]
            } elseif {[regexp {^drop_(VDD|VSS)_mv +([-0-9.eE+]+) (\S+) (\S+) (\S+)$} $line -> net value cell x y]} {
                dict set fields own_$net $value
            } else {
                utl::error FLW 998 "Unread line in $part: $line"
            }
        }
        close $handle
    }
    foreach key {instance power_mw power_run_mw annotated own_VDD own_VSS} {
        if {![dict exists $fields $key]} { utl::error FLW 999 "The reports of $file give no $key." }
    }
    dict set tiles [dict get $fields instance] $fields
}
if {[dict size $tiles] == 0} { utl::error FLW 999 "No tile report in $::env(TILES)." }

# -----------------------------------------------------------------------------
# Power at the scale
# -----------------------------------------------------------------------------

# The top's cells draw their power over the workload window, each tile
# instance its own session's, and each SRAM the specification's figure
set activity [annotate_saif $::env(ACTIVITY) $::env(SCOPE) clk]
if {abs([dict get $activity duration_ns] - $::env(WINDOW_NS)) > 1.0} {
    utl::error FLW 999 [format "%s spans %.1f ns, not the workload window of %s ns." $::env(ACTIVITY) \
        [dict get $activity duration_ns] $::env(WINDOW_NS)]
}
set sram_mw  $::env(SRAM_MW)
set cells_mw 0.0
set tiles_mw 0.0
set srams_mw 0.0
set powers   [open $folder/powers.tsv w]
puts $powers "instance\tscaled_w"
foreach inst [get_cells *] {
    set name   [string map {\\ {}} [get_full_name $inst]]
    set master [get_property $inst ref_name]
    if {$master eq $::env(TILE_MASTER)} {
        if {![dict exists $tiles $name]} { utl::error FLW 999 "No session's report for $name." }
        set mw [dict get $tiles $name power_mw]
        set tiles_mw [expr {$tiles_mw + $mw}]
    } elseif {[dict exists $sram_mw $master]} {
        set mw [expr {$factor * [dict get $sram_mw $master]}]
        set srams_mw [expr {$srams_mw + $mw}]
    } else {
        set mw [expr {1e3 * $factor * [lindex [sta::instance_power $inst $scene] 3]}]
        set cells_mw [expr {$cells_mw + $mw}]
    }
    if {$mw <= 0} continue
    puts $powers [format "%s\t%.6e" $name [expr {1e-3 * $scale * $mw}]]
    if {$master ne $::env(TILE_MASTER)} {
        set_pdnsim_inst_power -inst [get_full_name $inst] -power [expr {1e-3 * $scale * $mw}]
    }
}
close $powers
set total_mw [expr {$cells_mw + $tiles_mw + $srams_mw}]
utl::report [format "Power %.2f mW (cells %.2f, tiles %.2f, SRAMs %.2f), %d of %d pins annotated" \
    $total_mw $cells_mw $tiles_mw $srams_mw [dict get $activity pins] [dict get $activity signal_pins]]

# -----------------------------------------------------------------------------
# Tile currents at the feed points
# -----------------------------------------------------------------------------

# The solver ties a macro's supply pin to its pin shapes at one node, so
# where a tile's current entered the top's grid would follow from the
# solver and not from the tile. Each tile instance therefore draws nothing
# itself, and a probe cell with a pin on M6 at each feed point draws the
# power that the instance's session gives that point. The worst probe of
# an instance is the top's drop at its pins.
set lef [open $folder/probe.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
foreach {net use} {VDD POWER VSS GROUND} {
    puts $lef "MACRO drop_probe_$net\n  CLASS CORE ;\n  ORIGIN 0 0 ;\n  SIZE 0.02 BY 0.02 ;"
    puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;\n        RECT 0 0 0.02 0.02 ;"
    puts $lef "    END\n  END $net\nEND drop_probe_$net"
}
puts $lef "END LIBRARY"
close $lef
read_lef $folder/probe.lef

set probes [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(TILE_MASTER)} continue
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {\[(\d+)\]} $name -> index]} { utl::error FLW 999 "No index in the name $name." }
    lassign [$inst getLocation] x0 y0
    set_pdnsim_inst_power -inst [$inst getName] -power 0.0
    foreach net {VDD VSS} {
        set master [[ord::get_db] findMaster drop_probe_$net]
        set file   $::env(TILES)/tile$index.$net.share
        if {![file exists $file]} { utl::error FLW 999 "No feed point shares in $file." }
        set handle [open $file]
        foreach line [split [string trim [read $handle]] \n] {
            if {![regexp {^([-0-9.]+) ([-0-9.]+) ([-0-9.eE+]+)$} $line -> x y watts]} {
                utl::error FLW 998 "Unread line in $file: $line"
            }
            set probe [odb::dbInst_create $block $master drop_probe_[dict size $probes]]
            $probe setLocation [expr {$x0 + round($x / $to_um) - 10}] [expr {$y0 + round($y / $to_um) - 10}]
            $probe setPlacementStatus PLACED
            [$probe findITerm $net] connect [$block findNet $net]
            set_pdnsim_inst_power -inst [$probe getName] -power $watts
            dict set probes [$probe getName] $name
        }
        close $handle
    }
}

# -----------------------------------------------------------------------------
# Static drop from the bumps
# -----------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(UPPER_METAL_RC)
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# CHECK_BREAK=bumps leaves out every other bump of each rail. The feed
# points of a bump lie under its pad, inside one square of the 50 um pitch.
set pitch 50.0
foreach net {VDD VSS} {
    set handle [open $::env(SOURCES)/$net.loc]
    set points [split [string trim [read $handle]] \n]
    close $handle
    if {$::env(CHECK_BREAK) eq "bumps"} {
        set bumps {}
        set kept  {}
        foreach point $points {
            lassign [split $point ,] x y
            set bump [list [expr {int($x / $pitch)}] [expr {int($y / $pitch)}]]
            if {$bump ni $bumps} { lappend bumps $bump }
            if {[lsearch -exact $bumps $bump] % 2 == 0} { lappend kept $point }
        }
        puts "Planted: $net keeps [expr {([llength $bumps] + 1) / 2}] of its [llength $bumps] bumps"
        set points $kept
    }
    set handle [open $folder/$net.loc w]
    puts $handle [join $points \n]
    close $handle

    analyze_power_grid -net $net -vsrc $folder/$net.loc -voltage_file $folder/top.$net.csv
}

# Worst drop anywhere, and at each tile instance's pins
set top [dict create]
foreach net {VDD VSS} {
    set level  [expr {$net eq "VDD" ? $supply : 0.0}]
    set handle [open $folder/top.$net.csv]
    gets $handle
    dict set top worst_$net [list 0.0 none]
    while {[gets $handle line] >= 0} {
        set fields [split $line ,]
        if {[llength $fields] != 6} { utl::error FLW 998 "Unread line in $folder/top.$net.csv: $line" }
        lassign $fields name terminal layer x y volts
        set name [string map {\\ {}} $name]
        set drop [expr {1e3 * abs($level - $volts)}]
        if {$drop > [lindex [dict get $top worst_$net] 0]} {
            dict set top worst_$net [list $drop "$name ($x, $y)"]
        }
        if {[dict exists $probes $name]} {
            set tile [dict get $probes $name]
            if {![dict exists $tiles $tile top_$net] || $drop > [dict get $tiles $tile top_$net]} {
                dict set tiles $tile top_$net $drop
            }
        }
    }
    close $handle
}

# -----------------------------------------------------------------------------
# Sums and checks
# -----------------------------------------------------------------------------

set limit     $::env(LIMIT_PCT)
set tolerance $::env(POWER_TOLERANCE)
set failures  {}
set summary   [open $folder/summary.txt w]
set table     [open $folder/instances.tsv w]
puts $table "instance\trail\ttop_mv\town_mv\tsum_pct"

puts $summary [format "Static drop at %.2f times the workload's power, TT, %.2f V supply" $scale $supply]
puts $summary ""
puts $summary [format "%-18s %-4s %9s %9s %9s %9s %7s" instance rail "top (mV)" "own (mV)" "sum (mV)" "sum (%)" limit]
dict for {name fields} $tiles {
    foreach net {VDD VSS} {
        if {![dict exists $fields top_$net]} { utl::error FLW 999 "The top's $net solution has no feed point of $name." }
        set top_mv  [dict get $fields top_$net]
        set own_mv  [dict get $fields own_$net]
        set sum_pct [expr {100.0 * ($top_mv + $own_mv) / 1e3 / $supply}]
        puts $summary [format "%-18s %-4s %9.2f %9.2f %9.2f %9.3f %6.1f%%" $name $net $top_mv $own_mv \
            [expr {$top_mv + $own_mv}] $sum_pct $limit]
        puts $table [format "%s\t%s\t%.4f\t%.4f\t%.4f" $name $net $top_mv $own_mv $sum_pct]
        if {$sum_pct > $limit} { lappend failures [format "%s %s: %.3f%% over the %.1f%% limit" $name $net $sum_pct $limit] }
    }
}
close $table

puts $summary ""
foreach net {VDD VSS} {
    lassign [dict get $top worst_$net] drop where
    set pct [expr {100.0 * $drop / 1e3 / $supply}]
    puts $summary [format "top worst %s      %.2f mV (%.3f%%) at %s" $net $drop $pct $where]
    if {$pct > $limit} { lappend failures [format "top %s: %.3f%% over the %.1f%% limit" $net $pct $limit] }
}

# Power against sign-off's own figures, each over the workload window
puts $summary ""
puts $summary [format "%-22s %10s %10s %7s" power "this (mW)" "sign-off" ratio]
set compared [list "top cells, window" $cells_mw $::env(SIGNOFF_CELLS_MW)]
dict for {name fields} $tiles {
    lappend compared "$name, window" [dict get $fields power_mw] $::env(SIGNOFF_TILE_MW)
}
foreach {what mine theirs} $compared {
    set ratio [expr {$theirs > 0 ? $mine / $theirs : 0.0}]
    puts $summary [format "%-22s %10.2f %10.2f %7.3f" $what $mine $theirs $ratio]
    if {$mine <= 0} {
        lappend failures "$what: no power"
    } elseif {abs($ratio - 1.0) > $tolerance} {
        lappend failures [format "%s: %.2f mW lies %+.0f%% from sign-off's %.2f mW (tolerance %.0f%%)" $what $mine \
            [expr {100.0 * ($ratio - 1.0)}] $theirs [expr {100.0 * $tolerance}]]
    }
}
dict for {name fields} $tiles {
    if {[dict get $fields power_mw] <= 0} { lappend failures "$name: no power over the window" }
}
puts $summary [format "window of %.0f ns: %.2f mW (cells %.2f, tiles %.2f, SRAMs %.2f), %.2f mW at %.2f times" \
    [dict get $activity duration_ns] $total_mw $cells_mw $tiles_mw $srams_mw [expr {$scale * $total_mw}] $scale]
puts $summary [format "annotated pins: top %.1f%%, tiles %s" \
    [expr {100.0 * [dict get $activity pins] / [dict get $activity signal_pins]}] \
    [join [lmap {name fields} $tiles {format %.1f%% [dict get $fields annotated]}] ", "]]

puts $summary ""
if {$failures eq ""} {
    puts $summary "instance_ir: PASS, every instance and rail within $limit% at $scale times peak power"
} else {
    foreach failure $failures { puts $summary "FAIL $failure" }
    puts $summary "instance_ir: FAIL, [llength $failures] of the checks"
}
close $summary

# -----------------------------------------------------------------------------
# Outlines for the maps
# -----------------------------------------------------------------------------

set handle [open $folder/outlines.tsv w]
puts $handle "instance\tleft\tbottom\tright\ttop"
set die [$block getDieArea]
puts $handle [format "die\t%.3f\t%.3f\t%.3f\t%.3f" {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
    {expr {$value * $to_um}}]]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts $handle [format "%s\t%.3f\t%.3f\t%.3f\t%.3f" [string map {\\ {}} [$inst getName]] \
        {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value * $to_um}}]]
}
close $handle

if {$failures ne ""} { exit 1 }
