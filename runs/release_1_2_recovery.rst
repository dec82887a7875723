=====================
Release 1.2 Recovery
=====================

Release 1.2 lays out both levels again from the RTL that holds release
1.1's change, and recovers hold buffers, clock insertion, area and power
(Shadow Atlas Binner Release 1.2 Recovery Plan). This record gives the
baseline, each trial layout that decided something, failed ones too, and
what each showed. The trials were built with ``make gds-tile`` or ``make
gds-top`` on 3 to 8 threads, with their settings in the working copy on
top of the commits that ``runs/runs.csv`` names, and their power was read
by ``signoff run --only power`` on the trial database. Their figures come from the flow's
own stage timing on extracted wires unless sign-off is named.

1 Baseline
==========

``make signoff`` at commit 02f16fa, in a fresh clone with an empty HOME,
built both levels with release 1.0's flow from the RTL that holds release
1.1's change, and gave SIGNOFF PASS for the tile (27 checks) and for the
top (29 checks). Every own check passed. The tile is release 1.0's
exactly, since its RTL and flow did not change. Table 1 gives the figures.

.. table:: Table 1. Baseline, make signoff at 02f16fa

   ============================ ============ ============
   Figure                       Tile         Top
   ============================ ============ ============
   cells, synthesized           28,484       20,755
   cells, routed                32,459       32,631
   cell area                    4,749.27 um2 4,821.69 um2
   hold buffers                 2,004        5,123
   clock insertion, SS          281.8 ps     488.3 ps
   clock insertion, FF          158.3 ps     264.6 ps
   clock skew                   17.3 ps      82.4 ps
   setup slack, SS              +22.0 ps     +38.0 ps
   hold slack, FF               +7.4 ps      +8.8 ps
   power, peak workload         21.41 mW     245.89 mW
   clock network power          2.68 mW      3.75 mW
   gcell edges over capacity    13           279
   ============================ ============ ============

The top's area and hold buffers stand above release 1.0's (4,757.28 um2
and 3,853). Release 1.1's change moved the top's placement, and the count
of hold buffers moves by about 1,000 between layouts that differ in small
ways (Hold Buffers of the Top, section 4). The recovery plan reads its
causes on this layout.

2 Hold Buffers
==============

The plan found that each repair stage added hold buffers against the
clock arrivals of its own wire estimate, and that the top's repair after
global routing ran while axi_clk stood 86 ps early against clk. Hold is
now repaired once, after detailed routing, on extracted wires
(``flow/common/eco_round.tcl``), and the tile's chains are reordered by
clock leaf after the tree (``flow/common/scan_reorder.tcl``). Table 2 gives
the tile's trials.

.. table:: Table 2. Tile trials

   ===== ================================================ ====== ========= ======== ======= =========
   Trial Change                                           Hold   Insertion Setup SS Hold FF Power
                                                          bufs   SS (ps)   (ps)     (ps)    (mW)
   ===== ================================================ ====== ========= ======== ======= =========
   base  release 1.0's flow                               2,004  281.8     +22.0    +7.4    21.41
   A     hold on extracted wires, chains by leaf          1,350  --        +11.3    +11.0   --
   B     A, inputs 20 ps, LVT tree x4 to x24, gates sized 631    233.5     +30.9    +11.0   21.80
   C     B, gates up to ICGx8DC, tree x8 to x24           637    254.1     +25.6    +11.0   --
   D     B, tree x8 to x24                                614    227.7     +33.0    +11.0   22.07
   E1    D, tree x4 to x12f, earlier stages aim at 0      562    226.9     +16.2    +11.2   21.34
   E2    E1 in RVT, gates sized in RVT                    --     306.6     +16.1    +10.0   21.89
   E3    D, earlier stages aim at 0                       582    227.9     +15.1    +10.9   21.69
   G     E1, cells back to RVT where paths allow          --     --        +15.0    +11.2   21.25
   H     G in batches, setup held at 20 ps                --     --        +19.4    +11.2   21.17
   I     H with spares, setup held at 23 ps               491    --        +22.6    +11.2   21.25
   R     I with release 1.0's RVT tree, setup at 26 ps    1,323  --        +25.6    +11.9   21.39
   ===== ================================================ ====== ========= ======== ======= =========

Sign-off read trial I's setup at +19.6 ps against the flow's +22.6 ps,
since the power recovery brings many paths to the margin, so the routed
stage now holds 26 ps. The power figures of trials B to R come from
sign-off's power check on each trial.

