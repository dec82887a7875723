=============================================
Sign-off of Both Levels from a Clean Checkout
=============================================

1 Runs
======

``make signoff`` builds the tile from its RTL to GDS and its views, runs the
sign-off command on it, does the same for the top with the tile's views and
GDS, and then runs the project's own checks. Each run below started from a
fresh clone of the repository, with a build folder of its own and an empty
HOME, on eight threads. Table 1 gives the runs and their wall times.

.. table:: Table 1. Runs of make signoff

   ===== ======= ========================================= ===================== ==================== =======
   Run   Commit  Targets                                   Tile                  Top                  Time
   ===== ======= ========================================= ===================== ==================== =======
   1     024d172 ``signoff-tile signoff-top``              PASS, 26 checks       PASS, 29 checks      50 min
   2     7457545 ``signoff SIGNOFF_ARGS=--record``         PASS, 25 checks       OPEN, 27 passed,     54 min
                                                                                 ``ir`` open
   3     dd65f1a ``signoff``                               PASS, 27 checks       OPEN, 27 passed,     113 min
                                                                                 ``ir`` open
   4     984d5dd ``signoff SIGNOFF_ARGS=--record``         PASS, 26 checks       PASS, 28 checks      105 min
   5     4abfe56 ``signoff SIGNOFF_ARGS=--record``         PASS, 26 checks       PASS, 28 checks;     87 min
                                                                                 release 1.1 PASS, 29
   6     3310041 ``signoff SIGNOFF_ARGS=--record``         OPEN, 25 passed,      OPEN, 26 passed,     62 min
                                                           ``goals`` open        levels, goals open
   7     84bedf7 ``signoff SIGNOFF_ARGS=--record``         PASS, 26 checks       PASS, 28 checks      71 min
   8     750b729 ``signoff SIGNOFF_ARGS=--record``         PASS, 26 checks       PASS, 28 checks;     149 min
                                                                                 release 1.3 PASS, 29
   9a    15c7598 ``signoff SIGNOFF_ARGS=--record``         FAIL, ``sdc``         not reached          stopped
                 (release 1.4)                                                                        after 20 min
   9b    85b3d87 ``signoff SIGNOFF_ARGS=--record``         FAIL, ``goals``       not judged           stopped
                 (release 1.4)                             (23.70 mW)                                 after 52 min
   9     1a417d5 ``signoff SIGNOFF_ARGS=--record``         PASS, 26 checks       PASS, 28 checks      69 min
                 (release 1.4)
   ===== ======= ========================================= ===================== ==================== =======

In run 2 the tile reached GDS after one minute and its sign-off ended after
16, the top reached GDS after 18 minutes and its sign-off ended after 43,
and the own checks took the last 11, most of them in the two netlist
simulations of the per-instance drop. Its figures went into
``runs/signoff.csv``, and they equal those of run 1 but for the power and
the drop of section 2.

Run 3 ran in the working checkout at commit ``dd65f1a``, with nothing
changed and an empty build folder, on version 1.6d of the sign-off command,
to try the top's 'tool:' row again. Every figure of both levels and of the
own checks equalled run 2's: tile setup +22.0 ps (SS) and hold +7.4 ps (FF),
top setup +51.6 ps and hold +9.8 ps, 246.6 mW, and the same two drop misses
at the same nodes. The one figure that moved is the tile's RTL comparison,
which this version held to 20,000 random cycles for 484 of the 16,063
compare points (360 in run 2), all still in the face units' product
registers. The run took longer because the top's mutant check alone took
46 minutes. Section 2 gives what its drop files show.

Run 4 is the closing run of the grid and hold work, at commit ``984d5dd``,
in a fresh clone with an empty HOME, with sign-off on twelve threads. Its
first start asked for ``--record --release`` at once, which the sign-off
command refuses (``SIGNOFF ERROR: CI and releases compare figures with the
record; write it in a run of your own``) after both levels had been built
from the RTL, in about eleven minutes. ``make signoff SIGNOFF_ARGS=--record``
then ran in the same clone, rebuilt nothing, since no input had changed,
and took the 105 minutes of Table 1. Both levels gave SIGNOFF PASS::

    SIGNOFF PASS shadow_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    PASS  ir           2 of 2 items passed, 1294 s
    PASS  drc          3 of 3 items passed, 2901 s
    SIGNOFF PASS atlas_binner: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The tile's figures equal run 3's, but its RTL comparison, with a patience
