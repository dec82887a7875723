# =============================================================================
# spare_cells.tcl : tied spare groups at fixed places
# =============================================================================

# The flow sources this inside a procedure; the tables are shared
global rows taken group_cells masters placed
set block  [ord::get_db_block]
set db     [ord::get_db]
set core   [$block getCoreArea]

proc dbu {microns} { return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}] }
proc microns {value} { return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]] }
proc plain {name} { return [string map {\\ {}} $name] }

# -----------------------------------------------------------------------------
# Group content
# -----------------------------------------------------------------------------

# The flop goes first, since it is the widest, and the tie cell next, so
# that it lands in the middle of its group
set vt $::env(SPARE_VT)
set group_cells {
    SDFHx1  1
    TIELOx1 1
    AND2x2  3
    OR2x2   2
    NAND2x1 2
    NOR2x1  2
    INVx2   2
    AO21x1  1
}
dict for {cell count} $group_cells {
    set master [$db findMaster ${cell}_ASAP7_75t_$vt]
    if {$master eq "NULL"} { utl::error FLW 990 "No LEF for ${cell}_ASAP7_75t_$vt was read." }
    dict set masters $cell $master
}

# -----------------------------------------------------------------------------
# Free sites
# -----------------------------------------------------------------------------

# Each row keeps the spans that a spare may not take: fixed cells (macros,
# taps, end caps, spares already placed) and placement blockages. Movable
# cells are left to the detailed placer, which moves them off the spares.
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$row getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [[$row getSite] getWidth] [$row getOrient]]
}
set taken [dict create]
foreach row $rows { dict set taken [lindex $row 0] {} }

proc take {x_low y_low x_high y_high} {
    global rows taken
    foreach row $rows {
        lassign $row name row_x_low row_y_low row_x_high row_y_high
        if {$y_high <= $row_y_low || $y_low >= $row_y_high} continue
        if {$x_high <= $row_x_low || $x_low >= $row_x_high} continue
        dict lappend taken $name [list $x_low $x_high]
    }
}

foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# The nearest place to a point where a cell of this width lies on one row,
# on its site grid, and clear of every taken span
proc nearest_site {x y width} {
    global rows taken
    set best {}
    foreach row $rows {
        lassign $row name row_x_low row_y_low row_x_high row_y_high site orient
        set dy [expr {abs(($row_y_low + $row_y_high) / 2 - $y)}]
        if {[llength $best] && $dy >= [lindex $best 0]} continue
        set spans [lsort -integer -index 0 [dict get $taken $name]]
        set gaps {}
        set start $row_x_low
        foreach span $spans {
            lassign $span low high
            if {$low > $start} { lappend gaps [list $start $low] }
            set start [expr {max($start, $high)}]
        }
        if {$start < $row_x_high} { lappend gaps [list $start $row_x_high] }
        foreach gap $gaps {
            lassign $gap low high
            set first [expr {$row_x_low + (($low - $row_x_low + $site - 1) / $site) * $site}]
            set last  [expr {$row_x_low + (($high - $width - $row_x_low) / $site) * $site}]
            if {$last < $first} continue
            set wanted [expr {$row_x_low + round(double($x - $width / 2 - $row_x_low) / $site) * $site}]
            set place  [expr {min(max($wanted, $first), $last)}]
            set cost   [expr {abs($place + $width / 2 - $x) + $dy}]
            if {![llength $best] || $cost < [lindex $best 0]} {
                set best [list $cost $name $place $row_y_low $orient]
            }
        }
    }
    if {![llength $best]} { utl::error FLW 991 "No free site for a spare near [microns $x] [microns $y] um." }
    return [lrange $best 1 end]
}

# -----------------------------------------------------------------------------
# Groups
# -----------------------------------------------------------------------------

# Every input of the group, the flop's clock, scan enable, scan input and
# data among them, hangs on the group's tie cell, and every output stays
# open. The spares and the tie net are kept from repair, sizing, buffering
# and scan, and the flop has no clock.
proc make_group {group x y} {
    global group_cells masters
    set block [ord::get_db_block]
    set tie   [odb::dbNet_create $block "spare_${group}_tie"]
    $tie setSigType SIGNAL
    set made 0
    dict for {cell count} $group_cells {
        set master [dict get $masters $cell]
        for {set index 0} {$index < $count} {incr index} {
            set name [string tolower "spare_${group}_${cell}"]
            if {$count > 1} { append name _$index }
            set inst [odb::dbInst_create $block $master $name]
            lassign [nearest_site $x $y [$master getWidth]] row place row_y orient
            $inst setOrient $orient
            $inst setLocation $place $row_y
            $inst setPlacementStatus FIRM
            take $place $row_y [expr {$place + [$master getWidth]}] [expr {$row_y + [$master getHeight]}]
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND}} continue
                if {[$mterm getIoType] eq "INPUT" || $cell eq "TIELOx1"} { $iterm connect $tie }
            }
            $inst setDoNotTouch 1
            incr made
        }
    }
    $tie setDoNotTouch 1
    return $made
}