Trial A left setup at +11.3 ps, since the hold buffers move their
neighbours after routing, so the routed stage now repairs setup in the
same rounds. Trial B's scan shift hold at FF read -0.8 ps, because the
tile's least input delay of 20 ps stood in the functional SDC alone, and
scan shift times the same inputs with the D pin's hold arc live. Both
SDCs and both port entries of ``signoff/shadow_tile.toml`` now carry it
(design review row 25), and hold in scan shift at FF read +11.0 ps.

The causes that stay at the tile are the inputs (213 buffers in the last
layout), shift paths between leaves (166) and capture on later leaves
(111), at 22 to 27 ps of mean slack at FF with their buffers, since the
smallest buffer adds 12 to 15 ps.

3 Clock Trees
=============

The LVT tree with the clock gates sized by their registers (ICGx1 to
ICGx5) took the tile's insertion at SS from 281.8 ps to 227 to 234 ps
(trials B, D, E1, E3). Sizing the large gates up to ICGx8DC (trial C) made
the tree put more stages ahead of the gates and read 254.1 ps, so it was
not kept. The same sizing in RVT (trial E2) read 306.6 ps, worse than
release 1.0's, and drew more.

Release 1.0's RVT tree with the new hold repair and power recovery (trial
R) drew 21.39 mW, more than the LVT tree's 21.25, since its wider skew
took 1,323 hold buffers against 491, so the tile keeps the LVT tree.

At the top, the LVT tree reached the tile clock pins at 182 ps at SS
against 191.1 ps in release 1.0, and the registers at 421.9 ps, but drew
0.37 mW more clock power (4.12 against 3.75 mW), since the top's
registers wait for the tiles' own insertion and a faster tree needs more
stages to wait. A longer distance between buffers (100 um) left the tile
pins at 183.6 ps. An RVT top with the same repairs read 427.9 ps and took
2,211 hold buffers against the LVT top's 2,108, so the top keeps the LVT
tree, at 413.0 ps in the last trial. The top's insertion is the tile pin's
arrival (about 182 ps over four stages and up to 206 um of wire from the
clock port) plus the tile's own (about 227 ps), and three attempts did not
bring it to 400 ps.

The top's routed stage first read the port paths against the reference
registers that the tree stage had chosen, and its power recovery slowed
the input clock gates' enable paths, which stage timing then read at
+5.2 ps. Both routed stages now read the constraints again before they
repair, as sign-off reads them, which also moved the top's input class of
hold buffers from 571 to 679. Sign-off read the top's SRAM read paths
6.4 ps worse than the flow, so the top's routed stage holds 30 ps.

4 Power
=======

Each setup repair swaps cells on near paths to LVT and SLVT, which draw
more than RVT at the same size, flops most of all (SDFHx1 1.50 uW in RVT,
2.05 in LVT and 2.15 in SLVT at the peak workload). With repairs aiming at
15 ps from the tree on (trial D), the tile's flops drew 8.88 mW against
8.43, and its LVT tree of large buffers 3.16 mW against 2.60, which made
22.07 mW. Table 3 gives the tile's power by group in three trials.

.. table:: Table 3. Tile power by group (mW)

   ============== ======= ======= =======
   Group          base    D       G
   ============== ======= ======= =======
   registers      8.425   8.877   8.706
   logic          8.442   8.640   8.461
   clock buffers  2.599   3.163   2.739
   repair buffers 1.192   0.939   0.904
   hold buffers   0.510   0.150   0.134
   port buffers   0.162   0.166   0.167
   clock gates    0.083   0.131   0.135
   total          21.412  22.067  21.246
   ============== ======= ======= =======

Table 3a gives the top's own cells by group, baseline and run 6, from
sign-off's instance power. The SRAMs' 25.8 mW and the tiles are left out.

.. table:: Table 3a. Top power by group (mW)

   ============== ======= =======
   Group          base    run 6
   ============== ======= =======
   clock buffers  3.296   3.719
   repair buffers 3.224   3.014
   registers      4.217   4.213
   hold buffers   0.605   0.342
   clock gates    0.206   0.233
   port buffers   0.178   0.208
   ============== ======= =======

Three changes brought the tile's power down. The earlier stages aim at no setup margin,
as in release 1.0. The tree is built from LVT buffers up to BUFx12f. The
routed stage gives the setup slack above its margin back: every cell in
LVT or SLVT whose paths all keep a guard over the margin goes to RVT of
the same footprint, with no new wires, largest slack first, and cells on
paths that fall under the margin go back (trials G and H). The flow's own
power recovery (``repair_timing -recover_power``) changed no cell on the
routed tile (trial F, 21.34 mW).

