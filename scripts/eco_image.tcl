# =============================================================================
# eco_image.tcl : picture of an ECO's spares and rerouted nets
# =============================================================================

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram {fakeram7_256x32 fakeram_256x128} {
    read_lef $platform/lef/$sram.lef
}
if {[info exists ::env(TILE_LEF)] && $::env(TILE_LEF) ne ""} { read_lef $::env(TILE_LEF) }
read_def $::env(DESIGN_DEF)

proc names {path} {
    set in [open $path]
    set list [split [string trim [read $in]] \n]
    close $in
    return $list
}

# Used spares and the changed nets selected, every other wire and the fill
# hidden, so that the new wiring stands out over the placed cells
set cells 0
foreach name [names $::env(ECO_CELLS)] {
    incr cells [gui::select Inst $name "" "" true 0]
}
set nets 0
foreach name [names $::env(ECO_NETS)] {
    incr nets [gui::select Net $name "" "" true 0]
}
puts "eco_image: $cells cells and $nets nets selected"
if {$cells == 0 || $nets == 0} { error "eco_image: no ECO cell or net found" }

save_image -width $::env(IMAGE_WIDTH) -area $::env(IMAGE_AREA) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    $::env(DESIGN_IMAGE)
