=========================
Hand-off Set Loaded Alone
=========================

1 Set
=====

``make handoff`` gathers each level's GDS, LEF, Liberty of the slow, typical
and fast corners, netlist, SPEF of each corner and SDC of each mode, with the
tile's pin order and the drop maps, into ``build/handoff/``. The SDCs of the
first pass sourced a file of the sign-off command for the port budgets,
which an integrator does not have. ``scripts/handoff_sdc.tcl`` now reads
each mode's SDC in a timing session with the level's netlist and SPEF, and
writes it back with ``write_sdc`` once the clocks are propagated, so that
every port delay counts from one named register near the mean clock arrival
at SS and FF (``-reference_pin``). The written files hold clocks,
uncertainties, derates, case analysis, loads, driving cells (scan shift
only) and port delays, and load with no other file. The source SDCs hold no
false or multicycle paths.

The set below was gathered from the build at commit 9a9bfc2, whose DEFs of
both levels are byte for byte those of make signoff run 4 at commit 984d5dd.

2 Loaded Alone
==============

``make handoff-check`` (``scripts/handoff_check.tcl``) loads each level's
set in a fresh OpenROAD session for each mode and corner, with the ASAP7
Liberty of the kit and the SRAMs' views, and nothing else of the project. It
fails on a missing or empty file, on a ``source``, ``set`` or ``proc`` line
in an SDC, on ports that differ between LEF, Liberty and netlist, on a
loaded net without parasitics, on any warning but the kit's own Liberty
ones, and on a count of unconstrained endpoints other than the source
SDC's. A KLayout read holds each GDS to its LEF. Table 1 gives the slacks
that it read, beside those of the same session with the source SDC.

.. table:: Table 1. Slacks of the hand-off set loaded alone (ps)

   ============ ========== ====== ======== ====== ====================
   Level        Mode       Corner Setup    Hold   Source SDC
   ============ ========== ====== ======== ====== ====================
   shadow_tile  func       SS     16.5     22.8   16.5 / 24.4
   shadow_tile  func       FF     375.9    2.6    375.7 / 3.0
   shadow_tile  scan_shift SS     5559.2   32.4   5559.2 / 32.4
   shadow_tile  scan_shift FF     5777.5   10.9   5777.0 / 10.4
   atlas_binner func       SS     40.9     6.3    40.9 / 7.7
   atlas_binner func       FF     251.9    2.5    251.0 / 5.8
   atlas_binner scan_shift SS     5413.6   32.9   5414.6 / 32.9
   atlas_binner scan_shift FF     5695.2   12.8   5697.2 / 12.8
   ============ ========== ====== ======== ====== ====================

TNS is zero in every case. The scan shift sessions leave 8,439 (tile) and
9,030 (top) endpoints unconstrained, the functional D pins that
``scan_en`` = 1 blocks, as the source SDC does. The one register that the
written SDC counts from moves the port paths by up to 4 ps against the
source's per-corner reference, which costs the top's functional hold at FF
3.3 ps (input ``s_axi_wdata`` into ``u_regs.request_data``).

The set's SPEF comes from the layout tool's extraction for the views, and
the tile sits in the top as its Liberty view, so these slacks are not
sign-off's. Sign-off reads the top's hold at FF as +12.5 ps and the tile's
as +7.4 ps from its own extraction. An integrator timing with the set's
SPEF sees the smaller margins of Table 1, all met.

3 Bad Inputs
============

Each bad input failed every session, exit status 2::

    make handoff-check CHECK_BREAK=file
    [ERROR FLW-0965] Missing hand-off file .../shadow_tile_slow.spef.dropped.
    make handoff-check CHECK_BREAK=source
    [ERROR FLW-0966] .../shadow_tile.func.sdc, line 1 is no constraint: source /opt/signoff/sdc.tcl

A copy of the set without ``atlas_binner.gds`` and the pin order failed in
all eight sessions, and the GDS read reported ``atlas_binner.gds does not
read``. These runs were made on the layouts of run 3, whose set differs
only in the top.

4 Not Checked
=============

The typical SPEF files are checked for presence only, and the typical
Liberty views are loaded but not timed.

5 Release 1.2
=============

``make handoff`` and ``make handoff-check`` ran in the clone of make signoff
run 6 at commit ``3310041`` after the run, on its layouts, and passed in
every session. Table 5 gives the slacks that the set read alone.