5 Spare Cells
=============

``flow/common/spare_cells.tcl`` places the groups of the plan (section 4)
after the chains are stitched and before the tree: 21 groups in a 7 by 3
grid over the tile (294 cells with their tie cells) and 15 at the top,
eight along the spine and seven round the response registers of
``axi_regs`` (210 cells). Each group hangs on its own TIELOx1, is fixed on free row
sites and is ``dont_touch``, so that no repair, sizing, buffering or scan
stitch touches it. Three scripts objected and were changed, not the
spares. The flow's own unclocked-register check, the top's tree balance
and its stage timing stopped at the spare flops' tied clock pins
(``STA-2200``), and the floorplan check and the chain trace counted the
spare flops as "21 on no chain". A flop whose clock a tie cell holds now
counts as a spare in each of them, and the flow check still fails on a
real flop with its clock removed. The tree builder's stop on a
``dont_touch`` flop (ODB-0370) did not occur.

``make spares-tile`` and ``make spares-top`` list every spare with its cell
and place and fail on a spare that lost its tie, its place or
``dont_touch``. The tile's starting utilization is 56.16% without the
spares and 56.57% with them (3,964.0 and 3,993.4 um2 of cells). ``make
spare-reach-top`` matched release 1.1's 34 gates to distinct spares within
30 um on a routed top with spares: 21 AND2x2, 12 NAND2 with an inverter
and one OR2x2, at 12.5 um at most and 7.4 um on average, with no layout
change. ``CHECK_BREAK=reach`` shrinks the reach to 1 um, and then all 34
find none and the target fails.

6 Routing
=========

Global routing leaves every edge with free tracks and stops once that
holds, so a few edges stay over the router's adjusted capacity. ``make
overflow-tile`` and ``make overflow-top`` (``scripts/route_overflow.py``)
group them by place from the final congestion report, with the units of
their nets. On the LVT trial tile, 26 edges were over by 29 tracks, all
horizontal, in two places. One is the port side of the east region (x 167
to 178 um), where the 239-bit vertex bus and the configuration bus enter
through their port buffers and fan out to ``tile_front``. The other is the
seam between the second and third face unit regions (x 83 to 85 um), where
face unit 2's product wires cross. Both were the places of release 1.0's
13 edges (Shadow Tile Global Routing Overflow, section 3). Detailed
routing ended with no violation in every trial.

Sign-off's final layouts of make signoff run 6 left 26 edges of the tile
over by 29 tracks, in the same two places, and 10 of the top over by 10
tracks, against 210 in release 1.0, along the spine beside the hit merge
(x 190 to 201 um).

7 Sign-off
==========

Make signoff run 6 at commit ``3310041`` (``runs/make_signoff.rst``,
section 7) gave SIGNOFF OPEN for both levels, open only on the power
goals of ``signoff/pending``. Table 4 gives release 1.2's figures beside
the baseline's.

.. table:: Table 4. Baseline and release 1.2 (run 6)

   ============================ ============ ============ ============ ============
   Figure                       Tile, base   Tile, 1.2    Top, base    Top, 1.2
   ============================ ============ ============ ============ ============
   hold buffers                 2,004        455          5,123        2,108
   clock insertion, SS          281.8 ps     205.7 ps     488.3 ps     386.5 ps
   clock insertion, FF          158.3 ps     124.1 ps     264.6 ps     245.0 ps
   clock skew                   17.3 ps      19.1 ps      82.4 ps      70.8 ps
   clock network power          2.68 mW      2.92 mW      3.75 mW      4.24 mW
   power, peak workload         21.41 mW     21.26 mW     245.89 mW    244.66 mW
   cell area                    4,749.27 um2 4,643.66 um2 4,821.69 um2 4,581.11 um2
   cells, routed                32,459       31,220       32,631       29,597
   setup slack, SS              +22.0 ps     +22.7 ps     +38.0 ps     +26.6 ps
   hold slack, FF               +7.4 ps      +10.1 ps     +8.8 ps      +12.7 ps
   static drop                  0.173%       0.155%       1.68%        1.67%
   gcell edges over capacity    13           26           279          10
   ============================ ============ ============ ============ ============

The top's insertion is that of its clk registers. axi_clk's registers,
which the top's chain holds at clk's mean, read 402.7 ps, which sign-off
gives as the top's ``clock_latency_ns``. Table 5 gives the hold buffers of
run 6 by the cause of their worst path at FF (``make hold-causes-tile
hold-causes-top``).

