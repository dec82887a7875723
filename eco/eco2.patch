diff -ruN a/doc/design_review.rst b/doc/design_review.rst
--- a/doc/design_review.rst
+++ b/doc/design_review.rst
@@ -26,6 +26,11 @@
 states, timed both tops through the changed nets, and compared their DEFs.
 It found the mapping right in every case and no lost set, clear or reset.
 The rows are faults of the plan's text and figures and of two checks.
+Rows 42 to 44 came from a review of release 1.3's change,
+``STATUS.frame_done`` and the new ``ID`` (Shadow Atlas Binner Interface,
+section 6.4), which ran release 1.2's benches on the changed RTL and hand
+mutants of the flag against the changed benches. It found no fault in the
+RTL.
 
 1 Findings
 ==========
@@ -431,3 +436,38 @@
      - The claim rests on the run of make signoff that the release record
        names.
      - ``make four-state-reset-netlist-eco2``
+   * - 42
+     - Every case of release 1.2's bench ends with ``STATUS.frame_done``
+       set, so on the changed RTL all twelve runs fail, ten first on the
+       final read of ``STATUS`` (0x00000010, 0 expected) and ``+test=axi``
+       and ``+test=reset`` on ``ID`` (0x53414202). The four-state reset
+       check fails on ``ID``.
+     - serious
+     - The bench clears the bit before each case and expects exactly 0x10
+       after it, and both benches expect 0x53414202.
+     - every run of the changed bench and the four-state reset check
+   * - 43
+     - The flag is a spare scan flop without a reset pin, reset through its
+       data input. With that reset left out of ``axi_regs``, release 1.2's
+       four-state reset check, with ``ID`` alone updated, still passes
+       (0 unknown samples in 1,807 cycles), since it never reads
+       ``STATUS``.
+     - moderate
+     - The check reads ``STATUS`` after each reset: a known 0 after both
+       resets and after ``rst_n`` alone, and 0x10 after a frame end and
+       after ``axi_rst_n`` alone. On that fault it now reports
+       ``s_axi_rdata`` unknown (0x000000X0) after both resets.
+     - the four-state reset check, and ``+test=frame_done``, which catches
+       the same fault by its core resets in mid-frame
+   * - 44
+     - Sign-off's bench takes at most twelve runs, and release 1.2's list
+       already holds twelve, so ``+test=frame_done`` cannot join it as a
+       thirteenth run. In Verilator the twelve took 30.9 s and the new
+       run 3.9 s, against 40 s for all runs together.
+     - moderate
+     - The new run plays the eof case with all its list checks and reads
+       ``STATUS`` through each of its flushes, so release 1.3's sign-off
+       list (``designs/atlas_binner_eco2.json``) carries it in place of
+       ``+test=eof``. The project's own bench of the patched copy runs all
+       thirteen.
+     - sign-off's bench check of release 1.3 and ``make bench-eco2``
diff -ruN a/doc/integration.rst b/doc/integration.rst
--- a/doc/integration.rst
+++ b/doc/integration.rst
@@ -194,6 +194,12 @@
 of each field (Shadow Atlas Binner Interface, section 6.2). A write to
 ``POOL_LIMIT`` takes effect at the next frame start.
 
+From release 1.3 on, ``ID`` reads 0x53414202 and ``STATUS.frame_done`` is
+set once a frame's frame-end beat has been accepted, so a driver can wait
+for that bit instead of watching the chunk port, and clears it with a write
+of 1 before it releases the next frame's primitives (Shadow Atlas Binner
+Interface, section 6.4).
+
 6 Releases
 ==========
 
diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -330,9 +330,10 @@
 ===================== ============= ==== ============ ==========================================
 Address               Name          Type Reset        Function
 ===================== ============= ==== ============ ==========================================
-0x000                 ID            RO   0x53414201   block identification
+0x000                 ID            RO   0x53414202   block identification
 0x004                 STATUS        RW   0x00000000   bit 0 busy (RO), bit 1 overflow (W1C),
-                                                      bit 3 frame end (RO)
+                                                      bit 3 frame end (RO), bit 4 frame done
+                                                      (W1C)
 0x008                 POOL_LIMIT    RW   0x00004000   bits 23:0, number of chunk indices of a
                                                       frame
 0x00C                 DISCARD_COUNT RW   0x00000000   chunks discarded, saturating; a write
@@ -346,6 +347,10 @@
 end-of-frame primitive until ``prim_ready`` rises again. Reserved bits read 0
 and ignore writes.
 
+``ID`` reads 0x53414202 from release 1.3 on. Releases 1.0 to 1.2 read
+0x53414201 and have no ``STATUS.frame_done``, whose bit reads 0 there, so a
+driver reads ``ID`` to learn whether the bit exists.
+
 6.2 Light registers
 -------------------
 
@@ -397,11 +402,73 @@
 =================================================== ======== =====================
 
 A write of 1 to ``STATUS.overflow`` and a discard in the same cycle leave the
-bit set. A write to ``DISCARD_COUNT`` and a discard in the same cycle leave
+bit set. A write of 1 to ``STATUS.frame_done`` and a frame end meet as
+section 6.4 gives. A write to ``DISCARD_COUNT`` and a discard in the same cycle leave
 the count at 1. A write to ``POOL_LIMIT`` takes effect at the next frame
 start. The first frame after a core reset starts when the map clear ends,
 under the reset value of ``POOL_LIMIT``.
 
