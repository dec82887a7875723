==================================
Top Power Grid and its Static Drop
==================================

1 Grid
======

The top is fed from 18 VDD and 17 VSS bumps in a 50 um checkerboard over
the 255 x 350 um die. Table 1 gives the grid of ``flow/atlas_binner/grid.tcl``
at commit 74c0488. Section 6 gives the change over the tiles at that commit.

====== ============================ =========== ============ ========================
Layer  Use                          Width (um)  Pitch (um)   Joined to
====== ============================ =========== ============ ========================
M9     groups of 8 pairs per column 2.0         6.0 a pair   M8, cut pitch 0.114
M8     full width, horizontal       2.0         6.0 a pair   M7, cut pitch 0.078
M7     spine and bank logic         0.544       5.4 a pair   M2 rails by via stacks
M7     over the tiles               0.544       2.7 a pair   tile M6, cut pitch 0.078
M6, M5 over each SRAM               0.288/0.216 4.32/2.16    SRAM M4 pins
M1, M2 rails of the top's rows      0.018       0.54         each other
====== ============================ =========== ============ ========================

M8 and M9 are at their widest straps (2 um) and their least spacing for
wide metal (1 um). The bump feed points for sign-off lie on the M9 straps
under each 20 um pad, 486 for VDD and 459 for VSS, and stand in
``signoff/atlas_binner.bumps.toml``.

2 Power estimate
================

The drop is solved by the layout tool's analysis at the slow corner
(0.63 V) with the bump points as sources and M8 and M9 at the extraction
rules' resistance. Table 2 gives the power that it draws.

====================== ========== ============================================
Part                   Power (mW) Estimated from
====================== ========== ============================================
top cells (24,061)     57.4       propagated activity, inputs at 0.5
eight tiles            547.7      68.5 mW each, the tile's placed netlist alike
eight SRAMs            34.0       6 mW per 256x128, 2.5 mW per 256x32
total                  639.1      7.2 W/mm2 over the die, 9.3 W/mm2 in a tile
====================== ========== ============================================

3 Runs
======

Table 3 gives the worst drop of each rail for the grids tried.

================================= ========= ========= =========================
Grid                              VDD (mV)  VSS (mV)  Worst place
================================= ========= ========= =========================
M7 10.8 spine, M9 10 (6 on banks) 35.7      38.1      spine rails by the maps
M7 5.4 spine, M9 6, M7 5.4 tiles  11.9      17.1      tiles 0 and 7
M7 5.4 spine, M9 6, M7 2.7 tiles  10.9      15.5      tiles 0 and 7
M7 8.1 spine, M9 6, M7 2.7 tiles  21.0      18.1      spine rails
M7 10.8 spine, M9 6, M7 2.7 tiles 24.7      28.8      spine rails
================================= ========= ========= =========================

The first grid had one M7 pair across the 17.6 um spine. Each rail then
reached M7 through one via stack, up to 9.5 um from its far end, and the
spine's cells dropped 28 to 36 mV. Pairs at 5.4 um cut this to the level of
the tiles. The first two rows come from the flow before its first commit, the
others from commit dca4266 and later, so their placements differ slightly.

4 Result
========

At the committed grid the worst drop is 10.86 mV on VDD (1.72%) and
15.49 mV on VSS (2.46%), against the top's 2.0%. Table 4 gives the drop at
each tile's supply terminal, as the analysis reports one voltage per
instance.

====== ========= =========
Tile   VDD (mV)  VSS (mV)
====== ========= =========
0      9.64      14.32
1      9.38      8.43
2      7.97      9.14
3      8.42      8.13
4      8.34      8.37
5      7.87      8.93
6      9.03      9.03
7      10.86     15.49
====== ========= =========

VSS fails at tiles 0 and 7. On the north and south bump rows the
checkerboard gives VSS two bumps (x = 75 and 175 um) against three for VDD,
so the west ends of the edge tiles are far from a VSS bump. At this grid
the budget holds up to about 520 mW of peak power.

5 Open
======

The power is an estimate. Propagated activity at 0.5 on every input counts
about one transition per cell and cycle in the tiles' arithmetic, so the
figure is likely high. Sign-off computes it from the workload at the
typical corner. The drop inside a tile at each position, and the tile's own
share, are not included here.

6 The One-Node Tile Load of Sign-Off
====================================

