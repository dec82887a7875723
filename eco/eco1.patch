--- a/rtl/axi_regs.sv
+++ b/rtl/axi_regs.sv
@@ -174,9 +174,16 @@
     .gated_clk   (request_clock)
   );
 
+  // The response registers also load while the registered AXI4-Lite reset
+  // is asserted, so that the response codes read OKAY and the read data 0
+  // from the reset until the first response.
+  logic answer_load;
+
+  assign answer_load = answer || !axi_reset_n;
+
   clock_gate u_answer_gate (
     .clk         (axi_clk),
-    .enable      (answer),
+    .enable      (answer_load),
     .test_enable (scan_en),
     .gated_clk   (answer_clock)
   );
@@ -189,8 +196,13 @@
   end
 
   always_ff @(posedge answer_clock) begin
-    slave_error <= answer_error;
-    rdata       <= core_down ? 32'd0 : response_data;
+    if (!axi_reset_n) begin
+      slave_error <= 1'b0;
+      rdata       <= 32'd0;
+    end else begin
+      slave_error <= answer_error;
+      rdata       <= core_down ? 32'd0 : response_data;
+    end
   end
 
   assign s_axi_awready = offer_write && axi_reset_n;
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -86,8 +86,9 @@
                                            cycle of a read and of a write, an access in
                                            the first cycle after, replay of the last
                                            write, register values after each reset;
-                                           six core resets with the tiles full
-                                           (section 4)
+                                           each reset after a read of ``ID`` and
+                                           after an SLVERR; six core resets with the
+                                           tiles full (section 4)
 ``+test=axi``            geometry          register map, reset values, field masks,
                                            read-only and W1C bits, strobes, unmapped
                                            addresses, arbitration, order on one address,
@@ -152,8 +153,38 @@
   at a time, responses hold until taken, and SLVERR reads return zero. An
   access open at a core reset must end with SLVERR, or with OKAY and the
   register's old value when its answer was already under way.
+* ``s_axi_bresp``, ``s_axi_rresp`` and ``s_axi_rdata`` keep the values of
+  Table 5 between responses.
 * ``FRAME_COUNT`` and ``STATUS`` are read back after each case.
 
+The response codes and the read data are judged at every rising edge of
+``axi_clk`` against held values, which Table 5 gives. An edge that samples
+``s_axi_bvalid`` or ``s_axi_rvalid`` high is a response. Its values become
+the held values, and the checks above judge them.
+
+=========================================== ================================ ======================
+From                                        Held values                      Until
+=========================================== ================================ ======================
+fourth edge that samples ``axi_rst_n`` low  OKAY, OKAY and 0                 first response
+each edge that samples ``rst_n`` low        those of the last response, or   first response after
+                                            OKAY, OKAY and 0 after an        ``rst_n`` rises
+                                            AXI4-Lite reset
+=========================================== ================================ ======================
+
+The AXI4-Lite reset loads OKAY and 0 at the third ``axi_clk`` edge that
+samples ``axi_rst_n`` low (Shadow Atlas Binner Interface, section 7), and
+the bench samples before each edge's update, so the held values apply from
+the fourth edge on. The bench judges from there rather than from the end of
+the reset because the Interface places the clear at that edge, so a clear
+that takes hold late fails as well. The first two edges are not judged,
+since an answer that they load carries a valid that the reset already
+hides.
+
+A core reset with an access open ends the access with an answer, which is a
+response. In each sweep of the reset run through a read and through a write
+under ``rst_n``, at least one offset must be answered with SLVERR, since the
+first offsets land before the register is reached.
+
 A frame of ``C`` chunks whose limit allows fewer than ``C + 4`` indices may
 discard. Its chunks must then form an ordered subset of each bin's expected
 chunks, and the bench holds the next frame back until it has read
@@ -175,6 +206,12 @@
 clear, in which no chunk may leave, reads the registers at their reset
 values, and plays the latency case back to back, whose lists must match.
 
+Each reset kind, at the minimum length and with no access open, also comes
+once after a read of ``ID``, whose data is not 0, and once after a read of
+the unmapped address 0x014, which is answered with SLVERR. The bench waits
+16 cycles past the map clear before the next access, so that the held
+values are judged after each reset as well as during it.
+
 5 Running
 =========
 
