==============================
Scan Shift Through Every Chain
==============================

1 Runs
======

The routed netlists of the tile (32,459 cells, 5,336 flops in four chains)
and of the top (35,488 cells, eight SRAMs and eight tiles, 295,168 instances
in all) were shifted at commit 6a0d41d with ``make scan-chains-tile`` and
``make scan-chains-top``. Each target first traces every chain from its
``scan_in`` port to its ``scan_out`` port in the netlist, through the tile's
own netlist at the top, and writes each chain's length and polarity for the
testbench. The simulator then runs the netlist on the kit's cell models,
with the LVT and SLVT cells mapped onto the RVT models, from registers that
start unknown. ``scan_en`` is held at 1, every functional input and both
resets are held at 0, and one 10 ns clock drives ``clk`` and ``axi_clk``.
Every chain shifts the longest chain's length plus 256 edges of a
pseudo-random pattern, and each flushed output must return its input bit
with the traced delay and polarity.

Table 1 gives the runs. Times are wall times on three threads, and the
memory is the peak of the simulator.

=============================================== ======== ========= ======= ======== =======
Run                                             Trace    Shift     Memory  Edges    Verdict
=============================================== ======== ========= ======= ======== =======
``make scan-chains-tile``                       2.3 s    0.5-0.7 s 0.17 GB 1,590    pass
``make scan-chains-top``                        6.2 s    2.4-3.1 s 0.57 GB 3,321    pass
``make scan-chains-top SCAN_SEED=2``            6.2 s    2.4 s     0.57 GB 3,321    pass
``make scan-chains-tile CHECK_BREAK=chain``     2.3 s    0.5 s     0.17 GB 1,590    fail
``make scan-chains-top CHECK_BREAK=chain``      6.2 s    2.1 s     0.57 GB 3,321    fail
=============================================== ======== ========= ======= ======== =======

2 Tile Chains
=============

The trace found every one of the tile's 5,336 flops on exactly one chain,
with no lockup latch. Table 2 gives the shift of each chain. Each flop
(SDFH, output QN only) inverts, so a chain of an even count keeps the
polarity.

===== ====== ======== ======== ============ ====== ======
Chain Length Polarity Compared First known  Errors Result
===== ====== ======== ======== ============ ====== ======
0     1,334  same     257      1,333        0      pass
1     1,334  same     257      1,333        0      pass
2     1,334  same     257      1,333        0      pass
3     1,334  same     257      1,333        0      pass
===== ====== ======== ======== ============ ====== ======

"First known" is the first edge after which the output was no longer
unknown. It equals the length less one on every chain, so each output
stayed unknown until the first pattern bit reached it, which confirms the
length apart from the pattern.

3 Top Chains
============

Each top chain runs through the top's flops of one band in the north half,
one chain of a north tile, the same chain of the south tile below it, and
the top's flops of one band in the south half. The trace found the top's
6,326 flops on exactly one chain each and each of the 32 tile chains on
exactly one top chain, 49,014 flops in all, with no lockup latch. Table 3
groups the sixteen chains by their figures.

===================== ========= ====== ======== ======== =========== ======
Chains                Top flops Length Polarity Compared First known Result
===================== ========= ====== ======== ======== =========== ======
0-2, 4-6, 8-10, 12-14 395       3,063  inverts  259      3,062       pass
3, 11                 396       3,064  same     258      3,063       pass
7, 15                 397       3,065  inverts  257      3,064       pass
===================== ========= ====== ======== ======== =========== ======

Chain k enters tiles ``g_tile[k / 4]`` and ``g_tile[k / 4 + 4]`` at their
chain ``k % 4``. The tiles' chains keep the polarity, so the top's own flop
count sets it. Every run passed on the first attempt, and a second seed gave
the same result.

4 Bad Input
===========

``CHECK_BREAK=chain`` writes a copy of the netlist in which one flop in the
middle of chain ``SCAN_CUT_CHAIN`` (1 by default) is bypassed, since the
next flop's scan input takes the net that fed it. The figures still come
from the routed netlist, and the copy is shifted against them. The tile run
cut chain 1 and the top run chain 5 (``SCAN_CUT_CHAIN=5``), both ended in
a failure, and the trace of each copy failed as well::

    Cut copy build/scan/tile_cut/shadow_tile_cut.v: the scan input of g_face_unit[0].u_face_unit.recip_bound[44]$_DFF_P_ now takes g_face_unit[0].u_face_unit._00382_, so g_face_unit[0].u_face_unit.recip_bound[47]$_DFF_P_ leaves chain 1
    Trace of the cut copy: fails, shadow_tile chain 1: forks at net g_face_unit[0].u_face_unit._00382_ into ...
    ERROR chain 1 after edge 1333: scan_out 0, expected 1 (bit of edge 0)
        1    1334     same    1590      257        1332     141   FAIL
    SCAN FAIL: 1 of 4 chains
    scan-chains-tile: FAIL, exit status 1, log in build/scan/tile_cut/shift.log

    ERROR chain 5 after edge 3063: scan_out 0, expected 1 (bit of edge 1)
        5    3063  inverts    3321      259        3061     139   FAIL
    SCAN FAIL: 1 of 16 chains
    scan-chains-top: FAIL, exit status 1, log in build/scan/top_cut/shift.log

The cut chain is one flop shorter and of the other polarity, so its output
was known one edge early and about half its compared bits differ. Every
other chain still passed.

5 Chain Ends and Synchronizers
==============================

The trace fails when a chain ends on a register named in
``SCAN_FIRST_STAGES``, and when the RTL holds a synchronizer wrapper while
that list is empty. The RTL has no synchronizer, because the AXI4-Lite
hand-off is synchronous and both resets come from registers on their own
clocks, so the list is empty. To see this part fail, the first stages of the
two reset registers were named (``SCAN_FIRST_STAGES="reset_stage
axi_reset_stage"``), and the trace stopped with::

    FAULT atlas_binner: chain 2 ends on the first stage axi_reset_stage

``axi_reset_stage`` is placed last on chain 2 because the stitch puts the
``axi_clk`` flops at the end of their bands. It samples ``axi_rst_n``, which
the integration notes require to come from a register on ``axi_clk``, so it
is not a synchronizer and the routed chains stand as they are.

6 Not Checked
=============

* The shift is zero-delay, without the cells' timing, so setup and hold of
  the chains rest on sign-off's ``scan_shift`` mode.
* No capture cycle is run (``scan_en`` never falls), and the SRAM macros
  lie on no chain.
* Neither netlist contains a lockup latch or a falling-edge scan flop. The
  trace passes through lockup latches without a cycle, and it stops on a
  falling-edge flop, whose cycle count depends on its neighbours.
* The shift was run in the team's simulator only. Verilator was not needed
  and was not run on these netlists.
