=====================================
Shadow Atlas Binner Interface
=====================================

The shadow atlas binner (``atlas_binner``) accepts one primitive per
handshake, tests it against eight point lights, and appends one entry to the
list of every shadow atlas bin that the primitive covers. Full four-entry
chunks of a list leave on the chunk port. This document specifies all that is
seen at the ports and in the registers, with the exact arithmetic of the
projection. All port names are those of the RTL.

1 Ports
=======

1.1 Top level
-------------

Table 1 lists the ports of ``atlas_binner``.

================== ===== ====== ========== ==========================================
Port               Dir   Width  Clock      Function
================== ===== ====== ========== ==========================================
clk                in    1                 core clock, 833.33 ps (888.89 ps in the 1.125 GHz grade)
rst_n              in    1      clk        core reset, synchronous, active low
axi_clk            in    1                 AXI4-Lite clock, 1666.66 ps (1777.78 ps), edges aligned
axi_rst_n          in    1      axi_clk    AXI4-Lite reset, synchronous, active low
prim_valid         in    1      clk        primitive valid
prim_data          in    239    clk        primitive (section 2)
prim_ready         out   1      clk        primitive accepted when high with valid
chunk_valid        out   1      clk        chunk valid
chunk_data         out   192    clk        chunk (section 4)
chunk_ready        in    1      clk        chunk accepted when high with valid
s_axi_awvalid      in    1      axi_clk    write address valid
s_axi_awready      out   1      axi_clk    write address ready
s_axi_awaddr       in    12     axi_clk    write byte address
s_axi_wvalid       in    1      axi_clk    write data valid
s_axi_wready       out   1      axi_clk    write data ready
s_axi_wdata        in    32     axi_clk    write data
s_axi_wstrb        in    4      axi_clk    write byte strobes
s_axi_bvalid       out   1      axi_clk    write response valid
s_axi_bready       in    1      axi_clk    write response ready
s_axi_bresp        out   2      axi_clk    write response, OKAY (0) or SLVERR (2)
s_axi_arvalid      in    1      axi_clk    read address valid
s_axi_arready      out   1      axi_clk    read address ready
s_axi_araddr       in    12     axi_clk    read byte address
s_axi_rvalid       out   1      axi_clk    read data valid
s_axi_rready       in    1      axi_clk    read data ready
s_axi_rdata        out   32     axi_clk    read data
s_axi_rresp        out   2      axi_clk    read response, OKAY (0) or SLVERR (2)
scan_en            in    1                 scan shift enable, 0 in functional mode
scan_in            in    16     scan clock scan chain inputs
scan_out           out   16     scan clock scan chain outputs, 0 until the chains are stitched
================== ===== ====== ========== ==========================================

The AXI4-Lite port has no protection signals. Every AXI4-Lite port is timed
on ``axi_clk``, and every other data port on ``clk``.

1.2 Shadow tile
---------------

Table 2 lists the ports of ``shadow_tile``. Tile ``i`` serves light ``i``.
Every input and output is registered inside the tile.

================== ===== ====== ==========================================================
Port               Dir   Width  Function
================== ===== ====== ==========================================================
clk                in    1      core clock
rst_n              in    1      core reset, synchronous, active low, registered at the top
prim_valid         in    1      primitive valid, one per cycle at most
prim_vertex        in    216    the three vertices, as prim_data[215:0]
prim_credit        out   1      one credit returned when a primitive leaves the input queue
cfg_write          in    1      write of the light register at cfg_addr
cfg_addr           in    4      light register number, 0 to 9
cfg_wdata          in    32     write data
cfg_rdata          out   32     the register at cfg_addr, two cycles after cfg_addr
hit_valid          out   2      bit L holds a bin on lane L
hit_last           out   2      bit L marks the last beat of a primitive on lane L
hit_bin            out   18     lane L in bits 9L+8 to 9L: bin bits {y[4:0], x[4:1]}
hit_credit         in    2      one credit returned to lane L when the top pops its queue
scan_en            in    1      scan shift enable
scan_in            in    4      scan chain inputs
scan_out           out   4      scan chain outputs, 0 until the chains are stitched
================== ===== ====== ==========================================================

