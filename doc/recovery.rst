=============================================
Shadow Atlas Binner Release 1.2 Recovery Plan
=============================================

Release 1.2 lays out both levels again from the RTL that holds release
1.1's change (Shadow Atlas Binner Specification, section 11), and recovers
the hold buffers, clock insertion, area and power that release 1.0 left.
It also designs spare cells into both levels, so that a later functional
change can be made in the metal layers. The RTL, the testbench, the
floorplan outlines and every specification target stay as they are. This
plan gives the causes found in release 1.0's layouts, the fix of each and
the order of work. The figures of sections 1 to 3 were read from the
layouts that ``make gds-top`` built at commit 02f16fa, in which the tile is
release 1.0's and the top carries release 1.1's change, unless a release is
named.

1 Targets
=========

Table 1 gives the recovery's targets beside release 1.0's figures from make
signoff run 4. Each level's sign-off configuration carries the figures that
sign-off measures as goals.

.. table:: Table 1. Recovery targets

   ================================= =============== =============== ================
   Figure                            Release 1.0     Target          Goal in
   ================================= =============== =============== ================
   hold buffers, one tile            2,004           1,000 or fewer  report
   hold buffers, top                 3,853           1,900 or fewer  report
   clock insertion, tile, SS         281.8 ps        250 ps or less  report
   clock insertion, top, SS          472.9 ps        400 ps or less  report
   clock skew, tile and top          17.3, 57.1 ps   no worse        report
   clock power, tile and top         2.68, 3.84 mW   lower           report
   tile power, peak workload         21.41 mW        21.0 mW         ``power_mw``
   block power, peak workload        246.09 mW       243 mW          ``power_mw``
   cell area, tile                   4,749.27 um2    below           ``cell_area_um2``
   cell area, top                    4,757.28 um2    below           ``cell_area_um2``
   setup slack, SS, each level       +22.0, +46.2 ps +20 ps or more  ``setup_slack_ns``
   hold slack, FF, each level        +7.4, +12.5 ps  +7 ps or more   ``hold_slack_ns``
   flat setup SS, hold FF            +22.0, +7.4 ps  +20, +7 ps      ``make flat-timing``
   gcell edges over capacity         13, 210         none, or traced report
   ================================= =============== =============== ================

Every target of the specification holds as in release 1.0: the drop at 1.25
times peak power at every tile instance and at the top, the top's own share
of it, the SLVT share, the outlines and the tile's starting utilization, the
latency and both intervals, coverage and mutants. Spare cells count in the
cell area.

2 Hold Buffers
==============

2.1 Where They Come From
------------------------

``scripts/hold_paths.tcl`` times the worst hold path through every hold
buffer at one corner on extracted wires, and ``scripts/hold_causes.py``
sorts the buffers by that path. Table 2 gives the classes at FF, with the
mean slack that the path keeps with its buffers.

.. table:: Table 2. Hold buffers by the path they sit on, FF

   ==================================== ====== ========== ====== ==========
   Path                                 Tile   Tile slack Top    Top slack
   ==================================== ====== ========== ====== ==========
   clk against axi_clk                  0      --         713    90.1 ps
   from an input port                   764    21.2 ps    1,025  25.6 ps
   into an SRAM pin                     0      --         917    66.0 ps
   from a tile pin                      0      --         230    96.6 ps
   scan shift, capture on a later leaf  1,078  22.6 ps    916    41.9 ps
   scan shift, other                    83     25.5 ps    68     29.0 ps
   register, capture on a later leaf    79     25.0 ps    1,148  60.6 ps
   register, other                      0      --         56     65.1 ps
   to an output port                    0      --         50     54.5 ps
   total                                2,004             5,123
   ==================================== ====== ========== ====== ==========

The top of commit 02f16fa holds 5,123 hold buffers against release 1.0's
3,853, with the same flow. The count moves by about 1,000 between layouts
that differ in small ways (Hold Buffers of the Top, section 4), and release
1.1's change moved the placement. The causes below are read on this layout.

