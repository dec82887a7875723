=====================================
Release 1.1 ECO on the Routed Top
=====================================

1 Change
========

Release 1.1 gives ``slave_error`` and ``rdata`` in ``axi_regs`` a reset by
the registered AXI4-Lite reset and enables the answer clock gate while that
reset is asserted (Shadow Atlas Binner Interface, section 7.1). The four-state
reset record (``runs/four_state_reset.rst``, section 5) had shown
``s_axi_bresp`` and ``s_axi_rresp`` unknown for 406 cycles after the first
reset on the routed netlist. The change is ``eco/eco1.patch``, applied by
make to a copy of ``rtl/`` and ``tb/``. The layout change is ``eco/eco1.tcl``
on release 1.0's final top, with the edits that ``eco/eco1_cones.py`` derives
from the patched RTL's synthesis. Sections 2 to 4 come from runs in the
working checkout on commits ``0ae5f68`` to ``4abfe56``, on release 1.0's
layout as make rebuilt it, and sections 5 and 6 from make signoff run 5 at
commit ``4abfe56`` in a fresh clone. Run 5 built the same edits and a final
DEF of the ECO'd top identical byte for byte to the working checkout's.

2 Changed Register Inputs
=========================

The patched copy synthesizes to 20,755 cells against release 1.0's 20,717,
with the same settings. The first version of the cone tool compared the
two syntheses structurally, by a signature of each register input's cone
over register outputs and ports that left out drive strength, threshold,
buffers, inverter pairs and the order of like pins. It found 2,551 of the
6,533 register inputs changed, spread over every unit of the top, 120 of
them in ``axi_regs``. Synthesis maps the whole top again when one module
changes, so that equal functions come out as different gates, and a
structural comparison cannot tell the patch from that noise.

The tool now simulates both syntheses and release 1.0's routed netlist on
the same 4,096 random patterns of every register output, port and macro
output, with each cell's function read from the kit's Liberty. An input is
changed when its values differ. It found 34, exactly the set that
``eco/eco1.endpoints`` expects::

    Endpoints 6533, changed 34 on 4096 random patterns
      u_regs.rdata[0]/D ... u_regs.rdata[31]/D
      u_regs.slave_error/D
      u_regs.u_answer_gate.u_cell/ENA

Every other register input of the routed netlist computes its function in
release 1.0's synthesis, which the tool checks before it maps anything.
Random patterns decide nothing by themselves: sign-off's equivalence check
then proves the ECO'd netlist against the patched synthesis.

3 Mapping onto the Layout
=========================

Copying each patched cone and reusing every layout net with a node's
values would have replaced the released cone of each ``rdata`` bit. In the
patched synthesis ``rdata[3]`` is ``NOR2(response_data[3], OR2(core down,
AXI down))``, where the routed top has ``NOR2(response_data[3], core
down)`` and four hold buffers (``hold7936`` to ``hold7938`` and
``hold12727``) in front of the register. The old NOR2 and its buffers would
have been swept, against the goal of no removed cell, and the new path
would have needed hold repair again.

Each changed input's new function is its released function gated by one
signal that the layout already has, so the tool first tries that form: an
AND2 of the released input net and the registered AXI4-Lite reset for
``rdata`` and ``slave_error``, and an OR2 of the answer net and the reset
register's inverted output for the gate's enable. All 34 took it. Table 1
gives the result.

.. table:: Table 1. Edits of the ECO

   =============================== ======= ===================================================
   Inputs                          Cells   Second input of the new gate
   =============================== ======= ===================================================
   ``rdata[31:0]``                 32 AND2 the AXI4-Lite reset, on the nearest of its nets
                                           (``u_regs._0730_`` for 29 bits, ``net10416`` for 3)
   ``slave_error``                 1 AND2  the same (``net10416``)
   ``u_answer_gate`` enable        1 OR2   the reset register's inverted output
                                           (``u_regs._0702_``)
   =============================== ======= ===================================================

4 ECO Run
=========

``make gds-eco1`` reads release 1.0's ``6_final.odb`` in the flow's own
variant ``eco1``. The fill is removed, the 34 cells are created at the mean
place of their nets' drivers and their register, and detailed placement
legalizes them with every released cell held. The run log gives::

    total displacement          6.8 u
    max displacement            0.9 u
    ECO swept 0 dead gates
    ECO routes 71 nets again
    [INFO DRT-0199]   Number of violations = 0.
    ECO added 34 cells, changed or removed 0 released cells
    worst slack max 40.4
    worst slack min 12.5

The new cells stand between 205.6 and 211.6 um east and 8.6 and 25.7 um
north, among the response registers. Fill goes back into every gap, and
the ECO's stages from fill to GDS take under three minutes. The scan chains
are untouched: no scan net is among the 71, and the trace of the ECO'd
netlist gives the same 16 chains, lengths and polarities as release 1.0's
(``make scan-chains-top-eco1``).

