=====================================
Four-State Reset Check
=====================================

1 Runs
======

The whole binner (``atlas_binner`` with its eight tiles and the project's
SRAM models) was simulated in four states from unknown registers and
memories, with ``clk`` at 888.89 ps, ``axi_clk`` at twice that period and
idle inputs. Both resets were asserted together for exactly their minimum
lengths of the Shadow Atlas Binner Interface, section 7 (8 ``clk`` cycles
and 4 ``axi_clk`` cycles), then ``rst_n`` alone and ``axi_rst_n`` alone, each
with the other domain running. Every control output was judged at each
falling edge of ``clk`` from the first cycle after the first reset ended to
the end of the run, 400 idle cycles after each reset and the accesses
between them. The bench is ``tb/reset_check_tb.sv``, and ``tb/README.rst``,
section 6, describes it.

The runs were made at commit b502e66. The netlist run read the routed top
and tile netlists in ``build/`` with the kit's cell models, without their
timing blocks. The kit models only its RVT cells, so renamed copies of them
stood in for the LVT and SLVT cells.

2 Outputs Checked
=================

Table 1 lists the outputs and when an unknown value fails the run.

====================================================== ================================
Outputs                                                Checked
====================================================== ================================
``prim_ready``, ``chunk_valid``                        every cycle
``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready`` every cycle
``s_axi_bvalid``, ``s_axi_rvalid``                     every cycle
``chunk_data``                                         with ``chunk_valid``
``s_axi_bresp``                                        with ``s_axi_bvalid``
``s_axi_rresp``, ``s_axi_rdata``                       with ``s_axi_rvalid``
tile ``prim_credit``, ``hit_valid``, ``hit_last``      every cycle, eight tiles
tile ``hit_bin``                                       per lane, with its ``hit_valid``
====================================================== ================================

The binner has no interrupt output, and ``STATUS`` is read through the
AXI4-Lite port.

3 Results
=========

Table 2 gives the runs on clean inputs.

================================= ============== =============== ==================== ========= =======
Run                               Cycles checked Unknown samples ``prim_ready`` high  Wall time Verdict
================================= ============== =============== ==================== ========= =======
``make four-state-reset``         1,797          0               from cycle 259       0.4 s     pass
``make four-state-reset-netlist`` 1,797          0               from cycle 259       2.1 s     pass
================================= ============== =============== ==================== ========= =======

``prim_ready`` rose in cycle 259 after both resets and after ``rst_n`` alone,
once the 256-cycle map clear had ended, and stayed high through
``axi_rst_n`` alone. After the first window the ``ID`` read returned
0x53414201, the ``DISCARD_COUNT`` write was answered with OKAY, the
frame-end beat carried its flag alone and ``FRAME_COUNT`` then read 1, all
with known values. The netlist run took 577 MB.

4 Bad Input
===========

``make four-state-reset CHECK_BREAK=reset`` copies the RTL to
``build/reset/break`` and deletes the reset of ``head_valid`` in
``chunk_output``, the register behind ``chunk_valid``::

    86d85
    <       head_valid         <= 1'b0;

The run failed in its first checked cycle::

    ERROR: tb/reset_check_tb.sv:140: chunk_valid unknown ('hx) in cycle 1 after both resets rose
    ERROR: tb/reset_check_tb.sv:140: no frame-end beat after both resets rose
    cycles    5265 checked, 5257 unknown samples, 0 cycles with a response unknown while its valid was low
    four-state-reset: FAIL after 0.7 s, exit status 1, log in build/reset/break/sim.log

Table 3 sets the two RTL runs side by side.

============================== ========================== =======
Input                          First unknown              Verdict
============================== ========================== =======
``rtl/``                       none                       pass
``head_valid`` without reset   ``chunk_valid``, cycle 1   fail
============================== ========================== =======

5 Response Codes After Reset
============================

In the netlist run ``s_axi_bresp`` and ``s_axi_rresp`` were unknown in 406
cycles while their valids were low, from the first reset until the first
read response. ``slave_error`` in ``axi_regs`` has no reset and loads only
through its clock gate when an answer is given. AXI4-Lite allows any value
there while the valid is low, so the bench counts these cycles and does not
fail on them. Both codes were known whenever their valid was high.

The RTL run showed both codes known from cycle 3 of the first reset. The
clock gate's enable was still unknown in that cycle, so the gated clock went
from 0 to unknown, which the RTL's flop takes as an edge and the kit's flop
model does not. ``slave_error`` thus loaded the value of a core reset. The RTL run
is optimistic in this way for every register without a reset behind a clock
gate, and the netlist run is the one to trust there.

Should a downstream model reject unknown response codes with a low valid,
``slave_error`` would need a reset, or the Shadow Atlas Binner Interface
would have to state that both codes are undefined until the first response.

6 Release 1.1
=============

Release 1.1 resets ``slave_error`` and ``rdata`` with the AXI4-Lite reset
(Shadow Atlas Binner Interface, section 7.1), and its copy of the bench,
from ``eco/eco1.patch``, fails on any unknown ``s_axi_bresp``,
``s_axi_rresp`` or ``s_axi_rdata`` bit in a checked cycle, where release
1.0's counted them. It also fails where the three are not OKAY and 0 from
the third edge of an AXI4-Lite reset until the first response. ``make
four-state-reset-eco1`` runs it on the patched RTL and ``make
four-state-reset-netlist-eco1`` on the ECO'd routed top with the tile.
Table 4 gives the runs, which were made in the working checkout at commit
``4abfe56``.

.. table:: Table 4. Strict check of the response codes and read data

   ===================================== ============== =============== ========== =======
   Run                                   Cycles checked Unknown samples Not OKAY/0 Verdict
   ===================================== ============== =============== ========== =======
   patched RTL                           1,807          0               0          pass
   ECO'd routed top                      1,807          0               0          pass
   release 1.0's routed top              1,807          1,218           408        fail
   ===================================== ============== =============== ========== =======

On release 1.0's netlist the first failures were::

    ERROR: reset_check_tb.sv:140: s_axi_bresp unknown ('hX) in cycle 1 after both resets rose
    ERROR: reset_check_tb.sv:140: s_axi_rdata unknown ('hxxxxxxxx) in cycle 1 after both resets rose
    ERROR: ... bresp 00 rresp 00 rdata 'h53414201 in cycle 5 after axi_rst_n alone fell,
           OKAY and 0 expected until the first response

The last line is the read data of the ``ID`` read that the patched check
makes before the AXI4-Lite reset alone, which release 1.0 keeps through
that reset. ``make signoff`` runs both release 1.1 checks after the
sign-off runs.

7 Not Covered
=============

The run holds every input idle in its windows. Resets in mid-traffic and in
each cycle of a transfer between the clocks are runs of the top-level
testbench, from a random two-state start. ``scan_out`` carries the ends of
the scan chains, which are data registers without a reset, so it is partly
unknown in the routed netlist in functional mode (it is 0 in the RTL) and is
not checked. ``cfg_rdata`` of the tiles, which follows ``cfg_addr`` and
is unknown until the first light access, is not checked either. A single
reset here starts from a known state of its own domain, since the run
reaches it through the first reset of both. The netlist run has no
delays, so it does not show glitches or the order of edges within a clock
tree.
