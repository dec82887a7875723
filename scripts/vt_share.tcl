# =============================================================================
# vt_share.tcl : share of SLVT cells in a saved layout
# =============================================================================

# Environment: DESIGN_ODB, SLVT_SHARE_MAX, REPORT, and CHECK_BREAK, which with
# slvt turns every RVT cell into its SLVT twin in this session before the
# count, to see the check fail. Fill, decap and tap cells hold no logic and
# are not counted. SRAMs and hardened partitions are blocks, whose cells
# count at their own level.
read_db $::env(DESIGN_ODB)
set block [ord::get_db_block]
set db    [ord::get_db]

if {$::env(CHECK_BREAK) eq "slvt"} {
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {[regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_SL} twin] && [set master [$db findMaster $twin]] ne "NULL"} {
            $inst swapMaster $master
        }
    }
    puts "Planted: RVT cells swapped for their SLVT twins"
}

set counts [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
        utl::error FLW 941 "Cell [$inst getName] ($name) has no threshold in its name."
    }
    dict incr counts $vt
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {!$total} { utl::error FLW 942 "No cell to count in $::env(DESIGN_ODB)." }

set share [expr {double([dict get $counts SL]) / $total}]
set limit $::env(SLVT_SHARE_MAX)
set line  [format "cells %d RVT %d LVT %d SLVT %d slvt_share %.3f limit %.2f" \
    $total [dict get $counts R] [dict get $counts L] [dict get $counts SL] $share $limit]
set report [open $::env(REPORT) w]
puts $report $line
close $report
puts $line
if {$share > $limit} {
    puts [format "vt_share: SLVT share %.1f%% is over %.0f%%" [expr {100 * $share}] [expr {100 * $limit}]]
    exit 1
}
puts [format "vt_share: SLVT share %.1f%% within %.0f%%" [expr {100 * $share}] [expr {100 * $limit}]]
