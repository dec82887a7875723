=====================================
Shadow Atlas Binner Design Review
=====================================

The plan of the shadow atlas binner was reviewed against the requirements
before design work began, by working concrete cases through it. Rows 1 to 11
are the faults that the review showed, and rows 12 and 13 came from a second
reading of the fixed plan. Rows 14 and 15 are counterexamples of the Murphi
models that held for the plan as written. The Shadow Atlas Binner
Specification carries every fix of rows 1 to 15. Rows 16 and 17 came from
the sign-off of the first layout of both levels. Rows 18 to 22 came from a
review of release 1.1's change (Shadow Atlas Binner Specification, section
11) against the requirements alone, which worked each reset alone and
together, in either order, at every cycle of an open access, at minimum
length, with the first access after it and in scan shift, through a
self-checking simulation of ``axi_regs`` with the patch applied. It found
no fault in the RTL. The five rows are errors of the interface text, which
is now fixed. Rows 23 to 33 came from a review of release 1.2's recovery
plan (Shadow Atlas Binner Release 1.2 Recovery Plan) against the
requirements and the specification, which recomputed its budgets from the
records of release 1.0 and tried a tied-clock spare flop and a scan flop's
hold arcs in the timer. Rows 34 to 41 came from a review of release 1.3's
ECO plan (Shadow Atlas Binner Release 1.3 ECO Plan) against the
specification and the requirements, which evaluated the logic cones of
both routed netlists against both RTL versions on 400,000 biased random
states, timed both tops through the changed nets, and compared their DEFs.
It found the mapping right in every case and no lost set, clear or reset.
The rows are faults of the plan's text and figures and of two checks.
Rows 42 to 44 came from a review of release 1.3's change,
``STATUS.frame_done`` and the new ``ID`` (Shadow Atlas Binner Interface,
section 6.4), which ran release 1.2's benches on the changed RTL and hand
mutants of the flag against the changed benches. It found no fault in the
RTL. The targets that rows 34 to 44 name are those of commit 750b729,
which built release 1.3 as an ECO. Rows 45 to 53 came from a review of
release 1.4's speed grade plan (Shadow Atlas Binner Release 1.4 Speed
Grade Plan) against the requirements and the grade's targets, which
recomputed its budgets, power and drop, traced the scan links and hold
paths of its first trial and ran the flat timing check on it.

1 Findings
==========

Table 1 gives each fault with its failing case, its severity, the fix and the
test or run that covers it.