A beat on lane L is a cycle with ``hit_valid[L]``
or ``hit_last[L]`` high. A beat with ``hit_last[L]`` alone is a bare last beat:
the lane has no bin for that primitive. The top holds four primitive
credits for each tile after reset, and the tile holds six hit credits for each
lane. The tile sends a beat on lane L only with a hit credit in hand, and the
top sends a primitive only with a primitive credit in hand.

``rst_n`` is the top's core reset, low for at least eight ``clk`` cycles. The
tile takes a primitive or a configuration write from the second ``clk`` edge
at which ``rst_n`` is sampled high.

2 Primitive
===========

A primitive is accepted at a rising edge of ``clk`` at which ``prim_valid``
and ``prim_ready`` are both high. ``prim_ready`` never depends on
``prim_valid`` in the same cycle. Once ``prim_valid`` is high, it and
``prim_data`` hold until the primitive is accepted. Table 3 gives the fields
of ``prim_data``.

=========== ======= ================================================
Bits        Field   Meaning
=========== ======= ================================================
23:0        x0      vertex 0, x, two's complement
47:24       y0      vertex 0, y
71:48       z0      vertex 0, z
95:72       x1      vertex 1, x
119:96      y1      vertex 1, y
143:120     z1      vertex 1, z
167:144     x2      vertex 2, x
191:168     y2      vertex 2, y
215:192     z2      vertex 2, z
237:216     id      draw-order ID
238         eof     end of frame
=========== ======= ================================================

Primitives are accepted in draw order. The binner does not read the draw ID
except to copy it into entries, so IDs need not be contiguous.

3 Projection
============

Every light applies the steps below to every primitive. All values are
integers, and no step loses a covered bin.

3.1 Light-relative box
----------------------

For each axis ``a`` of x, y and z, each vertex coordinate less the light's
center gives a 25-bit two's-complement value, which is exact. The box is the
least value ``a0`` and the greatest value ``a1`` of the three vertices on each
axis.

3.2 Culling
-----------

A light culls the primitive when its enable bit is 0, or when the box lies
outside the cube of half-size ``r`` (the radius) around the center, that is
when ``a0 > r`` or ``a1 < -r`` on any axis. A culled primitive touches no face.

3.3 Faces
---------

The six faces are numbered as Table 4 gives. Face ``f`` has its axis ``a`` and
sign ``s``, and two further axes ``u`` (atlas x) and ``v`` (atlas y).

====== ====== ====== ====== ======
Face   Name   a      u      v
====== ====== ====== ====== ======
0      +X     x      y      z
1      -X     x      y      z
2      +Y     y      x      z
3      -Y     y      x      z
4      +Z     z      x      y
5      -Z     z      x      y
====== ====== ====== ====== ======

For a face of positive sign the depth range is ``d0 = a0`` and ``d1 = a1``;
for a negative one ``d0 = -a1`` and ``d1 = -a0``. The u range ``u0, u1`` and
v range ``v0, v1`` are the box's ranges on those axes, with no change of sign.
The least absolute value of a range ``w0, w1`` is

* ``0`` when ``w0 <= 0 <= w1``,
* ``w0`` when ``w0 > 0``,
* ``-w1`` when ``w1 < 0``.

The frustum of a face is the set of points with ``d >= 0``, ``|u| <= d``
and ``|v| <= d``, so a point on a boundary plane belongs to both faces. A face
is touched when the primitive is not culled, ``d1 >= minabs(u)`` and
``d1 >= minabs(v)``. The box contains the center when ``a0 <= 0 <= a1`` on all
three axes. Such a box touches all six faces, and each face's rectangle is
then the whole face (section 3.6), whatever 3.4 and 3.5 give.

3.4 Depths and reciprocals
--------------------------

The near depth is ``n = max(d0, minabs(u), minabs(v), 1)`` and the far depth is
``f = max(d1, n)``. Both lie in 1 to 2^24 - 1.

For a depth ``t``, let ``e`` be the index of its most significant one
(0 to 23). The 10-bit mantissa is ``m = t >> (e - 9)`` when ``e >= 9`` and
``m = t << (9 - e)`` otherwise, so that ``512 <= m <= 1023``. The rounded
reciprocals are