The flow repairs hold to 10 ps, yet the buffered paths keep 21 to 97 ps at
FF and more at SS, so most of the delay that the buffers add is not needed
by the final layout. The flow repairs hold at three stages, each on the
wires of its stage. Table 3 gives what each repair added.

.. table:: Table 3. Hold buffers added by each repair

   ============================================== ====== ======
   Repair                                         Tile   Top
   ============================================== ====== ======
   after the tree, estimated wires                1,577  1,443
   after global routing, before the axi_clk chain --     3,184
   after global routing                           427    465
   after detailed routing, extracted wires        --     208
   ============================================== ====== ======

The top's repairs added 5,300 in all. Later setup repairs removed 177 of
them, which leaves the 5,123 of Table 2.

Three causes stand out.

* The top's repair after global routing runs before the axi_clk chain is
  set on global routes. At that point axi_clk's registers read 86 ps early
  against clk's at SS (508.9 against 594.8 ps), so every path between the
  two clocks, and many near them, took buffers. The chain then moved
  axi_clk by four steps, and the extraction after detailed routing moved
  it back by three, since global routes read the clk tree 70 ps slower than
  extraction does. None of those buffers goes away when the clocks meet
  again.
* Each repair adds buffers against the clock arrivals that its own wire
  estimate gives and never takes one out. Estimated and globally routed
  clock wires read 10% to 13% slower than extracted ones, so the skews that
  the early repairs saw were wider than the final ones.
* Scan chains are stitched by location after the first placement, before
  the tree, so that neighbouring flops often sit on leaves whose arrivals
  differ. The top reorders its chains by leaf after the tree (Hold Buffers
  of the Top, section 2), and the tile does not.

The input ports come from the budget. The tile's inputs arrive at the mean
register arrival with nothing to spare (``input_ns = [0.0, 0.311]``), and
most capture registers sit behind a clock gate whose branch arrives late,
so each input bit takes about 40 ps of buffers at FF. The same budget at the
top's own inputs gives its input class.

Hold inside a tile was said to read 4 to 6 ps worse in flat timing than in
the tile alone, which set the tile's repair margin of 10 ps. The flat run
of release 1.0 (Flat Timing of the Tiles Inside the Top, section 3) read
+7.4 ps at FF both flat and alone, because reconvergence pessimism removal
takes back the spread of the top's tree in front of the tile (30.7 ps of
credit flat against 16.0 alone). The gap in this design is 0.0 ps. The 10 ps
margin covered the difference between the flow's wire estimate and
sign-off's extraction, which a repair on extracted wires removes.

2.2 Fixes, in Order
-------------------

1. Hold is repaired once, on extracted wires, after detailed routing, as a
   scripted stage of each level (the top already has such a stage). The
   tree stage and global routing repair setup alone, and the flow's own
   repair at global routing no longer runs ahead of the top's clock
   balance. The hold buffers move their neighbours, so the stage repairs
   setup in the same rounds, ahead of hold. Each round repairs both
   corners and routes again every net whose pins changed or moved, and the
   rounds end when both slacks meet their margins, when a round improves
   neither, or after three. A miss that remains is listed in
   ``signoff/pending`` with its figure. An ECO route that stops at a pin
   without access (DRT-1231) on untouched nets gets those nets' wires
   destroyed and is run again.
2. The tile's chains are reordered by clock leaf after the tree with the
   top's script, which keeps each chain's flops, length and ends.
3. The hold margin is set from the gap between the stage's extraction and
   sign-off's, measured on the first layout of fix 1, with 7 ps to be left
   at sign-off.
4. The tile's functional inputs get a least input delay that the top
   guarantees. The figure is the data's arrival at each tile input pin
   less the tile's mean register clock arrival, at FF, in flat timing,
   over all eight instances. Release 1.0 gave at least 27.5 ps
   (``cfg_wdata``), 41 ps on the other configuration inputs and 51.2 ps on
   the primitive bus. The tile counts 20 ps, in both modes, in both SDCs
   and in both port entries of its sign-off configuration. ``scan_in``,
   which a tile's chain feeds from another tile, keeps 0. The tile's
   Liberty view keeps the tile's own hold need at each input pin, so the
   top's sign-off times the real path there, and flat timing of release
   1.2 measures the figure again. Should it fall under 20 ps, the tile is
   laid out again with the new figure. The top's hold buffers in front of
   tile pins are counted as their own class, inside the top's 1,900.
