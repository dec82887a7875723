==========================
Speed Grade Closure Trials
==========================

1 Runs
======

Release 1.4 closes both levels at 833.33 ps (Shadow Atlas Binner Release
1.4 Speed Grade Plan). Release 1.2's routed layouts were first timed at the
new periods, and six trials then built both levels from the RTL, each in a
clone of its own with a build folder under ``/var/cache``. T7 to T9 came
after make signoff runs 9 and 10, in copies of those runs' builds. Each trial was
judged by sign-off's ``slack``, ``electrical`` and ``power`` checks, the
project's hold-buffer count and, from T3 on, ``make flat-timing``. The
trials ran before the closing run, on the commits between 0f5e9f6 and
15c7598, with the layout tool on 6 to 10 threads. Sign-off's ``ir`` ran
on T3's and T5's tops and T4's tile.

The trials ran at 833.33 ps. A first closing run at commit 15c7598 stopped
at the tile's sign-off, whose ``sdc`` check failed that period against the
locked 0.8333 ns::

    FAIL  sdc          19 of 20 items passed, 375 s
            fail period/func: clk: 0.83333 ns (at most 0.8333, [[timing.clock]] period_ns)

The period is now 833.3 ps, and the closing run was started again at commit
85b3d87. The 0.03 ps moves no figure of this record by a reported digit.

2 Release 1.2 at 833.33 ps
==========================

``scripts/path_classes.tcl`` sorted the failing endpoints of release 1.2's
routed levels (make signoff run 7) at the grade's periods, on sign-off's
SPEF, with the tile's budgets at 35% of the period. The tile missed setup
at SS by 32.2 ps on 539 of 10,786 endpoints, the top by 23.2 ps on 54 of
15,703. Hold did not move. The worst paths of each level were these::

    tile  -32.17  u_dispatch.g_unit[0].side[4] -> fu0.depth_near_exp[2]   15 cells, 3.0% wire
    tile  -25.63  fu0.rect_column_low[2] -> u_walker.g_lane[0].bin[0]     20 cells, 3.8% wire
    tile  -24.65  fu2.recip_bound[50] -> fu2.product_sum[91]              17 cells, 0.2% wire
    top   -23.18  prim_valid -> u_input.u_input.count                      7 cells, 30.7% buffers
    top   -12.36  g_lane[0].u_merge.out_token -> g_bank[0].u_queue.u_head_gate ENA
    top   -10.52  u_output.skid_valid -> g_bank[1].forward_tail[0]         13 cells, 45.9% buffers
    top   -10.38  g_tile[3]/scan_out[3] -> g_tile[7]/scan_in[3]

The plan's Tables 2 to 4 give every class. Wires took under 13% of any
failing path, and the capture clock came before the launch clock on every
failing tile path (17 ps at the median), within the tree's skew bound.
The classes were taken to close by repair at the new period, which T1
confirmed.

3 Trials
========

Table 1 gives the trials. Setup and hold are sign-off's, power is the
level's own (the top's with its SRAMs), and hold buffers are ``make
hold-buffers-tile`` and ``make hold-buffers-top``.

.. table:: Table 1. Trials

   ===== ============================================ ===== ======== ======= ===== ======= =========
   Trial Change                                       Level Setup SS Hold FF Power Hold    Flat SS,
                                                            (ps)     (ps)    (mW)  buffers FF (ps)
   ===== ============================================ ===== ======== ======= ===== ======= =========
   T1    the grade's periods and budgets, routed      tile  +15.5    +11.8   22.94 487     --
         margins 16 and 20 ps, recovery guard 50 ps   top   +46.4    +12.4   79.84 2,594   +15.5,
                                                                                           +4.0
   T2    the top's recovery guard at 20 ps            top   +15.8    +12.2   79.08 2,610   --
   T3    tile clock pins balanced by the view's       top   +19.0    +12.5   78.97 2,165   +3.7,
         latest register                                                                   +11.9
   T4    tile outputs held 30 ps after the mean       tile  +16.2    +11.7   22.98 495
                                                      top   --       --      --    1,766   --
   T5    tile clock pins balanced by the tiles' mean  top   +20.0    +12.3   79.65 1,770   +8.5,
                                                                                           +11.7
   T6    the top's routed margin at 30 ps             top   +30.1    +12.3   79.66 1,770   +10.1,
                                                                                           +11.7
   T7    release 1.3's pin places; outputs held 10 ps top   +30.3    +13.3   --    1,591   +15.7,
         more in scan shift                                                                +11.5
   T8    input capture lead held to 30 ps on          top   --       --      --    2,000   --
         placement wires
   T9    input capture lead held to 40 ps on          top   +29.9    +12.5   --    1,777   --
         placement wires
   ===== ============================================ ===== ======== ======= ===== ======= =========