+6.4 Frame done
+--------------
+
+``STATUS.frame_done`` (bit 4) tells software that a frame has been
+completely binned. A frame-end beat accepted on the chunk port at ``clk``
+edge ``E`` sets it at edge ``E + 1``, the edge at which ``FRAME_COUNT``
+counts the same frame. The beat leaves only after every bank's flush has
+finished and every chunk of the frame has been accepted, so once the bit is
+set the end-of-frame primitive has been accepted, every append of the frame
+has been made and the flush is over. The bit then stays at 1 until a write
+clears it or a core reset. A write to ``STATUS`` with ``s_axi_wstrb`` 0xF and
+``s_axi_wdata[4]`` 1 clears it, and a write with ``s_axi_wdata[4]`` 0 leaves
+it, so one write can clear ``STATUS.overflow`` and ``STATUS.frame_done``
+together or either alone. While a frame's primitives and its flush are under
+way the bit keeps the value that earlier frames and clears left, so it reads
+0 during the flush when it was cleared before the frame end.
+
+The bit is a register on ``clk`` in the ``clk`` half of the AXI4-Lite
+hand-off, beside ``FRAME_COUNT``. Its set comes from the chunk port and its
+clear from a write that the hand-off has brought to the ``clk`` half, and
+both are decided in this one register at one ``clk`` edge. Reads of
+``STATUS`` are sampled in the ``clk`` half as well. Because ``axi_clk`` is
+``clk`` divided by two with aligned edges, every path of the hand-off is a
+synchronous path, and the set, the clear and the read never meet across
+the two clocks. A frame end is therefore never lost: it sets the bit even
+while an access is in transfer between the clocks or ``axi_rst_n`` is
+asserted, and a read taken later returns it.
+
+The timing of a global access (``ID`` to ``FRAME_COUNT``) follows from its
+acceptance edge. An access accepted at ``axi_clk`` edge ``A`` reaches the
+register in the ``clk`` cycle that follows ``A``. A write therefore takes
+effect at ``clk`` edge ``A + 1``, and a read returns the register as it
+stands after edge ``A``. A read of ``STATUS`` accepted at ``A`` returns
+``frame_done`` 1 for a beat accepted at ``E <= A - 1`` and the previous
+value for ``E >= A``.
+
+Table 9a gives the value of the bit after a ``clk`` edge at which a set, a
+clear and a core reset meet. In it, ``R`` is the first ``clk`` edge that
+samples ``rst_n`` low and ``L`` the last.
+
+.. table:: Table 9a. STATUS.frame_done when events meet
+
+   ============================================ ========================= ==============
+   Events at one ``clk`` edge                   Cause                     Bit after it
+   ============================================ ========================= ==============
+   set alone                                    beat at ``E``, edge       1
+                                                ``E + 1``
+   clear alone                                  write accepted at ``A``,  0
+                                                edge ``A + 1``
+   set and clear                                beat at ``E`` and write   1, the set wins
+                                                accepted at ``A = E``
+   core reset with a set, a clear or both       edges ``R + 2`` to        0, the reset
+                                                ``L + 2``                 wins
+   AXI4-Lite reset alone, with or without a set ``axi_rst_n`` low         as without the
+                                                                          reset
+   ============================================ ========================= ==============
+
+A beat accepted at edge ``R`` counts as made before the reset. It sets the
+bit at ``R + 1`` and increments ``FRAME_COUNT``, and the reset clears both
+at ``R + 2``, before any read can return them.
+
 7 Resets
 ========
 
@@ -411,14 +478,16 @@
 =========== ================== ============================================================
 Reset       Minimum length     Effect
 =========== ================== ============================================================
-rst_n       8 ``clk`` cycles   every ``clk`` register, the light registers and the
-                               ``clk`` half of the AXI4-Lite hand-off return to reset
-                               values; the ``axi_clk`` half drops its request and answers
-                               an access still open with SLVERR and zero data; then the
-                               maps are cleared in 256 cycles
+rst_n       8 ``clk`` cycles   every ``clk`` register, ``STATUS.frame_done`` included,
+                               the light registers and the ``clk`` half of the AXI4-Lite
+                               hand-off return to reset values; the ``axi_clk`` half
+                               drops its request and answers an access still open with
+                               SLVERR and zero data; then the maps are cleared in 256
+                               cycles
 axi_rst_n   4 ``axi_clk``      the ``axi_clk`` half and the ``clk`` half of the hand-off
             cycles             return to reset values; accesses in progress get no
-                               response; binning and every register stay as they are
+                               response; binning and every register stay as they are,
+                               and a frame end in the reset sets ``STATUS.frame_done``
 =========== ================== ============================================================
 
 Each reset is registered at its port and takes hold over the next edges of
@@ -427,6 +496,9 @@
 transfer made at that first edge counts as made before the reset. The ready
 signals ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are low from
 the first ``axi_clk`` edge after that ``clk`` edge until the map clear ends.
+``STATUS.frame_done`` is cleared from the third ``clk`` edge at which
+``rst_n`` is sampled low (section 6.4). It has no reset other than the core
+reset, so it is unknown from power-up until the first core reset.
 They, ``s_axi_bvalid`` and ``s_axi_rvalid`` are also low from the second
 ``axi_clk`` edge at which ``axi_rst_n`` is sampled low until two edges after it
 is sampled high. A transfer made at either of the first two ``axi_clk``
diff -ruN a/doc/specification.rst b/doc/specification.rst
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -435,6 +435,16 @@
 an unknown response code or read data bit after the first reset as an
 error.
 
+``STATUS.frame_done`` (Shadow Atlas Binner Interface, section 6.4) belongs
+to the ``clk`` half beside ``FRAME_COUNT``, which counts the same frame
+ends, and only the registered core reset clears it. An AXI4-Lite reset
+alone keeps it, and a frame end during that reset sets it. The set from
+``frame_end_accepted`` of ``chunk_output`` and the clear from a ``STATUS``
+write are decided in the one register on ``clk``, and ``STATUS`` is read
+in the ``clk`` half, so no frame end can fall between the clocks. The
+four-state reset check reads ``STATUS`` after each reset that clears the
+bit and takes anything but a known 0 as an error.
+
 4.6 Test
 --------
 
@@ -872,6 +882,14 @@
                           ``chunk_ready``
    +test=random, seed 2   as seed 1, with ``same_bin`` under paced ``chunk_ready``
    +test=geometry         the model's directed projection cases
+   +test=frame_done       ``STATUS.frame_done`` beside a held frame-end beat, with
+                          reads accepted at the beat and one edge after it, clears
+                          one edge before, at and after it, the beat in an AXI4-Lite
+                          reset and at a core reset's first edge, writes that keep
+                          the bit, the eof case with the bit cleared after each
+                          frame end and read through each flush, overflow cleared
+                          apart and together, and each reset alone and both
+                          together in mid-frame
    ====================== ============================================================= =======================
 
 Under the random pattern ``chunk_ready`` is high three cycles in four, with
@@ -885,12 +903,16 @@
 whose lists must match, so a valid left in a tile pipeline across a reset
 shows. In every run the bench also holds the response codes and read data
 between responses to the values of the Shadow Atlas Binner Interface,