* near: ``Rn = ceil(2^19 / m)``, from the near depth's ``m`` and ``e`` (``en``),
* far: ``Rf = floor(2^19 / (m + 1))``, from the far depth's ``m`` and ``e``
  (``ef``).

``Rn`` lies in 513 to 1024, and ``Rf`` in 512 to 1022. ``Rn * 2^-(10 + en)``
is never below ``1/n``, and ``Rf * 2^-(10 + ef)`` never above ``1/f``.

3.5 Projected bounds
--------------------

Each bound is the product of a coordinate and one reciprocal, as a signed
fixed-point value ``P`` with 10 fraction bits (1.0 is 1024):

* ``Pu0 = floor(u0 * R / 2^e)``, with ``R, e = Rn, en`` if ``u0 < 0``, else ``Rf, ef``,
* ``Pu1 = ceil(u1 * R / 2^e)``, with ``R, e = Rn, en`` if ``u1 >= 0``, else ``Rf, ef``,

and ``Pv0``, ``Pv1`` alike from ``v0`` and ``v1``. Each is then saturated to
the face edges, -1024 to 1024. The products are exact (36 bits), and only the
shift rounds, downwards for a lower bound and upwards for an upper one, so the
bounds enclose every point of the box that lies in the face's frustum.
``Pu0 <= Pu1`` and ``Pv0 <= Pv1`` always hold.

3.6 Bin rectangle
-----------------

Each face has a scale ``k`` (0 to 5, so the face covers 2^k by 2^k bins) and an
offset ``ox, oy`` in bins (0 to 31). A bound ``P`` gives the face bin
``b = min((P + 1024) >> (11 - k), 2^k - 1)``. The face's rectangle in atlas
bins is x from ``ox + b(Pu0)`` to ``min(ox + b(Pu1), 31)`` and y from
``oy + b(Pv0)`` to ``min(oy + b(Pv1), 31)``. It is empty when
``ox + b(Pu0) > 31`` or ``oy + b(Pv0) > 31``. The whole face is x from ``ox``
to ``min(ox + 2^k - 1, 31)``, and y alike.

3.7 Bins
--------

The atlas has 1,024 bins in 32 rows of 32, and a bin's index is
``{y[4:0], x[4:0]}``. A light's bins for a primitive are the union of the
rectangles of its touched faces. A primitive covers a bin when some light has
that bin among its bins, and the bin's entry has a mask bit set for each such
light.

4 Entries and Chunks
====================

4.1 Lists
---------

Each bin has a list of entries for the current frame. Every primitive appends
exactly one entry to each bin that it covers, and a bin's entries stand in the
order in which their primitives were accepted. Table 5 gives an entry.

=========== ======== ============================================
Bits        Field    Meaning
=========== ======== ============================================
21:0        id       draw-order ID of the primitive
29:22       mask     bit i set when light i covers the bin
31:30       zero
=========== ======== ============================================

A list leaves in chunks of four entries. A bin's fourth, eighth and every
further fourth entry complete a chunk, which leaves at once. At the end of a
frame each bin's open chunk of one to three entries leaves as well. A chunk
carries the index of its place in the tile-list buffer, and the index of the
bin's previous chunk of the same frame, so that the writer can link the list.

4.2 Chunk format
----------------

Table 6 gives ``chunk_data``.

=========== ========== ====================================================
Bits        Field      Meaning
=========== ========== ====================================================
127:0       entries    entry j in bits 32j+31 to 32j, in list order
151:128     index      chunk index, below the pool limit
175:152     prev       index of the bin's previous chunk in this frame,
                       0 when prev_valid is 0
176         prev_valid 1 when prev holds an index
186:177     bin        bin index {y, x}
189:187     count      entries held, 1 to 4
190         frame_end  1 on the frame-end beat only
191         zero
=========== ========== ====================================================

Entries beyond ``count`` are zero. The frame-end beat carries ``frame_end``
alone, with every other bit zero. A chunk is accepted at a rising edge of
``clk`` with ``chunk_valid`` and ``chunk_ready`` high. While ``chunk_valid``
is high and the chunk is not accepted, ``chunk_data`` does not change.
``chunk_ready`` may stay low for any time; the binner then stalls and loses
nothing.