Sign-off's drop solver draws each tile instance's whole current at one node
in the tile's middle (x = 95.391 um), on its six M6 pins of each rail. With
the grid of sections 1 to 5 (M7 pairs 0.544 um apart at 2.7 um), make
signoff run 3 read 2.165% on VDD at ``g_tile[7]`` and 2.132% on VSS at
``g_tile[6]``, against the top's 2.0% share. The solver's branch currents
put 2.6 to 3.7 mV of the 15.2 mV on the 0.75 um of M6 pin between the node
and the nearest V6 array. Most of the rest is spreading from that point,
through M7 into M8 and M9, to bumps about 30 um away.

The tile's pins and the bump feed points stay as they are, and M8 and M9
are already at their widest straps and least spacing, so the changes are
made in M7 over the tiles. Each was judged with OpenROAD's drop analysis
on run 3's routed top, with the tile grid replaced, the sign-off command's
layer resistances, the bump points of ``signoff/atlas_binner.bumps.toml``
as sources, run 3's instance power and each tile's 21.41 mW at its
instance, as the solver draws it. On the unchanged grid it reads 15.2 and
14.9 mV, as sign-off does. Table 6 gives the worst drop of each rail.

.. table:: Table 6. Worst one-node drop for each M7 layout over the tiles

   ============================================================ ================ ================
   M7 over the tiles                                            VDD              VSS
   ============================================================ ================ ================
   0.544 um straps 0.544 um apart, pairs at 2.7 um (run 3)      15.2 mV, 2.17%   14.9 mV, 2.14%
   VDD strap centred on the node, VSS 1.09 um away              12.5 mV, 1.78%   14.4 mV, 2.06%
   0.288 um straps 0.096 um apart, pairs at 1.408 um            14.5 mV, 2.07%   14.1 mV, 2.01%
   0.416 um straps 0.096 um apart, pairs at 2.048 um            13.7 mV, 1.95%   12.6 mV, 1.81%
   0.544 um straps 0.096 um apart, pairs at 2.688 um (1)        13.2 mV, 1.88%   13.3 mV, 1.89%
   (1) with pairs at 1.344 um over 16 um round the middle       12.5 mV, 1.79%   12.4 mV, 1.77%
   (1) with pairs at 1.344 um over 32 um round the middle       12.4 mV, 1.77%   12.2 mV, 1.74%
   0.544 um straps 0.096 um apart, pairs at 2.048 um            12.4 mV, 1.78%   12.9 mV, 1.85%
   (1) with pairs at 1.344 um over the whole tile               11.6 mV, 1.66%   11.9 mV, 1.70%
   (1) with pairs at 1.344 um over the west 165 um (chosen)     11.6 mV, 1.65%   11.9 mV, 1.70%
   ============================================================ ================ ================

Three changes count. First, the straps of a pair stand 0.096 um apart with a
pair straddling the middle, so both rails land within 0.06 um of the node
and the pin's own drop goes. Narrower straps that do the same lose more in
M7 than they gain on the pin, since the current climbs up to 3 um of M7 to
reach an M8 strap of its rail. Second, denser pairs near the node give it
more ways up to M8. Third, pairs at 1.344 um over the whole west part of the
tile, where the top routes almost no signal, read the same as over the
whole tile. Run 3 routed 210 of the top's 14,064 M7 segments over the tile
column, 201 of them over its east 24 um, where the tile's pins are, so the
east end keeps pairs at 2.688 um. One M7 track stays free between the
dense pairs. The layout at commit 74c0488, routed by the flow, reads the
same 11.6 and 11.9 mV in the replica.

7 Sign-Off's Figure
===================

The sign-off command's own drop check ran on the top built at commit
9a9bfc2, with the grid of section 6 and the hold fixes of Hold Buffers of
the Top, as ``signoff run signoff/atlas_binner.toml --only
power,ir,slack,clocks,electrical``. Every group passed::

    PASS  ir           2 of 2 items passed, 701 s
    drop/VDD: 1.6217 % (at most 2), 11.4 mV at g_tile[7].u_tile (95.391, 19.626)
    drop/VSS: 1.681 % (at most 2), 11.8 mV at g_tile[6].u_tile (95.391, 63.402)
    figures: power_mw=246.09 period_ns=0.88889 setup_slack_ns=0.046213 hold_slack_ns=0.012451

Both rails are within the 1.9% aimed at, with 0.32 points of the top's
share left, and the 'tool:' row of ``signoff/pending`` is removed. With the
tile's own 0.173% the sum is 1.85% at peak power, against the 2.4% that
makes 3% at 1.25 times.