.. table:: Table 5. Slacks of release 1.2's set loaded alone (ps)

   ============ ========== ====== ======== ======
   Level        Mode       Corner Setup    Hold
   ============ ========== ====== ======== ======
   shadow_tile  func       SS     25.6     4.5
   shadow_tile  func       FF     352.1    5.0
   shadow_tile  scan_shift SS     5596.8   30.5
   shadow_tile  scan_shift FF     5783.4   11.5
   atlas_binner func       SS     28.9     10.7
   atlas_binner func       FF     239.4    5.0
   atlas_binner scan_shift SS     5411.9   31.4
   atlas_binner scan_shift FF     5676.3   12.7
   ============ ========== ====== ======== ======

As in release 1.0, the written SDC counts every port from one register,
and the set's SPEF is the layout tool's, so these are smaller than
sign-off's (+10.1 ps and +12.7 ps of hold at FF), and all met. The tile's
functional hold at SS reads 4.5 ps here against +13.2 ps at sign-off, on
input paths that the one reference register moves. The bad-input runs of
section 3 were not made again.


6 Release 1.2, Run 7
====================

``make handoff`` and ``make handoff-check`` ran in the clone of make signoff
run 7 at commit ``84bedf7`` after the run and its release runs, on its
layouts, and passed in every session. Table 6 gives the slacks that the set
read alone.

.. table:: Table 6. Slacks of release 1.2's set loaded alone, run 7 (ps)

   ============ ========== ====== ======== ======
   Level        Mode       Corner Setup    Hold
   ============ ========== ====== ======== ======
   shadow_tile  func       SS     25.7     7.6
   shadow_tile  func       FF     334.4    6.7
   shadow_tile  scan_shift SS     5598.0   28.1
   shadow_tile  scan_shift FF     5785.6   11.3
   atlas_binner func       SS     47.4     16.8
   atlas_binner func       FF     262.7    6.7
   atlas_binner scan_shift SS     5461.4   33.0
   atlas_binner scan_shift FF     5704.2   13.0
   ============ ========== ====== ======== ======

As in section 5, the written SDC counts every port from one register and
the SPEF is the layout tool's, so the set reads hold at FF 4 to 6 ps under
sign-off's +10.9 and +12.7 ps, on input paths. Both GDS files held their
top cell at the LEF's size, the top with its eight tiles placed. The
bad-input runs of section 3 were not made again.


7 Release 1.3, Run 8
====================

``make handoff-eco2`` and ``make handoff-check-eco2`` ran in the clone of
make signoff run 8 at commit ``750b729`` after the run and its release
runs. They gathered release 1.3's set into ``build/eco2/handoff/``, the
ECO'd top's GDS, LEF, Liberty of three corners, netlist, SPEF and SDCs of
both modes beside release 1.2's tile, and loaded it alone in 6 and 4
minutes. Every session passed. Table 7 gives the slacks that the set read
alone.

.. table:: Table 7. Slacks of release 1.3's set loaded alone, run 8 (ps)

   ============ ========== ====== ======== ======
   Level        Mode       Corner Setup    Hold
   ============ ========== ====== ======== ======
   shadow_tile  func       SS     25.7     7.6
   shadow_tile  func       FF     334.4    6.7
   shadow_tile  scan_shift SS     5598.0   28.1
   shadow_tile  scan_shift FF     5785.6   11.3
   atlas_binner func       SS     45.8     16.8
   atlas_binner func       FF     262.7    6.8
   atlas_binner scan_shift SS     5457.2   33.0
   atlas_binner scan_shift FF     5702.3   13.0
   ============ ========== ====== ======== ======

The tile's rows are release 1.2's of Table 6. The top's functional setup
at SS reads 45.8 ps against release 1.2's 47.4 ps, on the discard count
path that the ECO's load on ``global_write`` slowed. As in section 6, the
set reads hold at FF under sign-off's figures, on input paths. The
bad-input runs of section 3 were not made again.

8 Release 1.4, Run 9
====================

``make handoff`` and ``make handoff-check`` ran in the clone of make
signoff run 9 at commit ``1a417d5`` after the run. They gathered release
1.4's set into ``build/handoff/``, both levels' GDS, LEF, Liberty of three
corners, netlists, SPEF and SDCs of both modes at 833.3 ps, with the drop
maps of every tile instance at 1.25 times peak power, and loaded each level
alone. Every session loaded and timed with no unconstrained endpoint in
functional mode, and the target ended with status 0. Table 8 gives the
slacks that the set read alone.

