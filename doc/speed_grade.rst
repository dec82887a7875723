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
   flat setup and hold, both      +24.4, +10.9 ps   +10, +7 ps        ``make flat-timing``
   modes, SS and FF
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
   first list write               20 cycles         22 or fewer       ``bench_first_write_cycles``
   bin interval x100              198               200 or less       ``bench_bin_interval_x100``
   tile interval x100             100               100 or less       ``bench_tile_interval_x100``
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
it gave every picosecond above its margin back to leakage. These are the
shares after recovery. On every failing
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
   SRAM read, chunk output          a 30 ps margin                          that sizing shortens
   vertex broadcast, tile outputs   the tiles' registers balanced against   the tile's budgets count from its mean
                                    the top's (section 3.2)                 arrival, the top's from its own
   tile to tile, scan links         the same repair on the top's buffers    the link's wire and buffers are the top's
                                                                            and hold 150 to 170 ps of the path
   tile ports                       budgets at 35% of the period            every port keeps 67.8 ps or more
   ================================ ======================================= =========================================

The tree keeps its skew bound of 25 ps at both levels, and no useful skew
is used. The port budgets count from the mean register arrival, and a
tree skewed for the face units would move the port registers away from
it. The units' regions and the tile's pin order are release 1.2's.

3.2 Tile Clocks and Outputs
---------------------------

The tile's port budgets count from the tile's mean register arrival and the
top's from the top's, so the two means must meet. The tree builder places a
tile's clock pin by the latest register of the tile's view. In trial T2
that left the tiles' registers before the top's, the tiles' hit outputs
took 549 hold buffers at the top's merge queues at FF, and flat timing,
whose mean arrival the tiles' 42,688 registers decide, read hold at FF at
+4.0 ps. The tile's repair had also sped its hit outputs, whose least
output delay was 0, from 204 to 182 ps of clock to output at FF.

Two fixes follow. The tile's functional outputs change no earlier than
30 ps after its mean arrival (``constraints/shadow_tile.func.sdc``), which
the tile's own hold repair holds. The tile views step writes the tile's
mean register arrival beside its slow view, and the top's tree stage feeds
each tile's clock pin through BUFx12f buffers until that mean meets the
top's within half a buffer (``flow/atlas_binner/clock_balance.tcl``). Two
buffers a tile were needed in trial T5.

3.3 Threshold Share
-------------------

Repair at the new period moves cells from RVT to LVT and SLVT on failing
paths, and recovery then takes back every cell that the margin allows. The
placed tile of trial T1 held 21.0% SLVT (6,579 of 31,269 cells), and its
routed tile 10.4%, both under the limit of 32%.

3.4 Extraction and Margins
--------------------------

The flow's own extraction read the top's long M7 runs over the spine up to
26% lighter than sign-off and short nets up to 36% heavier, so release
1.2's top kept a 50 ps guard in its threshold recovery. The flow now
extracts with the same tool, rules and via resistances as sign-off and
reads the same SPEF (Extraction Correlation, sections 3 and 4). No guard
is left for extraction. The tile's routed stage keeps the goal plus 6 ps,
since sign-off read setup up to 3.3 ps under the flow in release 1.2. The
top's keeps 30 ps: flat timing counts the top's port budgets from the mean
over every register of the block and read its port paths 11.5 ps worse
than the top's own sign-off with 20 ps kept (trial T5), and sign-off reads
the SRAMs' derated typical view 6.4 ps worse than the flow.

The top reads the tile view's minimum clock period at +4.9 ps, where the
tile's own sign-off reads +15.5 ps. That is the figure of a cell's joined
inputs switching together, which the view takes and sign-off's timer does
not. No goal reads it.

4 Power and Drop
================

Table 6 gives release 1.3's power and drop, the same scaled to the grade
(by 1.2/1.125 for the clock and 4% for the faster cells), and the grade's
trials (section 6). Current is at the 0.70 V of sign-off's power corner,
and a rail's current is that of the block. The block's power in the trials
is the top's own, SRAMs included, and eight times the tile's.