5. The shorter LVT tree of section 3 shortens the late-leaf skew that
   remains, since the 5% derates act on every stage that launch and
   capture do not share.

Each fix is judged on the layout's hold buffer count by class and on the
hold and setup slack at sign-off.

3 Clock Trees
=============

3.1 Tile
--------

The tile's tree runs from the clock pin on the east edge through a root
buffer and up to four balancing buffers to 65 clock gates (ICGx1), and then
through two buffer levels to the registers. 97% of the 5,336 registers sit
behind a clock gate, and one gate drives up to 710 registers. The insertion
is 281.8 ps at SS over six to eight stages, all in RVT. The plan:

* The tree's buffers and the clock gates are taken from LVT, whose delay at
  SS is about a fifth shorter. The registers stay RVT. The SLVT share is not
  touched, and the leakage that LVT adds to a few hundred cells is small
  against the tile's 21 mW.
* A clock gate that drives more than 64 registers is sized up (ICGx2 to
  ICGx5) before the tree, so that its branch needs one buffer level fewer.
* The skew bound of 25 ps stays, so that the port registers stay near the
  mean arrival, as sign-off asks (5% of the period or 30 ps on ASAP7).

As built, every clock net's root buffer, the one behind each clock gate
too, is a BUFx12f in place of a BUFx24, since the BUFx24's input load
made up most of what the gates drew (Release 1.2 Recovery, section 8).

3.2 Top
-------

The top's tree reaches the eight tile clock pins after four BUFx12f stages
and its own registers after nine to thirteen, because the tiles' own 282 ps
of insertion sets how early their pins must be reached. The top's insertion
is the tile pin's arrival plus the tile's insertion. The plan:

* LVT buffers in the top's tree as in the tile.
* Every ps of tile insertion saved comes off the top's insertion as
  well, and removes balancing buffers in front of the top's registers,
  which saves clock power.
* The tree's list holds BUFx12f, BUFx16f and BUFx24 in LVT, with BUFx24 at
  the root, so that the eight pins are reached in at most three stages. As
  built, the roots are BUFx12f, as in the tile.
  With the tile at 250 ps, the pins must be reached within 150 ps at SS for
  400 ps at the top, against 191.1 ps in release 1.0, so the top's target
  rests on the tile's insertion coming in under 250 ps.
* SRAM and input port capture clocking (``SRAM_CLOCK_LEAD``,
  ``INPUT_CLOCK_LEAD``) and the axi_clk chain stay. In release 1.0 the
  SRAMs' two levels gave 28.5 ps of lead at FF. An LVT level is shorter,
  so the lead is read in ps once the tree stands, and the levels are
  chosen again if it falls short of the SRAMs' 50 ps hold need.

Each level's clock power is recorded before and after (sign-off's
``clock_power_mw``), with the insertion and skew at SS and FF.

4 Spare Cells
=============

4.1 Mix
-------

Release 1.1's change gated 34 register inputs with signals that the layout
already had, and took 33 AND2 and one OR2 within 10 um of the response
registers. Most functional changes of this kind gate, invert or combine
existing signals, so the spares are mostly two-input gates with inverters
and a few flops for a new state bit. A group holds the cells of Table 4 and
one tie-low cell that drives every spare input of the group.

.. table:: Table 4. One group of spare cells

   ================= ===== ==============================================
   Cell              Count Use
   ================= ===== ==============================================
   AND2x2            3     gate an input with an existing enable
   OR2x2             2     force an input with an existing signal
   NAND2x1           2     AND or OR with an inverted input
   NOR2x1            2
   INVx2             2     invert, or form AND and OR from NAND and NOR
   AO21x1            1     select between two signals with an inverter
   SDFHx1            1     one new state bit, clock tied low
   TIELOx1           1     drives every input of the group
   ================= ===== ==============================================

