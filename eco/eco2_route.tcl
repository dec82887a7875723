# =============================================================================
# eco2_route.tcl : route the changed nets with every other wire held
# =============================================================================

foreach lef $::env(ECO2_LEFS) {
    read_lef $lef
}
read_def $::env(ECO2_EDITED_DEF)
set block [ord::get_db_block]

set changed {}
set in [open $::env(ECO2_CHANGED)]
foreach name [split [string trim [read $in]] \n] {
    dict set changed $name 1
}
close $in

# -----------------------------------------------------------------------------
# Held wires
# -----------------------------------------------------------------------------

# The router moves wires of other nets as it pleases, so in this scratch
# session every other net becomes special, with its shapes as special wires
# that the router must route around. Only the changed nets' wiring leaves
# this session.
set held 0
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set special [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set box [$via getBBox]
            set x [expr {[$shape xMin] - [$box xMin]}]
            set y [expr {[$shape yMin] - [$box yMin]}]
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
utl::report "ECO holds the wires of $held nets"

# -----------------------------------------------------------------------------
# Routing of the changed nets
# -----------------------------------------------------------------------------

set bottom [lindex $::env(ECO2_ROUTING_LAYERS) 0]
set top    [lindex $::env(ECO2_ROUTING_LAYERS) end]
set_routing_layers -signal $bottom-$top -clock $bottom-$top
global_route -verbose
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $::env(ECO2_ROUTE_DRC) -verbose 1

write_def $::env(ECO2_ROUTED_DEF)