.. table:: Table 6. Power, current and drop

   ================================= ============= ============= =============
   Figure                            Release 1.3   Scaled        Trials
   ================================= ============= ============= =============
   tile power                        20.87 mW      23.15 mW      22.98 mW, T4
   top's own power, SRAMs included   74.47 mW      79.4 mW       79.65 mW, T5
   block power                       241.40 mW     267.8 mW      263.5 mW
   current a rail, block             345 mA        383 mA        376 mA
   current a bump, VDD (18)          19.2 mA       21.3 mA       20.9 mA
   current a bump, VSS (17)          20.3 mA       22.5 mA       22.1 mA
   current, one tile                 29.8 mA       33.1 mA       32.8 mA
   drop, tile's own share, peak      0.17%         0.19%         0.15%, T4
   drop, top's own share, peak       1.64%         1.82%         closing run
   ================================= ============= ============= =============

Static drop scales with current, so the grade's top should read about
1.8% of its 2.0% share at peak and the tile 0.2% of its 0.4%, with the grid
as it stands. The grid therefore stays release 1.3's, and the closing run
measures both. Two models give the drop at a tile. Sign-off's ``ir`` at the
top draws each tile's whole current at one node in the tile's middle and
reads the top's share at its worst node. ``make instance-ir`` draws the
tile's current where the top's straps feed the tile's pins, adds the tile's
own map at 1.25 times peak power for each instance, and reads each
instance's sum. Its figure is therefore not the top's worst node plus the
tile's share, and the two are given side by side. Sign-off's ``ir`` on T5's
top counted the tiles by their views alone, which state no power, because
its ``levels`` check had no full run of the tile, and read 0.92%. The SRAM
figures rest on typical-only abstract views and are estimates.

5 Flow Settings That Change
===========================

Table 7 gives the settings that the grade changes. Everything else is
release 1.2's.

