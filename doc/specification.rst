=====================================
Shadow Atlas Binner Specification
=====================================

The shadow atlas binner (``atlas_binner``) sits in the geometry front end of
a tile-based mobile GPU. It accepts one primitive per handshake, tests it
against eight point lights at once, and appends one entry to the list of
every shadow atlas bin that the primitive covers, in draw order. An entry
holds the primitive's 22-bit draw-order ID and an 8-bit mask of the lights
whose faces reach the bin. Full four-entry chunks of a list leave on the
chunk port for the tile-list writer.

The design is built in ASAP7 at the SS corner (0.63 V, 100 C), with hold
to be met at SS and FF, in two speed grades with the same function,
outlines, pins and bumps: 1.125 GHz (releases 1.0 to 1.3) and 1.2 GHz
(release 1.4, which ``rtl/`` and the flow now build). It has two levels. Eight copies of
the hardened partition ``shadow_tile``, one per light, stand in one column.
The top level ``atlas_binner`` holds the input and broadcast, the hit merge,
four append banks with their eight SRAMs, the chunk pool, the chunk port and
the AXI4-Lite registers. Everything seen at the ports and in the registers,
with the exact projection arithmetic, is specified in the Shadow Atlas Binner
Interface. This document gives the design behind it, its floorplan, power
grid, clocking and verification.

1 Design
========

1.1 Data flow
-------------

A primitive is registered at the top and broadcast to the eight tiles. Each
tile takes the extent of the three vertices on each axis, subtracts its
light's center to form the light-relative bounding box, culls the box against
the light's radius and the six face frusta, and hands every touched face to a
face unit. A face unit projects the box onto its face by reciprocal and
multiply, applies the face's power-of-two scale and atlas offset, and yields a
rectangle of bins. The tile's walker emits the covered bins in ascending bin
order on two lanes. At the top, each tile's hits wait in a queue beside the
tile and pass to a head register at the merge of their lane, which combines
the eight tiles' hits into one entry per bin with a light mask. Four banks
append the entries to the bins' open chunks, which they keep in SRAM.

1.2 Units
---------

Table 1 lists the units with their planned sizes. The tile figures hold for
three face units.

.. table:: Table 1. Units and planned sizes

   ================== ===== ========================================================== =======
   Unit               Level Function                                                   Cells
   ================== ===== ========================================================== =======
   binner_input       top   two-entry input register, credit counters, broadcast       2,500
                            register, draw-ID store shared by both lanes
   hit_merge (2)      top   eight hit queues beside the tiles, eight head registers    2,000
                            and the one-cycle eight-way merge of a lane                each
   append_bank (4)    top   bank queue, read-append-write with forwarding, chunk       1,800
                            register, flush and clear                                  each
   chunk_pool         top   one prefetched chunk index per bank against the pool       400
                            limit, discard count
   chunk_output       top   round robin of the four banks onto the chunk port, behind  800
                            a second register
   axi_regs           top   AXI4-Lite slave on axi_clk, global registers, the          2,000
                            configuration bus on clk
   light_config       tile  the light's ten registers on the configuration bus         1,500
   tile_front         tile  input queue, vertex extent, light-relative box, radius     4,500
                            test, six frustum tests
   face_dispatch      tile  assigns touched faces to face units and stalls when they   500
                            outnumber the units
   face_unit (F)      tile  reciprocals of near and far depth, four multiplies,        6,000
                            saturation, scale, offset, bin rectangle                   each
   bin_walker         tile  holds six rectangles and walks them per lane in            1,500
                            ascending order, dropping repeated bins
   tile_output        tile  hit registers and credits of both lanes                    300
   ================== ===== ========================================================== =======

The parameter ``FACE_UNITS`` of ``shadow_tile`` sets F between 2 and 4. A
trial synthesis of the tile at commit e54f8b4 gave 22,287, 28,484 and 34,845
cells for F of 2, 3 and 4 (runs ``tile_faces_2`` to ``tile_faces_4``), so F
is 3, the count nearest the planned 26,000. A face unit came to about 6,300
cells and the rest of the tile to about 9,500, most of it in ``tile_front``.
The routed tile holds 32,459 cells (run ``tile_signoff``, commit c09f5ee)
and the placed top 25,762 (run ``top_equal_retire``, commit 9b84918), so the
block holds about 285,000 cells against the planned 224,000. SRAMs and clock gates are instantiated only through the
wrappers ``sram_256x128``, ``sram_256x32`` and ``clock_gate``.

2 Binning
=========

2.1 Bins, lanes and banks
-------------------------

The atlas has 1,024 bins in a 32 by 32 grid, and a bin's index is
{y[4:0], x[4:0]}. The lane of a bin is x[0], its bank is {y[0], x[0]}, and
its address within the bank is {y[4:1], x[4:1]}. Lane 0 therefore feeds
banks 0 and 2, and lane 1 feeds banks 1 and 3. A primitive that covers a
2 by 2 square of bins reaches each bank exactly once.

2.2 Tile pipeline
-----------------

The tile applies the projection of the Shadow Atlas Binner Interface,
section 3, and the reference model states the same rules. The front takes
the least and greatest coordinate of the vertices on each axis before it
subtracts the light's center, which gives the same box, because
light-relative coordinates keep 25 bits and the subtraction is exact. The
near depth of a face is never below one LSB, a box around the light gives
the whole face, products saturate at the face edges, and every rounding is
outward, so no covered bin is lost.

``face_dispatch`` issues the touched faces to the face units in rounds of F,
lowest face first. ``bin_walker`` collects up to six rectangles and starts
the walk only after the last round, so the stream of a lane stays sorted
across rounds. A bin that two faces share, because their atlas regions
overlap, leaves the walker once.

The pipeline stalls as a whole. ``face_dispatch`` and ``bin_walker`` return a
ready signal through the face units to ``tile_front``, and every pipeline
register loads on valid and ready through its clock gate. A tile returns
``prim_credit`` when a primitive leaves its input queue, which holds four
primitives, the length of the credit loop.

2.3 Merge
---------

For each lane and primitive, a tile sends its covered bins in ascending
order, and ``hit_last`` rides on the last of them. A lane with no bin (a
culled primitive, for example) sends one bare last beat.

Each tile's beats of a lane enter a six-entry queue beside the tile, which is
bypassed when empty and passes its words to a two-entry head register at the
merge. The queue sends a word only with one of the head register's two
credits in hand, and a pop at the merge returns that credit through a
register beside the queue. The tile's hit credit returns when its word
leaves the queue, so the tile's credit loop stays four cycles long and its
six credits cover it. The compare, its pops and the head registers all sit
at mid-height of the spine, and no wire from a tile enters the one-cycle
merge.

The ``hit_merge`` of a lane keeps a done bit for each tile and waits until
every tile that is not done shows a head. It takes the smallest bin among
those heads, comparing every pair at once, and pops every head whose bin
equals it. That set of tiles is the entry's light mask. Bare last beats pop
in the same cycle. The primitive retires when every tile that is not done
shows a head and all candidates hold the same bin, each its last. This equals
the condition that every tile is done after the cycle, but tests equality in
place of the minimum, which is one compare shallower.