T1's flat figures come from the plan's review, which ran ``make flat-timing``
on it. T2 and T3 reuse T1's tile, T5 and T6 T4's, T7 the tile of make
signoff run 9, and T8 and T9 that of run 10.

4 Hold Buffers at the Top
=========================

T2 held 2,610 hold buffers against the bound of 1,900. ``make
hold-causes-top`` sorted them by the worst hold path through each. Table 2
sets T2 beside T6 and release 1.3.

.. table:: Table 2. The top's hold buffers by cause, FF

   ========================================== =========== ===== =====
   Cause                                      Release 1.3 T2    T6
   ========================================== =========== ===== =====
   launch and capture on different clocks     203         271   226
   from an input port                         876         1,228 822
   into an SRAM pin                           0           59    12
   from a hardened block's pin                1           549   1
   scan shift, capture clock later            356         334   460
   scan shift, within the skew bound          100         144   141
   capture clock later than launch            187         21    97
   other                                      0           4     11
   total                                      1,723       2,610 1,770
   ========================================== =========== ===== =====

In T2, 542 of the 549 buffers from the tiles sat on the tiles' hit outputs
into the merge queues. The tiles' registers stood about 20 ps before the
top's, and the tile's repair had sped its hit outputs from 204 to 182 ps of
clock to output at FF, since their least output delay was 0. A path from T2::

    g_tile[7].u_tile/clk                                  87.8 ps  (FF)
    g_tile[7].u_tile/hit_last[1]                         259.0 ps
    hold8926, hold8927, rebuffer937                      298.4 ps
    g_lane[1].u_merge.g_queue[7]...entry[9]/CLK          258.7 ps  (behind its clock gate)

T3 fed each tile's clock pin through BUFx12f buffers until the view's
latest register met the top's mean arrival. That took 6 buffers and 445
hold buffers off the top, but left flat timing's port paths at +3.7 ps:
the view's latest register stands about 20 ps after the tile's mean, so
the tiles' registers were still early, and flat timing counts the top's
port budgets from the mean over all of the block's registers. T4 held the
tile's functional outputs to change no earlier than 30 ps after its mean
arrival, and T5 balanced each tile by its registers' mean, which the tile
views step now writes (``build/shadow_tile/views/shadow_tile_slow.clock``,
192.5 ps at SS for T4's tile). The hold buffers from the tiles fell to 1.

5 Flat Timing
=============

With the tiles balanced, flat hold at FF stood at +11.7 ps, inside a tile.
Flat setup at SS still read the top's output ports and input capture worse
than the top's own sign-off. T5's worst flat paths::

    scan_out[15] (output)                  785.3  776.7    8.5 (MET)
    u_input.ready_q$_SDFF_PP0_/D         1145.6 1135.6   10.0 (MET)
    prim_ready (output)                    785.3  774.1   11.2 (MET)

T5's top read +20.0 ps at sign-off. T6 raised the top's routed margin to
30 ps, and flat timing then read +10.1 ps setup (+8.4 ps with joined
inputs) and +11.7 ps hold in both modes, against margins of 10 and 7 ps.
The top's port paths read about 11 ps worse in flat timing than at the top
alone in every trial from T5 on. The cause was not traced further. It
stays a weakness of the margin: T6's flat setup keeps 0.1 ps over the goal.

6 Pin Places and Scan-Shift Hold
================================

Make signoff run 9 left two items open: the top's pins had moved along
their edges against release 1.3's abstract (``runs/lef_comparison.rst``),
and flat hold at FF in scan shift read +6.4 ps on ``s_axi_rdata[27]``
against the goal of 7. T7 took both on, at commit 7fc88a9, in a copy of
run 9's build, so that the tile stood unchanged and the top was built
again from its floorplan (``make gds-top views-top``, eight threads).

The pins are placed from ``flow/atlas_binner/pin_places.txt``, which
``scripts/top_pin_places.py`` writes from release 1.3's abstract. The pin
hook draws each rectangle on its layer and fixes it. OpenROAD's
``place_pin`` centres a pin on the database grid, and release 1.3's M7
pins are 69 nm long, so it put them 1 nm off; the hook therefore draws the
rectangles as listed and checks each one after. It failed as it should
on a list with ``chunk_data[5]`` taken out (``FLW-0914``). ``make
lef-compare LEF_REFERENCE=...`` then passed at both levels::

    pin shapes         578 of 578 common pins match
    lef_compare: PASS: atlas_binner outline and pins match

In scan shift, both clock ports carry one shift clock, and the port
budgets count from the mean arrival over every register that it reaches.
At the top alone those are the top's registers. In flat timing the tiles'
registers count as well, about 5,350 a tile against the top's 6,327, and
at FF they sit about 10 ps after the top's (262.6 against 253.0 ps, from
the two references below), since the tiles are balanced against the top's
mean at SS. Run 9's database, timed again in the layout tool with its
shift constraints, put the reference of ``s_axi_rdata[27]`` at 253.0 ps.
Flat timing put it at 261.4 ps, 8.4 ps later::

    top alone   u_regs.rdata[27] launch 212.1, arrival 275.7, reference 253.0 + 8.0   +14.7 ps
    flat        u_regs.rdata[27] launch 212.1, arrival 275.7, reference 261.4 + 8.0    +6.4 ps

