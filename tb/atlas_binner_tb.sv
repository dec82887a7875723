// =============================================================================
// atlas_binner_tb.sv : self-checking top-level testbench of the binner
// =============================================================================

`timescale 1ns/1ps

module atlas_binner_tb;

  // Must equal the default of shadow_tile, since the bench reads no parameter
  localparam int FACE_UNITS = 3;

  localparam int PRIM_MAX  = 8192;
  localparam int FRAME_MAX = 32;

  localparam int CORE_RESET_CYCLES = 8;
  localparam int AXI_RESET_CYCLES  = 4;
  localparam int MAP_CLEAR_CYCLES  = 256;

  // registers
  localparam logic [11:0] ID_ADDRESS            = 12'h000;
  localparam logic [11:0] STATUS_ADDRESS        = 12'h004;
  localparam logic [11:0] POOL_LIMIT_ADDRESS    = 12'h008;
  localparam logic [11:0] DISCARD_COUNT_ADDRESS = 12'h00C;
  localparam logic [11:0] FRAME_COUNT_ADDRESS   = 12'h010;
  localparam logic [31:0] ID_VALUE              = 32'h5341_4202;
  localparam logic [31:0] POOL_LIMIT_RESET      = 32'h0000_4000;

  localparam logic [31:0] STATUS_BUSY       = 32'h1;
  localparam logic [31:0] STATUS_OVERFLOW   = 32'h2;
  localparam logic [31:0] STATUS_FRAME_END  = 32'h8;
  localparam logic [31:0] STATUS_FRAME_DONE = 32'h10;

  localparam logic [2:0] OKAY    = 3'd0;
  localparam logic [2:0] SLVERR  = 3'd2;
  localparam logic [2:0] DROPPED = 3'd4;

  // primitive drive modes
  localparam int BACK_TO_BACK = 0;
  localparam int RANDOM_GAPS  = 1;
  localparam int ONE_BY_ONE   = 2;

  function automatic logic [11:0] light_address(int light, int register);
    return 12'h100 + 12'(64 * light) + 12'(4 * register);
  endfunction

  function automatic logic [31:0] light_mask(int register);
    if (register < 3)
      return 32'h00FF_FFFF;
    if (register == 3)
      return 32'h80FF_FFFF;
    return 32'h0007_1F1F;
  endfunction

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  real    period_ns = 0.88889;
  logic   clk = 0;
  logic   axi_clk = 0;
  logic   rst_n = 0;
  logic   axi_rst_n = 0;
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
  // Design
  // ===========================================================================

  logic         prim_valid = 0;
  logic [238:0] prim_data = '0;
  int           prim_accepts = 0;
  longint       prim_accept_cycle = 0;
  wire          prim_ready;
  wire          chunk_valid;
  wire  [191:0] chunk_data;
  logic         chunk_ready = 1;
  wire          s_axi_awvalid;
  wire          s_axi_awready;
  wire  [11:0]  s_axi_awaddr;
  wire          s_axi_wvalid;
  wire          s_axi_wready;
  wire  [31:0]  s_axi_wdata;
  wire  [3:0]   s_axi_wstrb;
  wire          s_axi_bvalid;
  wire          s_axi_bready;
  wire  [1:0]   s_axi_bresp;
  wire          s_axi_arvalid;
  wire          s_axi_arready;
  wire  [11:0]  s_axi_araddr;
  wire          s_axi_rvalid;
  wire          s_axi_rready;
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

  // ===========================================================================
  // Bench components
  // ===========================================================================

  // Outputs are judged only once the first reset has acted, since the
  // design may start from any state.
  logic judged = 0;

  axi_lite_master u_axi (
    .clk       (clk),
    .axi_clk   (axi_clk),
    .axi_rst_n (axi_rst_n),
    .judged    (judged),
    .awvalid   (s_axi_awvalid),
    .awready   (s_axi_awready),
    .awaddr    (s_axi_awaddr),
    .wvalid    (s_axi_wvalid),
    .wready    (s_axi_wready),
    .wdata     (s_axi_wdata),
    .wstrb     (s_axi_wstrb),
    .bvalid    (s_axi_bvalid),
    .bready    (s_axi_bready),
    .bresp     (s_axi_bresp),
    .arvalid   (s_axi_arvalid),
    .arready   (s_axi_arready),
    .araddr    (s_axi_araddr),
    .rvalid    (s_axi_rvalid),
    .rready    (s_axi_rready),
    .rdata     (s_axi_rdata),
    .rresp     (s_axi_rresp)
  );

  chunk_scoreboard #(
    .FRAME_MAX (FRAME_MAX)
  ) u_board (
    .clk         (clk),
    .rst_n       (rst_n),
    .judged      (judged),
    .cycle       (cycle),
    .prim_valid  (prim_valid),
    .prim_ready  (prim_ready),
    .prim_eof    (prim_data[238]),
    .chunk_valid (chunk_valid),
    .chunk_data  (chunk_data),
    .chunk_ready (chunk_ready)
  );

  // ===========================================================================
  // Errors and the end of a run
  // ===========================================================================

  int    errors = 0;
  int    error_lines = 20;
  string test_name = "";

  function automatic void report(string text);
    errors++;
    if (errors <= error_lines)
      $display("ERROR %0t cycle %0d %s: %s", $time, cycle, test_name, text);
  endfunction

  function automatic void finish_run();
    int total = errors + u_axi.errors + u_board.errors;
    $display("run %s: %0d cycles, %0d errors", test_name, cycle, total);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  // ===========================================================================
  // Random numbers
  // ===========================================================================

  logic [31:0] random_state = 32'h2545_F491;

  function automatic int next_random(int range);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return range <= 1 ? 0 : int'(random_state % range);
  endfunction

  // ===========================================================================
  // Reset checks
  // ===========================================================================

  int core_low_edges = 0;
  int core_high_edges = 0;

  // The core reset takes hold one edge after rst_n is first sampled low,
  // since a transfer at that edge counts as made before it. From there
  // prim_ready and chunk_valid stay low until the map clear of 256 cycles
  // after the reset has ended. The AXI4-Lite readys follow from the first
  // axi_clk edge after that first clk edge.
  logic core_reset_seen = 0;
  int   axi_edges_in_reset = 0;

  always @(posedge clk) begin
    string when;
    logic  axi_edge;
    logic  holding;

    axi_edge = axi_clk === 1'b1;
    if (rst_n !== 1'b1) begin
      core_low_edges  <= core_low_edges + 1;
      core_high_edges <= 0;
      core_reset_seen <= judged;
    end else begin
      core_low_edges  <= 0;
      core_high_edges <= core_high_edges + 1;
    end
    if (rst_n !== 1'b1 && core_low_edges == 0)
      axi_edges_in_reset <= 0;
    else if (axi_edge)
      axi_edges_in_reset <= axi_edges_in_reset + 1;

    holding = rst_n !== 1'b1 ? core_low_edges > 0 : core_reset_seen && core_high_edges < MAP_CLEAR_CYCLES;
    if (rst_n !== 1'b1)
      when = $sformatf("at edge %0d of rst_n low", core_low_edges + 1);
    else
      when = $sformatf("at edge %0d after rst_n rose", core_high_edges + 1);
    if (judged && holding) begin
      if (prim_ready !== 1'b0)
        report({"prim_ready high ", when});
      if (chunk_valid !== 1'b0)
        report({"chunk_valid high ", when});
    end
    if (judged && holding && axi_edge && axi_edges_in_reset > 0)
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)
        report($sformatf("AXI4-Lite ready high %s (awready %b wready %b arready %b)",
                         when, s_axi_awready, s_axi_wready, s_axi_arready));
  end

  // Response codes and read data between responses. The third axi_clk edge
  // that samples axi_rst_n low loads OKAY and 0, seen from the fourth such
  // edge on, and a core reset keeps the last response's values. The two
  // edges before the third may load an answer whose valid the reset hides,
  // so they are not judged.
  logic [1:0]  held_bresp = 0;
  logic [1:0]  held_rresp = 0;
  logic [31:0] held_rdata = 0;
  logic        holding = 0;
  string       held_from = "";
  int          axi_low_edges = 0;

  always @(posedge axi_clk) begin
    string when;
    logic  settling;

    settling = axi_rst_n !== 1'b1 && axi_low_edges < 3;
    if (axi_rst_n !== 1'b1)
      axi_low_edges++;
    else
      axi_low_edges = 0;

    if (settling) begin
      holding = axi_low_edges == 3;
      if (holding) begin
        {held_bresp, held_rresp, held_rdata} = '0;
        held_from = $sformatf("the third edge of axi_rst_n low in cycle %0d", cycle);
      end
    end else if (s_axi_bvalid === 1'b1 || s_axi_rvalid === 1'b1) begin
      {held_bresp, held_rresp, held_rdata} = {s_axi_bresp, s_axi_rresp, s_axi_rdata};
      held_from = $sformatf("the response in cycle %0d", cycle);
      holding = rst_n !== 1'b1;
    end else begin
      if (rst_n !== 1'b1)
        holding = 1;
      // Each change is reported once, and a change before the first
      // judgement stays expected until then.
      if (judged && holding && {s_axi_bresp, s_axi_rresp, s_axi_rdata} !== {held_bresp, held_rresp, held_rdata}) begin
        if (axi_rst_n !== 1'b1)
          when = $sformatf("at edge %0d of axi_rst_n low", axi_low_edges);
        else if (rst_n !== 1'b1)
          when = "with rst_n low";
        else
          when = "with no response since the reset";
        report($sformatf("bresp %b rresp %b rdata 0x%08h %s, expected %b %b 0x%08h from %s",
                         s_axi_bresp, s_axi_rresp, s_axi_rdata, when,
                         held_bresp, held_rresp, held_rdata, held_from));
        {held_bresp, held_rresp, held_rdata} = {s_axi_bresp, s_axi_rresp, s_axi_rdata};
        held_from = $sformatf("cycle %0d", cycle);
      end
    end
  end

  // ===========================================================================
  // STATUS.frame_done
  // ===========================================================================

  // The flag is followed from the ports alone, because the sign-off bench
  // may not reach inside the design. A frame-end beat accepted at clk edge E
  // sets it at E + 1. A full-strobe STATUS write with bit 4 set, accepted at
  // the axi_clk edge A, clears it at A + 1 unless a set falls there too. The
  // core reset clears it from the second edge after rst_n is first sampled
  // low. A STATUS read accepted at A returns the flag as it stands after A.
  logic       done_model = 1'bx;
  logic       beat_before = 0;
  logic       clear_before = 0;
  logic [1:0] core_low_before = 0;
  int         frame_end_beats = 0;
  longint     beat_cycle = -1;
  longint     core_fall_cycle = -1;
  longint     write_accept_cycle = -1;
  longint     read_accept_cycle = -1;
  logic       status_read_open = 0;
  logic       status_read_expected = 0;
  longint     status_read_cycle = 0;

  always @(posedge clk) begin
    logic beat;

    // flag after this edge
    if (core_low_before[1])
      done_model = 0;
    else if (beat_before)
      done_model = 1;
    else if (clear_before)
      done_model = 0;

    beat = chunk_valid === 1'b1 && chunk_ready === 1'b1 && chunk_data[190] === 1'b1;
    if (beat) begin
      frame_end_beats++;
      beat_cycle = cycle;
    end
    beat_before  = beat;
    clear_before = 0;
    if (rst_n !== 1'b1 && !core_low_before[0])
      core_fall_cycle = cycle;
    core_low_before = {core_low_before[0], rst_n !== 1'b1};

    if (axi_clk === 1'b1) begin

      // read taken at this edge
      if (axi_rst_n !== 1'b1)
        status_read_open = 0;
      else if (status_read_open && s_axi_rvalid === 1'b1 && s_axi_rready) begin
        status_read_open = 0;
        if (judged && s_axi_rresp === 2'b00 && status_read_expected !== 1'bx) begin
          if (s_axi_rdata[4] !== status_read_expected)
            report($sformatf("STATUS read accepted in cycle %0d gave frame_done %b, expected %b",
                             status_read_cycle, s_axi_rdata[4], status_read_expected));
          if (s_axi_rdata[31:5] !== 27'd0 || s_axi_rdata[2] !== 1'b0)
            report($sformatf("STATUS read accepted in cycle %0d gave reserved bits in 0x%08h",
                             status_read_cycle, s_axi_rdata));
        end
      end

      // accesses accepted at this edge
      if (s_axi_awvalid && s_axi_awready === 1'b1 && s_axi_wvalid && s_axi_wready === 1'b1) begin
        write_accept_cycle = cycle;
        clear_before = s_axi_awaddr[11:2] == 10'd1 && s_axi_wstrb == 4'hF && s_axi_wdata[4];
      end
      if (s_axi_arvalid && s_axi_arready === 1'b1) begin
        read_accept_cycle    = cycle;
        status_read_open     = s_axi_araddr[11:2] == 10'd1;
        status_read_expected = done_model;
        status_read_cycle    = cycle;
      end
    end
  end


  // ===========================================================================
  // Watchdog
  // ===========================================================================

  // A run ends when it overruns its cycle budget or when neither port
  // moves for longer than any flush or map clear takes.
  localparam int QUIET_LIMIT = 20000;

  longint cycle_limit = 150_000;
  longint last_progress = 0;
  longint progress_count = 0;

  always @(posedge clk) begin
    longint count;
    count = longint'(prim_accepts) + longint'(u_board.chunks_accepted)
            + longint'(u_axi.write_accepts) + longint'(u_axi.read_accepts);
    if (count != progress_count || !judged) begin
      progress_count <= count;
      last_progress  <= cycle;
    end
    if (cycle >= cycle_limit) begin
      report($sformatf("watchdog: run still going after %0d cycles", cycle_limit));
      finish_run();
    end
    if (cycle - last_progress > QUIET_LIMIT) begin
      report($sformatf("watchdog: no handshake on any port for %0d cycles", QUIET_LIMIT));
      finish_run();
    end
  end

  // ===========================================================================
  // Chunk port back-pressure
  // ===========================================================================

  localparam int READY_ALWAYS  = 0;
  localparam int READY_RANDOM  = 1;
  localparam int READY_STRETCH = 2;
  localparam int READY_PACED   = 3;
  localparam int READY_HELD    = 4;

  int chunk_pattern = READY_ALWAYS;
  int chunk_stall = 0;
  int chunk_burst = 0;

  // A run of appends to one bin completes a chunk every four appends. At a
  // pace slower than that, the paced pattern fills the chunk registers, so
  // that completing appends find their bank's register busy.
  always @(posedge clk) begin
    case (chunk_pattern)

      // random, with stalls of 10 to 60 and 500 to 1,500 cycles
      READY_RANDOM:
        if (chunk_stall > 0) begin
          chunk_ready <= 0;
          chunk_stall = chunk_stall - 1;
        end else if (next_random(64) == 0) begin
          chunk_ready <= 0;
          chunk_stall = next_random(32) == 0 ? 500 + next_random(1000) : 10 + next_random(50);
        end else
          chunk_ready <= next_random(4) != 0;

      // low for 1 to 16 cycles, then high for 1 to 4
      READY_STRETCH:
        if (chunk_stall > 0) begin
          chunk_ready <= 0;
          chunk_stall = chunk_stall - 1;
        end else if (chunk_burst > 0) begin
          chunk_ready <= 1;
          chunk_burst = chunk_burst - 1;
        end else begin
          chunk_ready <= 0;
          chunk_stall = next_random(16);
          chunk_burst = 1 + next_random(4);
        end

      // high once every 2 to 9 cycles, the pace changing every 128 cycles
      READY_PACED:
        chunk_ready <= cycle % (2 + (cycle / 128) % 8) == 0;

      // driven by the task that holds a frame-end beat
      READY_HELD: ;

      default:
        chunk_ready <= 1;
    endcase
  end

  // ===========================================================================
  // Resets
  // ===========================================================================

  // Bench view of the registers, so that a case writes only what changes
  logic [31:0] light_shadow [80];
  logic [31:0] standing_limit = POOL_LIMIT_RESET;
  logic [31:0] written_limit = POOL_LIMIT_RESET;
  int          frames_since_reset = 0;

  task automatic forget_core_state();
    for (int i = 0; i < 80; i++)
      light_shadow[i] = 0;
    standing_limit = POOL_LIMIT_RESET;
    written_limit = POOL_LIMIT_RESET;
    frames_since_reset = 0;
  endtask

  // Every task of the bench starts and ends just after a falling edge of
  // clk, where it drives. Verilator may let a process that wakes on a
  // rising edge change an input before the design samples it at that edge,
  // and no rising edge of either clock falls here.
  task automatic pulse_core_reset();
    rst_n <= 0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n <= 1;
    forget_core_state();
  endtask

  task automatic pulse_axi_reset();
    axi_rst_n <= 0;
    repeat (AXI_RESET_CYCLES) @(posedge axi_clk);
    @(negedge clk);
    axi_rst_n <= 1;
  endtask

  // Both start before a rising edge of axi_clk, so each is low for exactly
  // its minimum length.
  task automatic pulse_both_resets();
    while (axi_clk !== 1'b0)
      @(negedge clk);
    rst_n <= 0;
    axi_rst_n <= 0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n <= 1;
    axi_rst_n <= 1;
    forget_core_state();
  endtask

  task automatic wait_ready(int limit = 5000);
    int waited = 0;
    while (prim_ready !== 1'b1 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (prim_ready !== 1'b1)
      report($sformatf("prim_ready still low %0d cycles after the reset", limit));
  endtask

  task automatic power_on();
    for (int i = 0; i < 80; i++)
      light_shadow[i] = 0;
    rst_n = 0;
    axi_rst_n = 0;
    repeat (2 * CORE_RESET_CYCLES) @(posedge clk);
    judged = 1;
    @(negedge clk);
    while (axi_clk !== 1'b0)
      @(negedge clk);
    rst_n <= 1;
    axi_rst_n <= 1;
    forget_core_state();
    wait_ready();
  endtask

  // ===========================================================================
  // Cases
  // ===========================================================================

  string       case_folder = "tests/cases";
  logic [239:0] prims [PRIM_MAX];
  logic [31:0] lights [81];
  logic [31:0] limits [FRAME_MAX];
  logic [31:0] marks [PRIM_MAX];
  logic        has_marks = 0;
  int          frame_limit [FRAME_MAX];

  function automatic bit load_case(string name);
    string folder = {case_folder, "/", name};
    if (!u_board.load(folder))
      return 0;
    if (u_board.prim_total > PRIM_MAX) begin
      report($sformatf("%s: %0d primitives exceed the bench", name, u_board.prim_total));
      return 0;
    end
    for (int i = 0; i < u_board.prim_total; i++) begin
      prims[i] = {240{1'b1}};
      marks[i] = 32'hFFFF_FFFF;
    end
    for (int i = 0; i < 81; i++)
      lights[i] = 32'hFFFF_FFFF;
    for (int f = 0; f < FRAME_MAX; f++)
      limits[f] = 32'hFFFF_FFFF;
    if (!u_board.readable({folder, "/prims.hex"}) || !u_board.readable({folder, "/lights.hex"})) begin
      report({folder, ": prims.hex or lights.hex is missing"});
      return 0;
    end
    $readmemh({folder, "/prims.hex"}, prims, 0, u_board.prim_total - 1);
    $readmemh({folder, "/lights.hex"}, lights);
    if (u_board.readable({folder, "/limits.hex"}))
      $readmemh({folder, "/limits.hex"}, limits, 0, u_board.frame_total - 1);
    if (u_board.readable({folder, "/marks.hex"}))
      $readmemh({folder, "/marks.hex"}, marks, 0, u_board.prim_total - 1);
    if (prims[u_board.prim_total - 1][239] !== 1'b0 || lights[80] === 32'hFFFF_FFFF) begin
      report({folder, ": prims.hex or lights.hex is short"});
      return 0;
    end
    if (prims[u_board.prim_total - 1][238] !== 1'b1) begin
      report({folder, ": the last primitive does not end a frame"});
      return 0;
    end
    has_marks = marks[0] !== 32'hFFFF_FFFF;
    for (int f = 0; f < u_board.frame_total; f++) begin
      if (limits[f] !== 32'hFFFF_FFFF)
        frame_limit[f] = int'(limits[f][23:0]);
      else if (f == 0)
        frame_limit[f] = int'(lights[80][23:0]);
      else
        frame_limit[f] = frame_limit[f - 1];
      u_board.set_limit(f, frame_limit[f]);
    end
    if (limits[0] !== 32'hFFFF_FFFF && limits[0] !== lights[80])
      report({folder, ": limits.hex and lights.hex disagree on the first frame"});
    return 1;
  endfunction

  // ===========================================================================
  // Primitive port
  // ===========================================================================

  int     accepted = 0;
  realtime case_end_ns = 0;
  logic   poll_status = 0;
  logic   watching = 0;
  logic   settle_last_frame = 1;
  longint first_accept = 0;
  longint last_accept = 0;
  logic   stop_traffic = 0;

  // Handshakes are counted here, at the edge itself
  always @(posedge clk)
    if (judged && rst_n === 1'b1 && prim_valid && prim_ready === 1'b1) begin
      prim_accepts      <= prim_accepts + 1;
      prim_accept_cycle <= cycle;
    end

  // Presents one primitive and returns after the edge that accepts it.
  // The next call presents its primitive at once, so valid stays high.
  task automatic send(input logic [238:0] data, input bit last, output longint accept_edge);
    int ticket = prim_accepts;
    prim_valid <= 1;
    prim_data  <= data;
    do
      @(negedge clk);
    while (prim_accepts <= ticket && !stop_traffic);
    accept_edge = prim_accept_cycle;
    if (last || stop_traffic)
      prim_valid <= 0;
    if (!stop_traffic) begin
      if (accepted == 0)
        first_accept = accept_edge;
      last_accept = accept_edge;
      accepted++;
    end
  endtask

  task automatic disable_lights();
    for (int light = 0; light < 8; light++)
      if (light_shadow[10 * light + 3][31]) begin
        u_axi.write_ok(light_address(light, 3), 0);
        light_shadow[10 * light + 3] = 0;
      end
  endtask

  // An end-of-frame primitive with every light disabled ends an empty frame,
  // so that a new POOL_LIMIT stands from the next frame on.
  task automatic start_frame_with_limit(logic [31:0] limit);
    longint accept_edge;
    int frame_ends = u_board.idle_frame_ends;
    int waited = 0;
    disable_lights();
    u_axi.write_ok(POOL_LIMIT_ADDRESS, limit);
    written_limit = limit;
    send({1'b1, 238'd0}, 1, accept_edge);
    while (u_board.idle_frame_ends == frame_ends && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    if (u_board.idle_frame_ends == frame_ends)
      report("no frame-end beat for an empty frame");
    standing_limit = limit;
    frames_since_reset++;
  endtask

  task automatic configure_lights();
    for (int i = 0; i < 80; i++)
      if (lights[i] !== light_shadow[i]) begin
        u_axi.write_ok(light_address(i / 10, i % 10), lights[i]);
        light_shadow[i] = lights[i];
      end
  endtask

  task automatic wait_frames(int frames, int limit);
    int waited = 0;
    while (u_board.frame < frames && waited < limit && !stop_traffic) begin
      @(negedge clk);
      waited++;
    end
    if (u_board.frame < frames && !stop_traffic)
      report($sformatf("frame %0d has not ended after %0d cycles", u_board.frame, limit));
  endtask

  // Idle means no work in STATUS.busy and a quiet chunk port.
  task automatic wait_idle();
    logic [31:0] status;
    int quiet = 0;
    int polls = 0;
    do begin
      u_axi.read_ok(STATUS_ADDRESS, status);
      polls++;
    end while (status[0] !== 1'b0 && polls < 200);
    if (status[0] !== 1'b0)
      report("STATUS.busy does not fall");
    while (quiet < 8) begin
      @(negedge clk);
      quiet = chunk_valid === 1'b1 ? 0 : quiet + 1;
    end
  endtask

  // Sent and discarded chunks of a frame that may run out of indices. The
  // STATUS write clears the given bits.
  task automatic check_discards(int f, logic [31:0] clear_bits = STATUS_OVERFLOW);
    logic [31:0] discarded;
    logic [31:0] status;
    int expected_chunks = u_board.frame_chunks[f];
    int sent = u_board.chunks_sent[f];
    int low = expected_chunks - frame_limit[f];
    int high = expected_chunks - frame_limit[f] + 3;
    if (low < 0)
      low = 0;
    u_axi.read_ok(DISCARD_COUNT_ADDRESS, discarded);
    u_axi.read_ok(STATUS_ADDRESS, status);
    $display("frame %0d: %0d chunks expected, %0d sent, %0d discarded, limit %0d",
             f, expected_chunks, sent, discarded, frame_limit[f]);
    if (sent + int'(discarded) != expected_chunks)
      report($sformatf("frame %0d: %0d sent and %0d discarded of %0d chunks", f, sent, discarded, expected_chunks));
    if (int'(discarded) < low || int'(discarded) > high)
      report($sformatf("frame %0d: %0d discarded, expected %0d to %0d", f, discarded, low, high));
    if (status[1] !== (discarded != 0))
      report($sformatf("frame %0d: STATUS.overflow %0b with %0d discarded", f, status[1], discarded));
    u_axi.write_ok(DISCARD_COUNT_ADDRESS, 32'h1234);
    u_axi.write_ok(STATUS_ADDRESS, clear_bits);
    u_axi.read_expect(DISCARD_COUNT_ADDRESS, 0);
    u_axi.read_expect(STATUS_ADDRESS, 0, clear_bits);
  endtask

  // Clears STATUS.frame_done after each frame end of the running case and
  // polls STATUS until the next one, so that every frame end is seen to set
  // the flag from 0 and the flag is seen low while each flush runs. The
  // last frame's flag is left set for the case's final check.
  task automatic watch_frame_ends();
    logic [31:0] status;
    int          frames = u_board.frame_total;
    int          first_beat = frame_end_beats;
    int          sets = 0;
    int          flush_polls = 0;
    int          flush_total = 0;

    while (sets < frames && !stop_traffic) begin
      u_axi.read_ok(STATUS_ADDRESS, status);
      if (status[4] === 1'b1 || (frame_end_beats - first_beat > sets && read_accept_cycle > beat_cycle + 1)) begin
        if (status[4] !== 1'b1)
          report($sformatf("frame %0d: STATUS.frame_done still 0 after the frame-end beat in cycle %0d", sets, beat_cycle));
        if (flush_polls == 0)
          report($sformatf("frame %0d: no read of STATUS saw the flush with frame_done 0", sets));
        sets++;
        flush_polls = 0;
        if (sets < frames)
          u_axi.write_ok(STATUS_ADDRESS, STATUS_FRAME_DONE);
      end else if (status[3] === 1'b1 && status[0] === 1'b1) begin
        flush_polls++;
        flush_total++;
      end
    end
    if (!stop_traffic && frame_end_beats - first_beat != frames)
      report($sformatf("%0d frame-end beats while the flag was seen set %0d times", frame_end_beats - first_beat, sets));
    $display("frame_done: set from 0 at %0d of %0d frame ends, read 0 in %0d reads during the flushes",
             sets, frame_end_beats - first_beat, flush_total);
    watching = 0;
  endtask

  // Plays one case from its folder and checks every list of every frame.
  task automatic play(string name, int mode);
    int           f = 0;
    longint       accept_edge;
    logic [31:0]  value;
    int           gap;
    int           worst = -1;
    bit           any_discard = 0;
    int           measured_numbers [$];
    int           measured_faces [$];
    int           measured_cycles [$];

    if (!load_case(name))
      return;

    if (frame_limit[0] != int'(standing_limit))
      start_frame_with_limit(frame_limit[0]);
    configure_lights();
    for (int i = 0; i < u_board.frame_total; i++)
      any_discard |= u_board.frame_may_discard[i];
    if (any_discard) begin
      u_axi.write_ok(DISCARD_COUNT_ADDRESS, 0);
      u_axi.write_ok(STATUS_ADDRESS, STATUS_OVERFLOW);
    end

    // Frames before the case, empty ones included, leave STATUS.frame_done
    // set, so it is cleared for the case's own frame ends.
    u_axi.write_ok(STATUS_ADDRESS, STATUS_FRAME_DONE);
    if (u_board.frame_total > 1 && frame_limit[1] != int'(written_limit)) begin
      u_axi.write_ok(POOL_LIMIT_ADDRESS, frame_limit[1]);
      written_limit = frame_limit[1];
    end

    accepted = 0;
    u_board.arm();
    if (poll_status) begin
      watching = 1;
      fork
        watch_frame_ends();
      join_none
    end
    for (int i = 0; i < u_board.prim_total && !stop_traffic; i++) begin
      bit measured = mode == ONE_BY_ONE && has_marks && marks[i][0];

      // Frame start: settle the last frame's discards, then write the
      // limit of the frame after this one.
      if (i > 0 && prims[i - 1][238] && f > 0) begin
        bit pause = u_board.frame_may_discard[f - 1]
                    || (f + 1 < u_board.frame_total && frame_limit[f + 1] != int'(written_limit));
        if (pause) begin
          prim_valid <= 0;
          wait_frames(f, 200000);
          if (u_board.frame_may_discard[f - 1])
            check_discards(f - 1);
          if (f + 1 < u_board.frame_total && frame_limit[f + 1] != int'(written_limit)) begin
            u_axi.write_ok(POOL_LIMIT_ADDRESS, frame_limit[f + 1]);
            written_limit = frame_limit[f + 1];
          end
        end
      end

      if (mode == RANDOM_GAPS && next_random(4) == 0) begin
        prim_valid <= 0;
        gap = 1 + next_random(6);
        repeat (gap) @(negedge clk);
      end

      if (measured) begin
        prim_valid <= 0;
        wait_idle();
        u_board.watch_id = prims[i][237:216];
        u_board.watch_active = 1;
        send(prims[i][238:0], 1, accept_edge);
        while (u_board.watch_active && cycle < accept_edge + 400)
          @(negedge clk);
        if (u_board.watch_active) begin
          report($sformatf("measured primitive %0d: no chunk carries it", i));
          u_board.watch_active = 0;
        end else begin
          int cycles = int'(u_board.watch_edge - accept_edge) - 2;
          $display("latency: primitive %0d touching %0d faces of a light, first list write after %0d cycles",
                   i, marks[i][7:4], cycles);
          if (cycles > worst)
            worst = cycles;
          measured_numbers.push_back(i);
          measured_faces.push_back(int'(marks[i][7:4]));
          measured_cycles.push_back(cycles);
        end
      end else
        send(prims[i][238:0], i == u_board.prim_total - 1, accept_edge);

      if (prims[i][238] === 1'b1) begin
        f++;
        if (test_name == "eof" && f == 1) begin
          u_axi.read_ok(STATUS_ADDRESS, value);
          if ((value & ~STATUS_OVERFLOW) !== (STATUS_FRAME_END | STATUS_BUSY))
            report($sformatf("STATUS 0x%08h during the flush, expected busy and frame end", value));
        end
      end
    end
    prim_valid <= 0;
    if (stop_traffic)
      return;

    wait_frames(u_board.frame_total, 400000);
    if (stop_traffic)
      return;
    case_end_ns = $realtime;
    frames_since_reset += u_board.frame_total;
    standing_limit = written_limit;
    while (watching)
      @(negedge clk);
    if (settle_last_frame && u_board.frame_may_discard[u_board.frame_total - 1])
      check_discards(u_board.frame_total - 1);

    // final state
    u_axi.read_expect(FRAME_COUNT_ADDRESS, frames_since_reset);
    if (settle_last_frame)
      u_axi.read_expect(STATUS_ADDRESS, STATUS_FRAME_DONE);
    $display("case %s: %0d primitives, %0d frames, %0d chunks expected, %0d cycles from first to last acceptance",
             name, u_board.prim_total, u_board.frame_total, u_board.chunk_total, last_accept - first_accept);
    if (worst >= 0)
      $display("FIGURE first_write_cycles %0d", worst);
    if (mode == ONE_BY_ONE && has_marks)
      check_rounds(measured_numbers, measured_faces, measured_cycles);
    u_board.disarm();
  endtask

  // A primitive of k faces passes face dispatch in ceil(k / FACE_UNITS)
  // rounds, and each round after the first adds exactly one cycle to the
  // single-face latency.
  function automatic void check_rounds(int numbers [$], int faces [$], int cycles [$]);
    int single = -1;
    foreach (faces[i])
      if (faces[i] == 1 && single < 0)
        single = cycles[i];
    if (single < 0) begin
      report("no single-face primitive was measured");
      return;
    end
    foreach (faces[i]) begin
      int rounds = faces[i] > FACE_UNITS ? (faces[i] + FACE_UNITS - 1) / FACE_UNITS : 1;
      if (cycles[i] != single + rounds - 1)
        report($sformatf("primitive %0d of %0d faces: first list write after %0d cycles, expected %0d for %0d dispatch rounds",
                         numbers[i], faces[i], cycles[i], single + rounds - 1, rounds));
    end
  endfunction

  function automatic int interval_x100();
    if (accepted < 2)
      return 0;
    return int'((100 * (last_accept - first_accept) + (accepted - 1) / 2) / (accepted - 1));
  endfunction

  // ===========================================================================
  // Register tests
  // ===========================================================================

  task automatic check_reset_values(bit lights_too);
    u_axi.read_expect(ID_ADDRESS, ID_VALUE);
    u_axi.read_expect(STATUS_ADDRESS, 0);
    u_axi.read_expect(POOL_LIMIT_ADDRESS, POOL_LIMIT_RESET);
    u_axi.read_expect(DISCARD_COUNT_ADDRESS, 0);
    u_axi.read_expect(FRAME_COUNT_ADDRESS, 0);
    if (lights_too)
      for (int i = 0; i < 80; i++)
        u_axi.read_expect(light_address(i / 10, i % 10), 0);
  endtask

  task automatic check_lights();
    for (int i = 0; i < 80; i++)
      u_axi.read_expect(light_address(i / 10, i % 10), light_shadow[i] & light_mask(i % 10));
  endtask

  task automatic expect_result(string what, logic [2:0] result, logic [2:0] expected);
    if (result !== expected)
      report($sformatf("%s: result %0d, expected %0d", what, result, expected));
  endtask

  // Orders a read and a write presented in the same cycle, after an access
  // of the given kind.
  task automatic check_arbitration(bit write_last, logic [11:0] address);
    logic [31:0] previous;
    logic [31:0] data;
    logic [2:0]  write_result;
    logic [2:0]  read_result;
    logic [31:0] written;
    longint      read_accept;
    longint      write_accept;
    longint      read_response;
    longint      write_response;

    u_axi.read_ok(address, previous);
    written = ~previous & light_mask(int'(address[5:2]));
    if (write_last)
      u_axi.write_ok(address, previous);
    u_axi.log_edge.delete();
    u_axi.log_kind.delete();
    fork
      u_axi.write(address, written, 4'hF, write_result);
      u_axi.read(address, data, read_result);
    join
    expect_result("arbitrated write", write_result, OKAY);
    expect_result("arbitrated read", read_result, OKAY);

    read_accept = -1;
    write_accept = -1;
    read_response = -1;
    write_response = -1;
    foreach (u_axi.log_kind[i])
      case (u_axi.log_kind[i])
        u_axi.WRITE_ACCEPT:   write_accept = u_axi.log_edge[i];
        u_axi.READ_ACCEPT:    read_accept = u_axi.log_edge[i];
        u_axi.WRITE_RESPONSE: write_response = u_axi.log_edge[i];
        u_axi.READ_RESPONSE:  read_response = u_axi.log_edge[i];
        default: ;
      endcase
    if (write_last) begin
      if (!(read_accept >= 0 && read_response >= 0 && read_response <= write_accept))
        report($sformatf("after a write the read goes first: read accepted %0d, answered %0d, write accepted %0d",
                         read_accept, read_response, write_accept));
      if (data !== previous)
        report($sformatf("read served first returned 0x%08h, expected the old 0x%08h", data, previous));
    end else begin
      if (!(write_accept >= 0 && write_response >= 0 && write_response <= read_accept))
        report($sformatf("after a read the write goes first: write accepted %0d, answered %0d, read accepted %0d",
                         write_accept, write_response, read_accept));
      if (data !== written)
        report($sformatf("read served second returned 0x%08h, expected the new 0x%08h", data, written));
    end
    light_shadow[(address - 12'h100) / 64 * 10 + address[5:2]] = written;
  endtask

  task automatic run_axi();
    logic [31:0] data;
    logic [2:0]  result;
    logic [31:0] value;
    logic [3:0]  strobes [5] = '{4'h0, 4'h1, 4'h7, 4'hE, 4'h8};
    logic [11:0] unmapped [9] = '{12'h014, 12'h018, 12'h0FC, 12'h128, 12'h13C, 12'h2E8, 12'h300, 12'h7F0, 12'hFFC};

    check_reset_values(1);

    // low address bits are ignored
    u_axi.read_expect(12'h003, ID_VALUE);
    u_axi.read_expect(12'h002, ID_VALUE);

    // read-only registers
    u_axi.write_ok(ID_ADDRESS, 32'hFFFF_FFFF);
    u_axi.read_expect(ID_ADDRESS, ID_VALUE);
    u_axi.write_ok(FRAME_COUNT_ADDRESS, 32'hFFFF_FFFF);
    u_axi.read_expect(FRAME_COUNT_ADDRESS, 0);
    u_axi.write_ok(STATUS_ADDRESS, 32'hFFFF_FFFF);
    u_axi.read_expect(STATUS_ADDRESS, 0);

    // POOL_LIMIT and DISCARD_COUNT
    u_axi.write_ok(POOL_LIMIT_ADDRESS, 32'hFFFF_FFFF);
    u_axi.read_expect(POOL_LIMIT_ADDRESS, 32'h00FF_FFFF);
    u_axi.write_ok(POOL_LIMIT_ADDRESS, 32'h0000_0123);
    u_axi.read_expect(POOL_LIMIT_ADDRESS, 32'h0000_0123);
    u_axi.write_ok(POOL_LIMIT_ADDRESS, POOL_LIMIT_RESET);
    u_axi.write_ok(DISCARD_COUNT_ADDRESS, 32'hFFFF_FFFF);
    u_axi.read_expect(DISCARD_COUNT_ADDRESS, 0);

    // light registers hold their fields only
    for (int i = 0; i < 80; i++) begin
      value = {16'(next_random(65536)), 16'(next_random(65536))};
      u_axi.write_ok(light_address(i / 10, i % 10), value);
      light_shadow[i] = value & light_mask(i % 10);
    end
    check_lights();
    for (int i = 0; i < 80; i++) begin
      u_axi.write_ok(light_address(i / 10, i % 10), 32'hFFFF_FFFF);
      u_axi.read_expect(light_address(i / 10, i % 10), light_mask(i % 10));
      light_shadow[i] = light_mask(i % 10);
    end
    u_axi.read_expect(12'h101 + 12'h040, light_mask(0));

    // strobes other than 0xF change nothing
    foreach (strobes[i]) begin
      u_axi.write(light_address(2, 1), 32'h0000_0000, strobes[i], result);
      expect_result($sformatf("write with strobe 0x%h", strobes[i]), result, SLVERR);
    end
    u_axi.read_expect(light_address(2, 1), light_mask(1));

    // unmapped addresses
    foreach (unmapped[i]) begin
      u_axi.read(unmapped[i], data, result);
      expect_result($sformatf("read of 0x%03h", unmapped[i]), result, SLVERR);
      if (data !== 0)
        report($sformatf("read of unmapped 0x%03h returned 0x%08h", unmapped[i], data));
      u_axi.write(unmapped[i], 32'h0, 4'hF, result);
      expect_result($sformatf("write of 0x%03h", unmapped[i]), result, SLVERR);
    end
    check_lights();
    u_axi.read_expect(POOL_LIMIT_ADDRESS, POOL_LIMIT_RESET);

    // write address and data offered apart
    u_axi.write_lead = 3;
    u_axi.write_ok(light_address(5, 0), 32'h0012_3456);
    u_axi.write_lead = -3;
    u_axi.write_ok(light_address(5, 1), 32'h0065_4321);
    u_axi.write_lead = 0;
    light_shadow[50] = 32'h0012_3456;
    light_shadow[51] = 32'h0065_4321;
    u_axi.read_expect(light_address(5, 0), 32'h0012_3456);
    u_axi.read_expect(light_address(5, 1), 32'h0065_4321);

    // same address, write then read
    for (int i = 0; i < 8; i++) begin
      value = {8'h00, 24'(next_random(1 << 24))};
      u_axi.write_ok(light_address(i, 2), value);
      u_axi.read_expect(light_address(i, 2), value);
      light_shadow[10 * i + 2] = value;
    end

    // arbitration both ways, then with slow responses
    check_arbitration(1, light_address(3, 0));
    check_arbitration(0, light_address(3, 0));
    check_arbitration(1, light_address(6, 4));
    u_axi.response_delay_max = 6;
    check_arbitration(0, light_address(6, 4));
    check_arbitration(1, light_address(7, 9));
    for (int i = 0; i < 80; i++) begin
      value = {16'(next_random(65536)), 16'(next_random(65536))} & light_mask(i % 10);
      u_axi.write_ok(light_address(i / 10, i % 10), value);
      light_shadow[i] = value;
    end
    check_lights();
    u_axi.response_delay_max = 0;

    // the registers take effect: bin a small case with what it loads
    play("geometry", BACK_TO_BACK);
    check_lights();
  endtask

  // ===========================================================================
  // Reset tests
  // ===========================================================================

  // Waits for the given number of accepted primitives, or gives up.
  task automatic wait_accepted(int count);
    int waited = 0;
    while (accepted < count && waited < 100000) begin
      @(negedge clk);
      waited++;
    end
    if (accepted < count)
      report($sformatf("only %0d primitives accepted, waited for %0d", accepted, count));
  endtask

  // Returns after the edge of the next acceptance of the given kind
  task automatic wait_accept(bit write);
    int previous = write ? u_axi.write_accepts : u_axi.read_accepts;
    do
      @(negedge clk);
    while ((write ? u_axi.write_accepts : u_axi.read_accepts) <= previous && cycle < cycle_limit);
  endtask

  // Reset kinds
  localparam int CORE = 0;
  localparam int AXI  = 1;
  localparam int BOTH = 2;

  task automatic pulse_reset(int kind);
    case (kind)
      CORE: pulse_core_reset();
      AXI:  pulse_axi_reset();
      default: pulse_both_resets();
    endcase
  endtask

  function automatic string kind_name(int kind);
    return kind == CORE ? "rst_n" : (kind == AXI ? "axi_rst_n" : "both resets");
  endfunction

  // A reset in the middle of a case. An AXI4-Lite read is open when the
  // reset starts, and another is presented in the first cycle after it.
  task automatic reset_mid_traffic(int kind, string name);
    logic [31:0] data;
    logic [2:0]  result;
    logic [31:0] id;
    logic [2:0]  id_result;
    logic [31:0] center;

    stop_traffic = 0;
    accepted = 0;
    u_board.disarm();
    fork
      play(name, BACK_TO_BACK);
      begin
        while (!u_board.armed)
          @(negedge clk);
        wait_accepted(u_board.prim_total / 3 + 1);
        center = light_shadow[0];
        fork
          u_axi.read(light_address(0, 0), data, result);
          begin
            wait_accept(0);
            repeat (next_random(3)) @(negedge clk);
            fork
              pulse_reset(kind);
              begin
                @(posedge clk);
                @(negedge clk);
                if (kind != AXI) begin
                  stop_traffic = 1;
                  u_board.disarm();
                end
              end
            join
            u_axi.read(ID_ADDRESS, id, id_result);
          end
        join
        if (kind == CORE) begin
          if (!(result === SLVERR && data === 0) && !(result === OKAY && data === center))
            report($sformatf("read open at rst_n: result %0d data 0x%08h", result, data));
        end else if (result !== DROPPED && !(result === OKAY && data === center))
          report($sformatf("read open at %s: result %0d data 0x%08h", kind_name(kind), result, data));
        if (id_result !== OKAY || id !== ID_VALUE)
          report($sformatf("first access after %s: result %0d data 0x%08h", kind_name(kind), id_result, id));
      end
    join
    prim_valid <= 0;
    if (kind != AXI) begin
      stop_traffic = 0;
      wait_ready();
      check_reset_values(1);
      play(name, BACK_TO_BACK);
    end else
      check_lights();
  endtask

  // Each access is accepted first, and the reset then starts a given number
  // of clk cycles later, so every cycle of the hand-off between the clocks
  // sees a reset start.
  task automatic reset_sweep(int kind, bit write);
    logic [31:0] data;
    logic [2:0]  result;
    logic [31:0] value;
    int          span;
    int          slave_errors;
    int          step = kind == CORE ? 1 : 2;
    longint      accept_cycle;

    // span of one access from acceptance to response, in clk cycles
    fork
      if (write)
        u_axi.write(light_address(1, 2), 32'h0000_0777, 4'hF, result);
      else
        u_axi.read(light_address(1, 2), data, result);
      begin
        wait_accept(write);
        accept_cycle = cycle;
      end
    join
    span = int'(cycle - accept_cycle) + 2;
    if (write)
      light_shadow[12] = 32'h0000_0777;

    slave_errors = 0;
    for (int offset = 0; offset <= span; offset += step) begin
      logic [31:0] id;
      logic [2:0]  id_result;
      logic [2:0]  first_result;
      logic [31:0] old_value = 32'h0000_0A5A;
      logic [31:0] new_value = 32'h0000_5A50 | 32'(offset);
      logic [11:0] target = light_address(1, write ? 1 : 0);
      string       what = $sformatf("%s %0d cycles into a %s", kind_name(kind), offset, write ? "write" : "read");

      u_axi.write_ok(target, old_value);
      fork
        if (write)
          u_axi.write(target, new_value, 4'hF, first_result);
        else
          u_axi.read(target, data, first_result);
        begin
          wait_accept(write);
          repeat (offset) @(negedge clk);
          pulse_reset(kind);
          u_axi.read(ID_ADDRESS, id, id_result);
        end
      join

      // the open access
      if (kind == CORE) begin
        if (first_result !== SLVERR && first_result !== OKAY)
          report($sformatf("%s: result %0d, expected SLVERR or OKAY", what, first_result));
        if (first_result === SLVERR)
          slave_errors++;
      end else if (first_result !== DROPPED && first_result !== OKAY && first_result !== SLVERR)
        report($sformatf("%s: result %0d", what, first_result));
      if (!write && first_result === OKAY && data !== old_value)
        report($sformatf("%s: read 0x%08h, expected 0x%08h", what, data, old_value));

      // the access presented in the first cycle after the reset
      if (id_result !== OKAY || id !== ID_VALUE)
        report($sformatf("%s: the next read of ID gave result %0d data 0x%08h", what, id_result, id));

      // what the register holds now
      u_axi.read_ok(target, value);
      if (kind == AXI) begin
        if (write && value !== old_value && value !== new_value)
          report($sformatf("%s: register holds 0x%08h", what, value));
        if (!write && value !== old_value)
          report($sformatf("%s: register holds 0x%08h after a read", what, value));
        light_shadow[write ? 11 : 10] = value;
      end else if (value !== 0)
        report($sformatf("%s: register holds 0x%08h after the core reset", what, value));
    end

    // The first offsets land before the answer, which must then be SLVERR
    if (kind == CORE && slave_errors == 0)
      report($sformatf("no %s open at rst_n was answered with SLVERR", write ? "write" : "read"));
  endtask

  // Each reset with no access open, after a read of ID, whose data is not
  // 0, and after a read of an unmapped address, whose code is SLVERR. The
  // response monitor judges the codes and the data through each reset and
  // the idle cycles after it.
  task automatic reset_after_responses();
    logic [31:0] data;
    logic [2:0]  result;
    for (int kind = CORE; kind <= BOTH; kind++) begin
      u_axi.read_expect(ID_ADDRESS, ID_VALUE);
      pulse_reset(kind);
      wait_ready();
      repeat (16) @(negedge clk);
      u_axi.read(12'h014, data, result);
      expect_result($sformatf("read of 0x014 after %s", kind_name(kind)), result, SLVERR);
      pulse_reset(kind);
      wait_ready();
      repeat (16) @(negedge clk);
    end
  endtask

  // A core reset must not repeat the last write when the hand-off has seen
  // an odd number of transfers.
  task automatic check_replay(int transfers);
    logic [31:0] data;
    pulse_axi_reset();
    for (int i = 0; i < transfers - 1; i++)
      if (i % 2 == 0)
        u_axi.read_ok(light_address(4, 0), data);
      else
        u_axi.write_ok(light_address(4, 0), 32'h0000_0100);
    u_axi.write_ok(light_address(2, 3), 32'h8000_0100);
    repeat (3) @(negedge clk);
    pulse_core_reset();
    wait_ready();
    repeat (20) @(negedge clk);
    u_axi.read_expect(light_address(2, 3), 0);
    u_axi.read_expect(light_address(4, 0), 0);
    repeat (20) @(negedge clk);
    u_axi.read_expect(light_address(2, 3), 0);
  endtask

  // An AXI4-Lite reset must not repeat the last write either, when the
  // hand-off has seen an odd number of transfers. Light 0 sends one entry
  // to bin 0, and the frames run under a pool limit of 0, so each frame end
  // discards one open chunk, counts it and sets both flags after the last
  // write has cleared them. The reset that follows must leave all three.
  task automatic check_axi_replay(int transfers);
    logic [31:0] data;
    longint      accept_edge;
    int          frame_ends;
    int          waited;
    logic [11:0] target [2]   = '{DISCARD_COUNT_ADDRESS, STATUS_ADDRESS};
    logic [31:0] clear [2]    = '{32'd0, STATUS_OVERFLOW | STATUS_FRAME_DONE};
    logic [31:0] expected [2] = '{32'd1, STATUS_OVERFLOW | STATUS_FRAME_DONE};

    start_frame_with_limit(0);
    u_axi.write_ok(light_address(0, 3), 32'h8000_03E8);
    light_shadow[3] = 32'h8000_03E8;
    foreach (target[n]) begin
      pulse_axi_reset();
      for (int i = 0; i < transfers - 1; i++)
        u_axi.read_ok(ID_ADDRESS, data);
      u_axi.write_ok(target[n], clear[n]);

      // an end-of-frame primitive at x 5 on the +X face of light 0
      frame_ends = u_board.idle_frame_ends;
      waited = 0;
      send({1'b1, 22'd1, {3{24'd0, 24'd0, 24'd5}}}, 1, accept_edge);
      while (u_board.idle_frame_ends == frame_ends && waited < 20000) begin
        @(negedge clk);
        waited++;
      end
      if (u_board.idle_frame_ends == frame_ends)
        report("no frame-end beat for a frame that discards its one chunk");
      frames_since_reset++;

      repeat (4) @(negedge clk);
      pulse_axi_reset();
      u_axi.read_expect(target[n], expected[n]);
    end
    pulse_core_reset();
    wait_ready();
  endtask

  // Core resets with the tile pipelines full, in workload traffic, which
  // keeps every face unit busy, and in manyface traffic, which takes several
  // dispatch rounds. They come at several depths into the traffic, with the
  // chunk port open or held back. No chunk may leave in the idle spell after
  // each reset, and the case played next must give exactly its lists.
  task automatic reset_in_busy_tiles();
    string busy_case [6] = '{"workload", "manyface", "workload", "manyface", "workload", "manyface"};
    int    depth [6]     = '{2, 9, 37, 4, 400, 60};
    int    pattern [6]   = '{READY_ALWAYS, READY_ALWAYS, READY_STRETCH, READY_ALWAYS, READY_STRETCH, READY_STRETCH};

    foreach (depth[n]) begin
      chunk_pattern = pattern[n];
      stop_traffic = 0;
      accepted = 0;
      u_board.disarm();
      fork
        play(busy_case[n], BACK_TO_BACK);
        begin
          while (!u_board.armed)
            @(negedge clk);
          wait_accepted(depth[n]);
          repeat (next_random(3)) @(negedge clk);
          fork
            pulse_core_reset();
            begin
              @(posedge clk);
              @(negedge clk);
              stop_traffic = 1;
              u_board.disarm();
            end
          join
        end
      join
      prim_valid <= 0;
      chunk_pattern = READY_ALWAYS;
      stop_traffic = 0;
      wait_ready();
      $display("core reset %0d of %s traffic after %0d primitives", n, busy_case[n], depth[n]);

      // idle spell
      repeat (100) @(negedge clk);
      check_reset_values(0);

      play("latency", BACK_TO_BACK);
    end
  endtask

  task automatic run_reset();
    reset_mid_traffic(AXI, "eof");
    reset_mid_traffic(CORE, "eof");
    reset_mid_traffic(BOTH, "eof");

    for (int kind = CORE; kind <= BOTH; kind++) begin
      reset_sweep(kind, 0);
      reset_sweep(kind, 1);
      wait_ready();
    end

    check_replay(1);
    check_replay(3);
    check_axi_replay(1);
    check_axi_replay(3);
    check_reset_values(1);
    reset_after_responses();

    // a core reset while the chunk port is held back
    chunk_pattern = READY_RANDOM;
    reset_mid_traffic(CORE, "manyface");
    chunk_pattern = READY_ALWAYS;

    reset_in_busy_tiles();
  endtask

  // ===========================================================================
  // Frame done tests
  // ===========================================================================

  // What meets a held frame-end beat
  localparam int BEAT_ALONE      = 0;
  localparam int BEAT_READ       = 1;
  localparam int BEAT_CLEAR      = 2;
  localparam int BEAT_AXI_RESET  = 3;
  localparam int BEAT_CORE_RESET = 4;

  task automatic release_beat();
    chunk_ready <= 1;
    @(negedge clk);
    chunk_ready <= 0;
  endtask

  // Ends a frame of one end-of-frame primitive, with every light disabled,
  // and holds its frame-end beat at the chunk port. The beat is then let
  // through alone, offset clk edges after the acceptance edge of a STATUS
  // read or clear, inside an AXI4-Lite reset, or at the first edge of a
  // core reset. After a reset, data is the first access's read of STATUS.
  task automatic held_frame_end(int meeting, int offset, output logic [31:0] data);
    longint     accept_edge;
    longint     access_edge;
    logic [2:0] result;
    int         frame_ends = u_board.idle_frame_ends;
    int         waited = 0;

    data = 0;
    chunk_pattern = READY_HELD;
    chunk_ready <= 0;
    send({1'b1, 238'd0}, 1, accept_edge);
    while (!(chunk_valid === 1'b1 && chunk_data[190] === 1'b1) && waited < 5000) begin
      @(negedge clk);
      waited++;
    end
    if (chunk_valid !== 1'b1) begin
      report("no frame-end beat for a frame of one end-of-frame primitive");
      chunk_pattern = READY_ALWAYS;
      return;
    end

    case (meeting)
      BEAT_READ, BEAT_CLEAR: begin
        fork
          if (meeting == BEAT_READ)
            u_axi.read(STATUS_ADDRESS, data, result);
          else
            u_axi.write(STATUS_ADDRESS, STATUS_FRAME_DONE, 4'hF, result);
          // The ready rises at an axi_clk edge, and the access is accepted
          // at the next one, two clk edges later.
          begin
            do
              @(negedge clk);
            while ((meeting == BEAT_READ ? s_axi_arready : s_axi_awready) !== 1'b1);
            repeat (offset + 1) @(negedge clk);
            release_beat();
          end
        join
        expect_result("STATUS access beside a held frame-end beat", result, OKAY);
        access_edge = meeting == BEAT_READ ? read_accept_cycle : write_accept_cycle;
        if (beat_cycle - access_edge != offset)
          report($sformatf("frame-end beat at edge %0d and STATUS %s accepted at edge %0d, %0d apart instead of %0d",
                           beat_cycle, meeting == BEAT_READ ? "read" : "write", access_edge,
                           beat_cycle - access_edge, offset));
        $display("frame_done: STATUS %s accepted at edge %0d, frame-end beat at edge %0d",
                 meeting == BEAT_READ ? "read" : "clear", access_edge, beat_cycle);
      end

      BEAT_AXI_RESET: begin
        fork
          pulse_axi_reset();
          begin
            @(negedge clk);
            release_beat();
            if (axi_rst_n !== 1'b0)
              report("the frame-end beat left outside the AXI4-Lite reset");
          end
        join
        u_axi.read(STATUS_ADDRESS, data, result);
        expect_result("first read of STATUS after axi_rst_n", result, OKAY);
      end

      // The beat is accepted at the first edge that samples rst_n low, so
      // it counts as made before the reset.
      BEAT_CORE_RESET: begin
        chunk_ready <= 1;
        fork
          pulse_core_reset();
          begin
            @(negedge clk);
            chunk_ready <= 0;
          end
        join
        u_axi.read(STATUS_ADDRESS, data, result);
        expect_result("first read of STATUS after rst_n", result, OKAY);
        if (beat_cycle != core_fall_cycle)
          report($sformatf("frame-end beat at edge %0d, rst_n first sampled low at edge %0d", beat_cycle, core_fall_cycle));
        $display("frame_done: frame-end beat at edge %0d, rst_n first sampled low at edge %0d", beat_cycle, core_fall_cycle);
      end

      default:
        release_beat();
    endcase

    chunk_pattern = READY_ALWAYS;
    wait_ready();
    if (meeting != BEAT_CORE_RESET) begin
      frames_since_reset++;
      if (u_board.idle_frame_ends != frame_ends + 1)
        report("the held frame-end beat was not seen at the chunk port");
    end
  endtask

  // A reset in the fourth frame of the eof case, whose first three frame
  // ends have set the flag. The first access after the reset reads STATUS.
  task automatic reset_in_frame(int kind);
    logic [31:0] status;
    logic [2:0]  result;
    int          beats;

    stop_traffic = 0;
    accepted = 0;
    u_board.disarm();
    fork
      play("eof", BACK_TO_BACK);
      begin
        while (!u_board.armed)
          @(negedge clk);
        wait_accepted(73);
        if (u_board.frame != 3 || done_model !== 1'b1)
          report($sformatf("%s: in frame %0d with frame_done %b, expected frame 3 with the flag set",
                           kind_name(kind), u_board.frame, done_model));
        beats = frame_end_beats;
        fork
          pulse_reset(kind);
          begin
            @(posedge clk);
            @(negedge clk);
            if (kind != AXI) begin
              stop_traffic = 1;
              u_board.disarm();
            end
          end
        join
        u_axi.read(STATUS_ADDRESS, status, result);
        $display("frame_done: %s in frame %0d, first read of STATUS 0x%08h", kind_name(kind), u_board.frame, status);
        if (frame_end_beats != beats)
          report($sformatf("%s: a frame ended before the first read of STATUS", kind_name(kind)));
        if (kind == AXI) begin
          if (result !== OKAY || status[4] !== 1'b1)
            report($sformatf("first read of STATUS after axi_rst_n: result %0d data 0x%08h, expected frame_done 1",
                             result, status));
        end else if (result !== OKAY || status !== 0)
          report($sformatf("first read of STATUS after %s: result %0d data 0x%08h, expected 0",
                           kind_name(kind), result, status));
      end
    join
    prim_valid <= 0;
    if (kind != AXI) begin
      stop_traffic = 0;
      wait_ready();
      check_reset_values(0);
    end
  endtask

  task automatic expect_status(string what, logic [31:0] data, logic [31:0] expected);
    if (data !== expected)
      report($sformatf("%s: STATUS 0x%08h, expected 0x%08h", what, data, expected));
  endtask

  task automatic run_frame_done();
    logic [31:0] data;
    logic [2:0]  result;

    check_reset_values(0);

    // a frame of one end-of-frame primitive, read at the beat's edge and
    // at the edge after it
    held_frame_end(BEAT_READ, 0, data);
    expect_status("read accepted at the frame-end beat", data, STATUS_FRAME_END);
    u_axi.read_expect(STATUS_ADDRESS, STATUS_FRAME_DONE);
    u_axi.read_expect(FRAME_COUNT_ADDRESS, 1);
    u_axi.write_ok(STATUS_ADDRESS, STATUS_FRAME_DONE);
    u_axi.read_expect(STATUS_ADDRESS, 0);
    held_frame_end(BEAT_READ, -1, data);
    expect_status("read accepted one edge after the frame-end beat", data, STATUS_FRAME_END | STATUS_FRAME_DONE);
    u_axi.read_expect(STATUS_ADDRESS, STATUS_FRAME_DONE);

    // a clear at the set's edge, one edge after it and one edge before it
    held_frame_end(BEAT_CLEAR, 0, data);
    u_axi.read_expect(STATUS_ADDRESS, STATUS_FRAME_DONE);
    held_frame_end(BEAT_CLEAR, -1, data);
    u_axi.read_expect(STATUS_ADDRESS, 0);
    held_frame_end(BEAT_CLEAR, 1, data);
    u_axi.read_expect(STATUS_ADDRESS, STATUS_FRAME_DONE);

    // writes that leave the flag set
    u_axi.write_ok(STATUS_ADDRESS, 0);
    u_axi.read_expect(STATUS_ADDRESS, STATUS_FRAME_DONE);
    u_axi.write_ok(STATUS_ADDRESS, ~STATUS_FRAME_DONE);
    u_axi.read_expect(STATUS_ADDRESS, STATUS_FRAME_DONE);
    u_axi.write(STATUS_ADDRESS, STATUS_FRAME_DONE, 4'h1, result);
    expect_result("STATUS write with strobe 0x1", result, SLVERR);
    u_axi.read_expect(STATUS_ADDRESS, STATUS_FRAME_DONE);
    u_axi.write_ok(ID_ADDRESS, 32'hFFFF_FFFF);
    u_axi.write_ok(POOL_LIMIT_ADDRESS, POOL_LIMIT_RESET | STATUS_FRAME_DONE);
    u_axi.write_ok(POOL_LIMIT_ADDRESS, POOL_LIMIT_RESET);
    u_axi.write_ok(DISCARD_COUNT_ADDRESS, STATUS_FRAME_DONE);
    u_axi.write_ok(FRAME_COUNT_ADDRESS, 32'hFFFF_FFFF);
    u_axi.write_ok(light_address(0, 1), STATUS_FRAME_DONE);
    u_axi.write_ok(light_address(0, 1), 0);
    u_axi.write(12'h024, 32'hFFFF_FFFF, 4'hF, result);
    expect_result("write of 0x024", result, SLVERR);
    u_axi.read_expect(STATUS_ADDRESS, STATUS_FRAME_DONE);

    // a write of 1 clears, with the low address bits ignored
    u_axi.write_ok(STATUS_ADDRESS | 12'h3, STATUS_FRAME_DONE);
    u_axi.read_expect(STATUS_ADDRESS, 0);
    u_axi.read_expect(FRAME_COUNT_ADDRESS, frames_since_reset);

    // every frame end of the eof case, back to back
    poll_status = 1;
    play("eof", BACK_TO_BACK);
    poll_status = 0;

    // overflow and frame_done, cleared apart and then together
    settle_last_frame = 0;
    play("frame_reuse", BACK_TO_BACK);
    settle_last_frame = 1;
    u_axi.read_expect(STATUS_ADDRESS, STATUS_OVERFLOW | STATUS_FRAME_DONE);
    u_axi.write_ok(STATUS_ADDRESS, STATUS_FRAME_DONE);
    u_axi.read_expect(STATUS_ADDRESS, STATUS_OVERFLOW);
    disable_lights();
    held_frame_end(BEAT_ALONE, 0, data);
    u_axi.read_expect(STATUS_ADDRESS, STATUS_OVERFLOW | STATUS_FRAME_DONE);
    check_discards(u_board.frame_total - 1, STATUS_OVERFLOW | STATUS_FRAME_DONE);
    u_axi.read_expect(STATUS_ADDRESS, 0);
    u_axi.read_expect(FRAME_COUNT_ADDRESS, frames_since_reset);

    // each reset alone in mid-frame, then both at their minimum lengths
    reset_in_frame(AXI);
    reset_in_frame(CORE);
    reset_in_frame(BOTH);

    // a frame end inside an AXI4-Lite reset is kept
    held_frame_end(BEAT_AXI_RESET, 0, data);
    expect_status("first read after an AXI4-Lite reset with a frame end inside it", data, STATUS_FRAME_DONE);
    u_axi.read_expect(FRAME_COUNT_ADDRESS, 1);

    // a frame end at the first edge of a core reset is cleared with it
    u_axi.write_ok(STATUS_ADDRESS, STATUS_FRAME_DONE);
    u_axi.read_expect(STATUS_ADDRESS, 0);
    held_frame_end(BEAT_CORE_RESET, 0, data);
    expect_status("first read after a core reset that met a frame end", data, 0);
    check_reset_values(0);

    // both resets with no traffic and the flag set
    held_frame_end(BEAT_ALONE, 0, data);
    u_axi.read_expect(STATUS_ADDRESS, STATUS_FRAME_DONE);
    pulse_both_resets();
    u_axi.read_ok(STATUS_ADDRESS, data);
    expect_status("first read after both resets", data, 0);
    wait_ready();
    check_reset_values(0);
  endtask

  // ===========================================================================
  // Runs
  // ===========================================================================

  initial begin
    int seed;

    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_folder));
    if ($value$plusargs("seed=%d", seed))
      random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 1;
    u_axi.random_state = random_state ^ 32'h5A5A_0F0F;
    if (test_name == "reset")
      cycle_limit = 400_000;
    void'($value$plusargs("cycle_limit=%d", cycle_limit));
    void'($value$plusargs("error_lines=%d", error_lines));
    u_axi.error_lines = error_lines;
    u_board.error_lines = error_lines;

    power_on();

    case (test_name)
      "workload": begin
        play("workload", BACK_TO_BACK);
        $display("FIGURE cycles %0d", last_accept - first_accept + 1);
        $display("FIGURE workload_from_ns %0d", int'((real'(first_accept) + 0.5) * period_ns));
        $display("FIGURE workload_to_ns %0d", int'(case_end_ns));
      end
      "throughput": begin
        play("throughput", BACK_TO_BACK);
        $display("FIGURE bin_interval_x100 %0d", interval_x100());
      end
      "tile_rate": begin
        string name;
        name = $sformatf("tile_rate_f%0d", FACE_UNITS);
        if (load_case(name) && u_board.case_face_units != FACE_UNITS)
          report($sformatf("%s was made for %0d face units", name, u_board.case_face_units));
        play(name, BACK_TO_BACK);
        $display("FIGURE tile_interval_x100 %0d", interval_x100());
      end
      "latency":
        play("latency", ONE_BY_ONE);
      "reset":
        run_reset();
      "axi":
        run_axi();
      "eof":
        play("eof", BACK_TO_BACK);
      "overflow": begin
        play("overflow", BACK_TO_BACK);
        pulse_core_reset();
        wait_ready();
        play("frame_reuse", BACK_TO_BACK);
      end
      "manyface":
        play("manyface", BACK_TO_BACK);
      "geometry":
        play("geometry", BACK_TO_BACK);
      "frame_done":
        run_frame_done();
      "random": begin
        chunk_pattern = READY_RANDOM;
        play($sformatf("random%0d", seed), RANDOM_GAPS);
        chunk_pattern = seed % 2 ? READY_STRETCH : READY_PACED;
        play("same_bin", BACK_TO_BACK);
      end
      default:
        report($sformatf("unknown test '%s'", test_name));
    endcase

    repeat (4) @(negedge clk);
    finish_run();
  end

endmodule