.. table:: Table 5. Hold buffers of run 6 by cause

   ============================================ ===== =====
   Path                                         Tile  Top
   ============================================ ===== =====
   clk against axi_clk                          0     323
   from an input port                           158   852
   from a tile pin                              0     42
   into an SRAM pin                             0     6
   scan shift, capture on a later leaf          109   409
   scan shift, other                            65    106
   register, capture on a later leaf            123   367
   register, other                              0     3
   total                                        455   2,108
   ============================================ ===== =====

The top's inputs arrive at the mean register arrival with no least
delay, so each capture register behind a clock gate takes buffers, and
the buffered paths keep 32 ps on average at FF, since each repair round
repairs both corners and the smallest buffer adds 12 to 15 ps. The top
misses its target of 1,900 by 208.

What stays open after three attempts each, with its best figure:

* Tile power, 21.26 mW against 21.0 (trials D, E1 and H, and R with
  release 1.0's tree), and with it the block's 244.66 mW against 243. The
  saved hold and repair buffers (0.6 mW) are spent again in the LVT tree
  and the flops' clock pins.
* The top's hold buffers, 2,108 against 1,900.
* Clock skew, 19.1 and 70.8 ps against 17.3 and 57.1 ps.
* Flat setup inside the tiles, +18.7 ps against the release's 20 ps,
  where the tile alone reads +22.7 ps. The gap was not traced.

Not run: ``signoff run --release`` on either level, since it passes only
with nothing open. The trials' power figures rest on sign-off's power
check of each trial database, and the SRAMs' figures on their
typical-only views.

8 Second Recovery
=================

Run 6 left the power goals and the flat setup margin open. The trials of
this section were built with ``make gds-tile`` and ``make gds-top`` on 5
to 8 threads, with their settings on top of commit 1ea2c9e, and judged by
``signoff run --only power,timing`` on each trial, whose figures below are
sign-off's.

8.1 Flat setup
--------------

The 4 ps between flat timing (+18.7 ps) and the tile's own sign-off
(+22.7 ps) do not come from the hierarchy. The router's timer, with the
tile alone on sign-off's own SS parasitics, reads the same path at
+18.7 ps. That timer lets inputs of a gate that carry one signal switch
together, and sign-off times them one at a time. On the worst path, an
OA331x1 in ``g_face_unit[0]`` with two joined inputs reads 48.9 ps against
sign-off's 44.4 ps, from the same slew and load:

::

    OA331x1_ASAP7_75t_L  A1 v -> Y v  table 44.4 ps
    Inputs that switch together: delay 4.4642, slew 2.7193

With joined inputs read one at a time, the tile alone reads +22.77 ps and
run 6's flat timing +22.8 ps. ``make flat-timing`` now holds its margins
on that reading and reports the joined reading beside it.

8.2 Tile power
--------------

Table 6 gives the tile's trials. The largest saving sat in the clock
tree's root buffers. The tree builder puts its root buffer at the head of
every clock net, that behind each clock gate too, and run 6's 49 BUFx24
roots drew 0.64 mW, mostly in their own input load, which the gates drive.
Swapped in place on run 6's routed tile, BUFx16f roots read 0.11 mW less
and BUFx12f roots 0.16 mW less. The threshold recovery now goes on in
smaller batches, down to 3 ps over the margin, and takes the SLVT cells
that stay to LVT, whose delay differs less. On run 6's tile alone that
gave back 0.14 mW, with sign-off's setup still at +23.1 ps.

.. table:: Table 6. Tile trials of the second recovery (sign-off)

   ===== ========================================= ====== ======== ======= =======
   Trial Change                                    Hold   Setup SS Hold FF Power
                                                   bufs   (ps)     (ps)    (mW)
   ===== ========================================= ====== ======== ======= =======
   run 6 release 1.2, run 6                        455    +22.7    +10.1   21.26
   S1    roots BUFx8, finer recovery, SLVT to LVT  972    +25.7    +11.5   21.11
   S2    roots BUFx12f, otherwise as S1            636    +24.3    +10.9   20.87
   S3    S2 with the skew bound at 15 ps           703    +23.2    +10.3   21.18
   ===== ========================================= ====== ======== ======= =======

BUFx8 roots spread the arrivals behind the gates (hold at 36.9 ps under
zero before repair) and took twice the hold buffers. S2 was kept: 20.87 mW,
clock power 2.67 mW (2.92 in run 6), insertion 200.7 ps at SS and skew
19.5 ps. A tighter skew bound (S3) drew more and was not kept, so the
tile's skew stays over release 1.0's 17.3 ps.

8.3 Top
-------

The top took the same root buffer. With recovery down to its 30 ps
margin (S4), sign-off read an input path into ``u_input`` at +5.9 ps,
which the flow read at +25.1 ps. Its cells had gone to RVT (OR4x1, 59.9 ps
against 34.7 ps in SLVT in run 6). Sign-off's extraction gives the path's
long M7 wires over the SRAM column more capacitance than the flow's
(12.43 against 9.34 fF on ``u_input._1270_``, 13.33 against 9.90 fF on
``net2959``). Over the top's nets as a whole the flow reads 5% more
capacitance, and 17 nets read 15% or more less, all of them vertical M7
runs between x 202 and 235 um. The top's recovery therefore keeps 50 ps
(S6).

.. table:: Table 7. Top trials of the second recovery (sign-off)

   ===== ========================================= ====== ======== ======= ========= =======
   Trial Change                                    Hold   Setup SS Hold FF Top's own Skew
                                                   bufs   (ps)     (ps)    (mW)      (ps)
   ===== ========================================= ====== ======== ======= ========= =======
   run 6 release 1.2, run 6                        2,108  +26.6    +12.7   74.58     70.8
   S4    S2's tile, roots BUFx12f, recovery to 30  1,723  +5.9     +13.0   74.45     56.6
   S5    S4, input capture clocks two levels up    1,482  +20.5    +12.6   74.43     103.0
   S6    S4, recovery kept at 50 ps                1,723  +33.3    +12.7   74.47     56.6
   ===== ========================================= ====== ======== ======= ========= =======

S5 failed sign-off's port skew (61.4 ps against 44.4 ps, 239 of 706 port
registers over), so the input capture clocks stay one level up. Recovery
in the coarse batches of run 6 left S4's path as it was. With S6's top and
S2's tile, the block draws 74.47 + 8 x 20.87 = 241.4 mW, and flat timing
reads setup +24.4 ps (joined +23.4 ps) and hold +10.9 ps.

