# =============================================================================
# tile_units_image.tcl : routed tile by unit, runs/shadow_tile_units.png
# =============================================================================

# Environment: DESIGN_DEF, DESIGN_IMAGE, IMAGE_WIDTH, PLATFORM_DIR. Cells
# are filled in the colour of their unit, found from the first part of
# their instance name. Wires, supply straps and physical cells are left out,
# and cells that belong to no unit (repair buffers, the clock tree, glue)
# keep the default grey.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_def $::env(DESIGN_DEF)

# -----------------------------------------------------------------------------
# Units
# -----------------------------------------------------------------------------

# The viewer has eight highlight groups with fixed colours. Units are taken
# in data-flow order, and the face units get the three bright colours left
# over, so that neighbours differ. The swatch colours are those the viewer
# paints, about three quarters of the full value.
set colours {0 #00ba00 1 #baba00 2 #00baba 3 #ba00ba 4 #ba0000 5 #006000 6 #600060 7 #0000ba}
set fixed   {u_front {front 0} u_light_config {"light config" 6} u_dispatch {dispatch 1} \
             u_walker {walker 7} u_output {output 5}}
set faces   {2 3 4}

set members [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set dot  [string first . $name]
    if {$dot < 0} continue
    dict lappend members [string range $name 0 $dot-1] $name
}

set units {}
foreach prefix [dict keys $fixed] {
    if {![dict exists $members $prefix]} { utl::error FLW 952 "No instance of $prefix in $::env(DESIGN_DEF)." }
    lappend units $prefix {*}[dict get $fixed $prefix]
}
set face_prefixes [lsort -dictionary [lsearch -all -inline -glob [dict keys $members] {g_face_unit*}]]
if {[llength $face_prefixes] > [llength $faces]} {
    utl::error FLW 953 "[llength $face_prefixes] face units for [llength $faces] free highlight colours."
}
foreach prefix $face_prefixes group $faces {
    if {$prefix eq ""} break
    regexp {\[(\d+)\\?\]} $prefix -> index
    lappend units $prefix "face $index" $group
}
set named [lmap {prefix label group} $units { set prefix }]
foreach prefix [dict keys $members] {
    if {$prefix ni $named} { utl::error FLW 954 "Unit $prefix has no colour." }
}

# Data-flow order for the legend
set order {u_front u_light_config u_dispatch}
lappend order {*}$face_prefixes u_walker u_output

# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------

proc draw {} {
    global units order colours members
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false

    foreach {prefix label group} $units {
        foreach name [dict get $members $prefix] {
            gui::highlight_inst $name $group
        }
    }

    # Legend along the south edge, a swatch and a name for each unit
    set die [[ord::get_db_block] getDieArea]
    set left   [ord::dbu_to_microns [$die xMin]]
    set right  [ord::dbu_to_microns [$die xMax]]
    set top    [ord::dbu_to_microns [$die yMax]]
    set x      $left
    set legend {}
    foreach prefix $order {
        set at [lsearch -exact $units $prefix]
        lappend legend [lindex $units $at+1] [dict get $colours [lindex $units $at+2]]
    }
    lappend legend other #5a5a5a
    foreach {label colour} $legend {
        gui::add_label $x -4.5 "\u25a0" "left center" $colour 14
        gui::add_label [expr {$x + 3.5}] -4.5 $label "left center" #d0d0d0 10
        set x [expr {$x + 6 + 2.0 * [string length $label]}]
    }

    save_image -area [list [expr {$left - 1}] -9 [expr {$right + 1}] [expr {$top + 1}]] \
        -width $::env(IMAGE_WIDTH) $::env(DESIGN_IMAGE)
}

# Highlights and labels need the viewer, which runs the drawing and returns
gui::show draw false
puts "tile_units_image: wrote $::env(DESIGN_IMAGE)"