of 16, now leaves only the 360 product points on random cycles (RTL
Comparison of the Tile at Sign-Off). The top reads setup +46.2 ps at SS,
hold +30.4 ps at SS and +12.5 ps at FF in both modes, 246.1 mW, and a drop
of 1.622% on VDD and 1.681% on VSS against 2.0%. It holds 31,277 cells, of
which 3,853 are hold buffers (Hold Buffers of the Top). Both levels meet
their locked outline goals (``die_area_um2``). Every own check passed, as
Table 3 gives, and the figures went into ``runs/signoff.csv``. The final
DEFs of both levels equal, byte for byte, those of the working build at
commit 9a9bfc2 on which the grid and hold figures were taken (SHA-256
f39e54e4 for the top, 4469f0bf for the tile).

In run 1 the tile reached GDS after 2.5 minutes and its sign-off ended after
17.5, the top reached GDS after 20 minutes and its sign-off ended after 50.
The tile's final DEF was the same file, byte for byte, as the one that the
earlier sign-off of commit c09f5ee had read (SHA-256 4469f0bf), and every
figure of both levels equalled ``runs/signoff.csv``. Two builds of the tile's
GDS differ only in the dates of the library header and of the 250
structure headers.

2 Power of the Tile
===================

The per-instance drop script compares its power with sign-off's, and found
that the tile's sign-off counted its power over the whole bench run,
3,190 ns, of which the first third holds the reset, the map clear and the
register writes. The top's configuration counts the window of back-to-back
primitives alone (1,098 to 3,172 ns), and the top's run drew each tile at
the tile's own run's power. The tile's configuration now takes the same
window. Table 2 gives the figures before and after.

.. table:: Table 2. The tile's power over the run and over the window

   ================================ ============ ============
   Figure                           Whole run    Window
   ================================ ============ ============
   tile power                       14.26 mW     21.41 mW
   tile static drop, own            0.159%       0.173%
   top power                        189.3 mW     246.6 mW
   top static drop, VDD             1.44%        2.165%
   top static drop, VSS             1.42%        2.132%
   ================================ ============ ============

The top's limit is 2.0%, its share of the 2.4% that makes 3% at 1.25 times
the peak power, so the top misses its share by 0.165 points::

    fail drop/VDD: 2.1649 % (at most 2), 15.2 mV at g_tile[7].u_tile (95.391, 19.626)
    fail drop/VSS: 2.132 % (at most 2), 14.9 mV at g_tile[6].u_tile (95.391, 63.402)

The point named is the middle of each tile. Sign-off's drop solver draws a
tile instance's whole current (30.6 mA at 0.70 V) at that one node, and
all of it must spread from there to the nearest bumps of the rail, about
30 um away. The real tile draws
its current along the whole strip, through the 420 places a rail where the
top's M7 straps land on its M6 pins. ``make instance-ir`` draws it there and
reads the top's drop at the tiles at 0.71% at most at 1.25 times peak power
(Static Drop of Every Tile Instance at 1.25 Times Peak Power, section 5).
Even with the one-node figure, the top's 2.165% and the tile's own 0.173%
add to 2.34%, within the 2.4% that the specification's 3% allows at peak
power. The miss stands in ``signoff/pending`` as a 'tool:' row, with
``make instance-ir`` as the check that stands in for it.

Run 3 read the solver's own branch currents (``ir/VDD.current.csv`` of the
top's sign-off folder). The 30.6 mA of ``g_tile[7]`` enters the tile's six
VDD pins, M6 bars 0.288 um wide, at x = 95.391 um alone: 2.6 to 3.8 mA a
pin from the V6 array 0.75 um to the west and 1.6 to 2.0 mA from the one
1.95 um to the east. At the kit's 0.38 ohm a square for M6, the 0.75 um of
pin west of the node has 0.99 ohm, so 2.6 to 3.7 mV of the 15.2 mV is
dropped on the tile's own pin between that node and the nearest array. A
tile that draws its current along the whole bar has no such drop, and its
own sign-off counts the drop inside the tile from those pins.

3 Own Checks
============

Runs 2 and 4 then ran every own check in ``OWN_CHECKS`` on the layouts that they had
built. Table 3 gives their results.