4.3 Order
---------

The chunks of one bin leave in list order. The order of chunks of different
bins is free. Every chunk of a frame leaves before that frame's frame-end
beat, and no chunk of the next frame leaves before it.

5 Frames and the Chunk Pool
===========================

5.1 End of frame
----------------

A primitive with ``eof`` set is binned like any other and ends the frame. From
its acceptance, ``prim_ready`` stays low until the frame's frame-end beat has
been accepted and the pool has restarted (section 5.2). Before that beat, the
flush sends the open chunk of every bin with a count of one to three and
clears every bin's list. An end-of-frame primitive that every light culls
ends the frame just the same.

5.2 Pool
--------

Chunk indices of a frame are allocated from 0 upwards, below the limit in
``POOL_LIMIT``. Each of the four banks holds one allocated index in advance,
so indices are not used in ascending order across banks. When the frame-end
beat is accepted, the allocation count returns to 0, the indices held in
advance are dropped, and four new ones are allocated under the current limit
before ``prim_ready`` rises. Every index of a frame is therefore below the
limit that stood at the frame's start, and no two chunks of a frame carry the
same index.

When a bank must send a chunk and the pool is exhausted, the chunk is
discarded, ``DISCARD_COUNT`` counts it and ``STATUS.overflow`` is set. The
pool stays exhausted until the frame-end beat, so once a chunk of a bin has
been discarded, no later chunk of that bin is sent in the frame. The chunks
of a bin that leave in a frame are therefore always the first ones of its
list. The first has ``prev_valid`` 0, and each later one links to the one
before it. The binner never stalls on the pool.

Since each bank holds one index in advance, up to three chunks can be
discarded while indices are still held, so a frame of ``C`` chunks discards
between ``max(0, C - limit)`` and ``C - limit + 3`` of them when ``C``
exceeds ``limit - 4``. ``C`` counts the open chunks that the flush sends,
which take indices like full chunks. Which banks hold the last indices of a
frame is free, so the discards may fall in any bank.

6 Registers
===========

6.1 Map
-------

The AXI4-Lite port holds the registers of Table 7. Addresses are byte
addresses, and bits 1 and 0 are ignored.

===================== ============= ==== ============ ==========================================
Address               Name          Type Reset        Function
===================== ============= ==== ============ ==========================================
0x000                 ID            RO   0x53414202   block identification
0x004                 STATUS        RW   0x00000000   bit 0 busy (RO), bit 1 overflow (W1C),
                                                      bit 3 frame end (RO), bit 4 frame done
                                                      (W1C)
0x008                 POOL_LIMIT    RW   0x00004000   bits 23:0, number of chunk indices of a
                                                      frame
0x00C                 DISCARD_COUNT RW   0x00000000   chunks discarded, saturating; a write
                                                      clears it
0x010                 FRAME_COUNT   RO   0x00000000   frame-end beats accepted, wrapping
0x100 + 0x40 L + 4 R  LIGHT         RW   0x00000000   light L (0 to 7), register R (0 to 9)
===================== ============= ==== ============ ==========================================

``STATUS.busy`` is 1 while an accepted primitive, a culled one included, has
not been binned by every light and made all its appends, and while a bank
walks its map in a flush. Chunks and the frame-end beat that wait for the
chunk port do not hold it. The bit is registered one ``clk`` edge behind the
other bits, so a read accepted at ``clk`` edge ``A`` returns ``busy`` for the
state after edge ``A - 1``. ``STATUS.frame_end`` is 1 from the acceptance of an
end-of-frame primitive until ``prim_ready`` rises again. Reserved bits read 0
and ignore writes.

``ID`` reads 0x53414202 from release 1.3 on. Releases 1.0 to 1.2 read
0x53414201 and have no ``STATUS.frame_done``, whose bit reads 0 there, so a
driver reads ``ID`` to learn whether the bit exists.

6.2 Light registers
-------------------

Each light has ten registers, listed in Table 8. All reset to 0, so every
light is disabled after a core reset.