set placed {}
proc place_group {group x y} {
    global placed
    set cells [make_group $group $x $y]
    lappend placed [list $group $x $y $cells]
}

# -----------------------------------------------------------------------------
# Tile: a grid over the core
# -----------------------------------------------------------------------------

if {$::env(SPARE_PLACEMENT) eq "grid"} {
    set columns $::env(SPARE_COLUMNS)
    set grid_rows $::env(SPARE_ROWS)
    set group 0
    for {set row 0} {$row < $grid_rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {[$core xMin] + ($column + 0.5) * [$core dx] / $columns}]
            set y [expr {[$core yMin] + ($row + 0.5) * [$core dy] / $grid_rows}]
            place_group [format %02d $group] [expr {round($x)}] [expr {round($y)}]
            incr group
        }
    }
}

# -----------------------------------------------------------------------------
# Top: along the spine and beside the register file
# -----------------------------------------------------------------------------

if {$::env(SPARE_PLACEMENT) eq "spine"} {

    # The spine is the widest gap between macro columns across the core
    set spans {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend spans [list [$box xMin] [$box xMax]]
    }
    set spine {}
    set start [$core xMin]
    foreach span [concat [lsort -integer -index 0 $spans] [list [list [$core xMax] [$core xMax]]]] {
        lassign $span low high
        if {$low > $start && (![llength $spine] || $low - $start > [lindex $spine 1] - [lindex $spine 0])} {
            set spine [list $start $low]
        }
        set start [expr {max($start, $high)}]
    }
    lassign $spine spine_west spine_east
    set spine_x [expr {($spine_west + $spine_east) / 2}]
    utl::report "Spare cells: spine [microns $spine_west] to [microns $spine_east] um"

    # Response registers of the register file, by name
    set near {}
    foreach inst [$block getInsts] {
        set name [plain [$inst getName]]
        foreach register $::env(SPARE_NEAR_REGISTERS) {
            if {[string first "$register\[" $name] == 0 || [string first "$register\$" $name] == 0} {
                lappend near $inst
            }
        }
    }
    if {![llength $near]} { utl::error FLW 992 "No register of $::env(SPARE_NEAR_REGISTERS) was found." }
    set near_x 0.0
    set near_y 0.0
    foreach inst $near {
        set box [$inst getBBox]
        set near_x [expr {$near_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set near_y [expr {$near_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set near_x [expr {round($near_x / [llength $near])}]
    set near_y [expr {round($near_y / [llength $near])}]
    utl::report "Spare cells: [llength $near] response registers centred at [microns $near_x] [microns $near_y] um"

    # One group for each slot of the spine's height. The slots within a
    # slot's height of the register file are left to its own groups, which
    # are enough for a change at every response register.
    set pitch [dbu $::env(SPARE_PITCH)]
    set near_groups $::env(SPARE_NEAR_GROUPS)
    set group 0
    for {set y [expr {[$core yMax] - $pitch / 2}]} {$y > [$core yMin]} {incr y -$pitch} {
        if {abs($y - $near_y) < $pitch} continue
        place_group [format %02d $group] $spine_x $y
        incr group
    }

    # Beside the registers the groups stand around the centroid, each a
    # group's width off it to one side
    set step_x [dbu 3.0]
    set step_y [dbu 1.0]
    for {set index 0} {$index < $near_groups} {incr index} {
        set side_x [expr {$index % 2 ? 1 : -1}]
        set side_y [expr {($index / 2) % 2 ? -1 : 1}]
        set ring   [expr {$index / 4 + 1}]
        place_group [format %02d $group] [expr {$near_x + $side_x * $ring * $step_x}] \
            [expr {$near_y + $side_y * $ring * $step_y}]
        incr group
    }
}

# -----------------------------------------------------------------------------
# Supplies and report
# -----------------------------------------------------------------------------

global_connect

set total 0
foreach entry $placed {
    lassign $entry group x y cells
    incr total $cells
}
utl::report "Spare cells: [llength $placed] groups, $total cells in $vt threshold, fixed and kept from repair"
