===========================
Hold Buffers of the Top
===========================

1 Count by Endpoint
===================

The routed top of make signoff run 3 (commit dd65f1a) held 7,569 hold
buffers, 21% of its 35,488 cells, where a tile of 32,459 cells holds about
2,000. ``make hold-buffers-top`` (``scripts/hold_buffers.tcl``) counts them
from the routed database. It follows each chain of hold buffers downstream
to the pins that it feeds and upstream through buffers to its driver, and
puts the buffer in the first class that matches: SRAM input pins, top input
ports, tile input pins, scan inputs of flops, top output ports, and other
register pins. Table 1 gives the counts of run 3 and of the layouts built
while the causes were fixed, each from ``make gds-top`` on the same tile.

.. table:: Table 1. Hold buffers of the routed top by class

   ==================== ======== ======== ======== ======== ======== ========
   Class                run 3    A        B        C        D        E
   ==================== ======== ======== ======== ======== ======== ========
   SRAM input pins      967      666      184      125      257      88
   top input ports      949      968      2,411    777      670      742
   tile input pins      0        0        0        0        0        0
   scan inputs          3,694    747      991      945      860      854
   top output ports     49       37       228      118      435      43
   other registers      1,910    1,910    3,034    1,888    2,713    2,285
   total                7,569    4,328    6,848    3,853    4,935    4,012
   cells of the top     35,488   31,948   34,251   31,277   32,386   31,793
   ==================== ======== ======== ======== ======== ======== ========

Layout A is run 3's placement with the chains reordered by clock leaf and
each SRAM clocked one buffer level above its leaf. Layouts B to E carry the
new grid over the tiles (Top Power Grid and its Static Drop, section 6),
which changed the placement, and the SRAMs two levels up. B also moved the
input ports' capture registers one level up, C is B with the fault of
section 3 mended, D adds a scan order that avoids later leaves, and E
repairs hold to 3 ps before extraction. Layout C, from commit 9a9bfc2,
is the one kept: 3,853 buffers, 51% of run 3's count. Built twice, it gave
the same layout, and make signoff run 4 at commit 984d5dd, from a fresh
clone, built it byte for byte again and counted the same 3,853 with ``make
hold-buffers-top``. Sign-off read its hold as +12.5 ps at FF in both modes
and its setup as +46.2 ps at SS.

2 Causes and Fixes
==================

Scan inputs took most of the buffers. The chains were stitched by
location after the first placement, before the tree, so that 4,857 of the
top's shift steps joined flops on different clock leaves, and the skew
between leaves was repaired with buffers. ``flow/atlas_binner/scan_reorder.tcl`` now reorders
each run of top flops between its fixed ends (scan port, tile chain, scan
port) once the tree stands: the flops are grouped by the net on their clock
pin, and the groups and the flops within them are visited nearest first.
Every chain keeps its flops, its tiles, its length and its ends, and the
AXI4-Lite registers stay last. Leaf changes fell to 985, and the class
from 3,694 to 945. A variant that counted a step to a later leaf as longer
(D) reordered the same leaves and gave more buffers elsewhere, so it was
not kept.

The SRAMs want 50 ps of hold at every input pin at every corner, and were
clocked by a copy of the leaf that clocks their bank registers, so an
input path took up to five buffers. The copy is now fed two buffer levels
higher (``SRAM_CLOCK_LEAD`` in ``flow/atlas_binner/config.mk``). At FF the
SRAMs' mean clock arrival is 245.6 ps against 274.1 ps at the registers,
and at SS 448.6 against 507.2 ps. The input paths had their hold buffers
in that time, and the read paths gain it. The class fell from 967 to 125.

The port budgets give input data no time after the mean register arrival,
so a capture register at that arrival needs about three buffers a port
bit. The registers whose D cone reaches an input port within two logic
levels are now clocked one level higher (``INPUT_CLOCK_LEAD``), or through
their clock gate, whose clock pin moves in their place. Their setup has
hundreds of ps in hand under the 400 ps input budget.

3 A Fault Found on the Way
==========================

Layout B moved whole gated leaves up to the clock gate's own output net.
The gates (ICGx1) then drove up to seven tree buffers, and their delay at
FF rose from about 18 ps to 63 ps, so the gated input registers came late
and the input class rose to 2,411. The climb now stops below any net that a
clock gate or a port drives, and a capture register behind a gate moves
the gate's clock pin instead (layout C).

4 Timing
========

The flow's own timing of layout C, on extracted wires, gives setup
+40.3 ps at SS and hold +12.5 ps at FF in both modes (run 3: +51.0 ps, and
hold +10.2 ps in functional mode and +5.7 ps in scan shift). Layout E,
whose repair before extraction stopped at 3 ps, gave more buffers than C
and hold +7.6 ps in scan shift at FF, and is not used. The count moves by up to 1,000 buffers between layouts
that differ in small ways, mostly through the setup repair on global
routes, which speeds up tile input paths and then repairs their hold, so
the figures of table 1 compare layouts, not single causes.

5 Open
======

Other registers (1,888) are now the largest class. They are functional
paths whose hold is met only with buffers. Their causes were not analysed
further.
