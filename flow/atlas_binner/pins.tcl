# =============================================================================
# pins.tcl : top pins at the standard grade's places
# =============================================================================

# Every grade of the block keeps the standard grade's pin places, so that
# either drops into the same SoC floorplan. The places are those of release
# 1.3's abstract, written into TOP_PIN_PLACES by scripts/top_pin_places.py.
# Release 1.3 chose them from the data flow: the primitive input and the
# scan inputs on the north edge, the chunk port, AXI4-Lite and the scan
# outputs on the south edge, and the core clock and reset at mid-height on
# the east edge. Each pin's rectangle is drawn on its layer and fixed, so
# that the pin placer leaves it.

set block  [ord::get_db_block]
set to_dbu [$block getDbUnitsPerMicron]

set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} { lappend ports [$bterm getName] }
}

set handle [open $::env(TOP_PIN_PLACES)]
set places [dict create]
foreach line [split [read $handle] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {[llength $line] != 6} { utl::error FLW 912 "Unparsed line in $::env(TOP_PIN_PLACES): $line" }
    lassign $line name layer x1 y1 x2 y2
    if {[dict exists $places $name]} { utl::error FLW 913 "Pin $name stands twice in $::env(TOP_PIN_PLACES)." }
    dict set places $name [list $layer $x1 $y1 $x2 $y2]
}
close $handle

foreach port $ports {
    if {![dict exists $places $port]} { utl::error FLW 914 "Port $port is missing from $::env(TOP_PIN_PLACES)." }
}
foreach name [dict keys $places] {
    if {$name ni $ports} { utl::error FLW 915 "Pin $name of $::env(TOP_PIN_PLACES) is no port of the top." }
}

# A pin of odd size in database units has no centre on the grid, so each
# rectangle is drawn as listed rather than through place_pin
set tech [ord::get_db_tech]
dict for {name place} $places {
    lassign $place layer x1 y1 x2 y2
    set bterm [$block findBTerm $name]
    if {[$tech findLayer $layer] eq "NULL"} { utl::error FLW 918 "Pin $name names no layer $layer." }
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] {*}[lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $to_dbu)} }]
    $bpin setPlacementStatus FIRM
}

# Each pin must stand exactly where the list puts it
set moved 0
dict for {name place} $places {
    lassign $place layer x1 y1 x2 y2
    set bterm [$block findBTerm $name]
    set boxes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set want [list $layer {*}[lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $to_dbu)} }]]
    if {$boxes ne [list $want]} {
        utl::warn FLW 916 "Pin $name stands at $boxes, not at $want."
        incr moved
    }
}
if {$moved} { utl::error FLW 917 "$moved pins are not at their listed places." }
utl::report "Placed [dict size $places] pins at the places of $::env(TOP_PIN_PLACES)"
