==================================================
Shadow Atlas Binner Release 1.4 Speed Grade Plan
==================================================

Release 1.4 is a faster grade of the block: both levels laid out again from
the RTL that holds release 1.3's change, closed at a 1.2 GHz core clock
(833.33 ps) and a 600 MHz AXI4-Lite clock (1,666.66 ps), still divided by
two from one source. The function, the outlines, the pins and their order,
sides and layers, and the bump array are release 1.3's, so either grade
drops into the same SoC floorplan. Release 1.3 stays the standard grade at
1.125 GHz. Every other target of the Shadow Atlas Binner Specification holds
as it stands: the port budgets in absolute time, the drop at 1.25 times peak
power at every tile instance and at the top, the SLVT share, the latency and
both intervals, full scan and clock gating. This plan gives what release
1.2's layouts miss at the new periods, the fix chosen for each class of path,
the power and drop that the grade draws, and the flow settings that change.
Figures are sign-off's unless a script is named.

1 Targets and Goals
===================

Table 1 gives the grade's targets beside release 1.3's figures from make
signoff run 8. Each level's sign-off configuration
(``signoff/shadow_tile_1200.toml`` and ``signoff/atlas_binner_1200.toml``)
includes its locked limits and carries the goals that sign-off measures.

.. table:: Table 1. Targets of the grade

   ============================== ================= ================= =========================
   Figure                         Release 1.3       Grade             Held by
   ============================== ================= ================= =========================
   core and AXI4-Lite period      888.89, 1777.78   833.33, 1666.66   locked limits
                                  ps                ps
   setup at SS, both modes        +24.3, +31.7 ps   +10 ps or more    ``setup_slack_ns``
   hold at SS and FF, both modes  +10.9, +12.7 ps   +7 ps or more     ``hold_slack_ns``
   flat setup SS, hold FF         +24.4, +10.9 ps   +10, +7 ps        ``make flat-timing``
   tile power, peak workload      20.87 mW          23.2 mW or less   ``power_mw``
   block power, peak workload     241.40 mW         268 mW or less    ``power_mw``
   cell area, tile                4,655.89 um2      4,888.7 um2       ``cell_area_um2``
   cell area, top                 4,536.93 um2      4,763.8 um2       ``cell_area_um2``
   hold buffers, tile and top     636, 1,723        1,000 and 1,900   ``make hold-buffers-*``
   SLVT share, tile and top       6.9%, 2.0%        32% or less       ``make vt-share-*``
   drop, top's own share          1.64%             2.0% or less      sign-off's ``ir``
   drop, tile's own share         0.17%             0.4% or less      sign-off's ``ir``
   drop, worst tile instance,     0.90%             3% or less        ``make instance-ir``
   1.25 x peak
   ============================== ================= ================= =========================

The power goals are release 1.3's figures scaled by 1.2/1.125 with about 4%
for faster cells. The area goals are 5% over release 1.2's. The hold-buffer
bounds are those that release 1.2's recovery set (Shadow Atlas Binner
Release 1.2 Recovery Plan, section 1).

2 Release 1.2 at the Grade's Periods
====================================

2.1 Slack
---------

Release 1.2's routed tile and top (make signoff run 7) were timed at the
grade's periods with sign-off's SPEF, one corner a session, with the tile's
port budgets at 35% of the period (291.7 ps). The top's port budgets stay
in absolute time, so the primitive input keeps 433 ps inside the block, the
chunk output 478 ps and AXI4-Lite 776 ps. ``scripts/path_classes.tcl``
sorted every failing endpoint by unit and path class. Table 2 gives the
result.

.. table:: Table 2. Release 1.2 at 833.33 ps, functional mode

   ========== ========= =========== ============= ========= ===========
   Level      Setup WNS Setup TNS   Failing       Hold SS   Hold FF
   ========== ========= =========== ============= ========= ===========
   tile       -32.2 ps  -7,203 ps   539 of 10,786 +18.6 ps  +10.4 ps
   top        -23.2 ps  -336 ps     54 of 15,703  +32.9 ps  +12.7 ps
   ========== ========= =========== ============= ========= ===========

Hold is exactly as at 888.89 ps, and scan shift keeps over 5 ns of setup.
Table 3 gives the tile's failing classes.

.. table:: Table 3. Tile classes at 833.33 ps, SS

   ================================================ ======= ======== =========
   Class                                            Failing Worst    TNS
   ================================================ ======= ======== =========
   vertex bus fan-out, dispatch to face unit        14      -32.2 ps -351 ps
   face unit to walker                              20      -25.6 ps -457 ps
   face unit multiply                               199     -24.7 ps -3,040 ps
   face unit shift and saturate                     54      -22.5 ps -825 ps
   light configuration fan-out                      27      -22.2 ps -355 ps
   front, extent and box                            155     -21.4 ps -1,507 ps
   face unit reciprocal                             33      -21.1 ps -402 ps
   front to dispatch                                27      -18.4 ps -177 ps
   clock gate enables                               8       -14.3 ps -78 ps
   face unit rectangle                              2       -9.0 ps  -11 ps
   tile ports                                       0       +67.8 ps 0
   ================================================ ======= ======== =========