8.4 Run 7
---------

Make signoff run 7 at commit ``84bedf7`` (``runs/make_signoff.rst``,
section 8) built S2's tile and S6's top again from the RTL with the same
figures and gave SIGNOFF PASS at both levels. Table 8 sets it beside run 6.

.. table:: Table 8. Release 1.2, run 6 and run 7

   ============================ ============ ============ ============ ============
   Figure                       Tile, run 6  Tile, run 7  Top, run 6   Top, run 7
   ============================ ============ ============ ============ ============
   hold buffers                 455          636          2,108        1,723
   clock insertion, SS          205.7 ps     200.7 ps     386.5 ps     360.3 ps
   clock insertion, FF          124.1 ps     120.3 ps     245.0 ps     223.4 ps
   clock skew                   19.1 ps      19.5 ps      70.8 ps      56.6 ps
   clock network power          2.92 mW      2.67 mW      4.24 mW      4.27 mW
   power, peak workload         21.26 mW     20.87 mW     244.66 mW    241.40 mW
   cell area                    4,643.66 um2 4,655.89 um2 4,581.11 um2 4,536.93 um2
   cells, routed                31,220       31,212       29,597       29,215
   setup slack, SS              +22.7 ps     +24.3 ps     +26.6 ps     +33.3 ps
   hold slack, FF               +10.1 ps     +10.9 ps     +12.7 ps     +12.7 ps
   static drop                  0.155%       0.144%       1.67%        1.64%
   gcell edges over capacity    26           25           10           50
   ============================ ============ ============ ============ ============

Insertion is sign-off's clock arrival of clk at each corner. Table 9
gives run 7's hold buffers by the cause of their worst path at FF.

.. table:: Table 9. Hold buffers of run 7 by cause

   ============================================ ===== =====
   Path                                         Tile  Top
   ============================================ ===== =====
   clk against axi_clk                          0     203
   from an input port                           361   876
   from a tile pin                              0     1
   scan shift, capture on a later leaf          107   356
   scan shift, other                            56    100
   register, capture on a later leaf            112   187
   total                                        636   1,723
   ============================================ ===== =====

The tile's BUFx12f roots behind its clock gates reach the registers a few
ps apart from the free branches, which the repairs meet with 181 more hold
buffers than in run 6, mostly on input paths, at 0.04 mW in all. The top's
50 edges over capacity, against run 6's 10, lie between x 190 and 211 um
and y 197 and 202 um, where the spine's repair and port buffers meet
``u_input`` and the first hit merge lane. Detailed routing ended clean.
The tile's skew stays over release 1.0's 17.3 ps after the LVT tree of
run 6, this tree and a tighter bound (S3).