-section 7.1.
-
-All twelve runs pass in Verilator and in the four-state simulator. The
-assertion of section 2.5 is checked in the four-state simulator and in a
-Verilator build with assertions enabled. It passes in all twelve runs and
-fails at once on a copy whose pool reports ready without its slots. The
+section 7.1, and follows ``STATUS.frame_done`` from the ports, against
+which it checks bit 4 of every read of ``STATUS`` (Top-Level Testbench,
+section 4.1).
+
+All twelve runs of release 1.2 pass in Verilator and in the four-state
+simulator. Release 1.3 adds ``+test=frame_done`` (section 11), and all
+thirteen runs of its bench pass in both. The assertion of section 2.5 is
+checked in the four-state simulator and in a Verilator build with
+assertions enabled. It passes in all twelve runs and fails at once on a
+copy whose pool reports ready without its slots. The
 limits on the three figures are those of the Shadow Atlas Binner Interface,
 section 8. Sign-off also runs the testbench on the synthesized and final
 netlists, measures coverage and mutants, and takes power from the workload
@@ -1014,6 +1036,8 @@
                                                                      signoff run 5
    1.2     none yet  full implementation of both levels from the     under way
                      RTL that holds release 1.1's change
+   1.3     none yet  metal-only ECO on release 1.2's final top,      under way
+                     ``STATUS.frame_done`` and ``ID`` 0x53414202
    ======= ========= =============================================== ==========================
 
 In release 1.0 the response codes and read data stayed unknown after the
@@ -1044,3 +1068,13 @@
 top, each of three AND2, two OR2, two NAND2, two NOR2, two inverters, an
 AO21 and a flop on one tie cell, placed before the tree and kept from
 every repair (Shadow Atlas Binner Release 1.2 Recovery Plan, section 4).
+
+Release 1.3 adds ``STATUS.frame_done`` (bit 4), set when a frame-end beat
+has been accepted and cleared by a write of 1, and raises ``ID`` from
+0x53414201 to 0x53414202, so that a driver can tell that the bit exists
+(Shadow Atlas Binner Interface, section 6.4). The RTL, testbench and
+document change is a patch applied to a copy of ``rtl/``, ``tb/`` and
+``doc/``, and the layout change is a metal-only script on release 1.2's
+final top that connects spare cells. The tile is unchanged. The flag is a
+spare scan flop without a reset pin, so it is unknown from power-up until
+the first core reset, which clears it through its data input.
diff -ruN a/rtl/axi_regs.sv b/rtl/axi_regs.sv
--- a/rtl/axi_regs.sv
+++ b/rtl/axi_regs.sv
@@ -50,7 +50,7 @@
   output logic             overflow_clear
 );
 
-  localparam logic [31:0] BLOCK_ID         = 32'h5341_4201;
+  localparam logic [31:0] BLOCK_ID         = 32'h5341_4202;
   localparam logic [23:0] POOL_LIMIT_RESET = 24'h00_4000;
 
   // Requests and responses cross between the clocks as a toggle pair. The
@@ -237,6 +237,8 @@
   logic        global_write;
   logic [31:0] frame_count;
   logic        frame_low_full;
+  logic        frame_done;
+  logic        frame_done_clear;
 
   assign handoff_reset_n = core_reset_n && axi_reset_n;
 
@@ -251,7 +253,7 @@
   always_comb begin
     case (request_word[2:0])
       3'd0:    global_value = BLOCK_ID;
-      3'd1:    global_value = {28'd0, status_frame_end, 1'b0, overflow, status_busy};
+      3'd1:    global_value = {27'd0, frame_done, status_frame_end, 1'b0, overflow, status_busy};
       3'd2:    global_value = {8'd0, pool_limit};
       3'd3:    global_value = discard_count;
       default: global_value = frame_count;
@@ -370,6 +372,20 @@
     end
   end
 