Table 4 gives the top's.

.. table:: Table 4. Top classes at 833.33 ps, SS

   ================================================ ======= ======== =========
   Class                                            Failing Worst    TNS
   ================================================ ======= ======== =========
   primitive input port into ``u_input``            3       -23.2 ps -40 ps
   clock gate enables of the bank queues            4       -12.4 ps -32 ps
   bank read-append-write (fill-count forwarding)   21      -10.5 ps -153 ps
   tile to tile, scan links                         4       -10.4 ps -25 ps
   scan output port                                 1       -9.2 ps  -9 ps
   vertex broadcast into the tiles                  5       -8.8 ps  -25 ps
   SRAM read                                        2       -7.5 ps  -12 ps
   bank queue                                       1       -6.0 ps  -6 ps
   tile outputs (credit, read data, hits)           11      -4.6 ps  -29 ps
   chunk output register                            2       -4.3 ps  -5 ps
   eight-way merge compare                          0       +0.0 ps  0
   chunk pool                                       0       +4.3 ps  0
   chunk, AXI4-Lite ports                           0       +31.1 ps 0
   ================================================ ======= ======== =========

2.2 What the Paths Show
-----------------------

Every class misses by less than 33 ps, 4% of the period. Wires are 0.2% to
13% of each failing path's delay, so the paths are cell-bound and no class
calls for new placement. Release 1.2's threshold recovery left the tile
72.5% RVT, 20.5% LVT and 6.9% SLVT and the top 90.6%, 7.4% and 2.0%, because
it gave every picosecond above its margin back to leakage. On every failing
tile path the capture clock arrives earlier than the launch clock, by 17 ps
at the median with reconvergence credit, which the tree's 25 ps skew bound
allows. With zero skew 425 of the tile's 539 endpoints would pass.

The multiply, reciprocal and shift stages of the face units hold 12 to 18
cells a stage with RVT cells on the worst paths. The vertex bus fan-out
from ``u_dispatch`` is 14 to 16 cells deep with a tenth to a fifth of its
delay in buffers. The top's input path from ``prim_valid`` holds 7 cells
with 30% of its delay in buffers, and the fill-count forwarding 13 cells
with 46%. The tile-to-tile scan links time a tile's ``scan_out`` view arc
(about 630 ps) and the wire four tiles down in functional mode, since the
view times that pin at ``clk``.

3 Fixes
=======

3.1 Choice by Class
-------------------

Table 5 gives the fix of each class and its reason. No class needs a new
region, a new tree or RTL retiming.

.. table:: Table 5. Fix of each class

   ================================ ======================================= =========================================
   Class                            Fix                                     Reason
   ================================ ======================================= =========================================
   face units, front, dispatch,     repair at the new period, then          misses of 9 to 33 ps on cell-bound paths
   walker, light configuration      threshold recovery to a 16 ps margin    that RVT cells slow; LVT and SLVT give
                                                                            15 to 25% a stage at SS
   clock gate enables               the same repair                         8 to 14 ps, shallow paths
   top input, forwarding, merge,    repair at the new period, recovery to   misses of 4 to 23 ps, buffer-heavy paths
   SRAM read, chunk output          a 20 ps margin                          that sizing shortens
   tile to tile, scan links         the same repair on the top's buffers    the link's wire and buffers are the top's
                                                                            and hold 150 to 170 ps of the path
   tile ports                       budgets at 35% of the period            every port keeps 67.8 ps or more
   ================================ ======================================= =========================================

The tree keeps its skew bound of 25 ps at both levels, and no useful skew
is used. The port budgets count from the mean register arrival, and a
tree skewed for the face units would move the port registers away from
it. The units' regions and the tile's pin order are release 1.2's.

The tile-to-tile scan links were also tried with each tile's chain
between two top flops beside it (trial T1). That met setup there but
took 433 hold buffers on the tile's ``scan_out`` pins at FF, and 2,594 at
the top in all against the bound of 1,900, so the links stay as in
release 1.2 and the repair shortens them.

3.2 Threshold Share
-------------------

Repair at the new period moves cells from RVT to LVT and SLVT on failing
paths. Release 1.2's share was 6.9% SLVT in the tile before recovery gave
slack back. With every failing endpoint of Table 3 moved to SLVT end to end
the tile would hold about 4,000 more SLVT cells, 20% of 31,000, which is
the upper bound of the estimate against the limit of 32%. Recovery then
takes back every cell that the margin allows.

