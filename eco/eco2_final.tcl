# =============================================================================
# eco2_final.tcl : database of the ECO'd top from its spliced DEF
# =============================================================================

foreach lef $::env(ECO2_LEFS) {
    read_lef $lef
}
read_def $::env(ECO2_SPLICED_DEF)
set block [ord::get_db_block]

# The DEF carries no dont_touch, so release 1.2's flags are set again
set in [open $::env(ECO2_DONT_TOUCH)]
foreach line [split [string trim [read $in]] \n] {
    lassign $line kind name
    if {$kind eq "inst"} {
        set object [$block findInst $name]
    } else {
        set object [$block findNet $name]
    }
    if {$object eq "NULL"} { utl::error ECO 2 "$kind $name of the dont_touch list is not in the DEF" }
    $object setDoNotTouch 1
}
close $in

write_db $::env(ECO2_ODB)
