# =============================================================================
# eco1_image.tcl : picture of release 1.1's new cells
# =============================================================================

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram {fakeram7_256x32 fakeram_256x128} {
    read_lef $platform/lef/$sram.lef
}
read_lef $::env(TILE_LEF)
read_def $::env(DESIGN_DEF)

# The ECO's cells highlighted among the response registers, with wires
# and fill hidden
set count [gui::select Inst "u_regs.eco1_cell_*" "" "" true 0]
puts "eco1_image: $count new cells highlighted"
if {$count == 0} { error "eco1_image: no ECO cell found" }
save_image -width 640 -area {196 2 224 32} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    $::env(DESIGN_IMAGE)
