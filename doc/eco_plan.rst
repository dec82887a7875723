=============================================
Shadow Atlas Binner Release 1.3 ECO Plan
=============================================

Release 1.3 adds ``STATUS.frame_done`` (bit 4, W1C) and raises the ID
register's revision byte from 0x01 to 0x02, so that ``ID`` reads 0x53414202.
The Shadow Atlas Binner Interface of the patched copy (``eco/eco2.patch``),
sections 6 and 7, gives the exact function. The change is made in metal
alone on release 1.2's routed top: twelve cells of spare group 9, which
stands among the response registers, are joined to the logic by wires on
M1 to M4. Every cell keeps its place and size, and the tile stays release
1.2's.

1 Logic
=======

The flag is a register in the ``clk`` half of ``axi_regs``::

    frame_done_next = !core_reset & (frame_end_accepted | frame_done & !clear)
    clear           = global_write & (request_word[2:0] == 1) & request_data[4]

The read data change in three bits of ``response_data``, which holds the
answer of the ``clk`` half. Each bit's cone in release 1.2 ends in a gate
that joins a term of the light registers, read through the tiles, with a
term of the global registers. The light term of each of the three bits has
50 to 61 ps of setup slack at SS and the global term 282 to 339 ps, so each
new gate goes on the global term:

* Bit 4 adds ``frame_done & global_read & word 1`` to input B of its final
  OR4. That input's AO332 also carries the light values of tiles 6 and 7,
  whose paths keep 292 ps.
* Bit 1 adds the ID read to the global value that its AO332 takes with
  ``global_read``. ID's bit 1 was 0 and becomes 1.
* Bit 0 gates the term that gives ID's bit 0, which was 1 and becomes 0,
  with the inverted ID read. Synthesis folded the constant into an OA331
  of the word decode, so the change needs a gate, not a moved tie.

The ID read and the global read are those of release 1.2, so a read of
any other register is unchanged. Table 1 gives the twelve spares.

.. table:: Table 1. Spares of group 9 and their connections

   ============ ========= ===================================== ===============================
   Spare        Function  Inputs                                Output
   ============ ========= ===================================== ===============================
   nand2x1_0    NAND2     global write, word 1                  status write, inverted
   nor2x1_0     NOR2      status write inverted, data bit 4     clear
                          inverted
   or2x2_0      OR2       frame_done inverted, clear            drop, inverted hold of the flag
   and2x2_0     AND2      frame_end_accepted inverted, drop     flag low
   nor2x1_1     NOR2      core reset, flag low                  next flag, to the flop's D
   sdfhx1       SDFHx1    D, CLK, SE, SI of section 2           frame_done inverted (QN)
   and2x2_1     AND2      global read, word 1                   STATUS read
   invx2_0      INV       frame_done inverted                   frame_done
   ao21x1       AO21      frame_done, STATUS read; global       bit 4 global term, to OR4 B
                          term of bit 4
   or2x2_1      OR2       global value of bit 1, ID read        to the AO332's C2
   invx2_1      INV       ID read                               ID read inverted
   and2x2_2     AND2      global value of bit 0, ID read        to the AO332's A2 and A3
                          inverted
   ============ ========= ===================================== ===============================

Group 9's second NAND2 stays free and tied. Table 2 gives the nets of
release 1.2 that the new gates read or that move, with the metal layers
of their wires in release 1.2. Their functions were
found by simulating the routed netlist on random register values, biased
so that reads and writes of the global registers occur, and sign-off's
equivalence check proves the ECO'd netlist against the patched RTL's
synthesis.

.. table:: Table 2. Nets of release 1.2 in the change

   ===================== ========================================== ========= ===========================
   Net                   Function                                   Layers    Use
   ===================== ========================================== ========= ===========================
   ``u_regs._0278_``     global_write                               M1 to M4  read
   ``u_regs._0509_``     request_word[2:0] == 1                     M1 to M3  read twice
   ``u_regs._0088_``     request_data[4], inverted (register QN)    M1 to M3  read
   ``u_output._0388_``   frame_end_accepted, inverted (register QN) M1 to M3  read, and the flag's SI
   ``u_regs._0251_``     core reset asserted                        M1 to M4  read
   ``u_regs._0488_``     global read (start, not refused, global    M1 to M4  read
                         hit, not a write)
   ``u_regs._0567_``     ID read (global read of word 0)            M1 to M4  read twice
   ``u_regs._0490_``     bit 0 global term, feeds AO332 A2 and A3   M1 to M2  loads move to the AND2
   ``u_regs._0511_``     bit 1 global value, feeds AO332 C2         M1 to M3  load moves to the OR2
   ``u_regs._0536_``     bit 4 global and tile 6 and 7 terms, feeds M1 to M3  load moves to the AO21
                         OR4 B
   ``input_lead_clock_5`` lead clock of frame_end_accepted          M1 to M4  gains the flag's CLK
   ``net5673``           scan_en tree                               M1 to M4  gains the flag's SE
   ``spare_09_tie``      tie of group 9                             M1 to M3  loses 25 pins
   ===================== ========================================== ========= ===========================

2 The Flag's Register
=====================

2.1 Clock
---------