A lane therefore spends exactly one cycle per entry, and one cycle on a
primitive with no entry. Because every stream is sorted, a bin gets exactly
one entry per primitive. Entries and end-of-frame tokens leave the merge
through an output register into the bank queues. An end-of-frame primitive
whose last cycle also makes an entry writes its tokens one cycle later,
because a bank queue takes one write a cycle.

Both lanes retire every primitive in the same order, so the draw IDs wait in
one 32-entry store with a read pointer for each lane. A lane's pop
(``draw_pop``) reaches a single register, and the pointer and head move a
cycle later from registers alone. In that cycle the lane shows the word
behind its head, which it keeps in a second register. The input holds the
broadcast while either lane has 32 draw IDs waiting.

2.4 Append banks
----------------

Bank b holds the bins whose {y[0], x[0]} equals b. Its atlas map (256x32)
holds for each bin the tail chunk index (24 bits), a tail-valid bit and the
fill count of the open chunk. Its list buffer (256x128) holds the open
chunk's first three 32-bit entries, since the fourth completes the chunk. Both
SRAMs are single-port.

Entries and tokens wait in a four-entry bank queue, bypassed when empty, and
enter the append stage one at a time. A general append reads the map and list
words of its bin at the edge at which it enters the stage and writes both at
the next edge. The read data is used only in the cycle between, and no logic
relies on read data held across cycles. A bank therefore retires one general
append every two cycles, and the four banks together retire two appends per
cycle when appends spread evenly.

An append skips the read when its bin equals the bin of the append in the
stage, or, with the stage empty, the bin held in the forward register. Every
append loads the forward register with the word that it writes: the fill
count, the open chunk, the tail and the tail-valid bit. The skipping append
takes all four from there, so back-to-back appends to one bin retire one per
cycle and never depend on whether an SRAM read saw the previous write.

The fourth entry completes a chunk. The chunk takes the index that the bank
holds prefetched from ``chunk_pool`` and the bin's tail as its previous
index, and the bank writes the index as the new tail with a fill count of
zero. The chunk then waits in the bank's chunk register for
``chunk_output``. An operation that completes a chunk needs a prefetched
index and a chunk register that is free or empties in the same cycle.
Without them it waits in the stage, and an operation that read the SRAMs
keeps its read data in the forwarding registers and goes on as a forwarded
append. The next general append can therefore read while the chunk register
is still busy.

The project's own behavioral models of the two SRAMs, with the kit macros'
pins, overwrite the addressed word on a write. They stand in for the
platform's models, which OR a write into the word and would leave the map
unknown after the clear.

2.5 Frames and the chunk pool
-----------------------------

When a lane retires the draw ID of an end-of-frame primitive, it writes an
end-of-frame token into the queues of both its banks, also when the primitive
made no entry. On that token a bank clears its forward register and walks
its 256 addresses, two cycles each. It reads an address, and at the next edge
writes the map word to zero and sends the open chunk with its fill count and
a prefetched index. The cleared tail makes the first chunk of a bin in the
next frame carry ``prev_valid`` 0. ``chunk_output`` sends the frame-end beat
once all four banks have finished and their chunk registers are empty.
``prim_ready`` is low from the end-of-frame handshake until the beat is
accepted and the pool has restarted.

The pool ranks the slots that need an index in bank order, and it refills
every emptied slot by the next edge, for all four banks in one cycle. A bank
can complete chunks at write edges two cycles apart, during the walk or for
two bins that hold three entries each, so a slower refill would leave the
second chunk without an index. When the indices below the frame's limit run
out, a slot is refilled with an exhausted mark. A chunk completed against the
mark is discarded and counted, and the bin keeps its tail while its fill
count returns to zero. The pool never stalls the binner. The count of
indices left only falls within a frame, so after a bin's first discard no
later chunk of the bin is sent in the frame, and the chunks sent for a bin
are always the start of its list.

At the frame-end beat the pool count restarts under the current
``POOL_LIMIT``, and the held indices and exhausted marks are dropped. The
four slots are refilled at the next edge, and ``prim_ready`` rises only
after a cycle past the beat in which all four hold fresh words. An assertion
in ``atlas_binner`` checks this rule, because a primitive takes far longer to
reach a bank than the refill, so no test at the ports sees it broken. No
chunk of the next frame can leave before the beat. No index held in advance
in one frame is used in the next.

After a core reset the banks clear their maps in 256 cycles, and
``prim_ready`` stays low during the clear as well.

3 Performance
=============

3.1 Latency
-----------

The limit is 22 cycles from the primitive handshake to its first list write,
without contention. Table 2 gives the register stages of a primitive that
touches no more faces than there are face units, counted in ``clk`` edges
after the handshake, at which the input register loads. The hit queue
beside each tile and the bank queue are bypassed when empty and add no
cycle, and the first entry of the tile's input queue serves as the tile's
input register.

.. table:: Table 2. Register stages to the first list write

   ============================================== ============== ======
   Stage                                          Unit           Cycles
   ============================================== ============== ======
   broadcast register                             binner_input   1
   input queue entry                              tile_front     1
   vertex extent on each axis                     tile_front     1
   light-relative box                             tile_front     1
   radius test, least absolute values             tile_front     1
   touched faces, side depths                     tile_front     1
   face dispatch                                  face_dispatch  1
   depths, mantissas, reciprocals                 face_unit      3
   products, shift and saturation                 face_unit      2
   bin rectangle                                  face_unit      1
   first bin of the walk                          bin_walker     1
   hit register                                   tile_output    1
   head register at the merge                     hit_merge      1
   eight-way merge and output register            hit_merge      1
   map and list read                              append_bank    1
   append and write                               append_bank    1
   total                                                         19
   ============================================== ============== ======

A primitive whose most faces on one light number k takes ceil(k / F)
dispatch rounds, and each round after the first adds exactly one cycle.
Every primitive within F faces therefore takes the same 19 cycles, and at
F = 3 one of four to six faces takes 20. The latency run measured exactly
these figures, 19 cycles for one to three faces and 20 for four to six, so
``first_write_cycles`` is 20 against the limit of 22 (``+test=latency``,
commit 9b84918). Table 3 gives the worst case of a six-face primitive for
each F, from the same rule. Only F = 3 is measured.

.. table:: Table 3. Worst first-write latency by the number of face units

   ===== =================== ============ =============
   F     Rounds for 6 faces  Worst case   Margin to 22
   ===== =================== ============ =============
   2     3                   21           1
   3     2                   20           2
   4     2                   20           2
   ===== =================== ============ =============

The head register at the merge added one cycle for timing closure of the
merge loop (Top Lane Merge Loop Taken into the RTL, section 3). At F = 3, two
cycles are left for stages that later closure may add.

3.2 Throughput
--------------