5 Sign-off
==========

Make signoff run 5, at commit ``4abfe56`` in a fresh clone
(``runs/make_signoff.rst``, section 6), rebuilt release 1.0 and the ECO
from committed files, and ``signoff/atlas_binner_eco1.toml`` gave SIGNOFF
PASS with 29 checks::

    PASS  frozen       6 of 6 items passed, 148 s
    PASS  goals        8 of 8 items passed, 0 s
    figures: cells_added=34 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=72
    SIGNOFF PASS atlas_binner_eco1: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

Table 2 sets its figures beside release 1.0's top in the same run.

.. table:: Table 2. Release 1.0 and release 1.1 tops in make signoff run 5

   ============================== ===================== =====================
   Figure                         Release 1.0           Release 1.1
   ============================== ===================== =====================
   synthesized cells              20,717                20,755
   routed cells                   31,277                31,311
   cells added, removed, moved    --                    34, 0, 0
   nets routed again              --                    72
   setup, func SS                 +46.2 ps              +46.3 ps
   setup, scan_shift SS           +5,423.5 ps           +5,420.6 ps
   hold, SS and FF                +30.4 ps, +12.5 ps    +30.4 ps, +12.5 ps
   static drop, VDD and VSS       1.622%, 1.681%        1.622%, 1.681%
   power, peak workload           246.09 mW             246.09 mW
   coverage, lines and branches   99.78%, 99.74%        99.78%, 99.74%
   mutants, all and control       29 of 30, 19 of 20    29 of 30, 19 of 20
   DRC, judged rules              0                     0
   ============================== ===================== =====================

The sign-off command counts 72 nets routed again where the script counts
71, one more net whose wires the router changed. The size goals hold with
room: 34 cells against at most 34 and 72 nets against at most 102. The
mutant draw's two survivors are the face unit mutants that release 1.0
lists (README, section 4). The patched lines' own mutants were tried by
hand on the patched bench, each caught by the reset run
(``tb/README.rst`` of the patched copy).

6 Own Checks
============

The project's checks of the released top ran again on the ECO'd one in
run 5, each in a folder of its own under ``build/eco1``: scan shift through
all 16 chains (3,063 to 3,065 flops, the same lengths and polarities as
release 1.0's), the strict four-state reset check on the patched RTL and on
the ECO'd routed top (1,807 cycles, 0 unknown samples), flat timing of both
levels in both modes (setup +22.0 ps at func SS, hold +7.4 ps at FF), the
SLVT share (8.1% of 31,311 cells) and the drop of every tile instance at
1.25 times peak power (worst sum 0.90%, top 1.11%). All passed. The
strict reset check fails on release 1.0's routed top with 1,218 unknown
samples (``runs/four_state_reset.rst``, section 6). ``tile-unchanged-eco1``
found the tile's final DEF at release 1.0's SHA-256 digest, and fails on a
copy with one cell moved by a site (``make tile-unchanged-eco1
CHECK_BREAK=tile``).

7 Failed Attempts
=================

Besides the structural comparison of section 2, two runs failed. The first
``make views-eco1`` ran the own checks' targets with ``TOP_FINAL`` pointed
at the ECO'd top, which made the cone tool read the ECO'd netlist as
release 1.0's. It stopped with::

    eco1_cones: the layout's u_regs.u_answer_gate.u_cell/ENA differs from release 1.0's synthesis

``eco/eco1.mk`` now names release 1.0's final top by a variable of its own
(``ECO1_BASE``), and writes the ECO'd top's views and checks with their own
paths. A partial sign-off of the layout and deck groups ran while the tile's
own run was emptying its folder, so it found no tile power and read 74.8 mW
and a drop of 0.82%, which were not kept. Make signoff runs the tile first.

8 Metal-only Version
====================

Release 1.0 holds no spare cells, so the ECO places 34 new cells in the
base layers. A metal-only version would have needed 34 two-input gates that
can serve as AND2 or OR2 (or NAND2 and NOR2 spares with the inverters that
complete them) within about 10 um of the response registers, which stand
between 205 and 212 um east and 8 and 26 um north. They would have had to
be placed with their inputs tied before release 1.0's detailed routing.

9 Not Checked
=============

The cone tool decides which inputs changed by 4,096 random patterns, and
only sign-off's equivalence check proves the result. It builds either the
gate-at-the-pin form or a copy of the patched cone; the second was not
needed here and has run on no layout. The ECO's hold and setup were judged
by sign-off alone, and the ECO script repairs neither. The hand-off set's
drop maps are release 1.0's.