.. table:: Table 7. Settings of the grade

   ========================================= ============== ============== ===================================
   Setting                                   Release 1.2    Grade          File
   ========================================= ============== ============== ===================================
   core period, AXI4-Lite period             888.89,        833.3,         ``constraints/*.func.sdc``
                                             1777.78 ps     2 x core
   tile port budgets                         311 ps         35% of period  ``constraints/shadow_tile.func.sdc``
   tile outputs, least delay                 0              30 ps          ``constraints/shadow_tile.func.sdc``
   tile outline                              56% of the     release 1.3's  ``flow/shadow_tile/config.mk``
                                             netlist        die and core
   routed setup margin, tile                 26 ps          16 ps          ``flow/shadow_tile/config.mk``
   routed setup margin, top                  30 ps          30 ps          ``flow/atlas_binner/config.mk``
   threshold recovery margin, top            50 ps          30 ps          ``flow/atlas_binner/config.mk``
   tile clock pins                           tree builder   balanced by    ``flow/atlas_binner/clock_balance.tcl``
                                                            mean arrival
   routed extraction                         layout tool    OpenRCX        ``flow/common/open_extraction.tcl``
   synthesis effort                          medium         high           synthesis script (``tools/``)
   flat timing setup margin                  20 ps          10 ps          ``scripts/checks.mk``
   hold-buffer bounds                        report         1,000, 1,900   ``scripts/checks.mk``
   ========================================= ============== ============== ===================================

The tile's outline was set at RTL freeze from release 1.0's netlist at 56%
utilization, and the grade keeps it, 139 rows of 3,483 sites. The grade's
netlist, synthesized at medium effort, filled it to 56.93% at the trials'
833.33 ps and to 57.79% at 833.3 ps, over the 56% within 0.42 points that
``make start-utilization-tile`` holds, and the routed tile of the latter
drew 23.70 mW against the goal of 23.2 mW. Synthesis now runs at high
effort, which also builds at medium and keeps the better. It builds the
tile in 3,956.9 um2 (28,035 cells), 56.06% of the core, with the clock met
by the same estimate.

6 Trials
========

Every trial built both levels from the RTL in a clone of its own, and
sign-off's ``slack``, ``electrical`` and ``power`` checks judged it. Table
8 gives each trial's change and figures. T1's routed stages already
extracted with OpenRCX. T1 also carried an edit of the top's scan stitch
that put a top flop on each side of each tile's chain; its traced netlist
holds release 1.2's tile-to-tile links, so T1 says nothing of that edit,
and it was withdrawn.

.. table:: Table 8. Trials

   ===== =============================================== ========= ======== ======== ======== ========
   Trial Change                                          Level     Setup SS Hold FF  Power    Hold
                                                                   (ps)     (ps)     (mW)     buffers
   ===== =============================================== ========= ======== ======== ======== ========
   T1    settings of Table 7 but the tile clocks and     tile      +15.5    +11.8    22.94    487
         outputs, recovery guard 50 ps at the top        top       +46.4    +12.4    79.84    2,594
   T2    recovery guard 20 ps, stitch edit withdrawn     top       +15.8    +12.2    79.08    2,610
   T3    tile clock pins balanced by the view's latest   top       +19.0    +12.5    78.97    2,165
         register
   T4    tile outputs 30 ps of least delay               tile      +16.2    +11.7    22.98    495
                                                         top       --       --       --       1,766
   T5    tile clock pins balanced by the tiles' mean     top       +20.0    +12.3    79.65    1,770
   T6    top's routed margin 30 ps                       top       +30.1    +12.3    79.66    1,770
   ===== =============================================== ========= ======== ======== ======== ========

Flat timing (``make flat-timing``) read T3 at setup +3.7 ps and hold at FF
+11.9 ps, T5 at setup +8.5 ps and hold at FF +11.7 ps, and T6 at setup
+10.1 ps and hold at FF +11.7 ps. The trials ran at 833.33 ps. The sdc
check of sign-off failed that period against the locked 0.8333 ns, so the
closing run is at 833.3 ps (``runs/speed_grade_trials.rst``).

Make signoff run 9 at commit 1a417d5 built both levels with every setting
of Table 7 and gave SIGNOFF PASS at both levels (``runs/make_signoff.rst``,
section 10). Flat timing then read hold at FF in scan shift at +6.4 ps on
the AXI4-Lite output ports, under the 7 ps goal, and the top's pins had
moved against release 1.3's abstract. Trial T7 placed the pins from
release 1.3's list and held the top's outputs 10 ps more in scan shift.
Run 10 with them failed sign-off's port skew at the top, since the input
FIFO's capture registers, clocked one tree level early, led the mean by
52 ps, and trials T8 and T9 bounded that lead. Run 11 at commit 95a670a
then gave SIGNOFF PASS at both levels with every own check passing
(``runs/make_signoff.rst``, section 12, and
``runs/speed_grade_trials.rst``, sections 6 and 7). The worst flat
setup paths of both are the top's output ports (``scan_out[15]``,
``prim_ready``) and its input capture in ``u_input``, which the top's own
sign-off read at +20 ps or more in T5.

Release 1.5 lays the top out again after a mend in ``axi_regs``. It keeps
the data ports' nets from the global-route repair on and repairs the
routed top's hold to 8 ps, and make signoff run 14 at commit 12aa173 gave
SIGNOFF PASS at both levels with every own check passing
(``runs/speed_grade_trials.rst``, section 8).

7 Order of Work
===============

1. The extraction correlation of both levels, and the top's guard from it.
2. Both levels at the new period with the settings of Table 7, judged at
   global route, then routed, with sign-off's slack, power and electrical
   checks and flat timing on each trial.
3. The hold-buffer counts, the SLVT share, the drop of every tile instance
   at 1.25 times peak power and its maps.
4. The LEF abstracts of release 1.3 and of the grade compared.
5. ``make signoff`` on a clean clone, then ``signoff run --release`` on
   both levels, and the hand-off set.