=== ========= ================================================================
R   Name      Fields
=== ========= ================================================================
0   CENTER_X  bits 23:0, two's complement
1   CENTER_Y  bits 23:0
2   CENTER_Z  bits 23:0
3   RADIUS    bits 23:0 radius (unsigned), bit 31 enable
4   FACE_0    bits 4:0 ox, bits 12:8 oy, bits 18:16 scale k; face +X
5   FACE_1    as FACE_0, face -X
6   FACE_2    face +Y
7   FACE_3    face -Y
8   FACE_4    face +Z
9   FACE_5    face -Z
=== ========= ================================================================

A scale of 6 or 7 is taken as 5 in binning and reads back as written. Light
registers should be written while ``STATUS.busy`` is 0. A light write applies
to every primitive accepted after its response. Each primitive in flight at
the response may see the old or the new value of each field.

6.3 Accesses
------------

A write needs ``s_axi_awvalid`` and ``s_axi_wvalid``, and both are accepted in
the same cycle. The port handles one access at a time. The next access is
accepted only after the master has taken the previous response. The port picks
the next access at the ``axi_clk`` edge before it accepts it. When a read and
a write are both valid at that edge, the kind not served last goes first, so
accesses to one address take effect in that order. Each access gets its
response once the register has been read or written. The response codes and
the read data are defined by the protocol only while their valid is high.
Between responses they hold the values of section 7.1, which are OKAY and 0
from the third edge of each AXI4-Lite reset until the first response after it.

Table 9 gives the responses.

=================================================== ======== =====================
Case                                                Response Effect
=================================================== ======== =====================
read or write of a listed register                  OKAY     as Table 7
write with ``s_axi_wstrb`` other than 0xF           SLVERR   none
access to an address not in Table 7                 SLVERR   none, read data 0
access accepted before a core reset, still open     SLVERR   see section 7
=================================================== ======== =====================

A write of 1 to ``STATUS.overflow`` and a discard in the same cycle leave the
bit set. A write of 1 to ``STATUS.frame_done`` and a frame end meet as
section 6.4 gives. A write to ``DISCARD_COUNT`` and a discard in the same cycle leave
the count at 1. A new ``POOL_LIMIT`` applies from a frame start. A write that
takes effect at or before the ``clk`` edge at which a frame-end beat is
accepted governs the frame that starts there, and a later one the frame
after. The first frame after a core reset starts when the map clear ends,
under the reset value of ``POOL_LIMIT``.

6.4 Frame done
--------------

``STATUS.frame_done`` (bit 4) tells software that a frame has been
completely binned. A frame-end beat accepted on the chunk port at ``clk``
edge ``E`` sets it at edge ``E + 1``, the edge at which ``FRAME_COUNT``
counts the same frame. The beat leaves only after every bank's flush has
finished and every chunk of the frame has been accepted, so once the bit is
set the end-of-frame primitive has been accepted, every append of the frame
has been made and the flush is over. The bit then stays at 1 until a write
clears it or a core reset. A write to ``STATUS`` with ``s_axi_wstrb`` 0xF and
``s_axi_wdata[4]`` 1 clears it, and a write with ``s_axi_wdata[4]`` 0 leaves
it, so one write can clear ``STATUS.overflow`` and ``STATUS.frame_done``
together or either alone. While a frame's primitives and its flush are under
way the bit keeps the value that earlier frames and clears left, so it reads
0 during the flush when it was cleared before the frame end.

The bit is a register on ``clk`` in the ``clk`` half of the AXI4-Lite
hand-off, beside ``FRAME_COUNT``. Its set comes from the chunk port and its
clear from a write that the hand-off has brought to the ``clk`` half, and
both are decided in this one register at one ``clk`` edge. Reads of
``STATUS`` are sampled in the ``clk`` half as well. Because ``axi_clk`` is
``clk`` divided by two with aligned edges, every path of the hand-off is a
synchronous path, and the set, the clear and the read never meet across
the two clocks. A frame end is therefore never lost: it sets the bit even
while an access is in transfer between the clocks or ``axi_rst_n`` is
asserted, and a read taken later returns it.

