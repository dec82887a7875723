# =============================================================================
# handoff_check.tcl : one level's hand-off set read alone, one mode and corner
# =============================================================================

# Environment: DESIGN, MODE, CORNER (slow or fast), HANDOFF (the set's
# root), REFERENCE (slacks of the source constraints as sign-off reads them,
# or empty), REPORT, SUMMARY, PLATFORM_DIR and CHECK_BREAK. The session reads
# the set's files and the kit's, nothing else, and times the mode on the
# corner's parasitics. CHECK_BREAK=file looks for a parasitics file that is
# not there, and source reads the SDC with a call of the sign-off SDC procedures put
# back in, to see the check fail.
set design   $::env(DESIGN)
set mode     $::env(MODE)
set corner   $::env(CORNER)
set level    $::env(HANDOFF)/$design
set tile_dir $::env(HANDOFF)/shadow_tile
set platform $::env(PLATFORM_DIR)
set libs     $platform/lib/NLDM
set break    $::env(CHECK_BREAK)
set process  [dict get {slow SS fast FF} $corner]

# Each reading step runs with its messages caught, and an error or any
# warning not listed stops the run, since a name that fails to match
# leaves part of the design untimed
proc step {name body {allowed {}}} {
    sta::redirect_string_begin
    set failed [catch {uplevel #0 $body} result]
    set text [sta::redirect_string_end]
    if {$failed} { utl::error FLW 963 "$name: $result" }
    foreach line [split $text \n] {
        if {![regexp {^\[?(WARNING|Warning|ERROR|Error)} $line]} continue
        if {[llength $allowed] && [regexp [join $allowed |] $line]} continue
        utl::error FLW 964 "$name: $line"
    }
}

# -----------------------------------------------------------------------------
# Files of the set
# -----------------------------------------------------------------------------

set views [list $design.gds $design.lef $design.v]
foreach view {slow typical fast} {
    lappend views ${design}_$view.lib ${design}_$view.spef
}
foreach sdc {func scan_shift} {
    lappend views $design.$sdc.sdc
}
if {$design eq "shadow_tile"} { lappend views shadow_tile_pin_order.txt }
set files [lmap view $views { file join $level $view }]

set spef $level/${design}_$corner.spef
if {$break eq "file"} {
    set spef $level/${design}_$corner.spef.dropped
    lset files [lsearch $files $level/${design}_$corner.spef] $spef
    puts "Planted: parasitics looked for as $spef"
}

set macro_lefs {}
set macro_libs {}
if {$design eq "atlas_binner"} {
    foreach sram {fakeram7_256x32 fakeram_256x128} {
        lappend macro_lefs $platform/lef/$sram.lef
        lappend macro_libs $libs/$sram.lib
    }
    lappend macro_lefs $tile_dir/shadow_tile.lef
    lappend macro_libs $tile_dir/shadow_tile_$corner.lib
    lappend files $tile_dir/shadow_tile.lef $tile_dir/shadow_tile_$corner.lib
}

foreach file $files {
    if {![file readable $file] || [file size $file] == 0} { utl::error FLW 965 "Missing hand-off file $file." }
}

# -----------------------------------------------------------------------------
# Constraints stand alone
# -----------------------------------------------------------------------------

# The session would still find those procedures on this machine, so a source line,
# a variable or a proc is refused by reading the text
set sdc $level/$design.$mode.sdc
if {$break eq "source"} {
    set planted [file join [file dirname $::env(REPORT)] $design.$mode.sdc]
    set source [open $sdc]
    set text   [read $source]
    close $source
    set sink [open $planted w]
    puts $sink "source /opt/signoff/sdc.tcl"
    puts -nonewline $sink $text
    close $sink
    set sdc $planted
    puts "Planted: $planted sources the sign-off SDC procedures"
}
set source [open $sdc]
set number 0
while {[gets $source line] >= 0} {
    incr number
    if {[regexp {^\s*(source|set|proc|if|foreach|namespace|package|unset|global|upvar)\s} $line]} {
        utl::error FLW 966 "$sdc, line $number is no constraint: $line"
    }
}
close $source

# -----------------------------------------------------------------------------
# Kit and the set's views
# -----------------------------------------------------------------------------

step "abstracts" {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach lef $macro_lefs {
        read_lef $lef
    }
    read_lef $level/$design.lef
}

# The kit's own libraries carry arcs from output pins, which the timer
# drops with a warning
set kit {}
foreach vt {RVT LVT SLVT} {
    lappend kit {*}[glob $libs/asap7sc7p5t_{AO,OA,SIMPLE}_${vt}_${process}_nldm_211120.lib.gz \
                         $libs/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                         $libs/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib]
}
set timing_libs [concat $kit $macro_libs]
step "libraries" {
    foreach file $timing_libs {
        read_liberty $file
    }
} {STA-1212}

# The level's own timing views are read as libraries beside the design,
# every corner, so that each one is seen to load
step "timing views" {
    foreach view {slow typical fast} {
        read_liberty $level/${design}_$view.lib
    }
}

# -----------------------------------------------------------------------------
# Netlist and parasitics
# -----------------------------------------------------------------------------

step "netlist" {
    read_verilog $level/$design.v
    link_design $design
}

# Drop maps of the top and of every tile instance it holds
if {$design eq "atlas_binner"} {
    set maps [list $::env(HANDOFF)/ir/top.png]
    set tiles [get_cells -filter "ref_name == shadow_tile" *]
    if {![llength $tiles]} { utl::error FLW 965 "The top holds no shadow_tile instance." }
    for {set index 0} {$index < [llength $tiles]} {incr index} {
        lappend maps $::env(HANDOFF)/ir/tile$index.png
    }
    foreach file $maps {
        if {![file readable $file] || [file size $file] == 0} { utl::error FLW 965 "Missing hand-off file $file." }
    }
    lappend files {*}$maps
}

step "parasitics" { read_spef $spef }

# A driver without parasitics passes only where its net has no load
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
set section ""
set partial 0
foreach line [split $annotation \n] {
    if {[regexp {Found (\d+) partially unannotated} $line -> partial]} {
        set section partial
    } elseif {[regexp {Found \d+ unannotated} $line]} {
        set section full
    } elseif {$section eq "full" && [string trim $line] ne ""} {
        lappend unannotated [string trim $line]
    }
}
set loaded {}
foreach name $unannotated {
    set pin [get_pins -quiet $name]
    set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
    if {![llength $net]} continue
    if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        lappend loaded $name
    }
}
if {[llength $loaded] || $partial} {
    utl::error FLW 967 "[llength $loaded] loaded nets have no parasitics and $partial have them in part,\
        such as [lrange $loaded 0 4]."
}

# -----------------------------------------------------------------------------
# Pins of the netlist, the abstract and the timing views
# -----------------------------------------------------------------------------

set master [[ord::get_db] findMaster $design]
set ports  [lmap port [get_ports *] { get_full_name $port }]
foreach port $ports {
    if {[$master findMTerm $port] eq "NULL"} { utl::error FLW 968 "Port $port is not in $design.lef." }
    foreach view {slow typical fast} {
        if {![llength [get_lib_pins -quiet ${design}_$view/$design/$port]]} {
            utl::error FLW 968 "Port $port is not in ${design}_$view.lib."
        }
    }
}
set signals [lmap mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    $mterm getName
}]
if {[llength $signals] != [llength $ports]} {
    utl::error FLW 968 "$design.lef has [llength $signals] signal pins for [llength $ports] ports."
}

# -----------------------------------------------------------------------------
# The mode at this corner
# -----------------------------------------------------------------------------

step "constraints" { read_sdc $sdc }

with_output_to_variable text { check_setup -unconstrained_endpoints }
set unconstrained 0
regexp {There are (\d+) unconstrained endpoints} $text -> unconstrained
set setup     [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold      [sta::worst_slack -min]
set hold_tns  [sta::total_negative_slack -min]

# Scan shift leaves the functional data pins unconstrained, as the source
# constraints do, so only a count that differs from theirs fails
set against "-"
set differ  ""
if {$::env(REFERENCE) ne "" && [file readable $::env(REFERENCE)]} {
    set source [open $::env(REFERENCE)]
    while {[gets $source line] >= 0} {
        if {[regexp {^(\S+)\s+(\S+)\s+(\S+)\s+setup\s+(\S+).*hold\s+(\S+).*unconstrained\s+(\d+)} $line \
                -> name source_mode where source_setup source_hold source_unconstrained]
            && "$name $source_mode $where" eq "$design $mode $corner"} {
            set against [format "setup %8.1f hold %6.1f unconstrained %d" $source_setup $source_hold $source_unconstrained]
            if {$unconstrained != $source_unconstrained} {
                set differ "$unconstrained unconstrained endpoints against $source_unconstrained"
            }
        }
    }
    close $source
}
set row [format "%-12s %-10s %-4s setup %8.1f tns %6.1f hold %6.1f tns %6.1f unconstrained %d | source SDC: %s" \
    $design $mode $corner $setup $setup_tns $hold $hold_tns $unconstrained $against]

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set report [open $::env(REPORT) w]
puts $report "Hand-off set of $design read alone, $mode mode at the $corner corner ($process)"
puts $report ""
puts $report [format "%-40s %12s" "File" "Bytes"]
foreach file $files {
    puts $report [format "%-40s %12d" [string range $file [string length $::env(HANDOFF)/] end] [file size $file]]
}
puts $report ""
puts $report "Kit: [llength $kit] Liberty files of $libs at $process, the technology and cell LEFs"
if {$design eq "atlas_binner"} { puts $report "SRAMs: fakeram7_256x32 and fakeram_256x128, LEF and typical Liberty of the kit" }
puts $report "Ports: [llength $ports], each in the LEF and the three timing views"
puts $report "Parasitics: [llength $unannotated] drivers without, none of them with a load"
puts $report "Constraints: [file tail $sdc], no source line, variable or proc"
puts $report ""
puts $report $row
puts $report ""
close $report

set summary [open $::env(SUMMARY) a]
puts $summary $row
close $summary

report_checks -path_delay max -group_path_count 5 -format end -digits 1 >> $::env(REPORT)
report_checks -path_delay min -group_path_count 5 -format end -digits 1 >> $::env(REPORT)
report_checks -path_delay max -digits 1 >> $::env(REPORT)
report_checks -path_delay min -digits 1 >> $::env(REPORT)

if {$differ ne ""} { utl::error FLW 969 "$mode at $corner leaves $differ of the source SDC." }
puts [format "handoff_check: %s %s at %s loaded and timed, setup %.1f ps, hold %.1f ps" $design $mode $corner $setup $hold]