A tile accepts one primitive per cycle when the primitive touches no more
faces than the tile has face units and its bins fit the two lanes. With more
faces, ``face_dispatch`` issues them over extra rounds and the tile stalls.
Two lanes give two entries per cycle and the banks retire two appends per
cycle, so primitives averaging four appends in 2 by 2 squares bin at one per
two cycles. The testbench measures both rates as defined in the Shadow Atlas
Binner Interface, section 8. At commit 9b84918, ``bin_interval_x100`` is 198
against 200 and ``tile_interval_x100`` is 100 against 100. The 2 by 2 rate
holds only because a bank reads on while its chunk register waits for the
port (section 2.4), which took the figure from 202 to 198 at commit 482377c.

4 Clocks, Resets and Test
=========================

4.1 Clocks
----------

Table 4 gives the clocks. Each has 27 ps setup and 8 ps hold uncertainty, and
5% early and late derates apply to cells and nets.

.. table:: Table 4. Clocks

   ========== =================== =========== ============ ==============================================
   Clock      Port                Period      Mode         Relation
   ========== =================== =========== ============ ==============================================
   clk        clk                 833.33 ps   func         the core clock, 888.89 ps in the 1.125 GHz grade
   axi_clk    axi_clk             1666.66 ps  func         divided from the source of clk, rising edges aligned
   scan_clk   clk and axi_clk     10 ns       scan_shift   asynchronous to both
   ========== =================== =========== ============ ==============================================

Only the AXI4-Lite channel registers run on ``axi_clk``. Requests and
responses pass between ``axi_clk`` and ``clk`` as a toggle request and
acknowledge pair. Because the clocks are related, these are ordinary
synchronous paths, timed in one ``clk`` period whichever ``clk`` edge is
aligned with an ``axi_clk`` edge, and they need no synchronizer.

4.2 Clock trees
---------------

Each tile builds its own tree from its ``clk`` pin. At the top, each tile's
``clk`` pin is a sink whose insertion delay is the tile's own latency, so
that the spine registers are balanced against the tiles' port registers.
The ``clk`` and ``axi_clk`` trees are balanced against each other from their
ports, so that the hand-off paths see no more skew than the ``clk`` tree has
within itself. The SRAM clock pins are taken off the clock net while the tree
is built. Each SRAM is then clocked by a copy of the leaf buffer of its
nearest registers, fed ``SRAM_CLOCK_LEAD`` (two) buffer levels above that
leaf. The SRAM clock therefore leads those registers, so that the SRAM
inputs meet their hold time (section 4.4).

Every pipeline register group is gated by its valid and ready through
``clock_gate``, whose test enable is ``scan_en``. Flat timing across both
levels checks the balance, because the top's own timing reads the tiles
through their Liberty views.

4.3 Port budgets
----------------

Table 5 gives the budgets at the ports, as delays outside the block against
the clock of the port. Every port is driven by a ``BUFx2_ASAP7_75t_R`` and
loaded with 4 fF.

.. table:: Table 5. Port budgets

   ========== =========================== ============ ========== ==========
   Level      Ports                       Clock        Input      Output
   ========== =========================== ============ ========== ==========
   top        prim_*                      clk          400 ps     400 ps
   top        chunk_*                     clk          355 ps     355 ps
   top        s_axi_*                     axi_clk      890 ps     890 ps
   top        scan_*                      scan_clk     4 ns       4 ns
   tile       every functional port       clk          291.7 ps   291.7 ps
   tile       scan_*                      scan_clk     4 ns       4 ns
   ========== =========================== ============ ========== ==========

Every top port is registered next to its edge. The period less 400 ps and
the 27 ps of uncertainty leaves the primitive input 406 ps for its own wire
and register, and the chunk port keeps 451 ps from the clock to its pins
(462 and 507 ps in the 1.125 GHz grade).

Every tile port is registered inside the tile next to its east edge. The far
end sits in the spine, at most about 200 um of buffered wire away, which
takes about 250 ps at SS. A budget of 35% of the period on each side
(291.7 ps, 311 ps in the 1.125 GHz grade) covers that wire and leaves the
tile about 540 ps for its own first and last stages. The tile's functional
inputs arrive at least 20 ps after its mean register arrival, and its
functional outputs change no earlier than 30 ps after it, since the top
drives and captures them with registers near its own mean arrival, which
the top's tree balances against the tile's (Shadow Atlas Binner Release
1.4 Speed Grade Plan, section 3.2).

4.4 Bank path budget
--------------------

The map and list reads of an append are written back, through the append
logic, one cycle later. The SRAMs have only a typical view, so sign-off
derates their delays by 10%. Their clock-to-output of 218 ps becomes 240 ps
and their setup of 50 ps becomes 55 ps. The cycle of 833.33 ps, less 27 ps of
uncertainty, 240 ps and 55 ps, leaves 511 ps, and after the 5% late derate
about 487 ps for the logic and wires between the read data and the write
pins (540 ps in the 1.125 GHz grade). The forwarding select, the fill-count increment, the entry insert, the
completion test and the choice of the prefetched index fit that budget. A
round trip to the shared pool, about 130 um from the outer banks, with a
24-bit increment and limit compare does not, so each bank holds one
prefetched, limit-checked index. The placed top meets setup at SS with ideal
clocks, WNS +36.7 ps with the worst path in the merge (run
``top_equal_retire``, commit 9b84918), so the bank paths fit at placement.
These figures rest on the typical-only SRAM model and stay estimates until
routed timing confirms them.

The SRAM inputs need 50 ps of hold at every corner. The bank logic columns
leave room for about five hold buffers on each SRAM input.

4.5 Resets
----------

Both resets are active low and synchronous to their own clock, because no
ASAP7 scan flop has an asynchronous reset. Each is registered at the top and
reaches the tiles through a short register pipeline. The Shadow Atlas Binner
Interface, section 7, gives each reset's minimum length and effect, which
cover that pipeline and the handshakes it must clear. No port accepts a
transfer while the logic behind it is in reset.

A core reset clears the ``clk`` half of the AXI4-Lite hand-off. The
``axi_clk`` half therefore drops its request toggle at the same time and
answers an open access with SLVERR and zero data. Otherwise a toggle left at 1
after an odd number of transfers would look like a new request to the
cleared ``clk`` half and replay the last access. A reset of ``axi_clk``
alone drops the accesses in progress and leaves binning and the light
registers untouched. Its minimum length covers the ``clk`` side's round trip,
so no answer to an old request can complete a new one.

The response registers behind ``s_axi_bresp``, ``s_axi_rresp`` and
``s_axi_rdata`` belong to the ``axi_clk`` half. They reset with the
registered AXI4-Lite reset, which also enables the answer clock gate, so
that a gate-level simulation of the chip that propagates unknowns sees OKAY
and 0 there from the reset until the first response (Shadow Atlas Binner
Interface, section 7.1). A core reset alone leaves them as they are unless
it answers an open access. The four-state reset check (section 8.4) takes
an unknown response code or read data bit after the first reset as an
error.

