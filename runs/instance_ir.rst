===========================================================
Static Drop of Every Tile Instance at 1.25 Times Peak Power
===========================================================

1 Runs
======

The eight shadow tile instances and the top were solved for static drop
with ``make instance-ir`` at commit 1a16964, on the routed databases that
both levels signed off (the top's DEF is the one that sign-off read) and
on sign-off's extracted TT parasitics of each level. The VDD and VSS bumps
alternate at 50 um pitch, and each strip meets them at its own offset, so
each instance gets its own sum: the top's worst drop where the top feeds
the instance, plus the instance's own worst drop, per rail, against the
specification's 3% at 1.25 times the peak workload's power. Power and drop
are taken at TT and 0.70 V, sign-off's power corner, so the limit is
21.0 mV.

Table 1 gives the runs. The first run simulated the workload on the routed
netlists; the later ones reused its activity. Memory is the peak of one
process.

======================================== ========= ====== ================================
Run                                      Time      Memory Verdict
======================================== ========= ====== ================================
``make instance-ir``, activity included  13 m 30 s 3.2 GB pass
``make instance-ir DROP_MAPS=runs/ir``   59 s      0.9 GB pass, the maps of ``runs/ir``
``make instance-ir CHECK_BREAK=power``   71 s      0.9 GB fail, as it must
``make instance-ir CHECK_BREAK=bumps``   64 s      0.9 GB fail, as it must
======================================== ========= ====== ================================

Each of the two simulations of the bench on the netlists takes about six
minutes on four threads. A tile session takes 3 to 4 s and 0.5 GB, and the
top's session about 6 s and 0.9 GB.

2 Method
========

The activity comes from the testbench's ``+test=workload`` run on both
routed netlists together, in the simulator, which writes the toggle count
and high time of every net as SAIF. The bench's own run on the RTL gives
the window, 1,098 to 3,172 ns, as it does for sign-off, and the window's
simulation ends at its close. A second simulation runs the whole bench,
which must pass, so that each tile's power can be set against the tile's
sign-off, which counts over the whole run. Every net of a session's scope
gives its toggle rate and duty to all pins on it. That annotates 134,961 of
the 135,249 pins of each tile instance (99.8%, each from its own scope) and
127,484 of the 128,748 pins of the top's cells (99.0%). The timer propagates
activity to the rest.

Each tile instance is solved in a session of its own, from the tile's
routed database, its parasitics and its own instance's activity. Every cell
draws 1.25 times its power. The top's M7 straps land on the tile's six M6
supply straps through V6 arrays, and the centre of each array is a feed
point (420 a rail, the same in all eight positions). The tile's drop is
solved from those feed points, and its worst cell pin is its own drop. The
session also gives each feed point the power of the cells nearest to it
(from 0.02 to 0.19 mW of the instance's 26.8 mW at 1.25 times).

The top is fed from the 18 VDD and 17 VSS bumps (486 and 459 points under
their pads) of ``signoff/atlas_binner.bumps.toml``, with M8 and M9 as
``flow/atlas_binner/upper_metal_rc.tcl`` gives them. Each of its cells draws
1.25 times its power over the window, each SRAM 1.25 times the
specification's 6 mW (256x128) or 2.5 mW (256x32), and each tile instance
1.25 times its own power, drawn at its feed points in the shares of its
session by a probe cell that draws the share and reports the grid's voltage
there. The worst probe of an instance is the top's drop at its pins.
Section 5 gives the reason for the probes.

The check fails when a sum or the top's worst drop exceeds 3%, when an
input is missing or a line of a report, SAIF or voltage file is not read,
when the activity does not span the window, and when a power is zero or
lies more than 5% from sign-off's own figure for it.

3 Results
=========

Table 2 gives the drop of each instance and rail at 1.25 times peak power.
The own drop is the same in all eight positions to 0.01 mV, with the worst
cell the tile's first clock leaf buffer (``clkbuf_leaf_0_clk``), as at the
tile's sign-off.

================== ==== ========== ========== ========== ======== =====
Instance           Rail Top (mV)   Own (mV)   Sum (mV)   Sum (%)  Limit
================== ==== ========== ========== ========== ======== =====
``g_tile[0]``      VDD  3.49       1.97       5.45       0.779    3%
``g_tile[0]``      VSS  4.97       1.89       6.87       0.981    3%
``g_tile[1]``      VDD  3.07       1.97       5.03       0.719    3%
``g_tile[1]``      VSS  2.97       1.89       4.86       0.695    3%
``g_tile[2]``      VDD  2.85       1.97       4.81       0.687    3%
``g_tile[2]``      VSS  3.03       1.89       4.92       0.703    3%
``g_tile[3]``      VDD  2.85       1.97       4.82       0.688    3%
``g_tile[3]``      VSS  2.88       1.89       4.77       0.682    3%
``g_tile[4]``      VDD  3.00       1.97       4.97       0.709    3%
``g_tile[4]``      VSS  2.81       1.89       4.70       0.671    3%
``g_tile[5]``      VDD  2.76       1.97       4.72       0.675    3%
``g_tile[5]``      VSS  3.06       1.89       4.95       0.707    3%
``g_tile[6]``      VDD  3.12       1.97       5.09       0.727    3%
``g_tile[6]``      VSS  3.00       1.89       4.89       0.699    3%
``g_tile[7]``      VDD  3.65       1.97       5.61       0.802    3%
``g_tile[7]``      VSS  4.81       1.89       6.70       0.957    3%
================== ==== ========== ========== ========== ======== =====

The end tiles read the most, since the bump array leaves them the fewest
bumps of each rail within reach. The worst sum is ``g_tile[0]`` on VSS,
0.981%, which leaves about three times its drop to the limit. The top's
worst drop anywhere is at the SRAMs' clock buffers, between the macros
that draw 7.5 mW each::

    top worst VDD      7.88 mV (1.126%) at g_bank_2__u_bank_u_list_u_macro_clock_buffer (235.4940, 172.5300)
    top worst VSS      6.75 mV (0.965%) at g_bank_0__u_bank_u_map_u_macro_clock_buffer (228.3660, 324.0000)

4 Power
=======

Table 3 sets the power of this run against sign-off's. The top's cells are
compared over the window, as the top's sign-off counts them, and each tile
over the whole run, as the tile's sign-off counts it (for ``g_tile[0]``).

=================================== ================== ========== =======
Power                               This run           Sign-off   Ratio
=================================== ================== ========== =======
top cells, window                   15.59 mW           15.50 mW   1.006
each tile, whole run                14.24 to 14.25 mW  14.26 mW   0.999
each tile, window                   21.41 to 21.43 mW
SRAMs                               34.00 mW           59.77 mW
all, window                         220.98 mW          189.33 mW
all at 1.25 times                   276.23 mW
=================================== ================== ========== =======

Sign-off's SRAM figure adds each SRAM's Liberty power (3.2 mW) to the
specification's, and this run takes the specification's alone. Its total
counts each tile at 14.26 mW, the mean over the whole run, while a tile
draws 21.42 mW in the window, 1.50 times as much, because the run spends a
third of its time before the first primitive, in reset, the map clear and
the register writes.

5 The Top's Drop at a Tile's Pins
=================================

Sign-off gave the top 1.44% at ``g_tile[7]``, and that figure is the
voltage of the one node at which its solver ties the tile's supply pin to
the centres of the tile's six pin straps. All of a tile's current enters
the top's grid there, where the real tile draws it over the 420 feed points
along its strips. The layout tool's own solver spreads a macro's current
over its pins and read 2.3 mV at that pin for the same powers and layer
resistances. Drawing each tile's current at its feed points, in the shares
that its own session gives them, makes the figure the tile's and not the
solver's. Table 4 gives the top's drop at ``g_tile[7]`` on VDD in each
case.

======================== ====================== =========== ============= =========
Solver                   Powers                 Tile drawn  ``g_tile[7]`` Worst sum
======================== ====================== =========== ============= =========
sign-off (OpenROAD)      sign-off's, 1.0 times  pin node    10.09 mV
layout tool              sign-off's, 1.0 times  pin node    2.32 mV
OpenROAD                 this run's, 1.25 times pin node    19.05 mV      3.00%
OpenROAD                 this run's, 1.25 times feed points 4.10 mV       1.08%
layout tool (the check)  this run's, 1.25 times feed points 3.65 mV       0.98%
======================== ====================== =========== ============= =========

The OpenROAD rows other than sign-off's own come from runs by hand on the
final DEF, with sign-off's layer resistances, which give M8 and M9 0.401
ohm a square against 0.336 and 0.356 in ``upper_metal_rc.tcl``. At the feed
points the two solvers agree within 0.7 mV at every tile. With the pin
node, sign-off's model and the window's power would put ``g_tile[7]`` on VDD
at 21.02 mV, just over the 21.0 mV limit. The feed point model stands for
the check, because the tile's own solution shows its current spread over
all 420 points of each rail, none above 0.7% of the tile's power.

6 Bad Inputs
============

``CHECK_BREAK=power`` triples the power of every cell, tile and SRAM in
every session. The power check then fails at every comparison, and the
top's worst drop exceeds the limit, while the worst sum reaches 2.94%::

    Planted: every cell and SRAM of the top draws three times its power
    FAIL top VDD: 3.377% over the 3.0% limit
    FAIL top cells, window: 46.76 mW lies +202% from sign-off's 15.50 mW (tolerance 5%)
    FAIL g_tile[0].u_tile, run: 42.74 mW lies +200% from sign-off's 14.26 mW (tolerance 5%)
    instance_ir: FAIL, 10 of the checks

``CHECK_BREAK=bumps`` leaves out every other bump of each rail. The top's
drop at the tiles rises three to four times (``g_tile[0]`` on VDD from
3.49 to 13.93 mV, a sum of 2.27%), and its worst drop fails::

    Planted: VDD keeps 9 of its 18 bumps
    Planted: VSS keeps 9 of its 17 bumps
    FAIL top VDD: 3.098% over the 3.0% limit
    instance_ir: FAIL, 1 of the checks

A missing netlist stopped the activity's input stamp, and sign-off's
missing parasitics stopped the first tile session, both with a failing
exit.

7 Maps
======

``runs/ir`` holds the map of each instance (``tile0.png`` to ``tile7.png``)
and of the top (``top.png``), written in the run of Table 1. Figure 1 is the
top, on which each tile shows the top's drop at its feed points and the
bumps stand out as the low spots.

.. figure:: ir/top.png

   Figure 1: the top's static drop at 1.25 times peak power, VDD and VSS

8 Estimates and What Was Not Checked
====================================

The SRAMs draw the specification's figures, and their Liberty views are
typical only, so the SRAMs' share of the drop is an estimate. The activity
is zero-delay, as sign-off's, so glitches are not counted. The feed point
shares give each cell's current to its nearest feed point, which stands in
for the tile's own split of its current between them. Only TT at 0.70 V
was solved, and only static drop. The OpenROAD runs of Table 4 used scratch
scripts outside the project and are not part of ``make instance-ir``.