.. table:: Table 3. Own checks of runs 2 and 4

   ============================== ================================================== ================================================== =======
   Check                          Run 2                                              Run 4                                              Verdict
   ============================== ================================================== ================================================== =======
   ``scan-chains-tile``           4 chains, 1,590 edges                              4 chains, 1,590 edges                              pass
   ``scan-chains-top``            16 chains, 3,321 edges                             16 chains, 3,321 edges, 3,063 to 3,065 flops       pass
   ``four-state-reset``           1,797 cycles, 0 unknown samples                    1,797 cycles, 0 unknown samples, face unit probe   pass
   ``four-state-reset-netlist``   1,797 cycles, 0 unknown samples                    1,797 cycles, 0 unknown samples                    pass
   ``flat-timing``                setup +22.0 ps (func SS), hold +7.4 ps (FF)        setup +22.0 ps (func SS), hold +7.4 ps (FF)        pass
   ``vt-share-tile``              13.1% of 32,459 cells                              13.1% of 32,459 cells                              pass
   ``vt-share-top``               5.5% of 35,488 cells                               8.1% of 31,277 cells                               pass
   ``start-utilization-tile``     56.16% of the core, within 0.42 of 56%             56.16% of the core                                 pass
   ``instance-ir``                worst sum 0.98% (g_tile[0], VSS), top 1.13%        worst sum 0.90% (g_tile[0], VSS), top 1.11%        pass
   ``hold-buffers-top``           (not in run 2; 7,569 counted on run 3's layout)    3,853 of 31,277 cells, a report                    --
   ============================== ================================================== ================================================== =======

4 Not Checked
=============

The SRAMs have typical-only timing views and no layout, so their timing,
power and drop are estimates. The own checks' shift and reset simulations
run without delays. ``make signoff`` does not run the checks that CI runs on
the placed tile (floorplan and scan targets, flow checks, equivalence of the
placed netlist), which the sign-off command's own equivalence and structure
checks cover on the routed netlists.

5 Release Runs
==============

Once run 4 had signed each level off, ``signoff run signoff/NAME.toml --release`` ran on it
in the clone of run 4, against its layouts and the record that run 4 wrote
(``runs/signoff.csv`` as committed at 8fc008d), the tile on four threads
beside the top's run 4 and the top on eight afterwards. A release run takes
every check and allows nothing open, and its record check compares every
recorded figure::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS shadow_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS atlas_binner: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The tile's release run took 53 minutes and the top's 60. The lock check
was not applicable in the clone, which has no locked limits beside it, as
in continuous integration.

6 Run 5, Release 1.1
====================

Run 5 is the closing run of release 1.1, at commit ``4abfe56``, in a fresh
clone with an empty HOME, with the flows on eight threads and sign-off on
twelve (``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=12``). It built
release 1.0's tile and top from the RTL, applied the ECO of
``runs/atlas_binner_eco1.rst`` and ran the sign-off command on the tile,
release 1.0's top and release 1.1's top, then the own checks on both tops.
It took 87 minutes: 18 for the flows and the tile's run, 30 for release
1.0's top, 14 for release 1.1's and 25 for the own checks. All three gave
SIGNOFF PASS::

    SIGNOFF PASS shadow_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS atlas_binner: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    PASS  frozen       6 of 6 items passed, 148 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS atlas_binner_eco1: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

The tile's and release 1.0's figures equal run 4's in every recorded
value, so ``runs/signoff.csv`` kept their rows, and the run added
release 1.1's. Table 4 gives the own checks of both tops.

.. table:: Table 4. Own checks of run 5

   ================================= ================================================ =======
   Check                             Result                                           Verdict
   ================================= ================================================ =======
   ``scan-chains-tile``              4 chains, 1,590 edges                            pass
   ``scan-chains-top``               16 chains, 3,321 edges, 3,063 to 3,065 flops     pass
   ``scan-chains-top-eco1``          the same 16 chains, lengths and polarities       pass
   ``four-state-reset``              1,797 cycles, 0 unknown samples                  pass
   ``four-state-reset-netlist``      1,797 cycles, 0 unknown samples, 406 cycles of   pass
                                     unknown codes with valid low, counted
   ``four-state-reset-eco1``         1,807 cycles, 0 unknown, strict on responses     pass
   ``four-state-reset-netlist-eco1`` 1,807 cycles, 0 unknown, strict on responses     pass
   ``flat-timing``                   setup +22.0 ps (func SS), hold +7.4 ps (FF)      pass
   ``flat-timing-eco1``              setup +22.0 ps (func SS), hold +7.4 ps (FF)      pass
   ``vt-share-tile``                 13.1% of 32,459 cells                            pass
   ``vt-share-top``                  8.1% of 31,277 cells                             pass
   ``vt-share-top-eco1``             8.1% of 31,311 cells                             pass
   ``start-utilization-tile``        56.16% of the core                               pass
   ``instance-ir``                   worst sum 0.90% (g_tile[0], VSS), top 1.11%      pass
   ``instance-ir-eco1``              worst sum 0.90% (g_tile[0], VSS), top 1.11%      pass
   ``tile-unchanged-eco1``           the tile's DEF has release 1.0's digest          pass
   ``hold-buffers-top``              3,853 of 31,277 cells, a report                  --
   ================================= ================================================ =======

Once run 5 had ended, ``signoff run --release`` ran in the same clone
against its layouts and the record that it wrote: the tile on three
threads while release 1.0's top was being signed off, in 33 minutes, and
release 1.1's top on eight after the own checks, in 28 minutes::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS shadow_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    PASS  frozen       6 of 6 items passed, 122 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS atlas_binner_eco1: 30 passed; not applicable: lock, antenna, rebuilt, faults

The lock check was not applicable in the clone, which has no locked limits
beside it, as in continuous integration.

7 Run 6, Release 1.2
====================

Run 6 is the closing run of release 1.2, at commit ``3310041``, in a fresh
clone with an empty HOME, with the flows on eight threads and sign-off on
ten (``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=10``). It built
both levels from the RTL, ran the sign-off command on the tile and the top
and then the own checks and reports, in 62 minutes. Both levels came out
OPEN, on the power goals of ``signoff/pending`` alone::

    OPEN  goals        4 of 5 items passed, 0 s
            fail power_mw: 21.261 (at most 21) [open: ...]
    SIGNOFF OPEN shadow_tile (not signed off): 25 passed; open: goals; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    OPEN  levels       0 of 1 items passed, 0 s
            fail shadow_tile: .../signoff/shadow_tile/report.json says OPEN [open: listed at the block's level]
    OPEN  goals        7 of 8 items passed, 0 s
            fail power_mw: 244.66 (at most 243) [open: ...]
    SIGNOFF OPEN atlas_binner (not signed off): 26 passed; open: levels, goals; not applicable: lock, frozen, antenna, rebuilt, faults, record

The run wrote both levels' figures into ``runs/signoff.csv``. Table 5
gives the own checks and reports.

.. table:: Table 5. Own checks of run 6

   ============================ ================================================= =======
   Check                        Result                                            Verdict
   ============================ ================================================= =======
   ``scan-chains-tile``         4 chains of 1,334 flops, 1,590 edges              pass
   ``scan-chains-top``          16 chains of 3,062 to 3,064 flops, 3,320 edges    pass
   ``four-state-reset``         RTL, strict on the response outputs               pass
   ``four-state-reset-netlist`` routed netlists, strict on the response outputs   pass
   ``flat-timing``              setup +18.7 ps inside the tiles (func SS) under   fail
                                20 ps; hold +11.0 ps (FF, both modes)
   ``vt-share-tile``            15.1% of 31,220 cells                             pass
   ``vt-share-top``             3.2% of 29,597 cells                              pass
   ``start-utilization-tile``   56.16% of the core, 56.57% with the spares        pass
   ``instance-ir``              worst sum 0.87% (g_tile[0], VSS), top 1.17%       pass
   ``spares-tile``              21 groups, 294 cells, all fixed, tied, open       pass
   ``spares-top``               15 groups, 210 cells, all fixed, tied, open       pass
   ``spare-reach-top``          34 of 34 gates, 14.1 um at most, 7.2 on average   pass
   ``hold-buffers-tile``        455 of 31,220 cells, a report                     --
   ``hold-buffers-top``         2,108 of 29,597 cells, a report                   --
   ``hold-causes-tile``         by cause, a report                                --
   ``hold-causes-top``          stopped on a buffer on paths of both clocks       fail
   ``overflow-tile``            26 edges over by 29 tracks, a report              --
   ``overflow-top``             10 edges over by 10 tracks, a report              --
   ============================ ================================================= =======

``hold-causes-top`` stopped because ``report_checks -through`` gave one path
for each clock through a buffer that sits on paths of both, and the
script expected one. The script now takes the worst of them, and read
the run's paths as ``runs/release_1_2_recovery.rst`` (section 7) gives.
The flat timing miss stands in ``signoff/pending``. The release runs were
not made, since ``--release`` passes only with nothing open.


8 Run 7, Release 1.2
====================

Run 7 is the closing run of release 1.2, at commit ``84bedf7``, in a fresh
clone with an empty HOME, with the flows on eight threads and sign-off on
ten (``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=10``). It built
both levels from the RTL, ran the sign-off command on the tile and the top
and then the own checks and reports, in 71 minutes. Both levels passed::

    SIGNOFF PASS shadow_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS atlas_binner: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The goals read 20.867 mW for the tile and 241.40 mW for the block, setup
+24.3 and +33.3 ps at SS, hold +10.9 and +12.7 ps at FF, and cell area
4,655.89 and 4,536.93 um2. The run wrote both levels' figures into
``runs/signoff.csv``. Table 6 gives the own checks and reports.

.. table:: Table 6. Own checks of run 7

   ============================ ================================================= =======
   Check                        Result                                            Verdict
   ============================ ================================================= =======
   ``scan-chains-tile``         4 chains of 1,334 flops, 1,590 edges              pass
   ``scan-chains-top``          16 chains of 3,062 to 3,064 flops, 3,320 edges    pass
   ``four-state-reset``         RTL, strict on the response outputs               pass
   ``four-state-reset-netlist`` routed netlists, strict on the response outputs   pass
   ``flat-timing``              setup +24.4 ps (func SS; +23.4 ps with joined     pass
                                inputs switching together); hold +10.9 ps (FF,
                                both modes)
   ``vt-share-tile``            6.9% of 31,212 cells                              pass
   ``vt-share-top``             2.0% of 29,215 cells                              pass
   ``start-utilization-tile``   56.16% of the core, 56.57% with the spares        pass
   ``instance-ir``              worst sum 0.86% (g_tile[0], VSS), top 0.92%       pass
   ``spares-tile``              21 groups, 294 cells, all fixed, tied, open       pass
   ``spares-top``               15 groups, 210 cells, all fixed, tied, open       pass
   ``spare-reach-top``          34 of 34 gates, 16.5 um at most, 9.2 on average   pass
   ``hold-buffers-tile``        636 of 31,212 cells, a report                     --
   ``hold-buffers-top``         1,723 of 29,215 cells, a report                   --
   ``hold-causes-tile``         by cause, a report                                --
   ``hold-causes-top``          by cause, a report                                --
   ``overflow-tile``            25 edges over by 29 tracks, a report              --
   ``overflow-top``             50 edges over by 52 tracks, a report              --
   ============================ ================================================= =======

After the run, ``signoff run --release`` on each level, in the run's clone
with folders of their own, gave::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS shadow_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS atlas_binner: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

A first ``make handoff`` in the clone started at the same moment as a make
of the layout pictures there. Both rewrote the tile's synthesis stamp at
once, which garbled it, so the hand-off synthesized the tile again and then
stopped when the two flow steps met. The netlist came out equal to the
run's byte for byte, and the final layouts were not touched. ``make
handoff`` and ``make handoff-check`` were run again alone after the release
runs and passed (``runs/handoff.rst``, section 6).


9 Run 8, Release 1.3
====================

Run 8 is the closing run of release 1.3, at commit ``750b729``, in a fresh
clone with an empty HOME, with the flows on eight threads and sign-off on
ten (``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=10``). It built
both levels from the RTL, release 1.3's top by its ECO from the patched
copy, ran the sign-off command on the tile, release 1.2's top and release
1.3's top, and then the own checks and reports of both releases, in 149
minutes. All three passed::

    SIGNOFF PASS shadow_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS atlas_binner: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS atlas_binner_eco2: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

Release 1.2's figures are run 7's to the last digit: 20.867 and 241.40 mW,
setup +24.3 and +33.3 ps at SS, hold +10.9 and +12.7 ps at FF, and the
final DEFs of both levels have run 7's digests. Release 1.3's top reads
setup +31.7 ps, hold +12.7 ps, 241.40 mW and 4,536.93 um2, with no cell
added, removed, moved or resized and 25 nets routed again
(``runs/atlas_binner_eco2.rst``, section 5). The run added release 1.3's
figures to ``runs/signoff.csv``. Table 8 gives the own checks of release
1.3. Those of release 1.2 gave run 7's results (Table 6).

.. table:: Table 8. Own checks of release 1.3 in run 8

   ================================== ============================================ =======
   Check                              Result                                       Verdict
   ================================== ============================================ =======
   ``scan-chains-top-eco2``           16 chains of 3,062 to 3,065 flops, chain 3   pass
                                      one longer and inverting, 3,321 edges
   ``flat-timing-eco2``               func SS setup +24.4 ps, FF hold +10.9 ps,    pass
                                      scan_shift FF hold +10.9 ps
   ``vt-share-top-eco2``              SLVT 2.0% of 29,215 cells                    pass
   ``instance-ir-eco2``               worst sum 0.86% (``g_tile[0]``, VSS), top    pass
                                      0.92%
   ``spares-top-eco2``                12 used, 183 free, each free spare tied,     pass
                                      fixed and dont_touch
   ``four-state-reset-eco2``          2,391 cycles, 0 unknown samples              pass
   ``four-state-reset-netlist-eco2``  2,391 cycles, 0 unknown samples              pass
   ``bench-eco2``                     13 runs, 35.3 s                               pass
   ``bench-netlist-eco2``             frame-done run on the routed top             pass
   ``mutants-eco2``                   13 of 13 hand mutants caught                 pass
   ``base-unchanged-eco2``            release 1.2's top at its digest              pass
   ``tile-unchanged-eco2``            release 1.2's tile at its digest             pass
   ================================== ============================================ =======

``signoff run --release`` then gave SIGNOFF PASS in the run's clone for
the tile, with 27 checks in 25 minutes, and for release 1.3's top, with 30
checks in 50 minutes, each with every recorded figure matched::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS shadow_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS atlas_binner_eco2: 30 passed; not applicable: lock, antenna, rebuilt, faults

The run took 149 minutes against run 7's 71, since it adds release 1.3's
sign-off run (28 minutes, half of it the mutant draw and the deck) and its
own checks (about 45 minutes, most of them the Verilator build of the
thirteen-run bench and the thirteen mutant builds), and the tile's release
run and then release 1.3's ran beside it from the tile's and release 1.3's
sign-off on. CI on a clean clone of ``200bcb0``, whose changes after
``750b729`` are documents and the picture script, passed in 16 minutes
beside release 1.3's release run.

10 Run 9, Release 1.4
=====================

Run 9 is the closing run of release 1.4, the 1.2 GHz speed grade, at
commit ``1a417d5``, in a fresh clone with an empty HOME, with the flows on
eight threads and sign-off on twelve (``make signoff SIGNOFF_ARGS=--record
SIGNOFF_CORES=12``). It built both levels from the RTL at 833.3 ps, ran the
sign-off command on each, and then the own checks and reports, in 69
minutes. CI on a clean clone of the same commit ran beside it. Both levels
passed::

    SIGNOFF PASS shadow_tile_1200: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS atlas_binner_1200: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Two attempts came before it. Run 9a at ``15c7598`` ran the trials' period
of 833.33 ps, and the tile's ``sdc`` check failed it against the locked
0.8333 ns (``fail period/func: clk: 0.83333 ns (at most 0.8333``). It was
stopped. Run 9b at ``85b3d87`` ran 833.3 ps, where synthesis at medium
effort built the tile 1.5% larger (29,768 cells, 4,079.5 um2), and the
tile's ``goals`` check failed its power (``power_mw=23.698`` against 23.2).
It was stopped during the top's sign-off. Synthesis at high effort then
built the tile in 3,956.9 um2 (``tools/synth.tcl``).

Table 9 gives the figures of both levels, and Table 10 the own checks.

.. table:: Table 9. Sign-off figures of run 9

   ============================ ============== ==============
   Figure                       Tile           Top
   ============================ ============== ==============
   setup at SS                  +15.7 ps       +25.0 ps
   hold at FF                   +11.5 ps       +13.4 ps
   power, peak workload         22.742 mW      260.95 mW (block)
   cell area                    4,678.14 um2   4,550.2 um2
   synthesized cells            28,035         20,862
   clock insertion at SS        228.3 ps       386.1 ps clk, 381.4 ps axi_clk
   clock skew                   24.6 ps        45.8 ps
   static drop, own share       0.139%         1.785%
   ============================ ============== ==============

.. table:: Table 10. Own checks of run 9

   ============================ ============================================ =======
   Check                        Result                                       Verdict
   ============================ ============================================ =======
   ``scan-chains-tile``         4 chains of 1,334 flops, 1,590 edges         pass
   ``scan-chains-top``          16 chains of 3,062 to 3,064 flops, 3,320     pass
                                edges, three inverting
   ``four-state-reset``         RTL, 2,391 cycles, 0 unknown samples         pass
   ``four-state-reset-netlist`` routed netlists, 2,391 cycles, 0 unknown     pass
                                samples
   ``flat-timing``              func SS setup +12.8 ps, FF hold +11.5 ps;    fail
                                scan_shift FF hold +6.4 ps, under 7 ps
   ``vt-share-tile``, ``-top``  SLVT 10.2% and 1.8%                          pass
   ``start-utilization-tile``   56.06% of the core, 56% within 0.42          pass
   ``hold-buffers-tile``,       532 within 1,000 and 1,634 within 1,900      pass
   ``-top``
   ``instance-ir``              worst sum 0.928% (``g_tile[0]``, VSS) at     pass
                                1.25 times peak power, top 1.143%
   ``spares-tile``, ``-top``    273 and 195 spares, each fixed, tied and     pass
                                dont_touch
   ``spare-reach-top``          34 of 34 gates within 30 um, 13.2 um at most pass
   ============================ ============================================ =======

Flat timing missed its hold goal in scan shift at FF on the AXI4-Lite
output ports::

    s_axi_rdata[27] (output)              269.4  275.7    6.4 (MET)
    s_axi_bresp[1] (output)               269.4  276.3    6.9 (MET)

Their least output delay of 0 counts from the mean clock arrival, which
flat timing takes over every register of the block and the top alone over
its own. The top alone reads them at +13.4 ps. The miss stands in
``signoff/pending``, so release 1.4 is not signed off. The top's routed
stage repairs hold to 10 ps against its own mean, and the tiles' balance
put the block's mean about 7 ps after it at FF in scan shift.

``signoff run --release`` ran in the run's clone on both levels:

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS shadow_tile_1200: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS atlas_binner_1200: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The tile's release run started after the tile's sign-off and took 32
minutes at most, and the top's started after the top's sign-off and took 45 at most, both
beside the run's own checks and hand-off. The release bars pass at both
levels, but release 1.4 stays open on the flat hold of the AXI4-Lite
outputs in scan shift and on the top's pin places
(``runs/lef_comparison.rst``), which neither sign-off run judges.


11 Run 10, Release 1.4 with Release 1.3's Pins
==============================================

Run 10 at commit ``79bcb90`` carried trial T7's changes: the top's pins at
release 1.3's places and the shift round's 10 ps output guard
(``runs/speed_grade_trials.rst``, section 6). It ran in a fresh clone with
an empty HOME, with the flows on eight threads and sign-off on twelve
(``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=12``), in 69 minutes.
The tile passed as in run 9, with the same figures to the last digit, and
the top failed one check::

    SIGNOFF PASS shadow_tile_1200: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    FAIL  clocks       11 of 13 items passed, 376 s
            fail port_skew/func/SS/clk: 0.053735 ns (at most 0.041665), u_input.u_input.g_entry[0].entry[148]$_DFF_P_/CLK at 0.3214, mean 0.3751; 478 of 707 port registers over
            fail port_skew/func/TT/clk: 0.042411 ns (at most 0.041665), u_input.u_input.g_entry[0].entry[148]$_DFF_P_/CLK at 0.2429, mean 0.2853; 8 of 707 port registers over
    SIGNOFF FAIL atlas_binner_1200 (not signed off): 27 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, faults, record

The input FIFO's 478 registers that capture ``prim_data`` were clocked
52 ps before the mean at SS, one tree level above their leaf. Section 7
of the trials record gives the cause and the bound on that lead that
followed (commit ``95a670a``). Every other check of the top passed: setup
+30.3 ps, hold +13.3 ps, block power 261.00 mW, cell area 4,538.3 um2 and
static drop 1.785%. So did every own check: flat timing read func SS
setup +15.7 ps and hold at FF +11.5 ps in both modes, the top kept 1,591
hold buffers, and the worst drop at 1.25 times peak power was 0.928%
(``g_tile[0]``, VSS), the top's own 1.180% on VDD. The tile's release run,
started beside the top's sign-off, was stopped once the top had failed,
and the figures that ``--record`` wrote into the clone's
``runs/signoff.csv`` were not taken into the repository.

12 Run 11, Release 1.4
======================

Run 11 is the closing run of release 1.4, at commit ``95a670a``, which
adds to run 10 the bound on the input capture registers' lead
(``runs/speed_grade_trials.rst``, section 7). It ran in a fresh clone with
an empty HOME, with the flows on eight threads and sign-off on twelve
(``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=12``), and built both
levels from the RTL at 833.3 ps, ran the sign-off command on each, and
then the own checks and reports, in 72 minutes. Both levels passed, and
no step failed::

    SIGNOFF PASS shadow_tile_1200: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    PASS  clocks       13 of 13 items passed, 327 s
    SIGNOFF PASS atlas_binner_1200: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    make signoff: no step failed; a level that is OPEN has rows in signoff/pending

The tile is run 9's and run 10's to the last digit, since nothing of its
flow changed. The top's tree finishing step put one ``BUFx8`` in front of
the input FIFO's gates and left the six other moved leaves as they were::

    Input lead of input_lead_buffer_3: 478 registers 62.1 ps before the mean, 39.9 ps after 1 delay buffers BUFx8_ASAP7_75t_L
    Input leads within 40 ps, 1 delay buffers

Table 11 gives the figures of both levels, and Table 12 the own checks.

.. table:: Table 11. Sign-off figures of run 11

   ============================ ============== ==============================
   Figure                       Tile           Top
   ============================ ============== ==============================
   setup at SS                  +15.7 ps       +29.9 ps
   hold at FF                   +11.5 ps       +12.5 ps
   power, peak workload         22.742 mW      261.15 mW (block)
   cell area                    4,678.14 um2   4,558.42 um2
   synthesized cells            28,035         20,862
   clock insertion at SS        228.3 ps       377.1 ps clk, 380.9 ps axi_clk
   clock skew                   24.6 ps        47.4 ps
   port skew at SS              10.4 ps        26.9 ps (at most 41.7)
   static drop, own share       0.139%         1.785%
   ============================ ============== ==============================

.. table:: Table 12. Own checks of run 11

   ============================ ============================================ =======
   Check                        Result                                       Verdict
   ============================ ============================================ =======
   ``scan-chains-tile``         4 chains of 1,334 flops, 1,590 edges         pass
   ``scan-chains-top``          16 chains of 3,062 to 3,064 flops, 3,320     pass
                                edges, three inverting
   ``four-state-reset``         RTL, 2,391 cycles, 0 unknown samples         pass
   ``four-state-reset-netlist`` routed netlists, 2,391 cycles, 0 unknown     pass
                                samples
   ``flat-timing``              func SS setup +15.7 ps; FF hold +11.5 ps in  pass
                                func and scan_shift
   ``vt-share-tile``, ``-top``  SLVT 10.2% and 2.2%                          pass
   ``start-utilization-tile``   56.06% of the core, 56% within 0.42          pass
   ``hold-buffers-tile``,       532 within 1,000 and 1,777 within 1,900      pass
   ``-top``
   ``instance-ir``              worst sum 0.928% (``g_tile[0]``, VSS) at     pass
                                1.25 times peak power, top 1.179%
   ``spares-tile``, ``-top``    273 and 195 spares, each fixed, tied and     pass
                                dont_touch
   ``spare-reach-top``          34 of 34 gates within 30 um, 16.5 um at most pass
   ============================ ============================================ =======

Flat timing read every mode and corner::

    func       SS setup   15.7 tns   0.0 hold  28.7 | joined    9.2  28.7 | tiles   15.7  28.7 | top   23.2  28.7
    func       FF setup  186.3 tns   0.0 hold  11.5 | joined  186.3  11.5 | tiles  351.1  11.5 | top  186.3  12.5
    scan_shift SS setup 5497.0 tns   0.0 hold  28.7 | joined 5485.8  28.7 | tiles 9182.4  28.7 | top 5497.0  28.7
    scan_shift FF setup 5721.5 tns   0.0 hold  11.5 | joined 5715.6  11.5 | tiles 9517.8  11.5 | top 5721.5  12.5

The joined figures, with a gate's inputs switching together, are reported
and not judged. The top's hold buffers by cause (``make hold-causes-top``)
were 606 at input ports, 553 in scan shift with a later capture clock, 282
between the two clocks, 125 with a later capture clock, 98 in scan shift
within the skew bound and 113 of other causes. Global routing left 249
gcell edges of the tile and 5 of the top over the router's adjusted
capacity (``make overflow-tile overflow-top``), and detailed routing ended
with no violation at either level.

``signoff run --release`` ran in the run's clone on both levels, the
tile's from the tile's sign-off on and the top's from the top's, beside
the run's own checks and hand-off::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS shadow_tile_1200: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS atlas_binner_1200: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The tile's release run took 31 minutes and the top's 33. Release 1.4 is
signed off at both levels, and its hand-off set
(``runs/handoff.rst``, section 9) and LEF comparison
(``runs/lef_comparison.rst``, section 3) come from this run's clone.