The timing of a global access (``ID`` to ``FRAME_COUNT``) follows from its
acceptance edge. An access accepted at ``axi_clk`` edge ``A`` reaches the
register in the ``clk`` cycle that follows ``A``. A write therefore takes
effect at ``clk`` edge ``A + 1``, and a read returns the register as it
stands after edge ``A``. A read of ``STATUS`` accepted at ``A`` returns
``frame_done`` 1 for a beat accepted at ``E <= A - 1`` and the previous
value for ``E >= A``.

Table 9a gives the value of the bit after a ``clk`` edge at which a set, a
clear and a core reset meet. In it, ``R`` is the first ``clk`` edge that
samples ``rst_n`` low and ``L`` the last.

.. table:: Table 9a. STATUS.frame_done when events meet

   ============================================ ========================= ==============
   Events at one ``clk`` edge                   Cause                     Bit after it
   ============================================ ========================= ==============
   set alone                                    beat at ``E``, edge       1
                                                ``E + 1``
   clear alone                                  write accepted at ``A``,  0
                                                edge ``A + 1``
   set and clear                                beat at ``E`` and write   1, the set wins
                                                accepted at ``A = E``
   core reset with a set, a clear or both       edges ``R + 2`` to        0, the reset
                                                ``L + 2``                 wins
   AXI4-Lite reset alone, with or without a set ``axi_rst_n`` low         as without the
                                                                          reset
   ============================================ ========================= ==============

A beat accepted at edge ``R`` counts as made before the reset. It sets the
bit at ``R + 1`` and increments ``FRAME_COUNT``, and the reset clears both
at ``R + 2``, before any read can return them.

7 Resets
========

Both resets are synchronous and active low, each sampled on its own clock.
Table 10 gives their minimum lengths and effects.

=========== ================== ============================================================
Reset       Minimum length     Effect
=========== ================== ============================================================
rst_n       8 ``clk`` cycles   every ``clk`` register, ``STATUS.frame_done`` included,
                               the light registers and the ``clk`` half of the AXI4-Lite
                               hand-off return to reset values; the ``axi_clk`` half
                               drops its request and answers an access still open with
                               SLVERR and zero data; then the maps are cleared in 256
                               cycles
axi_rst_n   4 ``axi_clk``      the ``axi_clk`` half and the ``clk`` half of the hand-off
            cycles             return to reset values; accesses in progress get no
                               response; binning and every register stay as they are,
                               and a frame end in the reset sets ``STATUS.frame_done``
=========== ================== ============================================================

Each reset is registered at its port and takes hold over the next edges of
its clock. ``prim_ready`` and ``chunk_valid`` are low from the first ``clk``
edge at which ``rst_n`` is sampled low until the map clear ends, and a
transfer made at that first edge counts as made before the reset. The ready
signals ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are low from
the first ``axi_clk`` edge after that ``clk`` edge until the map clear ends.
``prim_ready`` rises again at the 258th ``clk`` edge after the first edge at
which ``rst_n`` is sampled high. ``STATUS.frame_done`` is cleared from the
third ``clk`` edge at which ``rst_n`` is sampled low (section 6.4). It has no
reset other than the core reset, so it is unknown from power-up until the
first core reset.
They, ``s_axi_bvalid`` and ``s_axi_rvalid`` are also low from the second
``axi_clk`` edge at which ``axi_rst_n`` is sampled low until two edges after it
is sampled high. A transfer made at either of the first two ``axi_clk``
edges at which ``axi_rst_n`` is sampled low counts as made before the reset.
A write whose request reached the ``clk`` half before an ``axi_rst_n`` may
have taken effect, and so may a write of a global register accepted at the
second of those edges, which gets no response. A master that holds its
valid signals low in reset makes no such transfer. No response to an access made before a
reset completes an access made after it. The first access after either reset
may be presented in the first cycle after the reset ends and is accepted once
the ready signals rise.

7.1 Response registers
----------------------

The response codes and the read data come from two registers of the
``axi_clk`` half. ``slave_error`` drives bit 1 of both ``s_axi_bresp`` and
``s_axi_rresp``, whose bit 0 is always 0, and ``rdata`` drives
``s_axi_rdata``. Both load only through the answer clock gate, which is
enabled in the cycle in which an access is answered and while the
registered AXI4-Lite reset is asserted. In the reset cycles the registers
load OKAY and 0, and a write's answer loads read data 0. Release 1.0 left
the response codes and read data unknown after the first reset until the
first response, and releases from 1.1 on give OKAY and 0 there.