@@ -188,6 +225,9 @@
   ``tools/``.
 * ``make bench-fault`` alters one expected entry of the geometry case in a
   copy and passes only when the run fails.
+* ``make bench-eco1`` and ``make sim-eco1`` build and run the same entries,
+  with the probe, on the patched copy of release 1.1 in
+  ``build/eco1/source``.
 
 The last line of a passing run is ``BENCH PASS``. Each mismatch prints a line
 starting with ``ERROR`` and the run ends with ``BENCH FAIL``. A watchdog ends
@@ -201,12 +241,12 @@
 from unknown values, in four states, with idle inputs. It asserts both
 resets together for exactly their minimum lengths, then ``rst_n`` alone and
 ``axi_rst_n`` alone, each followed by 400 idle cycles. From the first cycle
-after the first reset ends, every output of Table 5 is judged at each
+after the first reset ends, every output of Table 6 is judged at each
 falling edge of ``clk``. The first unknown value of each output is an error
 that names the output, the cycle and the reset before it, and the last line
 is ``RESET CHECK PASS`` or ``RESET CHECK FAIL``.
 
-Table 5 lists the outputs checked.
+Table 6 lists the outputs checked.
 
 ====================================================== =======================================
 Outputs                                                Unknown value is an error
@@ -214,17 +254,20 @@
 ``prim_ready``, ``chunk_valid``                        every cycle
 ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready`` every cycle
 ``s_axi_bvalid``, ``s_axi_rvalid``                     every cycle
+``s_axi_bresp``, ``s_axi_rresp``, ``s_axi_rdata``      every cycle
 ``chunk_data``                                         while ``chunk_valid`` is high
-``s_axi_bresp``                                        while ``s_axi_bvalid`` is high
-``s_axi_rresp``, ``s_axi_rdata``                       while ``s_axi_rvalid`` is high
 tile ``prim_credit``, ``hit_valid``, ``hit_last``      every cycle, in each of the eight tiles
 tile ``hit_bin`` of lane L                             while ``hit_valid[L]`` is high
 ====================================================== =======================================
 
-AXI4-Lite allows any response value while its valid is low, so the bench
-only counts those cycles. After the first idle window it reads ``ID``,
-writes ``DISCARD_COUNT`` and sends one end-of-frame primitive, so that a
-response and a frame-end beat pass under the check. The run fails as well
+From the third ``axi_clk`` edge that samples ``axi_rst_n`` low until the
+first response, ``s_axi_bresp`` and ``s_axi_rresp`` must also read OKAY and
+``s_axi_rdata`` 0, and the first cycle that breaks this after each reset is
+an error. After the first idle window the bench reads ``ID``, writes
+``DISCARD_COUNT`` and sends one end-of-frame primitive, so that a response
+and a frame-end beat pass under the check. After the core reset alone it
+reads ``FRAME_COUNT`` and then ``ID``, so that the AXI4-Lite reset alone
+follows read data other than 0. The run fails as well
 when no output is unknown before the resets, which would mean a two-state
 start, or when fewer than eight tile probes are bound. The run on the RTL
 also carries the face unit probe of section 7.
@@ -234,6 +277,11 @@
   netlists with the kit's cell models.
 * ``make four-state-reset CHECK_BREAK=reset`` removes the reset of the
   register behind ``chunk_valid`` in a copy of the RTL and must fail.
+* ``make four-state-reset-eco1`` runs it on the patched copy of release
+  1.1, and ``make four-state-reset-netlist-eco1`` on its routed top
+  (``ECO1_RESET_TOP``) with the tile's routed netlist. On release 1.0's
+  routed top the run must fail, since its response codes stay unknown until
+  the first response.
 
 7 Face Unit Probe
 =================
@@ -245,7 +293,7 @@
 fills the copy from the beats that the unit accepts, and at every rising
 edge of ``clk`` after the first edge that samples the unit's ``rst_n`` low,
 it asserts that the unit's six valids equal the copy in four states
-(assertion ``stages_follow_beats``). Table 6 gives the rules of the copy.
+(assertion ``stages_follow_beats``). Table 7 gives the rules of the copy.
 
 ======== ============================================ =========================================
 Case     Rule                                         Basis