The routed stage's shift round now holds every output
``SHIFT_OUTPUT_HOLD_GUARD`` = 10 ps more than the shift constraints ask
(``flow/atlas_binner/eco.tcl``). An estimate of the flat mean from the
tiles' pin arrivals and the views' mean insertion at FF gave 15.3 ps, 7 ps
over the measured gap, because the views' insertion is taken at an ideal
slew and the arrivals at the early derate, so the measured gap was used.
In T7 the round found 15 endpoints under its margin, the worst
``s_axi_rdata[9]`` at +6.9 ps, and ended at +13.3 ps with 320 hold buffers
and 76 resized cells. The top's hold buffers stayed within the bound
(1,591 of 1,900). ``signoff run --only slack`` read +30.3 ps setup and
+13.3 ps hold, and ``make flat-timing`` read::

    func       SS setup   15.7 tns   0.0 hold  28.7 | joined   10.5  28.7 | tiles   15.7  28.7 | top   25.8  33.2
    func       FF setup  191.3 tns   0.0 hold  11.5 | joined  191.3  11.5 | tiles  351.1  11.5 | top  191.3  13.3
    scan_shift SS setup 5502.8 tns   0.0 hold  28.7 | joined 5491.8  28.7 | tiles 9182.4  28.7 | top 5502.8  33.2
    scan_shift FF setup 5726.8 tns   0.0 hold  11.5 | joined 5721.0  11.5 | tiles 9517.8  11.5 | top 5726.8  13.3

Every mode and corner now holds the goals of 10 and 7 ps. T7's power and
drop were not measured; the closing run that followed measures them.

7 Input Capture Lead and Port Skew
==================================

Make signoff run 10, at commit 79bcb90 with T7's changes, failed the top's
``clocks`` check (``runs/make_signoff.rst``, section 11)::

    fail port_skew/func/SS/clk: 0.053735 ns (at most 0.041665), u_input.u_input.g_entry[0].entry[148]$_DFF_P_/CLK at 0.3214, mean 0.3751; 478 of 707 port registers over
    fail port_skew/func/TT/clk: 0.042411 ns (at most 0.041665), u_input.u_input.g_entry[0].entry[148]$_DFF_P_/CLK at 0.2429, mean 0.2853; 8 of 707 port registers over

Sign-off holds every register at a port within 5% of the period of its
clock's mean register arrival. Sign-off's clock arrivals at SS, grouped by
register, put the 239 ``g_entry[0]`` and 239 ``head_word`` registers of
the input FIFO at 323.1 and 323.0 ps against the mean of 375.1 ps, and
every other group of more than 100 registers between 375.6 and 381.3 ps.
These are the registers that capture ``prim_data``. The top's tree
finishing step takes the clock of each register whose D input reaches an
input port within two logic levels, or of the clock gate in front of it,
from a copy of its leaf buffer fed one level higher
(``INPUT_CLOCK_LEAD``), for hold at the port. The FIFO's three write
gates were moved so, and one level there was 52 ps at SS. No trial had
run the ``clocks`` check: T7 ran ``--only slack``.

The finishing step now bounds the lead in time. After the move it reads,
at SS on placement wires, how far each moved leaf's registers stand
before their clock's mean arrival, and where that exceeds
``INPUT_CLOCK_LEAD_MAX`` it puts a buffer in front of the leaf, the one
of twelve LVT sizes that leaves the largest lead within the bound, up to
three in a row (``flow/atlas_binner/clock_tree_finish.tcl``). T8 and T9
ran the scripts of commit 95a670a, T8 with the bound at 30 ps and T9 at
40 ps, in a copy of run 10's build, with the
tile unchanged and the top rebuilt from its floorplan (``make gds-top
views-top``, eight threads). Of the seven moved leaves, only the one of
the FIFO's gates exceeded either bound::

    T8  Input lead of input_lead_buffer_3: 478 registers 62.1 ps before the mean, 26.4 ps after 2 delay buffers
    T9  Input lead of input_lead_buffer_3: 478 registers 62.1 ps before the mean, 39.9 ps after 1 delay buffers