Table 10a gives the values by reset. In it, edge 1 is the first ``axi_clk``
edge at which ``axi_rst_n`` is sampled low and edge ``L`` the last, with
``L`` at least 4. The registered reset is asserted from edge 2 to edge
``L + 2``, so the registers load OKAY and 0 at edges 3 to ``L + 2``. After
edge 2, ``s_axi_bvalid`` and ``s_axi_rvalid`` are already low while the
registers may still hold an earlier value.

.. table:: Table 10a. Response codes and read data by reset

   ======================================= ===========================================================
   Case                                    Response codes and read data
   ======================================= ===========================================================
   first reset after power-up, either      unknown until edge 3 of the first ``axi_rst_n``, then OKAY
   reset or both                           and 0 until the first response. A core reset alone leaves
                                           them unknown until the first response.
   ``axi_rst_n`` alone or with ``rst_n``,  OKAY and 0 from edge 3 until the first response after the
   no access open                          reset
   ``axi_rst_n`` with an access open,      the access gets no response, and the registers hold OKAY
   answered after edge 1                   and 0 from edge 3, even where an answer loaded them at
                                           edge 2
   ``axi_rst_n`` with an access open,      the answer's valid is high from edge 1 to edge 2, the
   answered at edge 1                      master may take it at edge 2, and the registers hold OKAY
                                           and 0 from edge 3
   ``rst_n`` alone, no access open         unchanged
   ``rst_n`` alone, access open            the access is answered with SLVERR and 0 at the first
                                           ``axi_clk`` edge after ``clk`` edge ``R + 1``, where ``R``
                                           is the first ``clk`` edge that samples ``rst_n`` low
                                           (``R + 2`` when ``R`` is an ``axi_clk`` edge, ``R + 3``
                                           otherwise), and the registers then hold that answer
   ``rst_n`` then ``axi_rst_n``, access    the SLVERR answer is dropped if its valid has not been
   open                                    taken, and the registers hold OKAY and 0 from edge 3
   ======================================= ===========================================================

An access's transfer between the clocks runs from its acceptance, over the
request toggle to the ``clk`` half and the response toggle back, to the
answer. An ``axi_rst_n`` that takes hold at any point of it before the
answer clears both toggles and both halves' state, so the answer never
comes. An answer made at edge 1 is the only one that a master can still
take, at edge 2. A core reset alone answers at any point of it, as Table
10a gives, and a write whose request reached the ``clk`` half may have
taken effect in either case.

The answer gate passes every ``axi_clk`` edge from edge 3 to edge ``L + 2``
of an AXI4-Lite reset, and under a core reset alone it passes only the
answer's edge. In ``scan_shift`` the gate passes every edge. Afterwards the
registers hold scan data until the next answer or the next AXI4-Lite reset.

8 Timing at the Ports
=====================

The chunk completed by a list write at rising edge ``w`` is valid on the
chunk port from edge ``w + 1`` when the port is idle and ``chunk_ready`` is
high, so a test samples it at edge ``w + 2``. Behind other chunks it leaves
later. Table 11 gives the figures that the testbench measures, each
counted in ``clk`` cycles.

================================ ==========================================================
Figure                           Meaning
================================ ==========================================================
first_write_cycles               edges from a primitive's acceptance to its first list
                                 write, worst over single primitives of one to six faces
                                 sent alone, at most 22
bin_interval_x100                100 times the mean cycles between accepted primitives that
                                 average four appends in 2 x 2 squares, at most 200
tile_interval_x100               the same for primitives touching FACE_UNITS faces of every
                                 light, all lights alike, with the faces' regions sharing
                                 one bin that alternates between two banks, at most 100
================================ ==========================================================

A primitive whose most faces on one light number ``k`` takes
``ceil(k / FACE_UNITS)`` dispatch rounds, and each round after the first adds
exactly one cycle to its first list write, so every primitive within
``FACE_UNITS`` faces has the same latency.