``STATUS.frame_done`` (Shadow Atlas Binner Interface, section 6.4) belongs
to the ``clk`` half beside ``FRAME_COUNT``, which counts the same frame
ends, and only the registered core reset clears it. An AXI4-Lite reset
alone keeps it, and a frame end during that reset sets it. The set from
``frame_end_accepted`` of ``chunk_output`` and the clear from a ``STATUS``
write are decided in the one register on ``clk``, and ``STATUS`` is read
in the ``clk`` half, so no frame end can fall between the clocks. The
four-state reset check reads ``STATUS`` after each reset that clears the
bit and takes anything but a known 0 as an error.

4.6 Test
--------

Scan is full, with two modes: ``func`` (``scan_en`` held at 0) and
``scan_shift`` (``scan_en`` held at 1). Every flop becomes a scan flop. Each
tile has four chains stitched by location, and the top has sixteen chains,
each of which passes through two tile chains and a share of the top's flops.
A chain of the routed tile holds 1,334 flops, and with its share of the
top's 5,798 synthesized flops (commit dca4266) a top chain holds about
3,000, so one load takes about 30 us at the 10 ns shift clock. The scan ports stand in the RTL, with the outputs tied
low until the chains are stitched.

5 Floorplan
===========

5.1 Tile
--------

The tile is a 5:1 strip whose long edges face the neighboring tiles. Its
outline follows from the synthesized cell area at 56% utilization and is
fixed at RTL freeze. At F = 3 synthesis left 3,964 um2 of cells (run
``tile_faces_3``, commit e54f8b4), and the outline is 188.67 by 38.17 um
(4.94:1), whose core those cells fill to 56.2% at the start. After the scan
swap, the clock tree, hold buffers and repair, the routed tile holds 32,459
cells that fill 67.6% of the core (run ``tile_signoff``, commit c09f5ee). The
tile uses M1 to M6.

Every port lies on the east short edge, on M4 and M6. The 322 signal pins
are spread evenly along the 38.17 um edge, 0.110 um apart, and alternate
between the two layers, so each layer carries a pin about every 0.22 um. The
tracks between them let the top's wires reach every pin. The pin order file
``flow/shadow_tile/pin_order.txt`` runs from north to south in the order of
the spine: the configuration bus, the 216 vertex pins with the clock and
reset in their middle, and the hit lanes. Each scan chain's pair stands at
that chain's quarter of the edge.

The units next to the ports take the east end, and the bounding-box bus
leaves it westward and fans out to the face units, which take equal columns
along the rest. Their current then spreads along the strip instead of
collecting at one end. Table 6 gives the unit regions of the routed tile,
from west to east, at commit db8b23f.

.. table:: Table 6. Tile regions

   ============= ================ ======= =========================================
   Region        x (um)           Cells   Holds
   ============= ================ ======= =========================================
   face_unit_0   0.27 to 35.05    5,620   g_face_unit[0].u_face_unit
   face_unit_1   38.91 to 73.69   5,650   g_face_unit[1].u_face_unit
   face_unit_2   77.55 to 112.33  5,609   g_face_unit[2].u_face_unit
   east_units    116.19 to 181.14 9,740   u_front, u_light_config, u_walker,
                                          u_output
   ============= ================ ======= =========================================

The placer treats every region as a fence, so each region leaves a tenth of
its column free on its east side for the cells outside all regions, among
them ``u_dispatch`` and the port buffers. The east units' column takes their
share of the cell area with every flop counted at its scan twin's size
(38.4%), because the scan swap follows the floorplan and the east units hold
the tile's input queue and light registers. Sized to a 75% fill of
synthesized cells instead, the east region overflowed global routing by
1,018 tracks (Shadow Tile Global Routing Overflow, section 3). The regions
hold during global placement and are lifted after it, so that repair
buffers inside a unit are not pushed into the channels. Row-level current
estimates, in the manner of Physical Design System Construction and
Algorithms Development, section 4.2, set the strap density over the
face-unit regions (section 6.4).

The routed tile of commit db8b23f passes sign-off with the configuration of
commit c09f5ee (run ``tile_signoff``), with setup slack +22.0 ps at SS and hold slack +7.4 ps at FF, no DRC or router
violation, and 13.1% SLVT cells. Its worst setup path is the multiply of the
westmost face unit (Shadow Tile Sign-off, section 4).

5.2 Top
-------

The top is 255 by 350 um with a core margin of 1.08 um. It uses M1 to M7 for
signals, and M8 and M9 carry power alone. The floorplan script places every
macro by query from the sizes of the tile and the SRAMs. Table 7 gives the
placement that results, with x from the west edge and y from the south edge.

.. table:: Table 7. Top placement

   ============================ ============================ =============================================
   Object                       Place                        Orientation and note
   ============================ ============================ =============================================
   tile i (0 to 7)              x 1.08, y 1.152 + 44.16      R0, ports facing the spine, tile 0 at the
                                (7 - i)                      north
   spine                        x 190.83 to 210.44           full height, 1.08 um from each macro column
   atlas map of bank b          x 211.52 to 219.89           mirrored, pins facing east
   bank logic of bank b         x 219.89 to 237.17           between the two SRAMs
   list buffer of bank b        x 237.17 to 253.89           pins facing west
   bank slice b (0 to 3)        y 2.16 + 86.4 (3 - b)        84 um tall, bank 0 at the north
   primitive input              north edge, spine to the
                                east end
   chunk port                   south edge, under the bank
                                column
   AXI4-Lite                    south edge, under the spine
                                and the last tile
   clk and rst_n                east edge, at mid-height     between bank slices 1 and 2
   scan_in, scan_en / scan_out  north / south edge, over
                                the tile column
   ============================ ============================ =============================================

The tiles stand in one column at the west edge with plain channels between
them. The tile pitch is 44.16 um, which spreads the column evenly over the
core and is a multiple of the 0.192 um grid common to M4 and M6, so every
tile's pins lie on the top's tracks. The channels are
then 5.99 um wide and hold no cells, since rows that short beside a macro get
no taps. At this pitch the tiles' centers fall at eight offsets to the 50 um
bump rows, 5.84 um apart, so the eight positions sample most of the bump
period.

The spine holds the input register and queues at its north end, the
broadcast register and the merge of both lanes at mid-height, the hit queues
of each tile beside that tile, and ``chunk_output`` and ``axi_regs`` at its
south end. From mid-height, no tile is more than about 175 um of spine away,
which the tile input budget assumes. The spine is 19.6 um wide. Its busiest
horizontal cut carries about 570 vertical wires (217 of the broadcast, 88 of
the hits, the configuration bus and up to 224 configuration read wires)
against about 1,250 vertical tracks on M3, M5 and M7 before the power straps.
The bank logic columns beside it take any overflow.