.. list-table:: Table 1. Review findings
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A 2 by 2 primitive for all eight lights sent its last marker as a beat
       of its own, so each lane took three cycles a primitive. The figures
       came to 300 and 200 against 200 and 100.
     - serious
     - ``hit_last`` rides on the last bin, with a bare last beat only for an
       empty lane. The merge keeps a done bit per tile and retires the draw
       ID with the last entry.
     - +test=throughput and +test=tile_rate, 198 and 100 at commit 9b84918
   * - 2
     - With three face units, a six-face primitive was walked round by round,
       so one light's stream fell back to lower bins. The same bin then got
       two entries for one primitive.
     - serious
     - ``bin_walker`` holds all six rectangles and walks after the last round.
     - +test=manyface, +test=random seed 1 and 2, and the dispatch round
       check of +test=latency
   * - 3
     - Credits gated only the tile input, so the next primitive's rectangles
       overwrote a walk still in progress, and a many-face primitive was
       overtaken in dispatch. Bins were lost.
     - serious
     - A ready signal runs back to ``tile_front``, every stage loads on valid
       and ready, and ``prim_credit`` returns when a primitive leaves an
       input queue as deep as the credit loop.
     - +test=manyface, +test=workload, with every list compared
   * - 4
     - An end-of-frame primitive that every light culled reached no bank, so
       no flush ran. Next-frame chunks from a bank that flushed early left
       before the frame-end beat.
     - serious
     - Each lane sends an end-of-frame token to both its banks, the
       frame-end beat waits for all four, and ``prim_ready`` stays low until
       that beat.
     - +test=eof, Murphi list_protocol with its defect runs
       list_protocol_culled_eof and list_protocol_overtake
   * - 5
     - A read reaching the ``clk`` side as the core reset began was cleared
       and never answered. A short AXI reset let an old read's data complete
       a new read.
     - serious
     - A toggle request and acknowledge pair, SLVERR with zero data for an
       access caught by a core reset, and an AXI reset long enough for the
       ``clk`` side's round trip.
     - +test=reset, +test=axi
   * - 6
     - A box crossing a face plane or holding the light center gave a near
       depth of zero or less, so the reciprocal overflowed or the rectangle
       came out empty.
     - serious
     - The near depth is at least one LSB and bounded by the box's least
       absolute values, a box around the light gives the whole face, products
       saturate, coordinates keep 25 bits and rounding is outward.
     - +test=geometry, the model's own tests
   * - 7
     - With one same-rail bump every 70.7 um and 2 W/mm2 of SRAM power in a
       bank slice, the top could not hold a 1.6% share of the drop, while
       the tile's 0.8% was far more than its grid needs.
     - serious
     - 2.0% for the top and 0.4% for the tile at peak power, bumps fed
       as points under a 20 um pad, and the widest M8 and M9 over the bank
       column.
     - ``signoff ir`` at both levels and the per-instance IR script. The
       tile passes at 0.159% (commit c09f5ee). The top's analysis and the
       script have not run, and the top's placed estimate, VSS 2.37% on
       estimated power, exceeds its share.
   * - 8
     - Three faces at their own atlas offsets give at least three bins, more
       than two lanes and two appends a cycle carry, so the tile rate could
       not be reached as defined.
     - serious
     - The tile-rate traffic sets all lights alike with the touched faces
       sharing one bin that alternates between two banks.
     - +test=tile_rate
   * - 9
     - The platform's SRAM models OR a write into a word that starts unknown,
       so the map clear left X and a full fill count never returned to 0.
     - serious
     - The project's own overwrite models with the macros' pins, and every
       read captured in the cycle after it.
     - every testbench run, in Verilator and in the four-state simulator
       from a random start
   * - 10
     - Allocating from the shared pool inside the bank's read-append-write
       needs a 126 um round trip and a 24-bit increment within about 540 ps.
     - minor
     - Each bank holds one prefetched, limit-checked chunk index.
     - placed top at SS, +36.7 ps with ideal clocks (top_equal_retire,
       commit 9b84918), +test=overflow, Murphi append_bank
   * - 11
     - The top hit queue added a cycle and six faces added dispatch rounds,
       so the worst primitive took 21 cycles at three face units.
     - minor
     - The hit queue is bypassed when empty, and the latency table states
       the six-face case (20 cycles at three face units).
     - +test=latency, 19 cycles within three faces and 20 for six
   * - 12
     - Prefetched chunk indices outlived the frame end, since only the pool
       count restarted, and were issued again in the next frame.
     - serious
     - At the frame-end beat the four prefetched indices are invalidated
       with the count and refilled under the current limit before
       ``prim_ready`` rises (Shadow Atlas Binner Interface, section 5.2).
     - frame_reuse case in +test=overflow, and the Murphi defect runs
       append_bank_stale_slot, append_bank_stale_slot_same_limit and
       list_protocol_stale_slot
   * - 13
     - A core reset alone replayed the last AXI4-Lite access. After an odd
       number of transfers the ``axi_clk`` toggle stood at 1, and the
       ``clk`` half, cleared to 0, took it for a new request.
     - serious
     - A core reset also makes the ``axi_clk`` half drop its request toggle
       and answer an open access with SLVERR. The minimum reset length
       covers it (Shadow Atlas Binner Interface, section 7).
     - +test=reset, which checks that a core reset alone replays no write
   * - 14
     - Five back-to-back appends to one bin. The fifth took the fill count
       and open chunk forwarded, but wrote back the tail read before the
       fourth completed its chunk, so the bin's flush chunk left with
       ``prev_valid`` 0.
     - serious
     - The forwarded word also holds the tail and its valid bit.
     - Murphi append_bank and its defect run append_bank_tail, the same_bin
       case in +test=random seed 1 and 2
   * - 15
     - One entry in each of two bins of a bank, then an end of frame. The
       walk completes the two open chunks at write edges two cycles apart,
       and a pool that refills in later cycles, as planned, leaves the second
       without an index.
     - serious
     - The pool refills every emptied slot by the next edge, for all four
       banks in one cycle.
     - Murphi append_bank and its defect run append_bank_slow_refill,
       +test=eof
   * - 16
     - Sign-off's drop solver draws each tile instance's whole current at
       one node in the tile's middle. With M7 pairs at 2.7 um over the
       tiles, the nearest V6 array stood 0.75 um from that node on the
       tile's M6 pin, and the top read 2.165% on VDD and 2.132% on VSS
       against its 2.0% share (make signoff run 3, commit dd65f1a).
     - serious
     - Over the tiles, M7 pairs of 0.544 um straps stand 0.096 um apart, a
       pair straddling the tile's middle, at 1.344 um over the west 165 um
       and 2.688 um over the east end, where the top's signals reach the
       tile's pins (Top Power Grid and its Static Drop, section 6).
     - sign-off's ir check, 1.62% VDD and 1.68% VSS in make signoff run 4
       at commit 984d5dd
   * - 17
     - The routed top held 7,569 hold buffers, 21% of its cells. Scan
       chains stitched before the tree joined flops on different clock
       leaves at 4,857 steps, SRAMs clocked with their bank registers
       needed up to five buffers an input for their 50 ps of hold, and
       input ports' capture registers sat at the mean arrival that the port
       budgets count from (make signoff run 3).
     - serious
     - Chains are reordered by clock leaf once the tree stands, each SRAM
       is clocked two buffer levels above its leaf, and the capture
       registers of input ports, or their clock gates, one level up (Hold
       Buffers of the Top).
     - ``make hold-buffers-top``, 3,853 of 31,277 cells in make signoff
       run 4 at commit 984d5dd, with hold +12.5 ps at FF in both modes
   * - 18
     - An access answered at the first ``axi_clk`` edge at which
       ``axi_rst_n`` is sampled low shows its valid until the second, and a
       master with its ready high takes that response there. The text of
       section 7.1 said that an access open at an AXI4-Lite reset gets no
       response, and named only an answer at edge 2. This holds in both
       releases.
     - low
     - Table 10a gives the answer at edge 1 a row of its own, and the text
       says that it is the only answer a master can still take (Shadow
       Atlas Binner Interface, section 7.1).
     - ``+test=reset`` of the patched bench, whose AXI4-Lite reset sweep
       lands the reset at every offset of a read and a write and accepts
       that answer, with the response monitor judging the codes from the
       third edge
   * - 19
     - With ``axi_rst_n`` low for ``L`` edges, the answer gate passes edges 3
       to ``L + 2``, two of them after ``axi_rst_n`` is sampled high again,
       and not edges 1 and 2. The text said that it passes every edge from
       edge 3 while ``axi_rst_n`` is held low.
     - low
     - The text gives edges 3 to ``L + 2`` (section 7.1).
     - the patched bench's response monitor, which expects OKAY and 0 from
       the edge after the third and through the reset's last edges, in
       every run
   * - 20
     - After scan shift, release 1.0's response registers keep scan data
       until an answer, since they have no reset and the gate does not open
       in reset. The text said that they keep it until the next reset or
       answer in both releases.
     - low
     - The text gives release 1.0 the answer alone and release 1.1 the
       answer or the next AXI4-Lite reset (section 7.1).
     - the four-state reset check of the ECO'd routed top, which starts
       from unknown registers as scan leaves them
   * - 21
     - A master that holds ``s_axi_awvalid`` into an AXI4-Lite reset has a
       write of ``POOL_LIMIT`` accepted at the second edge that samples
       the reset low. The write takes effect, while the hand-off is in
       reset, and gets no response. A light write does not, since the
       hand-off's reset holds ``cfg_write``. This is release 1.0's
       behaviour, which the text left unsaid.
     - note
     - Section 7 now says that transfers at the first two edges count as
       made before the reset, and that a global write accepted at the
       second may take effect.
     - no test; a master that follows the protocol drives its valids low
       in reset
   * - 22
     - Section 6.3 said that the response codes read OKAY and 0 from the
       AXI4-Lite reset on. They do so from the third edge of the reset and
       only until the first response.
     - note
     - Section 6.3 gives the third edge and the first response.
     - the patched bench's response monitor and the strict four-state
       reset check
   * - 23
     - The plan made every spare ``dont_touch`` before the tree, the spare
       flop included, and the tree builder stops on a ``dont_touch`` flop
       (ODB-0370).
     - serious
     - The spare flop is left free until the tree stands and is made
       ``dont_touch`` after it (plan, section 4.2).
     - the tree stage of both levels with spares in place, and the spare
       count before and after it
   * - 24
     - The spare flop is on no chain and its clock is tied low. The
       project's own scan checks count every scan flop on a chain and fail
       on 21 or 17 spares, and the timer reports an unclocked register.
     - moderate
     - The project's scan checks count spare flops apart. What sign-off's
       checks say of a tied clock is read in their reports, and the
       spare's design changes if one objects (plan, section 4.2).
     - ``make check-floorplan-tile``, ``make scan-chains-tile
       scan-chains-top`` and sign-off's ``constrained`` and ``structure``
       checks on the layouts with spares
   * - 25
     - The tile's least input delay was planned for the functional SDC
       alone. Sign-off's port entries allow no SDC minimum above their
       first figure, and scan shift times the same inputs against 0 with
       the D pin's hold arc live, so buffers that the functional minimum
       spares fail hold in scan shift at FF. ``scan_in`` is fed by another
       tile's chain, not by a top flop.
     - serious
     - 20 ps in both SDCs and both port entries of
       ``signoff/shadow_tile.toml``. ``scan_in`` keeps 0 (plan, section
       2.2, fix 4).
     - sign-off's ``sdc`` and ``slack`` checks of the tile; the tile's
       stage timing in scan shift at FF read -0.8 ps with the functional
       minimum alone and +11.0 ps with both
   * - 26
     - The least input delay was to be read as the delay of the top's
       output inverter and wire. The bound is the data's arrival at the pin
       less the tile's mean register arrival, which the offset between the
       two levels' trees and the reconvergence credit move. It was also to
       be measured on release 1.0's layout, which release 1.2 replaces, and
       a buffer on the shared root of a broadcast costs the far tiles setup
       at SS.
     - serious
     - The figure is taken from flat timing as the arrival less the tile's
       mean arrival at FF over all instances (27.5 ps least in release
       1.0), measured again on release 1.2, with the tile laid out again
       if it falls under 20 ps. The top's buffers at tile pins are counted
       as a class of their own (plan, section 2.2).
     - ``make flat-timing`` through-path setup and hold, and ``make
       hold-buffers-top``
   * - 27
     - Hold buffers put into a routed tile with 2 ps of setup in hand move
       their neighbours, and the plan checked setup nowhere in the stage
       and gave no outcome for a third round that still misses.
     - moderate
     - The stage repairs setup in the same rounds, ahead of hold, routes
       every net whose pins changed or moved, and lists a miss that remains
       (plan, section 2.2, fix 1).
     - the routed stage's log per round and sign-off's ``slack`` check of
       both levels
   * - 28
     - Flat timing was not a target, and the flat check fails only below
       0 ps. At the top, scan shift hold at FF read 7.9 ps flat against
       9.8 ps alone in release 1.0.
     - moderate
     - Flat setup and hold are targets (+20 ps and +7 ps, Table 1), and the
       flat check holds them.
     - ``make flat-timing`` in all four sessions
   * - 29
     - With the tile at 250 ps, the top reaches 400 ps only if its tile
       pins are reached within 150 ps at SS, against 191.1 ps in release
       1.0, and LVT alone gives about 151 ps. The top's list held one
       buffer, so "the strongest in the list" changed nothing.
     - moderate
     - The top's list holds BUFx12f, BUFx16f and BUFx24 in LVT, and the
       top's target rests on the tile coming in under 250 ps (plan,
       section 3.2).
     - the top's ``clock_latency_ns`` at sign-off and the tile pin arrival
       after the tree
   * - 30
     - Fifteen top groups at 23 um of pitch fill the whole spine, so the
       four beside the register file were either extra or left the north
       end uncovered, and six groups within 30 um of the response
       registers offer 30 AND functions for release 1.1's 33.
     - moderate
     - Eight groups along the spine and seven beside the register file,
       each with six AND functions (plan, section 4).
     - ``make spare-reach-top`` on release 1.2's top
   * - 31
     - The SRAM and input capture leads were kept in buffer levels, and an
       LVT level is shorter, so the SRAMs lose about 5 ps of their 28.5 ps
       lead at FF.
     - minor
     - The leads are read in ps once the tree stands and the levels chosen
       again if short (plan, section 3.2).
     - the tree stage's report and the SRAM class of ``make
       hold-buffers-top``
   * - 32
     - The plan gave sign-off's rule for registers at ports as 30 ps of the
       mean. Sign-off states 5% of the period or 30 ps on ASAP7, and passed
       the top at 36.2 ps.
     - minor
     - The plan quotes the rule as sign-off states it.
     - sign-off's ``clocks`` check of both levels
   * - 33
     - The group size (13 or 14 cells), the top's repair total (5,300
       against 5,123 buffers) and the baseline layout of Table 2 did not
       agree, and hold buffers were credited 0.3 mW for 0.26.
     - minor
     - The plan gives 14 cells a group, names the removed buffers and the
       layout that Table 2 reads, and 0.26 mW.
     - none; text
   * - 34
     - The plan said that no path of release 1.2 grew by more than 2.5 ps,
       and its timing table set the light-register slack of release 1.2
       beside the new global path. ``discard_count[18]`` fell from 56.9 to
       44.7 ps through ``global_write``, which gained a NAND2, and the
       output of ``frame_end_accepted`` lost 27.6 ps.
     - moderate
     - The plan gives the slack through the driver of every changed net
       before and after (plan, Table 3). All stay above 20 ps.
     - ``make timing-eco2`` and sign-off's ``slack`` check of release 1.3
   * - 35
     - ``make mutants-eco2`` passed with no mutant list, as "0 of 0
       caught", since the recipe ignored the missing file.
     - moderate
     - The target fails on a missing or empty list and on a count of 0.
     - ``make mutants-eco2`` without ``eco/eco2_mutants.txt``
   * - 36
     - The AO21 of bit 4 also sits on the light paths of tiles 6 and 7,
       which input B of the OR4 carries beside the global term, while the
       plan called it global alone.
     - minor
     - The plan says so. Those paths keep 292 ps.
     - the same timing run
   * - 37
     - The plan gave M1 to M4 for three nets whose wires lie on M1 to M2 or
       M1 to M3.
     - minor
     - Table 2 gives each net's layers from release 1.2's DEF.
     - the layer check of ``eco/eco2.tcl``
   * - 38
     - The plan said that an AXI4-Lite reset leaves every ``clk`` register
       and that the flag is known from the first edge in reset. The
       AXI4-Lite reset clears the ``clk`` half's hand-off registers, and
       the flag is known from the third ``clk`` edge that samples ``rst_n``
       low.
     - minor
     - The plan states both as they are (plan, section 2.2).
     - ``make four-state-reset-netlist-eco2``
   * - 39
     - The ECO names generated nets of release 1.2's database, and nothing
       held the rebuilt start to release 1.2's top, so a rebuild whose
       names moved could have been edited wrongly.
     - minor
     - The script checks each net's driver, and ``make
       base-unchanged-eco2`` checks the start's digest.
     - ``make base-unchanged-eco2`` and ``CHECK_BREAK=base``
   * - 40
     - The integration notes' chain lengths and polarities were release
       1.2's, and the plan named no chain.
     - minor
     - The plan names chain 3 (3,064 to 3,065 flops, now inverting), and
       the patched notes take the trace of release 1.3.
     - ``make scan-chains-top-eco2``
   * - 41
     - The plan claimed the four-state reset result before any run of it on
       release 1.3.
     - minor
     - The claim rests on the run of make signoff that the release record
       names.
     - ``make four-state-reset-netlist-eco2``
   * - 42
     - Every case of release 1.2's bench ends with ``STATUS.frame_done``
       set, so on the changed RTL all twelve runs fail, ten first on the
       final read of ``STATUS`` (0x00000010, 0 expected) and ``+test=axi``
       and ``+test=reset`` on ``ID`` (0x53414202). The four-state reset
       check fails on ``ID``.
     - serious
     - The bench clears the bit before each case and expects exactly 0x10
       after it, and both benches expect 0x53414202.
     - every run of the changed bench and the four-state reset check
   * - 43
     - The flag is a spare scan flop without a reset pin, reset through its
       data input. With that reset left out of ``axi_regs``, release 1.2's
       four-state reset check, with ``ID`` alone updated, still passes
       (0 unknown samples in 1,807 cycles), since it never reads
       ``STATUS``.
     - moderate
     - The check reads ``STATUS`` after each reset: a known 0 after both
       resets and after ``rst_n`` alone, and 0x10 after a frame end and
       after ``axi_rst_n`` alone. On that fault it now reports
       ``s_axi_rdata`` unknown (0x000000X0) after both resets.
     - the four-state reset check, and ``+test=frame_done``, which catches
       the same fault by its core resets in mid-frame
   * - 44
     - Sign-off's bench takes at most twelve runs, and release 1.2's list
       already holds twelve, so ``+test=frame_done`` cannot join it as a
       thirteenth run. In Verilator the twelve took 30.9 s and the new
       run 3.9 s, against 40 s for all runs together.
     - moderate
     - The new run plays the eof case with all its list checks and reads
       ``STATUS`` through each of its flushes, so release 1.3's sign-off
       list (``designs/atlas_binner_eco2.json``) carries it in place of
       ``+test=eof``. The project's own bench of the patched copy runs all
       thirteen.
     - sign-off's bench check of release 1.3 and ``make bench-eco2``
   * - 45
     - The grade's tile netlist fills release 1.3's core to 56.93% (57.79%
       at the closing run's 833.3 ps), and the
       starting utilization check allows 56% within 0.42 points, so ``make
       start-utilization-tile`` and ``make spares-tile`` fail. The plan
       called the figure a report.
     - serious
     - The outline stays release 1.3's, as the grade requires, and the
       check stays as it is. Synthesis runs at high effort, which builds
       the tile in 3,956.9 um2, 56.06% of the core. Until then the miss
       stood in ``signoff/pending``, and the CI floorplan check prints a
       listed miss as listed.
     - ``make start-utilization-tile``, 56.06% in make signoff run 9
   * - 46
     - Trial T1's top held 2,594 hold buffers against the bound of 1,900.
       549 sat on the tiles' hit outputs into the merge queues, whose
       fastest clock to output at FF had fallen from 204 to 182 ps, since
       the tile's outputs had no least delay. The plan blamed the scan
       links, which T1 had left as in release 1.2.
     - serious
     - The tile's functional outputs change no earlier than 30 ps after
       its mean register arrival, and each tile's clock pin is balanced
       so that its registers' mean meets the top's (plan, section 3).
     - ``make hold-buffers-top`` and ``make hold-causes-top`` on trials
       T4 and T5
   * - 47
     - Flat timing of T1 read hold at FF +4.0 ps in functional mode and
       +4.6 ps in scan shift, on ``prim_data`` into ``u_input``, since the
       tiles' 42,688 registers put the flat mean arrival 17.5 ps before the
       top's own.
     - serious
     - The tiles' registers are balanced against the top's mean (row 46).
     - ``make flat-timing`` on every trial from T3 on
   * - 48
     - The drop was scaled, not measured, and the plan set the worst
       instance (0.90% at 1.25 times peak) below the top's own share
       (1.64% at peak), which an instance's drop includes.
     - moderate
     - Sign-off's ``ir`` runs on the trial with the tiles' power, and
       the plan gives each model's figure with what it loads where.
     - sign-off's ``ir`` and ``make instance-ir``
   * - 49
     - The SLVT estimate was called an upper bound of 20%, but T1's
       placement reached 21.0%, and its base of 6.9% is the share after
       recovery.
     - minor
     - The plan gives the placed and routed shares.
     - ``make vt-share-tile vt-share-top``
   * - 50
     - Table 1 left out the latency and both intervals, and gave flat
       timing at SS setup and FF hold alone.
     - minor
     - Table 1 carries them, and both margins in both modes at SS and FF.
     - sign-off's goals and ``make flat-timing``
   * - 51
     - The plan said that T1 used the earlier extraction, but both of its
       routed stages extracted with OpenRCX.
     - minor
     - The trial table gives each trial's settings as run.
     - the trials' logs
   * - 52
     - T1's tile held 487 hold buffers, not 482, and its design area of
       4,774 um2 counts 22.5 um2 of tap cells that sign-off's cell area
       leaves out.
     - minor
     - The plan gives the project's own count and sign-off's area.
     - ``make hold-buffers-tile`` and sign-off's ``placement``
   * - 53
     - The top read the tile view's minimum period at +4.9 ps against the
       tile's own +15.5 ps, the figure of joined inputs switching together.
     - minor
     - The plan says so. No goal reads it.
     - sign-off's ``slack`` at the top
