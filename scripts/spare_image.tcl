# =============================================================================
# spare_image.tcl : picture of a level's spare cells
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

# Spares highlighted among the placed cells, with wires and fill hidden
set count [gui::select Inst "spare_*" "" "" true 0]
puts "spare_image: $count spare cells highlighted"
if {$count == 0} { error "spare_image: no spare cell found" }
save_image -width $::env(IMAGE_WIDTH) -area $::env(IMAGE_AREA) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    $::env(DESIGN_IMAGE)