@@ -277,11 +325,11 @@
 
 The probe was run once against a copy of ``rtl/`` in a scratch folder
 outside the repository, whose ``face_unit.sv`` carries the two faults of
-Table 8 behind plusargs that name the instance to break. Each fault was put
+Table 9 behind plusargs that name the instance to break. Each fault was put
 into the one instance that sign-off's mutant changes, and each error names
 that instance's probe (for example
 ``g_tile[4].u_tile.g_face_unit[0].u_face_unit.face_probe.stages_follow_beats``).
-Table 7 gives the first error of each run. Without a fault, all twelve runs
+Table 8 gives the first error of each run. Without a fault, all twelve runs
 and the reset check pass on the same copy.
 
 ============ ============================ ==============================================
@@ -310,7 +358,7 @@
 ===================
 
 Sign-off's mutants check at the top catches 29 of 30 mutants drawn over all
-modules and 19 of 20 in control logic. Table 8 lists the two survivors. Each
+modules and 19 of 20 in control logic. Table 9 lists the two survivors. Each
 changes one face unit of one tile, and each is equivalent at every port of
 the tile and of the top for every reset that the Interface, section 7,
 allows, as sections 8.1 to 8.3 show. Neither reaches a register that the
@@ -333,7 +381,7 @@
 The three face units of a tile share ``clk``, ``rst_n`` (the tile's
 registered reset), ``in_valid`` (the dispatch valid) and ``out_ready`` (the
 walker's ready). The valids of an unchanged unit follow the rules of
-Table 6, which read only these four signals. From the first edge that
+Table 7, which read only these four signals. From the first edge that
 samples ``rst_n`` low, the unchanged units of a tile therefore hold equal
 valids in every cycle. They are all zero after that edge, and equal inputs
 give equal next values.
@@ -380,7 +428,7 @@
 
 In the changed unit M, ``depth_valid`` loads 1 at every edge with ``rst_n``
 high and still clears at every edge with ``rst_n`` low. Its other stages keep
-the rules of Table 6. Let S be either unchanged unit of the same tile. Two
+the rules of Table 7. Let S be either unchanged unit of the same tile. Two
 facts hold in every cycle after the first reset edge, by induction over the
 edges, as long as the walker and the dispatch behave as in the original.
 
--- a/tb/atlas_binner_tb.sv
+++ b/tb/atlas_binner_tb.sv
@@ -279,6 +279,59 @@
                          when, s_axi_awready, s_axi_wready, s_axi_arready));
   end
 
