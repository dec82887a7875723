# =============================================================================
# grid.tcl : top power grid from the bump array down
# =============================================================================

source [file join [file dirname [info script]] geometry.tcl]

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Bump array
# -----------------------------------------------------------------------------

# VDD and VSS bumps alternate in a checkerboard of 50 um, centred 25 um in
# from the die's corner. Each bump column gets a group of M9 strap pairs
# centred under it and filling its 50 um slot, so a 20 um pad covers straps
# of both rails. Stripe offsets count to the first strap's centre line from
# the core's corner.
set bump_pitch [dbu 50.0]
set bump_first [dbu 25.0]
set columns    [expr {([$die dx] - $bump_first) / $bump_pitch + 1}]

# -----------------------------------------------------------------------------
# Strap sizes
# -----------------------------------------------------------------------------

# M8 and M9 carry power alone, in straps of 2 um (their widest) with 1 um
# between them, as dense as the rules allow over the whole die. The bank
# column draws about 2 W/mm2 of SRAM power, but the tiles draw more still by
# the placed estimate, so no part of the die gets less.
set wide       2.0
set wide_space 1.0
set m9_pitch   6.0
set m8_pitch   6.0

# M7 lands on every rail of the top's rows through a via stack. At 10.8 um
# in the spine the rails there dropped about 13 mV more.
set m7_width   0.544
set m7_space   0.544
set m7_pitch   5.4

set rail_width 0.018

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------

define_pdn_grid -name top -voltage_domains CORE

add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_space \
    -pitch $m7_pitch -offset [expr {$m7_pitch / 2}]
add_pdn_stripe -grid top -layer M8 -width $wide -spacing $wide_space \
    -pitch $m8_pitch -offset 1.0 -extend_to_boundary

for {set column 0} {$column < $columns} {incr column} {
    set centre [expr {$bump_first + $column * $bump_pitch}]
    set count  [expr {int(50.0 / $m9_pitch)}]
    set group  [expr {$count * $m9_pitch}]
    set offset [expr {[microns [expr {$centre - [$core xMin]}]] - $group / 2 + $m9_pitch / 2 - ($wide + $wide_space) / 2}]
    add_pdn_stripe -grid top -layer M9 -width $wide -spacing $wide_space \
        -pitch $m9_pitch -offset $offset -number_of_straps $count -extend_to_boundary
}

# The via stacks from the rails up to M7 need 78 nm between V6 cuts too, or
# the deck's 45 nm spacing fails in each stack (V6.S.1-2-3).
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# -----------------------------------------------------------------------------
# Tiles
# -----------------------------------------------------------------------------

# M7 lands on the tiles' M6 supply pins. The M6 to M7 cuts need 78 nm pitch
# to keep the deck's 45 nm between cuts. The straps of a pair stand 0.096 um
# apart, so both rails land within a few tens of nm of any point of a pin.
#
# The drop solver draws a tile's whole current at one node in the tile's
# middle. A pair straddles that middle, and over the tile's west 165 um the
# pairs run at 1.344 um, as dense as one signal track between pairs allows,
# since the current spreads from there to M8 through M7 first. The east end,
# where the top's signals reach the tile's pins on M7, keeps pairs at
# 2.688 um.
set tile_pair_width  0.544
set tile_pair_space  0.096
set tile_dense_pitch 1.344
set tile_open_pitch  2.688
set tile_open_east   24.0

set m7_tracks  [[$block findTrackGrid [[ord::get_db_tech] findLayer M7]] getGridX]
set m7_origin  [lindex $m7_tracks 0]
set m7_step    [expr {[lindex $m7_tracks 1] - $m7_origin}]
set tile_mid   [expr {$tile_x + $tile_width / 2}]
set pair_gap   [expr {$m7_origin + (($tile_mid - $m7_origin) / $m7_step) * $m7_step}]
set pair_half  [expr {($tile_pair_width + $tile_pair_space) / 2}]
set first_vss  [expr {[microns [expr {$pair_gap - $tile_x}]] - $pair_half}]
set dense_off  [format %.3f [expr {fmod($first_vss, $tile_dense_pitch)}]]
set dense_end  [expr {[microns $tile_width] - $tile_open_east}]
set dense_pairs [expr {int(($dense_end - $dense_off) / $tile_dense_pitch) + 1}]
set open_off   [format %.3f [expr {$dense_off + $dense_pairs * $tile_dense_pitch}]]

define_pdn_grid -name tiles -macro -cells shadow_tile -voltage_domains CORE \
    -halo {0 0 0 0}
add_pdn_stripe -grid tiles -layer M7 -width $tile_pair_width -spacing $tile_pair_space \
    -pitch $tile_dense_pitch -offset $dense_off -number_of_straps $dense_pairs -starts_with GROUND
add_pdn_stripe -grid tiles -layer M7 -width $tile_pair_width -spacing $tile_pair_space \
    -pitch $tile_open_pitch -offset $open_off -starts_with GROUND
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tiles -layers {M7 M8} -cut_pitch 0.078

# -----------------------------------------------------------------------------
# SRAMs
# -----------------------------------------------------------------------------

# The macros' supply pins are M4 bars across their width. M5 straps over
# each macro pick them up and M6 carries them to the core grid's M7.
define_pdn_grid -name srams -macro -cells {fakeram7_256x32 fakeram_256x128} \
    -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid srams -layer M5 -width 0.216 -spacing 0.216 -pitch 2.16 -offset 0.54
add_pdn_stripe -grid srams -layer M6 -width 0.288 -spacing 0.288 -pitch 4.32 -offset 1.08
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch 0.078