.. table:: Table 8. Slacks of release 1.4's set loaded alone, run 9 (ps)

   ============ ========== ====== ======== ======
   Level        Mode       Corner Setup    Hold
   ============ ========== ====== ======== ======
   shadow_tile  func       SS     15.7     4.5
   shadow_tile  func       FF     351.1    5.0
   shadow_tile  scan_shift SS     5643.0   14.2
   shadow_tile  scan_shift FF     5808.7   7.4
   atlas_binner func       SS     30.4     20.3
   atlas_binner func       FF     192.2    2.2
   atlas_binner scan_shift SS     5491.6   39.3
   atlas_binner scan_shift FF     5726.2   15.4
   ============ ========== ====== ======== ======

As in sections 6 and 7, the set reads hold at FF under sign-off's figures
(tile +11.5 ps, top +13.4 ps), on input paths, since the set's SDC counts
each port from a named reference register and the top sees the tile
through its Liberty view. The top's functional hold at FF reads +2.2 ps
alone, against +6.8 ps for release 1.3's set. The bad-input runs of
section 3 were not made again.

9 Release 1.4, Run 11
=====================

``make handoff`` and ``make handoff-check`` ran in the clone of make
signoff run 11 at commit ``95a670a`` after the run. They gathered release
1.4's set into ``build/handoff/``, both levels' GDS, LEF, Liberty of three
corners, netlists, SPEF and SDCs of both modes at 833.3 ps, with the drop
maps of every tile instance at 1.25 times peak power, and loaded each level
alone. Every session loaded and timed with no unconstrained endpoint in
functional mode, each GDS's top cell matched its LEF's size, and the
target ended with status 0. Table 9 gives the slacks that the set read
alone.

.. table:: Table 9. Slacks of release 1.4's set loaded alone, run 11 (ps)

   ============ ========== ====== ======== ======
   Level        Mode       Corner Setup    Hold
   ============ ========== ====== ======== ======
   shadow_tile  func       SS     15.7     4.6
   shadow_tile  func       FF     351.1    5.0
   shadow_tile  scan_shift SS     5643.0   14.2
   shadow_tile  scan_shift FF     5808.7   7.4
   atlas_binner func       SS     29.9     24.0
   atlas_binner func       FF     187.6    6.5
   atlas_binner scan_shift SS     5508.8   31.5
   atlas_binner scan_shift FF     5724.0   12.8
   ============ ========== ====== ======== ======

As in sections 6 to 8, the set reads hold at FF under sign-off's figures
(tile +11.5 ps, top +12.5 ps), on input paths, since the set's SDC counts
each port from a named reference register and the top sees the tile
through its Liberty view. The top's functional hold at FF reads +6.5 ps
alone, against +2.2 ps in run 9's set and +6.8 ps in release 1.3's. The
bad-input runs of section 3 were not made again.

10 Release 1.5, Run 14
======================

``make handoff`` and ``make handoff-check`` ran in the clone of make
signoff run 14 at commit ``12aa173`` after the run, with the drop maps of
that run in ``runs/ir/``. They gathered release 1.5's set as in section 9
and loaded each level alone. Every session loaded and timed with no
unconstrained endpoint in functional mode, each GDS's top cell matched its
LEF's size, and the target ended with status 0. Table 10 gives the slacks
that the set read alone.

.. table:: Table 10. Slacks of release 1.5's set loaded alone, run 14 (ps)

   ============ ========== ====== ======== ======
   Level        Mode       Corner Setup    Hold
   ============ ========== ====== ======== ======
   shadow_tile  func       SS     15.7     4.6
   shadow_tile  func       FF     351.1    5.0
   shadow_tile  scan_shift SS     5643.0   14.2
   shadow_tile  scan_shift FF     5808.7   7.4
   atlas_binner func       SS     30.2     19.3
   atlas_binner func       FF     211.4    3.7
   atlas_binner scan_shift SS     5451.7   34.0
   atlas_binner scan_shift FF     5695.9   13.7
   ============ ========== ====== ======== ======

The tile's set reads as release 1.4's. The top's functional hold at FF
reads +3.7 ps alone, against +6.5 ps in release 1.4's set and sign-off's
+12.7 ps, on input paths, for the reasons of section 9: the set's SDC
counts each port from a named reference register, and the top sees the
tile through its Liberty view. The routed stage now repairs hold to 8 ps
in place of 10, which the set alone shows as the smaller figure, while
sign-off and flat timing read +12.7 and +11.5 ps. The bad-input runs of
section 3 were not made again.