+  // Response codes and read data between responses. The third axi_clk edge
+  // that samples axi_rst_n low loads OKAY and 0, seen from the fourth such
+  // edge on, and a core reset keeps the last response's values. The two
+  // edges before the third may load an answer whose valid the reset hides,
+  // so they are not judged.
+  logic [1:0]  held_bresp = 0;
+  logic [1:0]  held_rresp = 0;
+  logic [31:0] held_rdata = 0;
+  logic        holding = 0;
+  string       held_from = "";
+  int          axi_low_edges = 0;
+
+  always @(posedge axi_clk) begin
+    string when;
+    logic  settling;
+
+    settling = axi_rst_n !== 1'b1 && axi_low_edges < 3;
+    if (axi_rst_n !== 1'b1)
+      axi_low_edges++;
+    else
+      axi_low_edges = 0;
+
+    if (settling) begin
+      holding = axi_low_edges == 3;
+      if (holding) begin
+        {held_bresp, held_rresp, held_rdata} = '0;
+        held_from = $sformatf("the third edge of axi_rst_n low in cycle %0d", cycle);
+      end
+    end else if (s_axi_bvalid === 1'b1 || s_axi_rvalid === 1'b1) begin
+      {held_bresp, held_rresp, held_rdata} = {s_axi_bresp, s_axi_rresp, s_axi_rdata};
+      held_from = $sformatf("the response in cycle %0d", cycle);
+      holding = rst_n !== 1'b1;
+    end else begin
+      if (rst_n !== 1'b1)
+        holding = 1;
+      // Each change is reported once, and a change before the first
+      // judgement stays expected until then.
+      if (judged && holding && {s_axi_bresp, s_axi_rresp, s_axi_rdata} !== {held_bresp, held_rresp, held_rdata}) begin
+        if (axi_rst_n !== 1'b1)
+          when = $sformatf("at edge %0d of axi_rst_n low", axi_low_edges);
+        else if (rst_n !== 1'b1)
+          when = "with rst_n low";
+        else
+          when = "with no response since the reset";
+        report($sformatf("bresp %b rresp %b rdata 0x%08h %s, expected %b %b 0x%08h from %s",
+                         s_axi_bresp, s_axi_rresp, s_axi_rdata, when,
+                         held_bresp, held_rresp, held_rdata, held_from));
+        {held_bresp, held_rresp, held_rdata} = {s_axi_bresp, s_axi_rresp, s_axi_rdata};
+        held_from = $sformatf("cycle %0d", cycle);
+      end
+    end
+  end
+
 
   // ===========================================================================
   // Watchdog
@@ -1050,6 +1103,7 @@
     logic [2:0]  result;
     logic [31:0] value;
     int          span;
+    int          slave_errors;
     int          step = kind == CORE ? 1 : 2;
     longint      accept_cycle;
 
@@ -1068,6 +1122,7 @@
     if (write)
       light_shadow[12] = 32'h0000_0777;
 
+    slave_errors = 0;
     for (int offset = 0; offset <= span; offset += step) begin
       logic [31:0] id;
       logic [2:0]  id_result;
@@ -1095,6 +1150,8 @@
       if (kind == CORE) begin
         if (first_result !== SLVERR && first_result !== OKAY)
           report($sformatf("%s: result %0d, expected SLVERR or OKAY", what, first_result));
+        if (first_result === SLVERR)
+          slave_errors++;
       end else if (first_result !== DROPPED && first_result !== OKAY && first_result !== SLVERR)
         report($sformatf("%s: result %0d", what, first_result));
       if (!write && first_result === OKAY && data !== old_value)
@@ -1115,6 +1172,30 @@
       end else if (value !== 0)
         report($sformatf("%s: register holds 0x%08h after the core reset", what, value));
     end
+
+    // The first offsets land before the answer, which must then be SLVERR
+    if (kind == CORE && slave_errors == 0)
+      report($sformatf("no %s open at rst_n was answered with SLVERR", write ? "write" : "read"));
+  endtask
+
+  // Each reset with no access open, after a read of ID, whose data is not
+  // 0, and after a read of an unmapped address, whose code is SLVERR. The
+  // response monitor judges the codes and the data through each reset and
+  // the idle cycles after it.
+  task automatic reset_after_responses();
+    logic [31:0] data;
+    logic [2:0]  result;
+    for (int kind = CORE; kind <= BOTH; kind++) begin
+      u_axi.read_expect(ID_ADDRESS, ID_VALUE);
+      pulse_reset(kind);
+      wait_ready();
+      repeat (16) @(negedge clk);
+      u_axi.read(12'h014, data, result);
+      expect_result($sformatf("read of 0x014 after %s", kind_name(kind)), result, SLVERR);
+      pulse_reset(kind);
+      wait_ready();
+      repeat (16) @(negedge clk);
+    end
   endtask
 
   // A core reset must not repeat the last write when the hand-off has seen
@@ -1199,6 +1280,7 @@
     check_replay(1);
     check_replay(3);
     check_reset_values(1);
+    reset_after_responses();
 
     // a core reset while the chunk port is held back
     chunk_pattern = READY_RANDOM;
--- a/tb/reset_check_tb.sv
+++ b/tb/reset_check_tb.sv
@@ -154,14 +154,41 @@
   `define CHECK_KNOWN(signal) \
     if ($isunknown(signal)) unknown_seen(`"signal`", $sformatf("'h%h", signal))
 
-  // Response bits may be unknown while their valid is low, as AXI allows,
-  // so they are counted apart and fail only when their valid is high.
-  int idle_response_unknown = 0;
+  // The third axi_clk edge that samples axi_rst_n low loads OKAY and 0
+  // into the response registers, which then hold until the first response.
+  int    axi_low_edges = 0;
+  logic  cleared = 0;
+  int    cleared_errors = 0;
+  string first_cleared = "";
+  string cleared_reported = "";
+
+  always @(posedge axi_clk)
+    if (axi_rst_n !== 1'b1)
+      axi_low_edges <= axi_low_edges + 1;
+    else
+      axi_low_edges <= 0;
+
+  function automatic void cleared_seen();
+    string text;
+    text = $sformatf("bresp %b rresp %b rdata 'h%h in cycle %0d after %s, OKAY and 0 expected until the first response",
+                     s_axi_bresp, s_axi_rresp, s_axi_rdata, phase_cycle, phase);
+    cleared_errors++;
+    if (first_cleared == "")
+      first_cleared = text;
+    if (cleared_reported != phase) begin
+      cleared_reported = phase;
+      fail(text);
+    end
+  endfunction
 
   // Outputs are judged at the falling edge of clk, where they have settled.
   // Cycle 1 is the cycle after the first rising edge that samples the
   // released reset high.
   always @(negedge clk) begin
+    if (axi_rst_n !== 1'b1 && axi_low_edges >= 3)
+      cleared = 1;
+    else if (s_axi_bvalid === 1'b1 || s_axi_rvalid === 1'b1)
+      cleared = 0;
     if (checking) begin
       checked_cycles++;
       `CHECK_KNOWN(prim_ready);
@@ -171,17 +198,14 @@
       `CHECK_KNOWN(s_axi_arready);
       `CHECK_KNOWN(s_axi_bvalid);
       `CHECK_KNOWN(s_axi_rvalid);
+      `CHECK_KNOWN(s_axi_bresp);
+      `CHECK_KNOWN(s_axi_rresp);
+      `CHECK_KNOWN(s_axi_rdata);
       if (chunk_valid === 1'b1)
         `CHECK_KNOWN(chunk_data);
-      if (s_axi_bvalid === 1'b1)
-        `CHECK_KNOWN(s_axi_bresp);
-      if (s_axi_rvalid === 1'b1) begin
-        `CHECK_KNOWN(s_axi_rresp);
-        `CHECK_KNOWN(s_axi_rdata);
-      end
-      if ((s_axi_bvalid === 1'b0 && $isunknown(s_axi_bresp)) ||
-          (s_axi_rvalid === 1'b0 && $isunknown(s_axi_rresp)))
-        idle_response_unknown++;
+      if (cleared && !$isunknown({s_axi_bresp, s_axi_rresp, s_axi_rdata})
+          && {s_axi_bresp, s_axi_rresp, s_axi_rdata} != '0)
+        cleared_seen();
     end
   end
 
@@ -350,7 +374,8 @@
     int start_unknown;
 
     $display("checked   every cycle: prim_ready chunk_valid s_axi_awready s_axi_wready s_axi_arready s_axi_bvalid s_axi_rvalid");
-    $display("checked   with valid:  chunk_data (chunk_valid) s_axi_bresp (s_axi_bvalid) s_axi_rresp s_axi_rdata (s_axi_rvalid)");
+    $display("checked   every cycle: s_axi_bresp s_axi_rresp s_axi_rdata, OKAY and 0 after axi_rst_n until the first response");
+    $display("checked   with valid:  chunk_data (chunk_valid)");
 
     // A four-state start leaves the ports unknown until a reset acts
     repeat (4) @(negedge clk);
@@ -376,15 +401,19 @@
     core_reset();
     idle_window();
     axi_read(FRAME_COUNT_ADDRESS, 32'd0);
+    axi_read(ID_ADDRESS, ID_VALUE);
 
+    // The read data of ID is not 0, so the reset alone must clear it
     axi_reset();
     idle_window();
     axi_read(ID_ADDRESS, ID_VALUE);
 
-    $display("cycles    %0d checked, %0d unknown samples, %0d cycles with a response unknown while its valid was low",
-             checked_cycles, unknown_samples, idle_response_unknown);
+    $display("cycles    %0d checked, %0d unknown samples, %0d cycles with a response code or read data not OKAY and 0 after an AXI4-Lite reset",
+             checked_cycles, unknown_samples, cleared_errors);
     if (unknown_samples != 0)
       $display("first     %s", first_unknown);
+    if (cleared_errors != 0)
+      $display("first     %s", first_cleared);
     $display("RESET CHECK %s", errors == 0 ? "PASS" : "FAIL");
     $finish;
   end