East of the spine each bank forms a slice at a pitch of 86.4 um, the height
of a 256x128 list buffer (16.72 by 84 um) and a 2.16 um gap. The atlas map
(8.37 by 42 um) is mirrored so that its pins face east, the list buffer's
pins face west, and 17.28 um of bank logic sit between them. Bank slices 0 to
3 stand from north to south, so lane 0's banks 0 and 2 and lane 1's banks 1
and 3 alternate, and the merge at mid-height reaches every bank within about
140 um. A slice is 42.4 um wide and its two SRAMs draw 8.5 mW, which is
2.4 W/mm2 of SRAM power alone over the slice.

6 Power Grid
============

6.1 Bumps and the drop budget
-----------------------------

VDD and VSS bumps alternate in a checkerboard at 50 um pitch over the whole
block. The grid is planned with bump centers at 25 um plus multiples of 50 um
from the block's origin, VDD where the column and row numbers add to an even
number. The block then sits under five bump columns and seven bump rows, 18
VDD and 17 VSS bumps. The nearest bump of the same rail is 70.7 um away,
diagonally, so each bump feeds about 5,000 um2 of its rail.

Static drop scales with current, so the limit of 3% at 1.25 times the peak
workload's power equals 2.4% at the peak workload itself, which is the power
that sign-off computes. Sign-off takes that power at the typical corner,
where the supply is 0.70 V. Table 8 gives the split between the levels.

.. table:: Table 8. Drop budget per rail

   ============================================ ========== =========== ==============
   Share                                        At peak    In mV       At 1.25 times
   ============================================ ========== =========== ==============
   top: bumps to the tile pins and top cells    2.0%       14.0        2.5%
   tile: its supply pins to its cells           0.4%       2.8         0.5%
   total                                        2.4%       16.8        3.0%
   ============================================ ========== =========== ==============

The top takes the larger share because its path from sparse bumps over the
M9 and M8 straps dominates, as the estimates in sections 6.3 and 6.4 show.

6.2 Planned power
-----------------

The grid was first sized for the planned figures of Table 9. The SRAM
figures are the fixed figures for full access rate that sign-off adds for
each macro. The logic figures are planned estimates of about 0.4 uW a cell at
the peak workload's activity.

.. table:: Table 9. Planned power at the peak workload

   ================================ ============= ================== ==============
   Part                             Power         Area               Density
   ================================ ============= ================== ==============
   one tile                         10 mW         7,150 um2          1.4 W/mm2
   top logic                        6 mW          spine and banks
   list buffer (256x128), each      6 mW          1,404 um2          4.3 W/mm2
   atlas map (256x32), each         2.5 mW        351 um2            7.1 W/mm2
   bank slice, SRAMs alone          8.5 mW        4,242 um2          2.0 W/mm2
   block                            120 mW        89,250 um2         1.3 W/mm2
   ================================ ============= ================== ==============

At 0.70 V the block draws about 171 mA, or 9.5 mA for each VDD bump on
average. Over the tile column a bump feeds about 8.7 mA, and over the bank
column about 14.3 mA.

The placed estimates are far higher. With an activity of 0.5 on every input
propagated through the logic, the layout tool gives 68.5 mW for each tile,
57.4 mW for the top's cells and 639 mW for the block (Top Power Grid and its
Static Drop, section 2). That activity counts about one transition per cell
and cycle in the tiles' arithmetic, so the figure is likely high. Sign-off
of the routed tile, with the workload's own activity at the typical corner
over the window of back-to-back primitives, gives 21.41 mW for a tile,
against the planned 10 mW. Counted over the whole run, which spends a third
of its time in reset, the map clear and the register writes, the same tile
draws 14.26 mW (run ``tile_signoff``, commit c09f5ee). The grids of sections 6.3 and 6.4 are sized for the
placed estimates, and the top's figures stay estimates until its sign-off.

6.3 Top grid
------------

Each bump column has a group of VDD and VSS strap pairs on M9 under its
bumps, M8 strap pairs run horizontally across the whole block, and M7 straps
cross the tiles and land on the tiles' M6 supply pins. Table 10 gives the
grid as built (Top Power Grid and its Static Drop, section 1).

.. table:: Table 10. Top supply straps

   ====== ============================= =========== ============ ==========================
   Layer  Use                           Width (um)  Pitch (um)   Joined to
   ====== ============================= =========== ============ ==========================
   M9     eight pairs per bump column   2.0         6.0 a pair   M8, cut pitch 0.114
   M8     full width, horizontal        2.0         6.0 a pair   M7, cut pitch 0.078
   M7     spine and bank logic          0.544       5.4 a pair   M2 rails by via stacks
   M7     over the tiles                0.544       2.7 a pair   tile M6, cut pitch 0.078
   M6, M5 over each SRAM                0.288/0.216 4.32/2.16    SRAM M4 pins
   M1, M2 rails of the top's rows       0.018       0.54         each other
   ====== ============================= =========== ============ ==========================

The planned grid, two or three M9 straps per bump column and M8 every
10 um, gave a sheet estimate of about 6 mV (0.8%) at the planned 120 mW. For
the placed power estimate, M8 and M9 take their widest straps at their least
spacing for wide metal. The M7 pairs stand every 5.4 um over the spine,
because a single pair across it left the spine's cells 28 to 36 mV below
the supply.

At placement the worst drop on the estimated power is 1.73% on VDD and 2.37%
on VSS (run ``top_equal_retire``, commit 9b84918), so VSS misses the top's
2.0%. In the grid runs the misses lay at tiles 0 and 7. On the north and
south bump rows the checkerboard gives VSS two bumps against three for VDD,
so the west ends of the edge tiles lie far from a VSS bump. The grid holds
the share up to about 520 mW of peak power. Both figures are estimates until
sign-off takes the workload's power.

The top's cells use M1 and M2 rails and M5 and M6 straps like the tile's
(section 6.4). A macro grid of M5 and M6 straps joins each SRAM's M4 supply
pins to the M7 straps.

6.4 Tile grid
-------------

The tile's cells take their supply from M1 and M2 rails, M5 straps 0.12 um
wide every 1.62 um and M6 straps 0.288 um wide every 6.48 um. The M6 straps
are the tile's supply pins, and the top's M7 straps meet them. The grid hook
chooses the strap pitches from a row-level estimate of the drop, which
follows Physical Design System Construction and Algorithms Development,
section 4.2.4. It takes 1.25 times the slow-corner power at an input activity
of 0.5 (87.2 mW) and the densest region's share of it (16.95 W/mm2), and aims
at half of the tile's 0.4% share of 0.63 V (2.52 mV). Table 11 gives the parts
of its estimate at the chosen pitches (Shadow Tile First Placement,
section 3).

.. table:: Table 11. Tile drop estimate of the grid hook, each rail

   ============================================ =========
   Segment                                      Drop (mV)
   ============================================ =========
   M1 and M2 rails, 1.62 um between M5 straps   0.07
   via stack from M2 to M5, two cuts a level    0.27
   M5 strap, 6.48 um between M6 straps          0.88
   total, against a target of 1.26 mV           1.22
   ============================================ =========

