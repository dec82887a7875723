=====================
Shadow Tile Sign-off
=====================

1 Runs
======

The routed tile of commit db8b23f was built with ``make gds-tile
views-tile`` and judged with ``signoff run signoff/shadow_tile.toml --out
build/signoff/shadow_tile -j 8``. The first whole run failed one check, and
the second, with the configuration of commit c09f5ee and ``--record``, gave
a pass in 12 min 42 s. Table 1 gives the verdicts.

===== ======= ==================================================== ==================
Run   Commit  Verdict                                              Failed
===== ======= ==================================================== ==================
1     db8b23f SIGNOFF FAIL, 25 passed                              structure, record
2     c09f5ee SIGNOFF PASS, 26 passed                              none
===== ======= ==================================================== ==================

2 The Failure and its Fix
=========================

The structure check found inputs that the routed netlist never reads::

    FAIL  structure    5 of 6 items passed, 36 s
            fail unread_input: 7 unread inputs not listed under [[allow]] what = "unread_input": cfg_wdata[24], cfg_wdata[25], cfg_wdata[26], cfg_wdata[27], cfg_wdata[28] and 2 more

No light register has a field in bits 30 to 24 (Shadow Atlas Binner
Interface, section 6.2), so the bits are listed under ``[[allow]]`` with that
reason. The record check failed only because ``runs/signoff.csv`` had no row
for the tile, which the second run wrote.

3 Figures
=========

Table 2 gives the main figures of the second run from its report.

=============================== ===================
Figure                          Value
=============================== ===================
setup slack, func, SS           +22.0 ps
setup slack, func, TT           +271.1 ps
hold slack, func, SS            +24.7 ps
hold slack, func, TT            +16.2 ps
hold slack, func, FF            +7.4 ps
setup slack, scan_shift, SS     +5,564.6 ps
hold slack, scan_shift, FF      +7.4 ps
clock latency, SS               281.8 ps
clock skew                      17.3 ps
port registers from the mean    5.4 ps
clock slew, TT                  33.1 ps
cells placed                    32,459
cell area                       4,749.3 um2
utilization                     67.6%
wire length                     202,837 um
router violations               0
DRC violations                  0 (36,386 stock markers)
power, workload                 14.26 mW
static drop                     0.159% (1.11 mV), limit 0.4%
=============================== ===================

These runs counted the tile's power over the whole bench run. The later
runs of Sign-off of Both Levels from a Clean Checkout count it over the
workload window, as the top does: 21.41 mW and a drop of 0.173%, with every
other figure unchanged.

4 Worst Paths
=============

The worst setup path at SS runs through the multiply of the westmost face
unit, from a reciprocal register to a product register, all in the unit's
own logic. Its data path takes 788 ps, and the capture register's clock
comes 47 ps before the launch register's, since the two sit on different
gated branches of the tree::

    Startpoint: g_face_unit[0].u_face_unit.recip_value[24]$_DFF_P_
    Endpoint: g_face_unit[0].u_face_unit.product_sum[104]$_DFF_P_
                        0.0397    0.0032    0.3018 ^ g_face_unit[0].u_face_unit.recip_value[24]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_SL)
                                            1.0898   data arrival time
                                            1.1118   data required time
                                            0.0220   slack (MET)

The worst hold path at FF is a scan path between two entries of the input
queue, whose registers sit on different gated branches::

    Startpoint: u_front.g_entry[3].stored[1]$_DFF_P_
    Endpoint: u_front.g_entry[1].stored[10]$_DFF_P_
                        0.0155    0.0001    0.1845 v u_front.g_entry[1].stored[10]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                                            0.1771   data required time
                                            0.0074   slack (MET)

5 Not Checked
=============

The check levels, goals and faults had nothing to judge, and antenna is not
applicable on ASAP7. Sign-off's DRC deck ran on 36 of the die's 76 windows.
Its proof of the final netlist against the RTL rests on 20,000 random cycles
for 360 of 16,063 compare points, all in the face units' product registers.
Flat timing across the tile and the top and a simulation through the
routed tile's scan chains have not been run, and stand in the pending list.