3.3 Extraction and Margins
--------------------------

The flow's own extraction read the top's long M7 runs over the spine up to
26% lighter than sign-off and short nets up to 36% heavier, so release
1.2's top kept a 50 ps guard in its threshold recovery. The flow now
extracts with the same tool, rules and via resistances as sign-off and
reads the same SPEF (Extraction Correlation, sections 3 and 4). No guard
is left for extraction. Each level's routed stage keeps its goal plus the
timer gap that remains: 6 ps in the tile, where sign-off read setup up to
3.3 ps under the flow in release 1.2, and 10 ps at the top, where the
SRAMs' derated typical view read 6.4 ps worse.

4 Power and Drop
================

Table 6 gives release 1.3's power and drop, the same scaled to the grade
(by 1.2/1.125 for the clock and 4% for the faster cells), and the grade's
first layouts (section 6). Current is at the 0.70 V of sign-off's power
corner, and a rail's current is that of the block.

.. table:: Table 6. Power, current and drop

   ================================= ============= ============= =============
   Figure                            Release 1.3   Scaled        Trial T1
   ================================= ============= ============= =============
   tile power                        20.87 mW      23.15 mW      22.94 mW
   block power                       241.40 mW     267.8 mW      263 mW
   current a rail, block             345 mA        383 mA        376 mA
   current a bump, VDD (18)          19.2 mA       21.3 mA       20.9 mA
   current a bump, VSS (17)          20.3 mA       22.5 mA       22.1 mA
   current, one tile                 29.8 mA       33.1 mA       32.8 mA
   drop, top's own share, peak       1.64%         1.82%         measured in section 6
   drop, tile's own share, peak      0.17%         0.19%         measured in section 6
   drop, worst instance, 1.25 x      0.90%         1.00%         measured in section 6
   ================================= ============= ============= =============

Static drop scales with current, so the grade keeps its drop under every
share with the grid as it stands. The grid therefore stays release 1.3's.
The SRAM figures rest on typical-only abstract views and are estimates.

5 Flow Settings That Change
===========================

Table 7 gives the settings that the grade changes. Everything else is
release 1.2's.

.. table:: Table 7. Settings of the grade

   ========================================= ============== ============== ===================
   Setting                                   Release 1.2    Grade          File
   ========================================= ============== ============== ===================
   core period, AXI4-Lite period             888.89,        833.33,        ``constraints/*.func.sdc``
                                             1777.78 ps     2 x core
   tile port budgets                         311 ps         35% of period  ``shadow_tile.func.sdc``
   tile outline                              56% of the     release 1.3's  ``flow/shadow_tile/config.mk``
                                             netlist        die and core
   routed setup margin, tile                 26 ps          16 ps          ``flow/shadow_tile/config.mk``
   routed setup margin, top                  30 ps          20 ps          ``flow/atlas_binner/config.mk``
   threshold recovery margin, top            50 ps          20 ps          ``flow/atlas_binner/config.mk``
   routed extraction                         layout tool    OpenRCX        ``flow/common/open_extraction.tcl``
   flat timing setup margin                  20 ps          10 ps          ``scripts/checks.mk``
   hold-buffer bounds                        report         1,000, 1,900   ``scripts/checks.mk``
   ========================================= ============== ============== ===================

The tile's outline was set at RTL freeze from release 1.0's netlist at 56%
utilization, and the grade keeps that outline, 139 rows of 3,483 sites. Its
own netlist, synthesized for 833.33 ps, fills it to 56.93%, 0.93 points over
the target that fixed it (``make start-utilization-tile``).

6 Trials
========

Trial T1 built both levels from the RTL with the settings of Table 7 and
the earlier extraction. Table 8 gives sign-off's ``slack``, ``electrical``
and ``power`` checks on it.

.. table:: Table 8. Trial T1

   ========================= ============ ============
   Figure                    Tile         Top
   ========================= ============ ============
   setup at SS               +15.5 ps     +46.4 ps
   hold at FF                +11.8 ps     +12.4 ps
   power                     22.94 mW     79.8 mW own
   hold buffers              482          2,594
   design area (flow)        4,774 um2    --
   ========================= ============ ============

7 Order of Work
===============

1. The extraction correlation of both levels, and the top's guard from it.
2. Both levels at the new period with the settings of Table 7, judged at
   global route, then routed, with sign-off's slack, power and electrical
   checks on each trial.
3. The flat timing of both levels, the hold-buffer counts, the SLVT share,
   the drop of every tile instance at 1.25 times peak power and its maps.
4. The LEF abstracts of release 1.3 and of the grade compared.
5. ``make signoff`` on a clean clone, then ``signoff run --release`` on
   both levels, and the hand-off set.