A group holds 14 cells. With the AO21 as an AND with its third input low,
it offers six AND functions (three AND2, two NAND2 with an inverter and the
AO21) and two OR2.

4.2 Count and Placement
-----------------------

About 1% of each level's synthesized cells are spares: 21 groups (294
cells) in a tile of 28,484 and 15 groups (210 cells) at the top of 20,755.
The tile's groups stand in a grid of 7 columns and 3 rows over the core,
so that no point lies more than about 20 um from a group. At the top, eight
groups stand along the spine, one for each 35 um of its placed height away
from the register file, and seven beside the AXI4-Lite register file, whose registers change most often, so
that a change to one 32-bit register finds its gates there. They are
placed after the scan chains are stitched and before the tree, at fixed
places, and the detailed placer places the other cells round them.

Each spare gate, inverter and tie cell and each tie net is ``dont_touch``,
so no repair, sizing or buffering touches it, and it joins no scan chain.
Outputs stay open. The tree builder stops on a ``dont_touch`` flop
(ODB-0370), so the spare flop is left free until the tree stands and is
made ``dont_touch`` after it. Its clock, scan enable, scan input and data
are tied low, so no clock reaches it and it never switches. The project's
own scan checks count the spare flops apart, since they are on no chain by
design, and the scan reorder after the tree keeps every ``dont_touch``
cell.

A make target at each level lists the spares with their cell and place,
and reports the tile's starting utilization with and without them. A
script shows, with no layout change, that release 1.1's 34 gates would
each find a spare of their function (AND2, or NAND2 with an inverter)
within reach of their register on release 1.2's top, each spare used once.
Reach is 30 um,
which adds about 10 ps to a response register's input, against several
hundred ps of setup slack on ``axi_clk``.

Where a sign-off check objects to a spare, its report is read and the
spare's design changes, never the check. An objection that stays is
listed.

5 Routing
=========

Global routing of release 1.0 left 13 gcell edges of the tile and 210 of
the top over the router's adjusted capacity, though none short of physical
tracks. Each edge that remains after the fixes above is located on the
congestion map and traced to its cause (a pin edge, a channel mouth or a
strap), and is fixed there or listed. Detailed routing stays clean.

6 Power
=======

The tile's 21.41 mW at the peak workload splits as Table 5 gives, from the
instance power of release 1.0's sign-off run.

.. table:: Table 5. Tile power by group, release 1.0

   ====================== ====== =========
   Group                  Cells  Power
   ====================== ====== =========
   registers              5,336  8.43 mW
   logic                  53,082 8.44 mW
   clock buffers          260    2.60 mW
   repair buffers         1,465  1.19 mW
   hold buffers           2,004  0.51 mW
   port buffers           314    0.16 mW
   clock gates            65     0.08 mW
   ====================== ====== =========

The logic count includes filler and tap cells, which draw nothing. The
recovery expects about 0.26 mW from hold buffers and 0.2 to 0.4 mW from the
tree at the tile, 0.5 to 0.7 mW in all, against the 0.41 mW that the goal
asks. Eight tiles then give about 4 mW of the block's 3.1 mW, and the top's
own hold buffers and balancing buffers add to it. Each saving is reported
by group and by cause (hold buffers, tree, gating).

7 Order of Work
===============

1. The baseline: both levels from the new RTL with release 1.0's flow, by
   make signoff.
2. The tile: hold repair on extracted wires, the scan order by leaf, the
   tree, then spares. Each change is judged at global routing and on the
   routed tile's hold buffer count before the next.
3. The tile's views, then the top in the same order, with the tree planned
   against the new tile's clock pin latency.
4. Flat timing of both levels, which measures the tile's least input delay
   again. The tile is laid out again if it moved below the budget.
5. The margins, then make signoff on both levels.

A target that three different, well-founded attempts miss stays listed with
its best figure and what limits it.
