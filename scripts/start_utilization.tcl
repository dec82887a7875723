# =============================================================================
# start_utilization.tcl : outline and starting utilization of a floorplan
# =============================================================================

# Environment: DESIGN_ODB (a floorplan), REPORT, and for the utilization
# SYNTH_NETLIST, START_UTILIZATION (percent) and optionally SPARE_LIST;
# without them only the outline is reported. CHECK_BREAK=outline draws the
# core a tenth shorter in this session, to see the check fail.
read_db $::env(DESIGN_ODB)
set block  [ord::get_db_block]
set db     [ord::get_db]
set to_dbu [$block getDbUnitsPerMicron]

if {[info exists ::env(CHECK_BREAK)] && $::env(CHECK_BREAK) eq "outline"} {
    set core    [$block getCoreArea]
    set shorter [odb::Rect]
    $shorter init [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] - [$core dy] / 10}]
    $block setCoreArea $shorter
    puts "Planted: core drawn a tenth shorter"
}

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

set die  [$block getDieArea]
set core [$block getCoreArea]
proc microns {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }

set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set lines [list [format "%-12s die %7.2f x %6.2f um  core %7.2f x %6.2f um  %9.1f um2  aspect %.2f:1" \
    [$block getName] [microns [$die dx]] [microns [$die dy]] [microns [$core dx]] [microns [$core dy]] \
    $core_area [expr {double([$die dx]) / [$die dy]}]]]

set target ""
if {[info exists ::env(START_UTILIZATION)]} { set target $::env(START_UTILIZATION) }
if {$target eq ""} {
    set report [open $::env(REPORT) w]
    puts $report [join $lines \n]
    close $report
    puts [join $lines \n]
    exit 0
}

# -----------------------------------------------------------------------------
# Synthesized cell area
# -----------------------------------------------------------------------------

# Cells of the netlist as the floorplan took it, before the scan swap and
# the taps, each by the area of its master in the floorplan's libraries
set netlist [open $::env(SYNTH_NETLIST)]
set cells 0
set area  0.0
foreach line [split [read $netlist] \n] {
    if {![regexp {^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $line -> name]} continue
    set master [$db findMaster $name]
    if {$master eq "NULL"} continue
    incr cells
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
close $netlist
if {!$cells} { utl::error FLW 980 "No library cell found in $::env(SYNTH_NETLIST)." }

# -----------------------------------------------------------------------------
# Utilization and its tolerance
# -----------------------------------------------------------------------------

# The floorplan cuts the core to whole rows and sites, so the core can fall
# short of the exact area by up to one row in height and one site in width
set row       [lindex [$block getRows] 0]
set site      [$row getSite]
set tolerance [expr {$target * (double([$site getHeight]) / [$core dy] + double([$site getWidth]) / [$core dx])}]
set start     [expr {100.0 * $area / $core_area}]

lappend lines [format "%-12s start %d cells  %.1f um2  %.2f%% of the core  target %s%% within %.2f" \
    [$block getName] $cells $area $start $target $tolerance]

# Spare cells from a later layout's list, as spare_list.tcl writes it, are
# reported on top of the synthesized cells and not held to the target
if {[info exists ::env(SPARE_LIST)] && $::env(SPARE_LIST) ne ""} {
    set list [open $::env(SPARE_LIST)]
    set spares 0
    set spare_area 0.0
    foreach line [split [read $list] \n] {
        if {![regexp {^\d+\s+spare_\S+\s+(\S+)\s} $line -> name]} continue
        set master [$db findMaster $name]
        if {$master eq "NULL"} { utl::error FLW 981 "No LEF for the spare cell $name." }
        incr spares
        set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    close $list
    if {!$spares} { utl::error FLW 982 "No spare cell found in $::env(SPARE_LIST)." }
    lappend lines [format "%-12s with spares %d cells  %.1f um2  %.2f%% of the core  (%d spare and tie cells, %.1f um2)" \
        [$block getName] [expr {$cells + $spares}] [expr {$area + $spare_area}] \
        [expr {100.0 * ($area + $spare_area) / $core_area}] $spares $spare_area]
}

set report [open $::env(REPORT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

if {abs($start - $target) > $tolerance} {
    puts [format "start_utilization: %.2f%% is off %s%% by more than %.2f" $start $target $tolerance]
    exit 1
}
puts [format "start_utilization: %.2f%% within %.2f of %s%%" $start $tolerance $target]
