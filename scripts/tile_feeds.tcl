# =============================================================================
# tile_feeds.tcl : where the top's straps feed each tile instance
# =============================================================================

# Environment: DESIGN_ODB, TILE_MASTER, SUPPLY, FOLDER
#
# The top's M7 straps land on a tile's M6 supply pins through V6 arrays.
# The centre of each array is a feed point, written in the tile's own
# coordinates for the tile instance's session.
read_db $::env(DESIGN_ODB)
set block  [ord::get_db_block]
set to_um  [expr {1.0 / [$block getDbUnitsPerMicron]}]
set tiles  [lsearch -all -inline -exact -index 1 \
    [lmap inst [$block getInsts] {list $inst [[$inst getMaster] getName]}] $::env(TILE_MASTER)]
if {$tiles eq ""} { utl::error FLW 995 "No instance of $::env(TILE_MASTER) in $::env(DESIGN_ODB)." }

foreach net {VDD VSS} {
    set landings {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            set via [$box getBlockVia]
            if {$via eq "NULL"} { set via [$box getTechVia] }
            if {[[$via getBottomLayer] getName] eq "M6"} { lappend landings [$box getViaXY] }
        }
    }
    set level [expr {$net eq "VDD" ? $::env(SUPPLY) : 0.0}]

    foreach pair $tiles {
        set inst [lindex $pair 0]
        if {[$inst getOrient] ne "R0"} {
            utl::error FLW 996 "[$inst getName] is placed [$inst getOrient]; only R0 is read."
        }
        lassign [$inst getLocation] x0 y0
        set pins {}
        foreach mpin [[[$inst findITerm $net] getMTerm] getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[[$shape getTechLayer] getName] eq "M6"} {
                    lappend pins [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
            }
        }
        set points {}
        foreach xy $landings {
            set x [expr {[lindex $xy 0] - $x0}]
            set y [expr {[lindex $xy 1] - $y0}]
            foreach pin $pins {
                lassign $pin left bottom right top
                if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
                    lappend points [format "%.3f, %.3f, 0.25, %s" [expr {$x * $to_um}] [expr {$y * $to_um}] $level]
                    break
                }
            }
        }
        if {$points eq ""} { utl::error FLW 997 "No M7 strap lands on the $net pins of [$inst getName]." }
        set name [string map {\\ {}} [$inst getName]]
        regexp {\[(\d+)\]} $name -> index
        file mkdir $::env(FOLDER)
        set handle [open $::env(FOLDER)/tile$index.$net.loc w]
        puts $handle [join $points \n]
        close $handle
        utl::report "$name: [llength $points] $net feed points"
    }
}
