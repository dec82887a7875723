=========================================
Release 1.3 Metal-only ECO on the Top
=========================================

1 Change
========

Release 1.3 adds ``STATUS.frame_done`` (bit 4, W1C) and reads ``ID`` as
0x53414202 (Shadow Atlas Binner Interface of the patched copy, section
6.4). The RTL, test and document change is ``eco/eco2.patch``, which make
applies to a copy of ``rtl/``, ``tb/`` and ``doc/``. The layout change is
``eco/eco2.tcl`` and its two later sessions on release 1.2's final top,
which connect twelve spares of group 9 and route 25 nets on M1 to M4 alone.
The plan is the Shadow Atlas Binner Release 1.3 ECO Plan
(``doc/eco_plan.rst``), reviewed in design review rows 34 to 41. Sections
2 to 4 come from runs in the working checkout on commits ``6f4f73a`` to
``7c8579b``, on release 1.2's layout as make rebuilt it, byte for byte
(``make base-unchanged-eco2``).

2 Mapping
=========

The patched copy synthesizes with release 1.2's settings. Its netlist is
the reference of sign-off's equivalence check, and plays no part in the
mapping, which is written by hand from the patched RTL's equations (plan,
section 1) onto nets of release 1.2's routed top.

The nets were found by simulating the routed netlist, with each cell's
function read from the kit's Liberty, on 4,096 random values of every
register output, port and macro output, and comparing each net with the
wanted functions of the registers. Uniform values gave false matches for
rare functions: a write of ``STATUS`` needs ``request_word[9:3]`` at 0,
which one pattern in 128 has, and the first run matched it to the input of
``frame_low_full``, which is almost always 0 as well. Twelve rounds with
biased values (the upper word bits mostly 0, the toggles mostly apart,
``light_wait`` and ``request_write`` mostly 0) left one net or a
complement for each function, and none for a write of ``STATUS``, which
the mapping then builds from ``global_write`` and the word-1 decode.

The first mapping put the three read-data gates at the D pins of
``response_data[0]``, ``[1]`` and ``[4]``, behind the hold buffers. The
flow's extraction and timer then read::

    u_regs.response_data[4]$_DFF_P_/D   1175.6 1186.2  -10.7 (VIOLATED)
    u_regs.response_data[0]$_DFF_P_/D   1194.2 1184.7    9.5 (MET)
    u_regs.response_data[1]$_DFF_P_/D   1193.4 1174.8   18.5 (MET)

Each of those paths starts at a tile's ``cfg_rdata``, which leaves the tile
448 ps after the clock and crosses the column in three buffers, and had 50
to 61 ps before the ECO. A spare 13 um from bit 4's register and its OR4
added 56.6 ps. The gates moved to the inputs of each bit's final gate that
carry the global registers' values, with 282 to 339 ps of slack (plan,
Table 3).

3 Layers and Routing
====================

``eco/eco2.tcl`` checks the driver of each named net, that every spare is
dont_touch and tied, and that each of the 13 existing nets that the change
touches lies within M1 to M4, before it removes their wires. The router
then runs in a session of its own on the edited DEF, in which the wires of
the other 30,325 nets have become special wires of special nets, so that
it routes only the 25 changed nets, on M2 to M4::

    ECO holds the wires of 30325 nets
    [INFO GRT-0014] Routed nets: 25
    [INFO GRT-0018] Total wirelength: 285 um
    [INFO DRT-0199]   Number of violations = 0.

``eco/eco2_splice.py`` copies the 25 nets' wiring into the edited DEF,
after checking that each net keeps its pins, and a third session reads
that DEF back into a database and sets release 1.2's dont_touch flags
again, which a DEF does not carry. The flow's final report and GDS stream
then run in the variant ``eco2``. The three sessions and the final report
take under a minute. A compare of the DEFs finds the components, pins and
special nets of release 1.2 unchanged, and the tie net of group 9 down from
27 pins to the free NAND2's two.
``runs/atlas_binner_eco2.png`` (``make image-eco2``,
``scripts/eco_image.tcl``) shows the used spares and the 25 nets over the
placed cells, with every other wire hidden.

.. image:: atlas_binner_eco2.png
   :alt: used spares of group 9 and the 25 rerouted nets among the response registers

4 Failed Attempts
=================

Besides the first mapping of section 2, three runs failed. The driver check
of ``eco/eco2.tcl`` first stopped the ECO on a correct net, since the
database writes a bus bit's brackets escaped::

    [ERROR ECO-0001] net u_regs._0088_ is driven by {u_regs.request_data\[4\]$_DFF_P_ QN}, not u_regs.request_data[4]$_DFF_P_/QN

The check now compares names without the escapes. A make of the ECO's
picture, run beside a make of its views in one checkout, raced on the
tile's synthesis stamp and stopped. The netlist came out identical, and
the project's makes run one at a time. The first ``make mutants-eco2``
passed with no list of mutants (design review, row 35).

