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
