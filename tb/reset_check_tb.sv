// =============================================================================
// reset_check_tb.sv : four-state check of the outputs after each reset
// =============================================================================

`timescale 1ns/1ps

module reset_check_tb;

  // Minimum reset lengths of the interface specification
  localparam int CORE_RESET_CYCLES = 8;
  localparam int AXI_RESET_CYCLES  = 4;

  // Longer than the map clear of 256 cycles, so that prim_ready rises inside
  localparam int CHECK_CYCLES = 400;
  localparam int WAIT_LIMIT   = 4000;

  localparam logic [11:0] ID_ADDRESS            = 12'h000;
  localparam logic [11:0] STATUS_ADDRESS        = 12'h004;
  localparam logic [11:0] DISCARD_COUNT_ADDRESS = 12'h00C;
  localparam logic [11:0] FRAME_COUNT_ADDRESS   = 12'h010;
  localparam logic [31:0] ID_VALUE              = 32'h5341_4202;
  localparam logic [31:0] STATUS_FRAME_DONE     = 32'h0000_0010;

  // ===========================================================================
  // Clocks
  // ===========================================================================

  real    period_ns = 0.88889;
  logic   clk = 0;
  logic   axi_clk = 0;
  longint cycle = 0;

  // Both clocks change in one statement, so every rising edge of axi_clk
  // falls in the same time step as a rising edge of clk.
  initial begin
    realtime next_edge;
    void'($value$plusargs("period_ns=%f", period_ns));
    next_edge = 0;
    forever begin
      next_edge = next_edge + period_ns / 2.0;
      #(next_edge - $realtime);
      {clk, axi_clk} = {1'b1, ~axi_clk};
      next_edge = next_edge + period_ns / 2.0;
      #(next_edge - $realtime);
      clk = 0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // ===========================================================================
  // Design with idle inputs
  // ===========================================================================

  logic         rst_n = 1;
  logic         axi_rst_n = 1;
  logic         prim_valid = 0;
  logic [238:0] prim_data = '0;
  logic         chunk_ready = 1;
  logic         s_axi_awvalid = 0;
  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_wvalid = 0;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_bready = 1;
  logic         s_axi_arvalid = 0;
  logic [11:0]  s_axi_araddr = '0;
  logic         s_axi_rready = 1;

  wire          prim_ready;
  wire          chunk_valid;
  wire  [191:0] chunk_data;
  wire          s_axi_awready;
  wire          s_axi_wready;
  wire          s_axi_bvalid;
  wire  [1:0]   s_axi_bresp;
  wire          s_axi_arready;
  wire          s_axi_rvalid;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;
  wire  [15:0]  scan_out;

  atlas_binner dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .prim_valid    (prim_valid),
    .prim_data     (prim_data),
    .prim_ready    (prim_ready),
    .chunk_valid   (chunk_valid),
    .chunk_data    (chunk_data),
    .chunk_ready   (chunk_ready),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // Every tile, in the RTL or in a netlist, carries a probe of its outputs
  bind shadow_tile tile_reset_probe reset_probe (
    .clk         (clk),
    .prim_credit (prim_credit),
    .hit_valid   (hit_valid),
    .hit_last    (hit_last),
    .hit_bin     (hit_bin)
  );

  // ===========================================================================
  // Unknown values
  // ===========================================================================

  logic   checking = 0;
  string  phase = "";
  int     phase_cycle = 0;
  int     tile_probes = 0;
  int     errors = 0;
  int     unknown_samples = 0;
  int     checked_cycles = 0;
  string  first_unknown = "";
  int     reported [string];

  function automatic void fail(string message);
    errors++;
    $error("%s", message);
  endfunction

  // Each output is reported at its first unknown cycle, and counted after
  function automatic void unknown_seen(string name, string value);
    unknown_samples++;
    if (first_unknown == "")
      first_unknown = $sformatf("%s = %s in cycle %0d after %s", name, value, phase_cycle, phase);
    if (!reported.exists(name)) begin
      reported[name] = 1;
      fail($sformatf("%s unknown (%s) in cycle %0d after %s", name, value, phase_cycle, phase));
    end
  endfunction

  `define CHECK_KNOWN(signal) \
    if ($isunknown(signal)) unknown_seen(`"signal`", $sformatf("'h%h", signal))

  // The third axi_clk edge that samples axi_rst_n low loads OKAY and 0
  // into the response registers, which then hold until the first response.
  int    axi_low_edges = 0;
  logic  cleared = 0;
  int    cleared_errors = 0;
  string first_cleared = "";
  string cleared_reported = "";

  always @(posedge axi_clk)
    if (axi_rst_n !== 1'b1)
      axi_low_edges <= axi_low_edges + 1;
    else
      axi_low_edges <= 0;

  function automatic void cleared_seen();
    string text;
    text = $sformatf("bresp %b rresp %b rdata 'h%h in cycle %0d after %s, OKAY and 0 expected until the first response",
                     s_axi_bresp, s_axi_rresp, s_axi_rdata, phase_cycle, phase);
    cleared_errors++;
    if (first_cleared == "")
      first_cleared = text;
    if (cleared_reported != phase) begin
      cleared_reported = phase;
      fail(text);
    end
  endfunction

  // Outputs are judged at the falling edge of clk, where they have settled.
  // Cycle 1 is the cycle after the first rising edge that samples the
  // released reset high.
  always @(negedge clk) begin
    if (axi_rst_n !== 1'b1 && axi_low_edges >= 3)
      cleared = 1;
    else if (s_axi_bvalid === 1'b1 || s_axi_rvalid === 1'b1)
      cleared = 0;
    if (checking) begin
      checked_cycles++;
      `CHECK_KNOWN(prim_ready);
      `CHECK_KNOWN(chunk_valid);
      `CHECK_KNOWN(s_axi_awready);
      `CHECK_KNOWN(s_axi_wready);
      `CHECK_KNOWN(s_axi_arready);
      `CHECK_KNOWN(s_axi_bvalid);
      `CHECK_KNOWN(s_axi_rvalid);
      `CHECK_KNOWN(s_axi_bresp);
      `CHECK_KNOWN(s_axi_rresp);
      `CHECK_KNOWN(s_axi_rdata);
      if (chunk_valid === 1'b1)
        `CHECK_KNOWN(chunk_data);
      if (cleared && !$isunknown({s_axi_bresp, s_axi_rresp, s_axi_rdata})
          && {s_axi_bresp, s_axi_rresp, s_axi_rdata} != '0)
        cleared_seen();
    end
  end

  always @(posedge clk)
    phase_cycle <= phase_cycle + 1;

  // ===========================================================================
  // Resets
  // ===========================================================================

  // Inputs change just after a falling edge of clk. A reset that starts or
  // ends there is first sampled at the next rising edge, which starts
  // cycle 1 of the phase named after that change.
  task automatic start_phase(string name);
    phase       = name;
    phase_cycle = 0;
  endtask

  task automatic end_reset(string name);
    @(negedge clk);
    rst_n     <= 1;
    axi_rst_n <= 1;
    start_phase({name, " rose"});
  endtask

  // Both start before a rising edge of axi_clk, so that each is low for
  // exactly its minimum length over the same eight clk edges.
  task automatic both_resets();
    while (axi_clk !== 1'b0)
      @(negedge clk);
    rst_n     <= 0;
    axi_rst_n <= 0;
    start_phase("both resets fell");
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    end_reset("both resets");
  endtask

  task automatic core_reset();
    @(negedge clk);
    rst_n <= 0;
    start_phase("rst_n alone fell");
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    end_reset("rst_n alone");
  endtask

  task automatic axi_reset();
    while (axi_clk !== 1'b0)
      @(negedge clk);
    axi_rst_n <= 0;
    start_phase("axi_rst_n alone fell");
    repeat (AXI_RESET_CYCLES) @(posedge axi_clk);
    end_reset("axi_rst_n alone");
  endtask

  // Idle inputs for the checked window. Reports the cycle in which
  // prim_ready rose, and fails when it never did.
  task automatic idle_window();
    int risen;
    risen = 0;
    for (int n = 1; n <= CHECK_CYCLES; n++) begin
      @(negedge clk);
      if (risen == 0 && prim_ready === 1'b1)
        risen = phase_cycle;
    end
    if (risen == 0)
      fail($sformatf("prim_ready still low %0d cycles after %s", CHECK_CYCLES, phase));
    else
      $display("%s: prim_ready high from cycle %0d of %0d idle cycles", phase, risen, CHECK_CYCLES);
  endtask

  // ===========================================================================
  // Accesses after the window
  // ===========================================================================

  // An AXI4-Lite handshake happens at the rising edge of axi_clk that
  // follows a falling edge of clk with axi_clk low, when ready is high there.
  task automatic before_axi_edge();
    do
      @(negedge clk);
    while (axi_clk !== 1'b0);
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    int waited;
    before_axi_edge();
    s_axi_awvalid = 1;
    s_axi_wvalid  = 1;
    s_axi_awaddr  = address;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hf;
    waited = 0;
    while (s_axi_awready !== 1'b1 && waited < WAIT_LIMIT) begin
      before_axi_edge();
      waited++;
    end
    @(negedge clk);
    s_axi_awvalid = 0;
    s_axi_wvalid  = 0;
    s_axi_wstrb   = 0;
    while (s_axi_bvalid !== 1'b1 && waited < WAIT_LIMIT) begin
      before_axi_edge();
      waited++;
    end
    if (waited >= WAIT_LIMIT)
      fail($sformatf("write of 0x%03h not answered after %s", address, phase));
    else if (s_axi_bresp !== 2'b00)
      fail($sformatf("write of 0x%03h answered with %b after %s", address, s_axi_bresp, phase));
    before_axi_edge();
  endtask

  task automatic axi_read(logic [11:0] address, logic [31:0] expected);
    int waited;
    before_axi_edge();
    s_axi_arvalid = 1;
    s_axi_araddr  = address;
    waited = 0;
    while (s_axi_arready !== 1'b1 && waited < WAIT_LIMIT) begin
      before_axi_edge();
      waited++;
    end
    @(negedge clk);
    s_axi_arvalid = 0;
    while (s_axi_rvalid !== 1'b1 && waited < WAIT_LIMIT) begin
      before_axi_edge();
      waited++;
    end
    if (waited >= WAIT_LIMIT)
      fail($sformatf("read of 0x%03h not answered after %s", address, phase));
    else if (s_axi_rresp !== 2'b00 || s_axi_rdata !== expected)
      fail($sformatf("read of 0x%03h gave %b 0x%08h, 0x%08h expected, after %s",
                     address, s_axi_rresp, s_axi_rdata, expected, phase));
    before_axi_edge();
  endtask

  // Every light is disabled after a core reset, so an end-of-frame
  // primitive makes no entry and the frame ends with the frame-end beat
  // alone, which puts chunk_data under the check.
  task automatic end_frame();
    int waited;
    @(negedge clk);
    prim_valid = 1;
    prim_data  = {1'b1, 22'h2A_5A5A, 216'd0};
    waited = 0;
    while (prim_ready !== 1'b1 && waited < WAIT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    @(negedge clk);
    prim_valid = 0;
    while (!(chunk_valid === 1'b1 && chunk_ready) && waited < WAIT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= WAIT_LIMIT)
      fail($sformatf("no frame-end beat after %s", phase));
    else if (chunk_data !== {1'b0, 1'b1, 190'd0})
      fail($sformatf("frame-end beat 0x%048h after %s", chunk_data, phase));
    @(negedge clk);
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  initial begin
    int start_unknown;

    $display("checked   every cycle: prim_ready chunk_valid s_axi_awready s_axi_wready s_axi_arready s_axi_bvalid s_axi_rvalid");
    $display("checked   every cycle: s_axi_bresp s_axi_rresp s_axi_rdata, OKAY and 0 after axi_rst_n until the first response");
    $display("checked   with valid:  chunk_data (chunk_valid)");

    // A four-state start leaves the ports unknown until a reset acts
    repeat (4) @(negedge clk);
    start_unknown = $isunknown(prim_ready) + $isunknown(chunk_valid) + $isunknown(s_axi_awready)
                  + $isunknown(s_axi_arready) + $isunknown(s_axi_bvalid) + $isunknown(s_axi_rvalid);
    $display("start     %0d of 6 port controls unknown before the resets", start_unknown);
    if (start_unknown == 0)
      fail("the design did not start unknown, so the check would prove nothing");
    if (tile_probes != 8)
      fail($sformatf("%0d tile probes bound, 8 expected", tile_probes));
    else
      $display("checked   in each of 8 tiles: prim_credit hit_valid hit_last every cycle, hit_bin with hit_valid");

    // The first judgement falls in cycle 1, one falling edge on
    both_resets();
    checking <= 1;
    idle_window();
    axi_read(ID_ADDRESS, ID_VALUE);

    // STATUS.frame_done has no reset pin in the layout, so STATUS must
    // read a known 0 after each core reset.
    axi_read(STATUS_ADDRESS, 32'd0);
    axi_write(DISCARD_COUNT_ADDRESS, 32'd0);
    end_frame();
    axi_read(FRAME_COUNT_ADDRESS, 32'd1);
    axi_read(STATUS_ADDRESS, STATUS_FRAME_DONE);

    core_reset();
    idle_window();
    axi_read(STATUS_ADDRESS, 32'd0);
    axi_read(FRAME_COUNT_ADDRESS, 32'd0);
    end_frame();
    axi_read(STATUS_ADDRESS, STATUS_FRAME_DONE);
    axi_read(ID_ADDRESS, ID_VALUE);

    // The read data of ID is not 0, so the reset alone must clear it. The
    // reset alone keeps STATUS.frame_done.
    axi_reset();
    idle_window();
    axi_read(ID_ADDRESS, ID_VALUE);
    axi_read(STATUS_ADDRESS, STATUS_FRAME_DONE);

    $display("cycles    %0d checked, %0d unknown samples, %0d cycles with a response code or read data not OKAY and 0 after an AXI4-Lite reset",
             checked_cycles, unknown_samples, cleared_errors);
    if (unknown_samples != 0)
      $display("first     %s", first_unknown);
    if (cleared_errors != 0)
      $display("first     %s", first_cleared);
    $display("RESET CHECK %s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

  `undef CHECK_KNOWN

endmodule