With 30 ps, T8's top took 2,000 hold buffers against the bound of 1,900
(``make hold-buffers-top``: input ports 640, scan 636, registers 619,
output ports 101, SRAMs 4), since the FIFO's registers lost the lead that
had held their input paths. With 40 ps, T9 took 1,777 (input ports 512,
scan 657, registers 532, output ports 71, SRAMs 4, tile 1), against
run 10's 1,591 with 284 at input ports. ``signoff run --only
clocks,slack`` on T9's top passed both checks, with setup +29.9 ps and
hold +12.5 ps. Its arrivals at SS put the FIFO's registers at 352.6 and
352.0 ps against the mean of 377.1 ps, a lead of 25 ps, 16.7 ps within
the bound of 41.7. The lead fell from 39.9 ps on placement wires to 25 ps
since the routed stage's threshold recovery took the delay buffer from
LVT to RVT (``BUFx8_ASAP7_75t_R`` in T9's final DEF) and the clock wires
were routed.

The threshold recovery skips cells named ``clk*`` alone, so the copies of
leaf buffers that clock the SRAMs and the input capture registers, and
now the lead's delay buffer, can go to RVT after the tree was built
(five of eight SRAM copies and six of seven input copies in T9). The
routed stage repairs hold after that swap, so timing reads them as they
stand, but the tree's reason for LVT, stages that scale alike between the
corners, does not hold for them. This is a known weakness, not mended in
release 1.4.

8 Hold Buffers after the Hand-off Mend
======================================

Release 1.5 lays the top out again from the RTL with the AXI4-Lite
hand-off mend. Make signoff run 12 at commit ``de4e467`` failed the top's
``electrical`` check on ``prim_valid``, and its top held 1,993 hold
buffers against the bound of 1,900 (``runs/make_signoff.rst``, section
13). Run 12's top differed from run 11's by the mend alone, one gate in
``axi_regs``, yet the input FIFO's 478 capture registers led their clock's
mean by 32.0 ps at SS on placement wires in place of 62.1 ps before their
delay buffer, and the routed stage found 418 hold endpoints at -54.5 ps
where run 11's top had needed 1,777 buffers in all. Table 3 gives the
trials that followed. T10 ran in a copy of run 13's build, and T11 and T12
in copies of runs 13 and 12, each rebuilding the top from its floorplan on
six or seven threads.

.. table:: Table 3. Trials on the top after the hand-off mend

   ===== ============================================ ========== ======= =======
   Trial Change                                       FIFO lead  Hold    Routed
                                                      (ps, SS)   buffers hold
                                                                         (ps)
   ===== ============================================ ========== ======= =======
   run   port nets kept from the placed repair on     22.6       2,242   +12.4
   13    (run 13 at ``262443d``, counted from the
         routed stage's log, where it was stopped)
   T10   run 13, and a head of more than 32 registers 39.8       3,367   +12.3
         that leads by under 36 ps fed one level
         higher and bounded again
   T11   run 13 with a routed hold margin of 8 ps     22.6       2,016   +11.2
   T12   port nets kept from the global-route repair  32.0       1,409   +11.4
         on, routed hold margin 8 ps
   ===== ============================================ ========== ======= =======

T10 raised the FIFO's lead to 39.8 ps with one ``BUFx10`` after the second
level, and the 44 registers of another head from 12.4 to 24.9 ps, but
found 778 hold endpoints against run 13's tree, and ``make
hold-causes-top`` put 1,241 buffers at input ports and 575 on paths from
the tiles, against 850 and 27 in run 12. A larger lead alone does not hold
the input paths, so the change was withdrawn. T11 showed the margin's
share: 2,016 against run 13's 2,242. T12 kept run 12's tree, put the port
nets out of reach of the repairs only from global routing on, where run
12's repair had put an ``AND3`` and an ``AO21`` on ``prim_valid``, and
repaired hold to 8 ps. ``make hold-buffers-top`` counted 1,409 (input
ports 559, scan 384, registers 461, SRAMs 5). ``signoff run --only
electrical,slack,corners,clocks`` passed all four on T12's top::

    PASS  electrical   13 of 13 items passed, 98 s
    PASS  slack        36 of 36 items passed, 100 s
    PASS  corners      11 of 11 items passed, 100 s
    PASS  clocks       13 of 13 items passed, 286 s
    figures: period_ns=0.8333 setup_slack_ns=0.030205 hold_slack_ns=0.012718

The input ports' registers stood within 28.7 ps of ``clk``'s mean at SS,
against sign-off's bound of 41.7 ps, and ``make flat-timing`` read
setup +15.7 ps and hold +11.5 ps, the top's own hold +12.1 ps at FF. The
closing run, make signoff run 14, carries T12's scripts.

9 Not Run
=========

No trial ran sign-off's full set of checks, and the drop of the top with
the tiles' power was left to the closing run, since ``levels`` needs a full
run of the tile. T4's top was not judged by sign-off. The scan stitch edit
that T1 carried was withdrawn without a trial of its own.
