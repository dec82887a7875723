====================================
SLVT Share and Starting Utilization
====================================

1 Runs
======

The SLVT share of each routed level and the starting utilization of the
tile were checked at commit dca0a42, on the routed top of the sign-off run
at commit 934cf02, the routed tile and the tile's floorplan. The top's share
and the utilization ran with ``make vt-share-top`` and ``make
start-utilization-tile``. The tile's share was read by the same script on
the routed tile, as ``make vt-share-tile`` runs it. Each session took under
a second. Table 1 gives the runs.

========================================================= ==================================== =======
Run                                                       Result                               Verdict
========================================================= ==================================== =======
``make vt-share-top``                                     SLVT 5.5% of 35,488 cells            pass
``make vt-share-top CHECK_BREAK=slvt``                    SLVT 92.5% of 35,488 cells           fail
SLVT share of the routed tile                             SLVT 13.1% of 32,459 cells           pass
``make start-utilization-tile``                           56.16% of the core                   pass
``make start-utilization-tile CHECK_BREAK=outline``       62.40% of a core a tenth shorter     fail
========================================================= ==================================== =======

2 SLVT Share
============

The specification allows at most 32% SLVT cells at each level. A level
counts its own cells alone. Fill, decap and tap cells are left out, and so
are blocks, which at the top are the SRAMs and the eight tiles. Table 2
gives the counts.

============ ====== ====== ===== ===== ===== =====
Level        Cells  RVT    LVT   SLVT  Share Limit
============ ====== ====== ===== ===== ===== =====
shadow_tile  32,459 21,120 7,081 4,258 13.1% 32%
atlas_binner 35,488 30,873 2,647 1,968 5.5%  32%
============ ====== ====== ===== ===== ===== =====

``CHECK_BREAK=slvt`` swaps every RVT cell of the top for its SLVT twin in
the session before the count::

    Planted: RVT cells swapped for their SLVT twins
    cells 35488 RVT 0 LVT 2647 SLVT 32841 slvt_share 0.925 limit 0.32
    vt_share: SLVT share 92.5% is over 32%

3 Starting Utilization
======================

The specification fixes the tile's outline by a starting utilization of
56%. The check takes the cells of the synthesized netlist as the floorplan
read them, before the scan swap and the taps, each by the area of its
master, and divides their area by the core of the tile's floorplan.

The floorplan sizes the core from that area at 56% and a height of 0.2
times the width, and then cuts it to whole rows (0.270 um) and whole sites
(0.054 um). The core can therefore fall short of the exact area by up to
one row in height and one site in width. With the tile's core of 188.08 by
37.53 um, that moves the utilization by at most
56 x (0.270 / 37.53 + 0.054 / 188.08) = 0.42 points, so the check passes
between 55.58% and 56.42%. The script derives the tolerance from the rows
and sites of the floorplan it reads.

The 28,484 synthesized cells hold 3,964.0 um2, which fills the core of
7,058.7 um2 to 56.16%. Table 3 gives the outline of both levels from their
floorplans.

============ ================ ================ ========== ======
Level        Die (um)         Core (um)        Core (um2) Aspect
============ ================ ================ ========== ======
shadow_tile  188.67 x 38.17   188.08 x 37.53   7,058.7    4.94:1
atlas_binner 255.00 x 350.00  252.83 x 347.76  87,923.5   0.73:1
============ ================ ================ ========== ======

``CHECK_BREAK=outline`` draws the tile's core a tenth shorter in the session
before the figure is taken::

    Planted: core drawn a tenth shorter
    shadow_tile  start 28484 cells  3964.0 um2  62.40% of the core  target 56% within 0.46
    start_utilization: 62.40% is off 56% by more than 0.46

4 Not Covered
=============

The top has no utilization target, so its outline is reported and not
judged. The tile's share was read by running the script of ``make
vt-share-tile`` directly, with the target's settings, and its bad input was
not run again.