+  // A frame end and a clear in the same cycle leave the flag set, so that
+  // no finished frame is lost.
+  assign frame_done_clear = global_write && (request_word[2:0] == 3'd1) && request_data[4];
+
+  always_ff @(posedge clk) begin
+    if (!core_reset_n) begin
+      frame_done <= 1'b0;
+    end else if (frame_end_accepted) begin
+      frame_done <= 1'b1;
+    end else if (frame_done_clear) begin
+      frame_done <= 1'b0;
+    end
+  end
+
   assign discard_clear  = global_write && (request_word[2:0] == 3'd3);
   assign overflow_clear = global_write && (request_word[2:0] == 3'd1) && request_data[1];
 
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -23,7 +23,7 @@
 ``chunk_scoreboard.sv``   expected lists and the chunk port checks
 ``face_unit_probe.sv``    valid stage checks, bound into every face unit
 ``axi_lite_master.sv``    AXI4-Lite accesses and the port's protocol checks
-``bench.mk``              Verilator build, the twelve runs, the fault run
+``bench.mk``              Verilator build, the runs of Table 3, the fault run
 ``reset_check_tb.sv``     four-state check of the outputs after each reset
 ``tile_reset_probe.sv``   the same check at each tile's outputs, bound in
 ``reset.mk``              the reset check on the RTL and routed netlists
@@ -105,6 +105,11 @@
 ``+test=geometry``       geometry
 ``+test=random +seed=2`` random2,          as seed 1, with same_bin under paced
                          same_bin          ``chunk_ready``
+``+test=frame_done``     eof, frame_reuse  ``STATUS.frame_done`` against held frame-end
+                                           beats, each frame end of the eof case, writes
+                                           that keep or clear it, overflow beside it,
+                                           each reset alone in mid-frame and both
+                                           together (section 4.1)
 ======================== ================= ===================================================
 
 Figures are counted in ``clk`` cycles. An interval figure is 100 times the
@@ -156,6 +161,10 @@
 * ``s_axi_bresp``, ``s_axi_rresp`` and ``s_axi_rdata`` keep the values of
   Table 5 between responses.
 * ``FRAME_COUNT`` and ``STATUS`` are read back after each case.
+  ``STATUS.frame_done`` is cleared before the case, so ``STATUS`` must read
+  exactly 0x10 after it.
+* Bit 4 of every ``STATUS`` read answered with OKAY equals the bench's
+  reference of ``STATUS.frame_done``, and bits 31:5 and 2 read 0.
 
 The response codes and the read data are judged at every rising edge of
 ``axi_clk`` against held values, which Table 5 gives. An edge that samples
@@ -212,13 +221,71 @@
 16 cycles past the map clear before the next access, so that the held
 values are judged after each reset as well as during it.
 
+4.1 Frame Done
+--------------
+
+The bench follows ``STATUS.frame_done`` from the ports alone, because
+sign-off's bench may not reach inside the design. A frame-end beat accepted
+at ``clk`` edge ``E`` sets the reference at ``E + 1``. A ``STATUS`` write
+with strobe 0xF and data bit 4 set, accepted at the ``axi_clk`` edge ``A``,
+clears it at ``A + 1`` unless a set falls there. The core reset clears it
+from the third edge that samples ``rst_n`` low. A ``STATUS`` read accepted
+at ``A`` must return the reference as it stands after ``A`` (Shadow Atlas
+Binner Interface, section 6.4).
+
+The frame_done run places events on exact edges by holding a frame-end
+beat. With every light disabled, it sends one end-of-frame primitive, holds
+``chunk_ready`` low until the beat waits at the port, and presents one
+``STATUS`` access. The ready of that access rises at an ``axi_clk`` edge
+and the access is accepted two ``clk`` edges later, so the bench raises
+``chunk_ready`` for one cycle to place the beat at a chosen offset from the
+acceptance. Each case checks from the recorded edges that the offset was
+met, so no case passes without its event. Table 5a gives the cases.
+
+=========================== ============ ===========================================
+Event beside the held beat  Beat at      ``STATUS`` expected
+=========================== ============ ===========================================
+read                        ``A``        0x08 from that read, then 0x10
+read                        ``A - 1``    0x18 from that read, then 0x10
+clear, bit set before       ``A``        0x10, the set wins
+clear, bit set before       ``A - 1``    0, the clear comes one edge after the set
+clear, bit 0 before         ``A + 1``    0x10, the set comes one edge after the clear
+``axi_rst_n`` at minimum    inside the   0x10 from the first read after the reset
+length                      reset
+``rst_n`` at minimum length ``R``, the   0 from the first read after the reset, and
+                            first low    ``FRAME_COUNT`` 0
+                            edge
+=========================== ============ ===========================================
+
+Around these cases the run checks the reset values and ``ID``, writes of 0,
+of every bit but 4, of bit 4 with strobe 0x1, and of bit 4 to ``ID``,
+``POOL_LIMIT``, ``DISCARD_COUNT``, ``FRAME_COUNT``, a light register and the
+unmapped 0x024, each of which leaves the bit set, and a write of 1 at
+address 0x007, which clears it. It then plays the eof case, whose six frames
+include a frame of one end-of-frame primitive and back-to-back ends, while a
+second process reads ``STATUS`` without pause. After each frame end the
+process must see bit 4 set, clears it, and must see at least one read with
+busy and frame end high and bit 4 low in the next flush. The number of
+times it sees the bit set must equal the number of frame-end beats.
+
+The frame_reuse case is played with its last frame's discards left
+unsettled, so ``STATUS`` must read 0x12. A write of 0x10 leaves 0x02, a
+further frame end gives 0x12 again, and one write of 0x12 clears both.
+Finally the eof case is played three times with a reset of each kind in its
+fourth frame, after three frame ends have set the bit, and the first access
+after the reset, presented in the first cycle after it, reads ``STATUS``.
+``axi_rst_n`` alone must leave bit 4 set, with no frame end between the
+reset and the read, and ``rst_n`` alone or both resets together must give
+exactly 0. Both resets at their minimum lengths also come once with no
+traffic and the bit set.
+
 5 Running
 =========
 
 From the project root:
 
 * ``make bench`` builds the bench with the face unit probe in
-  ``build/tb/obj`` and runs the twelve entries, with a table of verdicts,
+  ``build/tb/obj`` and runs the entries of Table 3, with a table of verdicts,
   figures and times. ``BENCH_SEED`` picks the random start, and
   ``BENCH_CASES`` the case root.
 * ``make sim`` runs the same entries, with the probe, in the simulator of
@@ -260,11 +327,16 @@
 From the third ``axi_clk`` edge that samples ``axi_rst_n`` low until the
 first response, ``s_axi_bresp`` and ``s_axi_rresp`` must also read OKAY and
 ``s_axi_rdata`` 0, and the first cycle that breaks this after each reset is
-an error. After the first idle window the bench reads ``ID``, writes
-``DISCARD_COUNT`` and sends one end-of-frame primitive, so that a response
-and a frame-end beat pass under the check. After the core reset alone it
-reads ``FRAME_COUNT`` and then ``ID``, so that the AXI4-Lite reset alone
-follows read data other than 0. The run fails as well
+an error. After the first idle window the bench reads ``ID`` and
+``STATUS``, writes ``DISCARD_COUNT`` and sends one end-of-frame primitive,
+so that a response and a frame-end beat pass under the check, and reads
+``FRAME_COUNT`` and ``STATUS``. After the core reset alone it reads
+``STATUS``, ``FRAME_COUNT``, ends one more frame, and reads ``STATUS`` and
+then ``ID``, so that the AXI4-Lite reset alone follows read data other than
+0. After that reset it reads ``ID`` and ``STATUS``. ``STATUS.frame_done``
+has no reset pin in the layout, so ``STATUS`` must read a known 0 after
+each reset that clears the bit, and 0x10 after each frame end and after the
+AXI4-Lite reset alone, which keeps it. The run fails as well
 when no output is unknown before the resets, which would mean a two-state
 start, or when fewer than eight tile probes are bound. The run on the RTL
 also carries the face unit probe of section 7.
diff -ruN a/tb/atlas_binner_tb.sv b/tb/atlas_binner_tb.sv
--- a/tb/atlas_binner_tb.sv
+++ b/tb/atlas_binner_tb.sv
@@ -22,12 +22,13 @@
   localparam logic [11:0] POOL_LIMIT_ADDRESS    = 12'h008;
   localparam logic [11:0] DISCARD_COUNT_ADDRESS = 12'h00C;
   localparam logic [11:0] FRAME_COUNT_ADDRESS   = 12'h010;
-  localparam logic [31:0] ID_VALUE              = 32'h5341_4201;
+  localparam logic [31:0] ID_VALUE              = 32'h5341_4202;
   localparam logic [31:0] POOL_LIMIT_RESET      = 32'h0000_4000;
 
-  localparam logic [31:0] STATUS_BUSY      = 32'h1;
-  localparam logic [31:0] STATUS_OVERFLOW  = 32'h2;
-  localparam logic [31:0] STATUS_FRAME_END = 32'h8;
+  localparam logic [31:0] STATUS_BUSY       = 32'h1;
+  localparam logic [31:0] STATUS_OVERFLOW   = 32'h2;
+  localparam logic [31:0] STATUS_FRAME_END  = 32'h8;
+  localparam logic [31:0] STATUS_FRAME_DONE = 32'h10;
 
   localparam logic [2:0] OKAY    = 3'd0;
   localparam logic [2:0] SLVERR  = 3'd2;
@@ -332,6 +333,82 @@
     end
   end
 
+  // ===========================================================================
+  // STATUS.frame_done
+  // ===========================================================================
+
+  // The flag is followed from the ports alone, because the sign-off bench
+  // may not reach inside the design. A frame-end beat accepted at clk edge E
+  // sets it at E + 1. A full-strobe STATUS write with bit 4 set, accepted at
+  // the axi_clk edge A, clears it at A + 1 unless a set falls there too. The
+  // core reset clears it from the second edge after rst_n is first sampled
+  // low. A STATUS read accepted at A returns the flag as it stands after A.
+  logic       done_model = 1'bx;
+  logic       beat_before = 0;
+  logic       clear_before = 0;
+  logic [1:0] core_low_before = 0;
+  int         frame_end_beats = 0;
+  longint     beat_cycle = -1;
+  longint     core_fall_cycle = -1;
+  longint     write_accept_cycle = -1;
+  longint     read_accept_cycle = -1;
+  logic       status_read_open = 0;
+  logic       status_read_expected = 0;
+  longint     status_read_cycle = 0;
+
+  always @(posedge clk) begin
+    logic beat;
+
+    // flag after this edge
+    if (core_low_before[1])
+      done_model = 0;
+    else if (beat_before)
+      done_model = 1;
+    else if (clear_before)
+      done_model = 0;
+
+    beat = chunk_valid === 1'b1 && chunk_ready === 1'b1 && chunk_data[190] === 1'b1;
+    if (beat) begin
+      frame_end_beats++;
+      beat_cycle = cycle;
+    end
+    beat_before  = beat;
+    clear_before = 0;
+    if (rst_n !== 1'b1 && !core_low_before[0])
+      core_fall_cycle = cycle;
+    core_low_before = {core_low_before[0], rst_n !== 1'b1};
+
+    if (axi_clk === 1'b1) begin
+
+      // read taken at this edge
+      if (axi_rst_n !== 1'b1)
+        status_read_open = 0;
+      else if (status_read_open && s_axi_rvalid === 1'b1 && s_axi_rready) begin
+        status_read_open = 0;
+        if (judged && s_axi_rresp === 2'b00 && status_read_expected !== 1'bx) begin
+          if (s_axi_rdata[4] !== status_read_expected)
+            report($sformatf("STATUS read accepted in cycle %0d gave frame_done %b, expected %b",
+                             status_read_cycle, s_axi_rdata[4], status_read_expected));
+          if (s_axi_rdata[31:5] !== 27'd0 || s_axi_rdata[2] !== 1'b0)
+            report($sformatf("STATUS read accepted in cycle %0d gave reserved bits in 0x%08h",
+                             status_read_cycle, s_axi_rdata));
+        end
+      end
+
+      // accesses accepted at this edge
+      if (s_axi_awvalid && s_axi_awready === 1'b1 && s_axi_wvalid && s_axi_wready === 1'b1) begin
+        write_accept_cycle = cycle;
+        clear_before = s_axi_awaddr[11:2] == 10'd1 && s_axi_wstrb == 4'hF && s_axi_wdata[4];
+      end
+      if (s_axi_arvalid && s_axi_arready === 1'b1) begin
+        read_accept_cycle    = cycle;
+        status_read_open     = s_axi_araddr[11:2] == 10'd1;
+        status_read_expected = done_model;
+        status_read_cycle    = cycle;
+      end
+    end
+  end
+
 
   // ===========================================================================
   // Watchdog
@@ -371,6 +448,7 @@
   localparam int READY_RANDOM  = 1;
   localparam int READY_STRETCH = 2;
   localparam int READY_PACED   = 3;
+  localparam int READY_HELD    = 4;
 
   int chunk_pattern = READY_ALWAYS;
   int chunk_stall = 0;
@@ -411,6 +489,9 @@
       READY_PACED:
         chunk_ready <= cycle % (2 + (cycle / 128) % 8) == 0;
 
+      // driven by the task that holds a frame-end beat
+      READY_HELD: ;
+
       default:
         chunk_ready <= 1;
     endcase
@@ -560,6 +641,9 @@
 
   int     accepted = 0;
   realtime case_end_ns = 0;
+  logic   poll_status = 0;
+  logic   watching = 0;
+  logic   settle_last_frame = 1;
   longint first_accept = 0;
   longint last_accept = 0;
   logic   stop_traffic = 0;
@@ -591,17 +675,21 @@
     end
   endtask
 
+  task automatic disable_lights();
+    for (int light = 0; light < 8; light++)
+      if (light_shadow[10 * light + 3][31]) begin
+        u_axi.write_ok(light_address(light, 3), 0);
+        light_shadow[10 * light + 3] = 0;
+      end
+  endtask
+
   // An end-of-frame primitive with every light disabled ends an empty frame,
   // so that a new POOL_LIMIT stands from the next frame on.
   task automatic start_frame_with_limit(logic [31:0] limit);
     longint accept_edge;
     int frame_ends = u_board.idle_frame_ends;
     int waited = 0;
-    for (int light = 0; light < 8; light++)
-      if (light_shadow[10 * light + 3][31]) begin
-        u_axi.write_ok(light_address(light, 3), 0);
-        light_shadow[10 * light + 3] = 0;
-      end
+    disable_lights();
     u_axi.write_ok(POOL_LIMIT_ADDRESS, limit);
     written_limit = limit;
     send({1'b1, 238'd0}, 1, accept_edge);
@@ -650,8 +738,9 @@
     end
   endtask
 
-  // Sent and discarded chunks of a frame that may run out of indices
-  task automatic check_discards(int f);
+  // Sent and discarded chunks of a frame that may run out of indices. The
+  // STATUS write clears the given bits.
+  task automatic check_discards(int f, logic [31:0] clear_bits = STATUS_OVERFLOW);
     logic [31:0] discarded;
     logic [31:0] status;
     int expected_chunks = u_board.frame_chunks[f];
@@ -671,9 +760,44 @@
     if (status[1] !== (discarded != 0))
       report($sformatf("frame %0d: STATUS.overflow %0b with %0d discarded", f, status[1], discarded));
     u_axi.write_ok(DISCARD_COUNT_ADDRESS, 32'h1234);
-    u_axi.write_ok(STATUS_ADDRESS, STATUS_OVERFLOW);
+    u_axi.write_ok(STATUS_ADDRESS, clear_bits);
     u_axi.read_expect(DISCARD_COUNT_ADDRESS, 0);
-    u_axi.read_expect(STATUS_ADDRESS, 0, STATUS_OVERFLOW);
+    u_axi.read_expect(STATUS_ADDRESS, 0, clear_bits);
+  endtask
+
+  // Clears STATUS.frame_done after each frame end of the running case and
+  // polls STATUS until the next one, so that every frame end is seen to set
+  // the flag from 0 and the flag is seen low while each flush runs. The
+  // last frame's flag is left set for the case's final check.
+  task automatic watch_frame_ends();
+    logic [31:0] status;
+    int          frames = u_board.frame_total;
+    int          first_beat = frame_end_beats;
+    int          sets = 0;
+    int          flush_polls = 0;
+    int          flush_total = 0;
+
+    while (sets < frames && !stop_traffic) begin
+      u_axi.read_ok(STATUS_ADDRESS, status);
+      if (status[4] === 1'b1 || (frame_end_beats - first_beat > sets && read_accept_cycle > beat_cycle + 1)) begin
+        if (status[4] !== 1'b1)
+          report($sformatf("frame %0d: STATUS.frame_done still 0 after the frame-end beat in cycle %0d", sets, beat_cycle));
+        if (flush_polls == 0)
+          report($sformatf("frame %0d: no read of STATUS saw the flush with frame_done 0", sets));
+        sets++;
+        flush_polls = 0;
+        if (sets < frames)
+          u_axi.write_ok(STATUS_ADDRESS, STATUS_FRAME_DONE);
+      end else if (status[3] === 1'b1 && status[0] === 1'b1) begin
+        flush_polls++;
+        flush_total++;
+      end
+    end
+    if (!stop_traffic && frame_end_beats - first_beat != frames)
+      report($sformatf("%0d frame-end beats while the flag was seen set %0d times", frame_end_beats - first_beat, sets));
+    $display("frame_done: set from 0 at %0d of %0d frame ends, read 0 in %0d reads during the flushes",
+             sets, frame_end_beats - first_beat, flush_total);
+    watching = 0;
   endtask
 
   // Plays one case from its folder and checks every list of every frame.
@@ -700,6 +824,10 @@
       u_axi.write_ok(DISCARD_COUNT_ADDRESS, 0);
       u_axi.write_ok(STATUS_ADDRESS, STATUS_OVERFLOW);
     end
+
+    // Frames before the case, empty ones included, leave STATUS.frame_done
+    // set, so it is cleared for the case's own frame ends.
+    u_axi.write_ok(STATUS_ADDRESS, STATUS_FRAME_DONE);
     if (u_board.frame_total > 1 && frame_limit[1] != int'(written_limit)) begin
       u_axi.write_ok(POOL_LIMIT_ADDRESS, frame_limit[1]);
       written_limit = frame_limit[1];
@@ -707,6 +835,12 @@
 
     accepted = 0;
     u_board.arm();
+    if (poll_status) begin
+      watching = 1;
+      fork
+        watch_frame_ends();
+      join_none
+    end
     for (int i = 0; i < u_board.prim_total && !stop_traffic; i++) begin
       bit measured = mode == ONE_BY_ONE && has_marks && marks[i][0];
 
@@ -776,12 +910,15 @@
     case_end_ns = $realtime;
     frames_since_reset += u_board.frame_total;
     standing_limit = written_limit;
-    if (u_board.frame_may_discard[u_board.frame_total - 1])
+    while (watching)
+      @(negedge clk);
+    if (settle_last_frame && u_board.frame_may_discard[u_board.frame_total - 1])
       check_discards(u_board.frame_total - 1);
 
     // final state
     u_axi.read_expect(FRAME_COUNT_ADDRESS, frames_since_reset);
-    u_axi.read_expect(STATUS_ADDRESS, 0);
+    if (settle_last_frame)
+      u_axi.read_expect(STATUS_ADDRESS, STATUS_FRAME_DONE);
     $display("case %s: %0d primitives, %0d frames, %0d chunks expected, %0d cycles from first to last acceptance",
              name, u_board.prim_total, u_board.frame_total, u_board.chunk_total, last_accept - first_accept);
     if (worst >= 0)
@@ -1291,6 +1428,274 @@
   endtask
 
   // ===========================================================================
+  // Frame done tests
+  // ===========================================================================
+
+  // What meets a held frame-end beat
+  localparam int BEAT_ALONE      = 0;
+  localparam int BEAT_READ       = 1;
+  localparam int BEAT_CLEAR      = 2;
+  localparam int BEAT_AXI_RESET  = 3;
+  localparam int BEAT_CORE_RESET = 4;
+
+  task automatic release_beat();
+    chunk_ready <= 1;
+    @(negedge clk);
+    chunk_ready <= 0;
+  endtask
+
+  // Ends a frame of one end-of-frame primitive, with every light disabled,
+  // and holds its frame-end beat at the chunk port. The beat is then let
+  // through alone, offset clk edges after the acceptance edge of a STATUS
+  // read or clear, inside an AXI4-Lite reset, or at the first edge of a
+  // core reset. After a reset, data is the first access's read of STATUS.
+  task automatic held_frame_end(int meeting, int offset, output logic [31:0] data);
+    longint     accept_edge;
+    longint     access_edge;
+    logic [2:0] result;
+    int         frame_ends = u_board.idle_frame_ends;
+    int         waited = 0;
+
+    data = 0;
+    chunk_pattern = READY_HELD;
+    chunk_ready <= 0;
+    send({1'b1, 238'd0}, 1, accept_edge);
+    while (!(chunk_valid === 1'b1 && chunk_data[190] === 1'b1) && waited < 5000) begin
+      @(negedge clk);
+      waited++;
+    end
+    if (chunk_valid !== 1'b1) begin
+      report("no frame-end beat for a frame of one end-of-frame primitive");
+      chunk_pattern = READY_ALWAYS;
+      return;
+    end
+
+    case (meeting)
+      BEAT_READ, BEAT_CLEAR: begin
+        fork
+          if (meeting == BEAT_READ)
+            u_axi.read(STATUS_ADDRESS, data, result);
+          else
+            u_axi.write(STATUS_ADDRESS, STATUS_FRAME_DONE, 4'hF, result);
+          // The ready rises at an axi_clk edge, and the access is accepted
+          // at the next one, two clk edges later.
+          begin
+            do
+              @(negedge clk);
+            while ((meeting == BEAT_READ ? s_axi_arready : s_axi_awready) !== 1'b1);
+            repeat (offset + 1) @(negedge clk);
+            release_beat();
+          end
+        join
+        expect_result("STATUS access beside a held frame-end beat", result, OKAY);
+        access_edge = meeting == BEAT_READ ? read_accept_cycle : write_accept_cycle;
+        if (beat_cycle - access_edge != offset)
+          report($sformatf("frame-end beat at edge %0d and STATUS %s accepted at edge %0d, %0d apart instead of %0d",
+                           beat_cycle, meeting == BEAT_READ ? "read" : "write", access_edge,
+                           beat_cycle - access_edge, offset));
+        $display("frame_done: STATUS %s accepted at edge %0d, frame-end beat at edge %0d",
+                 meeting == BEAT_READ ? "read" : "clear", access_edge, beat_cycle);
+      end
+
+      BEAT_AXI_RESET: begin
+        fork
+          pulse_axi_reset();
+          begin
+            @(negedge clk);
+            release_beat();
+            if (axi_rst_n !== 1'b0)
+              report("the frame-end beat left outside the AXI4-Lite reset");
+          end
+        join
+        u_axi.read(STATUS_ADDRESS, data, result);
+        expect_result("first read of STATUS after axi_rst_n", result, OKAY);
+      end
+
+      // The beat is accepted at the first edge that samples rst_n low, so
+      // it counts as made before the reset.
+      BEAT_CORE_RESET: begin
+        chunk_ready <= 1;
+        fork
+          pulse_core_reset();
+          begin
+            @(negedge clk);
+            chunk_ready <= 0;
+          end
+        join
+        u_axi.read(STATUS_ADDRESS, data, result);
+        expect_result("first read of STATUS after rst_n", result, OKAY);
+        if (beat_cycle != core_fall_cycle)
+          report($sformatf("frame-end beat at edge %0d, rst_n first sampled low at edge %0d", beat_cycle, core_fall_cycle));
+        $display("frame_done: frame-end beat at edge %0d, rst_n first sampled low at edge %0d", beat_cycle, core_fall_cycle);
+      end
+
+      default:
+        release_beat();
+    endcase
+
+    chunk_pattern = READY_ALWAYS;
+    wait_ready();
+    if (meeting != BEAT_CORE_RESET) begin
+      frames_since_reset++;
+      if (u_board.idle_frame_ends != frame_ends + 1)
+        report("the held frame-end beat was not seen at the chunk port");
+    end
+  endtask
+
+  // A reset in the fourth frame of the eof case, whose first three frame
+  // ends have set the flag. The first access after the reset reads STATUS.
+  task automatic reset_in_frame(int kind);
+    logic [31:0] status;
+    logic [2:0]  result;
+    int          beats;
+
+    stop_traffic = 0;
+    accepted = 0;
+    u_board.disarm();
+    fork
+      play("eof", BACK_TO_BACK);
+      begin
+        while (!u_board.armed)
+          @(negedge clk);
+        wait_accepted(73);
+        if (u_board.frame != 3 || done_model !== 1'b1)
+          report($sformatf("%s: in frame %0d with frame_done %b, expected frame 3 with the flag set",
+                           kind_name(kind), u_board.frame, done_model));
+        beats = frame_end_beats;
+        fork
+          pulse_reset(kind);
+          begin
+            @(posedge clk);
+            @(negedge clk);
+            if (kind != AXI) begin
+              stop_traffic = 1;
+              u_board.disarm();
+            end
+          end
+        join
+        u_axi.read(STATUS_ADDRESS, status, result);
+        $display("frame_done: %s in frame %0d, first read of STATUS 0x%08h", kind_name(kind), u_board.frame, status);
+        if (frame_end_beats != beats)
+          report($sformatf("%s: a frame ended before the first read of STATUS", kind_name(kind)));
+        if (kind == AXI) begin
+          if (result !== OKAY || status[4] !== 1'b1)
+            report($sformatf("first read of STATUS after axi_rst_n: result %0d data 0x%08h, expected frame_done 1",
+                             result, status));
+        end else if (result !== OKAY || status !== 0)
+          report($sformatf("first read of STATUS after %s: result %0d data 0x%08h, expected 0",
+                           kind_name(kind), result, status));
+      end
+    join
+    prim_valid <= 0;
+    if (kind != AXI) begin
+      stop_traffic = 0;
+      wait_ready();
+      check_reset_values(0);
+    end
+  endtask
+
+  task automatic expect_status(string what, logic [31:0] data, logic [31:0] expected);
+    if (data !== expected)
+      report($sformatf("%s: STATUS 0x%08h, expected 0x%08h", what, data, expected));
+  endtask
+
+  task automatic run_frame_done();
+    logic [31:0] data;
+    logic [2:0]  result;
+
+    check_reset_values(0);
+
+    // a frame of one end-of-frame primitive, read at the beat's edge and
+    // at the edge after it
+    held_frame_end(BEAT_READ, 0, data);
+    expect_status("read accepted at the frame-end beat", data, STATUS_FRAME_END);
+    u_axi.read_expect(STATUS_ADDRESS, STATUS_FRAME_DONE);
+    u_axi.read_expect(FRAME_COUNT_ADDRESS, 1);
+    u_axi.write_ok(STATUS_ADDRESS, STATUS_FRAME_DONE);
+    u_axi.read_expect(STATUS_ADDRESS, 0);
+    held_frame_end(BEAT_READ, -1, data);
+    expect_status("read accepted one edge after the frame-end beat", data, STATUS_FRAME_END | STATUS_FRAME_DONE);
+    u_axi.read_expect(STATUS_ADDRESS, STATUS_FRAME_DONE);
+
+    // a clear at the set's edge, one edge after it and one edge before it
+    held_frame_end(BEAT_CLEAR, 0, data);
+    u_axi.read_expect(STATUS_ADDRESS, STATUS_FRAME_DONE);
+    held_frame_end(BEAT_CLEAR, -1, data);
+    u_axi.read_expect(STATUS_ADDRESS, 0);
+    held_frame_end(BEAT_CLEAR, 1, data);
+    u_axi.read_expect(STATUS_ADDRESS, STATUS_FRAME_DONE);
+
+    // writes that leave the flag set
+    u_axi.write_ok(STATUS_ADDRESS, 0);
+    u_axi.read_expect(STATUS_ADDRESS, STATUS_FRAME_DONE);
+    u_axi.write_ok(STATUS_ADDRESS, ~STATUS_FRAME_DONE);
+    u_axi.read_expect(STATUS_ADDRESS, STATUS_FRAME_DONE);
+    u_axi.write(STATUS_ADDRESS, STATUS_FRAME_DONE, 4'h1, result);
+    expect_result("STATUS write with strobe 0x1", result, SLVERR);
+    u_axi.read_expect(STATUS_ADDRESS, STATUS_FRAME_DONE);
+    u_axi.write_ok(ID_ADDRESS, 32'hFFFF_FFFF);
+    u_axi.write_ok(POOL_LIMIT_ADDRESS, POOL_LIMIT_RESET | STATUS_FRAME_DONE);
+    u_axi.write_ok(POOL_LIMIT_ADDRESS, POOL_LIMIT_RESET);
+    u_axi.write_ok(DISCARD_COUNT_ADDRESS, STATUS_FRAME_DONE);
+    u_axi.write_ok(FRAME_COUNT_ADDRESS, 32'hFFFF_FFFF);
+    u_axi.write_ok(light_address(0, 1), STATUS_FRAME_DONE);
+    u_axi.write_ok(light_address(0, 1), 0);
+    u_axi.write(12'h024, 32'hFFFF_FFFF, 4'hF, result);
+    expect_result("write of 0x024", result, SLVERR);
+    u_axi.read_expect(STATUS_ADDRESS, STATUS_FRAME_DONE);
+
+    // a write of 1 clears, with the low address bits ignored
+    u_axi.write_ok(STATUS_ADDRESS | 12'h3, STATUS_FRAME_DONE);
+    u_axi.read_expect(STATUS_ADDRESS, 0);
+    u_axi.read_expect(FRAME_COUNT_ADDRESS, frames_since_reset);
+
+    // every frame end of the eof case, back to back
+    poll_status = 1;
+    play("eof", BACK_TO_BACK);
+    poll_status = 0;
+
+    // overflow and frame_done, cleared apart and then together
+    settle_last_frame = 0;
+    play("frame_reuse", BACK_TO_BACK);
+    settle_last_frame = 1;
+    u_axi.read_expect(STATUS_ADDRESS, STATUS_OVERFLOW | STATUS_FRAME_DONE);
+    u_axi.write_ok(STATUS_ADDRESS, STATUS_FRAME_DONE);
+    u_axi.read_expect(STATUS_ADDRESS, STATUS_OVERFLOW);
+    disable_lights();
+    held_frame_end(BEAT_ALONE, 0, data);
+    u_axi.read_expect(STATUS_ADDRESS, STATUS_OVERFLOW | STATUS_FRAME_DONE);
+    check_discards(u_board.frame_total - 1, STATUS_OVERFLOW | STATUS_FRAME_DONE);
+    u_axi.read_expect(STATUS_ADDRESS, 0);
+    u_axi.read_expect(FRAME_COUNT_ADDRESS, frames_since_reset);
+
+    // each reset alone in mid-frame, then both at their minimum lengths
+    reset_in_frame(AXI);
+    reset_in_frame(CORE);
+    reset_in_frame(BOTH);
+
+    // a frame end inside an AXI4-Lite reset is kept
+    held_frame_end(BEAT_AXI_RESET, 0, data);
+    expect_status("first read after an AXI4-Lite reset with a frame end inside it", data, STATUS_FRAME_DONE);
+    u_axi.read_expect(FRAME_COUNT_ADDRESS, 1);
+
+    // a frame end at the first edge of a core reset is cleared with it
+    u_axi.write_ok(STATUS_ADDRESS, STATUS_FRAME_DONE);
+    u_axi.read_expect(STATUS_ADDRESS, 0);
+    held_frame_end(BEAT_CORE_RESET, 0, data);
+    expect_status("first read after a core reset that met a frame end", data, 0);
+    check_reset_values(0);
+
+    // both resets with no traffic and the flag set
+    held_frame_end(BEAT_ALONE, 0, data);
+    u_axi.read_expect(STATUS_ADDRESS, STATUS_FRAME_DONE);
+    pulse_both_resets();
+    u_axi.read_ok(STATUS_ADDRESS, data);
+    expect_status("first read after both resets", data, 0);
+    wait_ready();
+    check_reset_values(0);
+  endtask
+
+  // ===========================================================================
   // Runs
   // ===========================================================================
 
@@ -1351,6 +1756,8 @@
         play("manyface", BACK_TO_BACK);
       "geometry":
         play("geometry", BACK_TO_BACK);
+      "frame_done":
+        run_frame_done();
       "random": begin
         chunk_pattern = READY_RANDOM;
         play($sformatf("random%0d", seed), RANDOM_GAPS);
diff -ruN a/tb/reset_check_tb.sv b/tb/reset_check_tb.sv
--- a/tb/reset_check_tb.sv
+++ b/tb/reset_check_tb.sv
@@ -15,9 +15,11 @@
   localparam int WAIT_LIMIT   = 4000;
 
   localparam logic [11:0] ID_ADDRESS            = 12'h000;
+  localparam logic [11:0] STATUS_ADDRESS        = 12'h004;
   localparam logic [11:0] DISCARD_COUNT_ADDRESS = 12'h00C;
   localparam logic [11:0] FRAME_COUNT_ADDRESS   = 12'h010;
-  localparam logic [31:0] ID_VALUE              = 32'h5341_4201;
+  localparam logic [31:0] ID_VALUE              = 32'h5341_4202;
+  localparam logic [31:0] STATUS_FRAME_DONE     = 32'h0000_0010;
 
   // ===========================================================================
   // Clocks
@@ -394,19 +396,29 @@
     checking <= 1;
     idle_window();
     axi_read(ID_ADDRESS, ID_VALUE);
+
+    // STATUS.frame_done has no reset pin in the layout, so STATUS must
+    // read a known 0 after each core reset.
+    axi_read(STATUS_ADDRESS, 32'd0);
     axi_write(DISCARD_COUNT_ADDRESS, 32'd0);
     end_frame();
     axi_read(FRAME_COUNT_ADDRESS, 32'd1);
+    axi_read(STATUS_ADDRESS, STATUS_FRAME_DONE);
 
     core_reset();
     idle_window();
+    axi_read(STATUS_ADDRESS, 32'd0);
     axi_read(FRAME_COUNT_ADDRESS, 32'd0);
+    end_frame();
+    axi_read(STATUS_ADDRESS, STATUS_FRAME_DONE);
     axi_read(ID_ADDRESS, ID_VALUE);
 
-    // The read data of ID is not 0, so the reset alone must clear it
+    // The read data of ID is not 0, so the reset alone must clear it. The
+    // reset alone keeps STATUS.frame_done.
     axi_reset();
     idle_window();
     axi_read(ID_ADDRESS, ID_VALUE);
+    axi_read(STATUS_ADDRESS, STATUS_FRAME_DONE);
 
     $display("cycles    %0d checked, %0d unknown samples, %0d cycles with a response code or read data not OKAY and 0 after an AXI4-Lite reset",
              checked_cycles, unknown_samples, cleared_errors);