Sign-off's static drop of the routed tile, at the workload window's
21.41 mW, is 0.173% (1.21 mV) against the tile's 0.4%. The placed tile's drop, solved before the clock tree on stand-in
activity, had read 0.76% with every net at 0.5 (27.1 mW), beside clock gates
that drive their whole gated net until the tree is built, and 1.10% with the
inputs' activity propagated (67.4 mW), in the face units' multiplier cones
(runs ``tile_drop_global`` and ``tile_drop_input``, commit b630040). Those
figures rest on estimated power, not the workload's. The M5 and M6 straps
take tracks from the buses that fan out from the port region.

6.5 IR analysis
---------------

Sign-off feeds each bump as points on its rail's M9 straps, every 2 um along
each strap over the 20 um pad, and never over whole straps. It analyzes the
tile alone, fed at its M6 pins, and the top with each tile drawing the power
of the tile's own run. Its solver draws a tile's whole current at one node
in the tile's middle. At the window's power the top then reads 2.165% on VDD
at ``g_tile[7]`` and 2.132% on VSS at ``g_tile[6]``, over its 2.0% share,
while the sum with the tile's own 0.173% stays at 2.34% against 2.4%. That
miss stands in ``signoff/pending``.

A real tile draws its current along its strips, through the 420 places a
rail at which the top's M7 straps land on its M6 pins. ``make instance-ir``
solves each of the eight instances from those feed points with its own
activity, and the top from the bumps with each instance's current drawn at
its feed points, all at 1.25 times the window's power. It adds the top's
worst drop at each instance's feed points to that instance's own worst drop
and checks the sum against 3% for each rail. The worst sum is 0.98%
(``g_tile[0]``, VSS), and the top's worst drop anywhere is 1.13%, beside
the SRAMs (Static Drop of Every Tile Instance at 1.25 Times Peak Power,
section 3). ``runs/ir/`` holds the map of every instance and of the top.

7 Sign-off Configuration
========================

Each level has ``signoff/NAME.toml``, which includes the locked
``signoff/NAME.limits.toml``, for NAME ``shadow_tile`` and ``atlas_binner``.
The modes are ``func`` and ``scan_shift``, each with its own constraint file
``constraints/NAME.MODE.sdc``. The clocks are ``clk``, ``axi_clk`` and
``scan_clk``, and ``clk`` and ``axi_clk`` are declared related. The
configuration names the project's own SRAM models as the macros' models, the
run ``+test=workload`` as the source of activity for power, and the bump feed
points of section 6.5. The tile is tested and its power taken where it
stands, in the top's testbench. Scan is listed as inserted after synthesis,
with ``scan_en`` held at 0 in functional comparisons.

The tile's port budgets, and the top's budgets for clocks and resets, are the
project's own. Misses stand in ``signoff/pending`` with their figures until
both levels pass. The project's own scripts cover what the command does not
measure (section 8.4).

8 Verification
==============

8.1 Reference model
-------------------

The bit-exact reference model (``model/binner_model.py``) came before the
RTL. It fixes the fixed-point arithmetic of the reciprocal and multiply and
rounds outward, so that no covered bin is lost. It has its own tests of the
projection rules on boxes around the light, across a face plane, on face
boundaries and at extreme coordinates. ``model/gen_cases.py`` writes each
testbench case, with its lights, primitives and expected lists, into
``tests/cases/``, and the pool cases into ``tests/pool_cases/``, and the
model's tests check that the committed cases match the generator. Among the
cases, ``same_bin`` holds long runs of appends to
one bin in every bank, so that forwarded appends meet a busy chunk register
(Reference Model, section 4).

8.2 Protocol models
-------------------

The ordering of list appends is a main job of the block, so it was
model-checked in Murphi before the RTL of the banks and the pool was written
(Murphi Models of the List Appends). ``make model`` runs the models outside
CI.

* ``append_bank`` follows one bank cycle by cycle, one rule per edge, with
  its map and list as tables of two bins, four-entry chunks, the forwarding
  of section 2.4, the prefetch slot with its refill, the walk and the pool
  restart. It checks every open and sent chunk against reference lists, the
  links of sent chunks, that no index is sent twice in a frame or at or
  above its limit, that no chunk completes without an index, and that the
  idle bank with ``prim_ready`` high is reachable from every state.
* ``list_protocol`` follows the messages between the two lanes' merges, the
  banks, the pool and the chunk port across frame ends, and a message that a
  state does not expect is an error. It runs with four banks and two-entry
  chunks, and as ``list_protocol_long`` with two banks, four-entry chunks
  and frames of nine primitives. It checks list order and links at the chunk
  port, that every chunk leaves in its own frame, the discard range and
  freedom from deadlock.

Table 12 gives the results of one ``make model`` from a clean clone at
commit 839e564 (Murphi Models of the List Appends, section 5).

.. table:: Table 12. Protocol model runs

   ================================ ======== ============ ========
   Run                              Result   States       Seconds
   ================================ ======== ============ ========
   ``append_bank``                  PASS     69,962       1.5
   ``list_protocol``                PASS     26,112,220   53
   ``list_protocol_long``           PASS     10,765,558   19
   each of the eleven defect runs   FAILS                 below 7
   ================================ ======== ============ ========

Each defect run switches on one defect and must fail with its own message.
The points that the models forced are stated in sections 2.4 and 2.5: the
forwarded tail, the compare that skips the read, the walk's two cycles an
address and its clearing of the forward register, the refill by the next
edge, no chunk of a bin after its first discard, the drop of held indices
and exhausted marks at the beat, and ``prim_ready`` held until the refill.
Each counterexample became a testbench case, or the assertion of section 2.5
where no port shows it (Murphi Models of the List Appends, section 4).

The models leave out the tiles, the hit streams and masks, the map clear and
every reset, data widths, entry contents other than their order, and all but
two addresses of a bank. rumur's liveness check did not finish on the
four-bank run within five minutes, so that run relies on the deadlock check.
The bank model also stalls differently from the RTL. It admits a request to
the append stage only when the bank's chunk queue has room for two chunks,
so its stage never waits, while the RTL's stage waits for its chunk register
and keeps the read data in the forwarding registers (section 2.4). That wait
is covered by the ``same_bin`` case under a held-back chunk port
(section 8.3), not by the model.

8.3 Testbench
-------------

The self-checking top-level testbench is written from this specification and
the Shadow Atlas Binner Interface by a different author than the RTL. It
reads each case from ``tests/cases/``, compares every bin's list with the
model's, and takes the order of chunks across bins as free and the order
within a bin as draw order. It runs in Verilator from a random start, as
sign-off does, and in the four-state simulator. Table 13 lists its runs with
the figures measured at commit 9b84918 (Top Lane Merge Loop Taken into the
RTL, section 5).