5 Sign-off
==========

Make signoff run 8, at commit ``750b729`` in a fresh clone with an empty HOME
(``runs/make_signoff.rst``, section 9), rebuilt release 1.2 and the ECO
from committed files, and ``signoff/atlas_binner_eco2.toml`` gave SIGNOFF
PASS with 29 checks::

    PASS  frozen       18 of 18 items passed, 101 s
            note: clock_tree: frozen.except allows 1 changes
    PASS  equiv        6 of 6 items passed, 148 s
    PASS  goals        13 of 13 items passed, 0 s
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=25
    SIGNOFF PASS atlas_binner_eco2: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

``frozen`` found ports, pins, pin order, outline, base layers, the clock
tree (with the flag's flop excepted) and each of M5 to M9 and V4 to V9
unchanged against release 1.2's final DEF. ``equiv`` proved the ECO'd
netlist equal to the patched RTL's synthesis, register by register, which
proves every net function of the plan's Table 2. Table 2 gives the goals.

.. table:: Table 2. Goals of release 1.3 in run 8

   ====================== ================ ================
   Figure                 Goal             Run 8
   ====================== ================ ================
   cells added, removed,  0 each           0, 0, 0, 0
   moved, resized
   nets routed again      at most 25       25
   setup at SS            at least +20 ps  +31.7 ps
   hold at FF             at least +7 ps   +12.7 ps
   block power            at most 243 mW   241.40 mW
   cell area              at most          4,536.93 um2
                          4,757.28 um2
   ====================== ================ ================

Release 1.2's top in the same run read +33.3 ps of setup, so the change
costs 1.6 ps at sign-off, on the discard count path through
``global_write`` of the plan's Table 3. Power reads 241.399 mW against
241.403 mW, over the patched bench's workload window, which starts 7 ns
later for the extra write of each case. Sign-off's bench list of release
1.3 carries the frame-done run in place of the eof run (design review,
row 44), and its mutant draw on the patched RTL caught 29 of 30 and 19 of
20, the two survivors being release 1.2's face unit mutants.

6 Own Checks
============

The project's checks of release 1.2's top ran again on release 1.3's in
run 8, each in a folder of its own under ``build/eco2``, and all passed
(``runs/make_signoff.rst``, Table 8). The scan shift passed through all 16
chains, chain 3 now 3,065 flops and inverting. Flat timing read setup
+24.4 ps at func SS and hold +10.9 ps at FF in both modes, as for release
1.2, since neither worst path passes the change. The SLVT share stayed
2.0%, and the worst instance drop at 1.25 times peak power 0.86%, with the
top's own 0.92%. The spare check held the twelve used spares apart and
found the 183 free ones tied, fixed and dont_touch. The strict four-state
reset check passed on the patched RTL and on the routed netlists, 2,391
cycles with 0 unknown samples, the flag a known 0 after every reset that
clears it.

The new tests were seen to fail on release 1.2's routed top in the working
checkout. The frame-done run on it (``make bench-netlist-eco2
ECO2_NETLIST=build/atlas_binner/final/atlas_binner.v``) reported 38 errors,
the first two::

    ERROR 252000 axi: read 0x000: 0x53414201, expected 0x53414202 under mask 0xffffffff
    ERROR 767000 cycle 862 frame_done: STATUS read accepted in cycle 858 gave frame_done 0, expected 1

and the strict reset check on it (``ECO2_RESET_TOP``) failed on both
registers::

    ERROR: build/eco2/source/tb/reset_check_tb.sv:142: read of 0x004 gave 00 0x00000000, 0x00000010 expected, after both resets rose

The thirteen hand mutants of ``eco/eco2_mutants.txt`` were each caught by
the frame-done run (``make mutants-eco2``), and a mutant that changes
nothing, planted by ``CHECK_BREAK=mutants``, survived and failed the check.
The two digest checks fail on a copy of the DEF with one cell moved by a
site (``CHECK_BREAK=base`` and ``CHECK_BREAK=tile``).

7 Release Runs and Hand-off
===========================

``signoff run --release`` gave SIGNOFF PASS in run 8's clone for the tile
(27 checks) and for release 1.3's top (30 checks), each with ``record`` 20
of 20 items. ``make handoff-eco2`` and ``make handoff-check-eco2`` then
gathered release 1.3's set and loaded it alone, with every slack met
(``runs/handoff.rst``, section 7).

8 Not Checked
=============

The functions of the nets of release 1.2 that the mapping reads were found
on random patterns, and only sign-off's equivalence check proves them. The
ECO's setup and hold were judged by the flow's timer and by sign-off, and
the script repairs neither. The flag's clock net is a lead of ``clk``
without a clock gate, so the flop is clocked in every cycle. The spare
flop's power-up state is not judged by sign-off, which starts gate
simulation at random, and the strict reset check covers it from the first
core reset on.