The flag's SDFHx1 joins ``input_lead_clock_5``, which clocks
``frame_end_accepted`` alone. Its path from the ``clk`` port runs through
ten buffers (``clkbuf_0_clk`` to ``clkbuf_8_0_0_clk`` and
``input_lead_buffer_5``) and no clock gate, so the flag is clocked in
every cycle and no set, clear or reset can be lost behind a disabled gate.
The net arrives earlier than the registers' mean, as a lead for the chunk
port's input register, which shortens the setup of the flag's D paths and
eases their hold. The worst of those paths has 297 ps of setup slack at SS.

2.2 Reset
---------

The SDFHx1 has no reset pin. The NOR2 at its D takes the registered core
reset, so the flag loads 0 at every ``clk`` edge at which ``core_reset_n``
is low, whatever the rest of its logic holds. Reset thus wins over a set,
and a set over a clear. The flop powers up unknown, and ``core_reset_n``
is low from the second ``clk`` edge that samples ``rst_n`` low, so the flag
is a known 0 from the third, which the strict four-state reset check sees.
An AXI4-Lite reset alone leaves the flag, as it leaves the light and global
registers; it clears only the hand-off registers of the ``clk`` half.

2.3 Scan
--------

The flop enters the chain between ``frame_end_accepted`` and the two hold
buffers that lead to ``u_output.skid_data[189]``. Its SI takes
``frame_end_accepted``'s QN, which shares its clock net, and its QN drives
the first hold buffer, so the buffers stay between the clock nets that
they were placed for. SE comes from the ``scan_en`` tree (``net5673``).
Chain 3 grows from 3,064 to 3,065 flops, and its polarity turns from
same to inverting, since the SDFHx1 has QN alone. The project's chain trace counts the flop as soon as its
clock is live.

3 Layers and Nets
=================

The change uses M1 to M4 and V1 to V3. Every one of the 13 existing nets
of Table 2 lies within M1 to M4 in release 1.2, which the ECO script
checks before it removes their wires, so routing them again leaves M5 to
M9 and V4 to V9 untouched. The router runs in a session of its own on a
DEF of the edited top in which every other net is special, with its
shapes as fixed special wires, and only the 25 changed nets are routed
(12 new nets and the 13 of Table 2). Their wiring is then copied into the
edited top's DEF. That figure is the sign-off goal ``nets_rerouted``.

4 Timing
========

The router's extraction of both tops, with the flow's timer at SS, gives
the figures of Table 3: the worst setup slack through the driver of each
net that the change loads or moves, before and after. Every net that
gains a load is slower, by up to 27.6 ps on ``frame_end_accepted``'s output
and 12.2 ps on ``global_write``, whose discard count path becomes the top's
worst at 44.7 ps against 47.2 ps. The final gates of the three read data
bits keep their light-register slack within 0.1 ps. Hold at FF stays
13.0 ps in both modes.

.. table:: Table 3. Setup slack at SS through each changed net's driver

   ========================== ========= ========= =====================================
   Net                        1.2       1.3       Worst endpoint in release 1.3
   ========================== ========= ========= =====================================
   global_write               56.9 ps   44.7 ps   ``u_pool.discard_count[18]``
   word 1                     239.9 ps  209.7 ps  ``u_pool.overflow``
   frame_end_accepted QN      116.5 ps  88.9 ps   ``u_pool.remaining[11]``
   core reset                 52.4 ps   45.2 ps   ``u_regs.offer_write``
   global read                146.5 ps  75.0 ps   ``response_data[0]`` through the AND2
   ID read                    146.5 ps  75.0 ps   ``response_data[0]`` through the AND2
   bit 0 global term          338.8 ps  288.2 ps  ``response_data[0]``
   bit 1 global value         313.7 ps  250.3 ps  ``response_data[1]``
   bit 4 global term          282.0 ps  149.4 ps  ``response_data[4]``
   bit 0, 1 and 4 final gates 49.7,     49.8,     ``response_data[0]``, ``[1]``, ``[4]``
                              56.1,     56.0,
                              60.5 ps   60.4 ps
   flag D                     --        297.0 ps  ``spare_09_sdfhx1``
   ========================== ========= ========= =====================================

Sign-off's own reading of the ECO'd top in a trial run gave +31.7 ps of
setup against release 1.2's +33.3 ps, and +12.7 ps of hold at FF.

5 Hazards
=========

The plan was worked against these hazards:

* A clock leaf behind a clock gate would lose a set or clear whenever its
  enable is low. The flag's leaf has no gate (section 2.1).
* An ID constant folded into the read logic cannot be changed by moving a
  tie. Bits 0 and 1 change by gates on the global terms (section 1).
* The spare flop powers up unknown. The reset term at its D makes it
  known at the first edge in core reset (section 2.2).
* Full scan needs the flop in a chain. It joins the chain of
  ``frame_end_accepted`` on that register's clock net (section 2.3).
* A change on the light terms of the read data would cost the 50 to 61 ps
  of slack that they have. The gates sit on the global terms (section 4).
* The script names generated nets of release 1.2's database. It checks each
  net's driver before an edit, and make checks that the rebuilt start is
  release 1.2's top byte for byte.