.. table:: Table 13. Testbench runs

   ====================== ============================================================= =======================
   Run                    Traffic and checks                                            Figure
   ====================== ============================================================= =======================
   +test=workload         peak workload, back-to-back primitives straddling three       power window
                          faces of all eight lights at random coordinates, chunk port
                          always ready, whose activity gives power
   +test=throughput       1,200 primitives appending to 2 by 2 squares, chunk port      bin_interval_x100 198
                          always ready
   +test=tile_rate        primitives touching F faces of each light, all lights alike,  tile_interval_x100 100
                          the faces' regions sharing one bin that alternates between
                          two banks
   +test=latency          single primitives of one to six faces, sent alone, each held  first_write_cycles 20
                          to the latency of its dispatch rounds (section 3.1)
   +test=reset            each reset alone and both together at minimum length, in
                          mid-traffic, from a random start state, in each cycle of a
                          transfer between the clocks, an access in the first cycle
                          after, no replay of the last write, each reset after a read
                          of ``ID`` and after an SLVERR, six core resets with every
                          face unit busy or several dispatch rounds in flight, and
                          an AXI4-Lite reset after one and after three accesses whose
                          last clears ``DISCARD_COUNT`` or ``STATUS``, with a
                          discarding frame end between, that must keep the count
                          and both flags
   +test=axi              every register, both responses, read and write arbitration,
                          accesses to one address in order
   +test=eof              culled end-of-frame primitive, back-to-back end-of-frame
                          primitives, unequal open bins per bank, traffic waiting at
                          the input
   +test=overflow         pool exhaustion, discard count and overflow status, a limit
                          change at a frame start, and the frame_reuse case
   +test=manyface         five- and six-face primitives beside single-face lights,
                          back to back with multi-bin primitives
   +test=random, seed 1   random lights and traffic over several frames with random
                          ``chunk_ready``, then ``same_bin`` under stretched
                          ``chunk_ready``
   +test=random, seed 2   as seed 1, with ``same_bin`` under paced ``chunk_ready``
   +test=geometry         the model's directed projection cases
   +test=frame_done       ``STATUS.frame_done`` beside a held frame-end beat, with
                          reads accepted at the beat and one edge after it, clears
                          one edge before, at and after it, the beat in an AXI4-Lite
                          reset and at a core reset's first edge, writes that keep
                          the bit, the eof case with the bit cleared after each
                          frame end and read through each flush, overflow cleared
                          apart and together, and each reset alone and both
                          together in mid-frame
   +test=overflow on the  frames of 16 chunks in one bin under pool limits of 4 to 12,
   pool cases             whose discards must reach the upper bound of the Shadow
                          Atlas Binner Interface, section 5.2, ``C - limit + 3``;
                          sign-off's extra bench of the top, counted in its coverage
                          and mutant checks
   ====================== ============================================================= =======================

The pool cases put every chunk of a frame in one bank, so the other three
banks hold their indices to the frame end, and an index that is neither
sent nor held shows as one discard over the bound. The cases of
``tests/cases/`` spread their chunks over the banks, where such a loss can
stay inside the bound (Top-Level Testbench, section 3.1).

Under the random pattern ``chunk_ready`` is high three cycles in four, with
stalls of up to 1,500 cycles. The stretched pattern holds it low for up to
16 cycles at a time, and the paced pattern raises it once every 2 to 9
cycles (Top-Level Testbench, section 3). Under a pace slower than one chunk
in four cycles, a run of appends to one bin finds its bank's chunk register
busy at each completion, which exercises the wait of section 2.4 in every
bank. After each of the six core resets in full tiles, the bench waits past
the map clear, in which no chunk may leave, and plays the latency case,
whose lists must match, so a valid left in a tile pipeline across a reset
shows. In every run the bench also holds the response codes and read data
between responses to the values of the Shadow Atlas Binner Interface,
section 7.1, and follows ``STATUS.frame_done`` from the ports, against
which it checks bit 4 of every read of ``STATUS`` (Top-Level Testbench,
section 4.1).

All twelve runs of release 1.2 pass in Verilator and in the four-state
simulator. Release 1.3 adds ``+test=frame_done`` (section 11), and all
thirteen runs of its bench pass in both. The assertion of section 2.5 is
checked in the four-state simulator and in a Verilator build with
assertions enabled. It passes in all twelve runs and fails at once on a
copy whose pool reports ready without its slots. The
limits on the three figures are those of the Shadow Atlas Binner Interface,
section 8. Sign-off also runs the testbench on the synthesized and final
netlists, measures coverage and mutants, and takes power from the workload
run.

8.4 Own checks
--------------

The project's own scripts cover what the sign-off command does not measure.
Table 14 lists them with their results.

.. table:: Table 14. The project's own checks

   ============================================ ================================== ========================================
   Check                                        Limit                              Result
   ============================================ ================================== ========================================
   floorplan and scan check on the placed tile  utilization, keep-outs, pin sides  passes, and fails on a moved pin (CI)
   (CI)                                         and order, macro orientation,
                                                chains and routing layers
   flow checks after global placement (CI)      no constraint gap, query that      passes, and fails on each of four bad
                                                matches nothing, illegal macro or  inputs
                                                unconnected supply
   equivalence of the placed tile with the RTL  proved                             proved (CI)
   scan shift through every chain,              every chain returns its pattern    tile 4 chains of 1,334, top 16 chains
   ``make scan-chains-tile scan-chains-top``    with the traced length and         of 3,063 to 3,065, all pass
                                                polarity
   four-state reset, ``make four-state-reset``  no control output unknown after    0 unknown samples in 1,797 cycles, RTL
   and ``four-state-reset-netlist``             any reset                          and routed netlists
   flat timing, ``make flat-timing``            setup and hold met in both modes   func SS setup +22.0 ps, FF hold +7.4 ps
                                                at SS and FF
   SLVT share, ``make vt-share-tile``           at most 32% of cells at each level tile 13.1%, top 5.5%
   and ``vt-share-top``
   starting utilization,                        56%                                56.16%
   ``make start-utilization-tile``
   per-instance drop, ``make instance-ir``      3% per rail at 1.25 times peak,    worst sum 0.98%, top 1.13%
                                                every tile instance and the top
   ============================================ ================================== ========================================

Each check is seen to fail once on a bad input (``CHECK_BREAK``), as its
run record shows, and ``make signoff`` runs all but the first three after
the sign-off command.

9 Targets
=========

Table 15 restates the targets that the design must meet, with the way each is
measured and the figure of the routed levels. The sign-off figures come from
the runs recorded in ``runs/signoff.csv``.

.. table:: Table 15. Targets

   ================= ========================================== ====================== ====================================== ==========
   Target            Value                                      Measured by            Figure                                 Status
   ================= ========================================== ====================== ====================================== ==========
   clock             1.125 GHz at SS, setup with 5% OCV in      sign-off and flat      tile +22.0 ps setup, +7.4 ps hold at   met
                     both modes, hold at SS and FF              timing                 FF, top +51.6 ps and +9.8 ps, flat
                                                                                       +22.0 ps and +7.4 ps
   static IR drop    3% per rail at 1.25 times peak power,      sign-off and the       every instance within 0.98%, top       met, top's
                     every tile position and the top            per-instance script    1.13%; sign-off's one-node top figure  share
                                                                                       2.165% against its 2.0% share          pending
   SLVT share        at most 32% of cells at each level         own script             tile 13.1%, top 5.5%                   met
   tile utilization  56% at the start                           own script             56.16%                                 met
   first list write  at most 22 cycles                          first_write_cycles     20                                     met
   throughput        one primitive per two cycles at four       bin_interval_x100 and  198 and 100                            met
                     appends, one per cycle per tile within F   tile_interval_x100
                     faces
   size              tile about 26,000 cells, top about         synthesis              tile 28,484, top 20,717                over plan
                     16,000, eight SRAMs
   ================= ========================================== ====================== ====================================== ==========

10 RTL Freeze
=============

The RTL of release 1.0 was frozen at the files of ``rtl/`` and ``macros/``
as they stood at commit 48bf2ab. Both sign-off runs, the scan shift
simulation, the four-state reset check and flat timing found nothing that
called for a change to them. From the freeze on, an RTL change needs a
reason from a report, a review or a failing test, and continuous
integration measures coverage in every run besides the bench and mutants.
Release 1.2 folds in release 1.1's change to ``axi_regs`` at commit
02f16fa, the reset of the response registers (sections 4.5 and 11).

The freeze fixes the outlines. The tile's outline follows from 3,964.0 um2
of synthesized cells at the starting utilization of 56% (56.16% of the
floorplan's core), and the top's from its tile column and bank slices
(section 5). Table 16 gives the outlines and the cell counts at freeze, from
the sign-off runs of commits c09f5ee (tile) and 934cf02 (top) and the
floorplan check of ``runs/floorplan_checks.rst``.

.. table:: Table 16. Outlines and cell counts at RTL freeze

   ================ ================== ================== =========== =========== =========
   Level            Die (um)           Core (um)          Synthesized Routed      Registers
   ================ ================== ================== =========== =========== =========
   ``shadow_tile``  188.669 x 38.166   188.082 x 37.530   28,484      32,459      5,336
   ``atlas_binner`` 255.000 x 350.000  252.828 x 347.760  20,717      35,488      6,326
   whole block      255.000 x 350.000                     248,589     295,160     49,014
   ================ ================== ================== =========== =========== =========

The whole block counts eight tiles and the top. Its routed count holds the
hold buffers, taps and clock buffers of both levels, and leaves out filler
cells. Coverage of the RTL by the twelve runs is 100% of lines and branches
in the tile and 99.8% of lines and 99.7% of branches at the top. The one
branch left open is the saturation of ``DISCARD_COUNT`` in ``chunk_pool``,
which needs 2^32 discards.

11 Release History
==================

Table 17 lists the releases of the block.

.. table:: Table 17. Releases

   ======= ========= =============================================== ==========================
   Release Commit    Made as                                         Sign-off
   ======= ========= =============================================== ==========================
   1.0     984d5dd   full implementation of both levels from the     SIGNOFF PASS at both
                     RTL frozen at commit 48bf2ab                    levels, make signoff run 4
   1.1     4abfe56   functional ECO on release 1.0's routed top      SIGNOFF PASS for the tile
                                                                     and both tops, make
                                                                     signoff run 5
   1.2     84bedf7   full implementation of both levels from the     SIGNOFF PASS at both
                     RTL that holds release 1.1's change             levels, make signoff run 7
   1.3     750b729   metal-only ECO on release 1.2's final top,      SIGNOFF PASS for the tile
                     ``STATUS.frame_done`` and ``ID`` 0x53414202     and both tops, make
                                                                     signoff run 8
   1.4     95a670a   1.2 GHz speed grade of both levels from the     SIGNOFF PASS at both
                     RTL that holds release 1.3's change             levels, make signoff run 11
   1.5     12aa173   1.2 GHz grade with the AXI4-Lite hand-off       SIGNOFF PASS at both
                     mend, the top laid out again                    levels, make signoff run 14
   ======= ========= =============================================== ==========================

In release 1.0 the response codes and read data stayed unknown after the
first reset until the first response. Release 1.1 gave the response
registers of ``axi_regs`` their reset by the registered AXI4-Lite reset
(section 4.5) and left the tile untouched. The change was applied as a
patch to a copy of the RTL and testbench, and a script placed the changed
logic into release 1.0's final top with every released cell held, so the
top kept its outline, pins, placement, clock tree and scan chains. It was
signed off under a configuration of its own with release 1.0's limits, a
``[frozen]`` table on release 1.0's final DEF and goals on the size of the
change. It added 34 cells, moved or removed none, and routed 72 nets again
(``runs/atlas_binner_eco1.rst``).

Release 1.0 had no spare cells, so release 1.1's change took 34 new
two-input gates (33 AND2 and one OR2) from the base layers. Release 1.2
designs spare cells into its layout: 21 groups in each tile and 15 at the
top, each of three AND2, two OR2, two NAND2, two NOR2, two inverters, an
AO21 and a flop on one tie cell, placed before the tree and kept from
every repair (Shadow Atlas Binner Release 1.2 Recovery Plan, section 4).

Release 1.3 adds ``STATUS.frame_done`` (bit 4), set when a frame-end beat
has been accepted and cleared by a write of 1, and raises ``ID`` from
0x53414201 to 0x53414202, so that a driver can tell that the bit exists
(Shadow Atlas Binner Interface, section 6.4). Its RTL, testbench and
document change was a patch applied to a copy of ``rtl/``, ``tb/`` and
``doc/``, and its layout change a metal-only script on release 1.2's final
top that connected twelve spare cells. The tile was unchanged. In release
1.3 the flag is a spare scan flop without a reset pin, so it is unknown
from power-up until the first core reset, which clears it through its
data input. From release 1.4 on, the change stands in ``rtl/``, ``tb/`` and
``doc/`` themselves, and synthesis maps the flag like any other register
of ``axi_regs``.

Release 1.5 mends the AXI4-Lite hand-off of ``axi_regs``, which in
earlier releases could take up the last access again at an AXI4-Lite
reset. Its top is laid out again, and its tile comes from release 1.4's
RTL and flow unchanged.

Releases 1.0 to 1.4 are rebuilt from a clean clone of their own commits.
At commit 984d5dd ``make signoff`` builds and signs off release 1.0. At
commit 4abfe56 it builds release 1.0's tile and top, applies the ECO and
signs off the tile and both tops, and ``make gds-eco1`` builds release
1.1's top up to its GDS without the sign-off runs. At commit 84bedf7
``make signoff`` builds and signs off release 1.2, and ``make handoff``
gathers its hand-off set. At commit 750b729 ``make signoff`` builds release
1.2's tile and top, applies release 1.3's patch and ECO and signs off the
tile and both tops. ``make gds-eco2`` builds release 1.3's top alone, and
``make handoff-eco2`` and ``make handoff-check-eco2`` gather and load its
hand-off set. At commit 95a670a ``make signoff`` builds and signs off
release 1.4, and ``make handoff`` gathers its hand-off set.

