// =============================================================================
// axi_regs.sv : AXI4-Lite slave, global registers and configuration bus
// =============================================================================

module axi_regs (
  input  logic             axi_clk,
  input  logic             axi_reset_n,
  input  logic             clk,
  input  logic             core_reset_n,
  input  logic             core_ready,
  input  logic             core_open,
  input  logic             scan_en,

  // AXI4-Lite slave
  input  logic             s_axi_awvalid,
  output logic             s_axi_awready,
  // Byte address bits 1 and 0 are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]      s_axi_awaddr,
  input  logic             s_axi_wvalid,
  output logic             s_axi_wready,
  input  logic [31:0]      s_axi_wdata,
  input  logic [3:0]       s_axi_wstrb,
  output logic             s_axi_bvalid,
  input  logic             s_axi_bready,
  output logic [1:0]       s_axi_bresp,
  input  logic             s_axi_arvalid,
  output logic             s_axi_arready,
  input  logic [11:0]      s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic             s_axi_rvalid,
  input  logic             s_axi_rready,
  output logic [31:0]      s_axi_rdata,
  output logic [1:0]       s_axi_rresp,

  // Configuration bus to the tiles
  output logic [7:0]       cfg_write,
  output logic [3:0]       cfg_addr,
  output logic [31:0]      cfg_wdata,
  input  logic [7:0][31:0] cfg_rdata,

  // Global registers
  input  logic             status_busy,
  input  logic             status_frame_end,
  input  logic             overflow,
  input  logic [31:0]      discard_count,
  input  logic             frame_end_accepted,
  output logic [23:0]      pool_limit,
  output logic             discard_clear,
  output logic             overflow_clear
);

  localparam logic [31:0] BLOCK_ID         = 32'h5341_4202;
  localparam logic [23:0] POOL_LIMIT_RESET = 24'h00_4000;

  // Requests and responses cross between the clocks as a toggle pair. The
  // two clocks come from one source with aligned rising edges, so every
  // path between the halves is timed as a synchronous path of one clk
  // period and needs no synchronizer.

  logic        request_toggle;
  logic        request_write;
  logic [9:0]  request_word;
  logic [31:0] request_data;
  logic        request_strobe_full;

  logic        response_toggle;
  logic        response_error;
  logic [31:0] response_data;

  // ===========================================================================
  // AXI half, on axi_clk
  // ===========================================================================

  logic        offer_write;
  logic        offer_read;
  logic        last_was_write;
  logic        open;
  logic        waiting;
  logic        bvalid;
  logic        rvalid;
  logic        slave_error;
  logic [31:0] rdata;

  logic        core_down;
  logic        write_accept;
  logic        read_accept;
  logic        accept;
  logic        answer;
  logic        answer_error;
  logic        response_done;
  logic        open_after;
  logic        last_write_after;
  logic        want_write;
  logic        want_read;
  logic        choose_write;
  logic        choose_read;
  logic        offer_allowed;

  // The core reset is seen through the register that resets the clk half,
  // so this half never takes the clk half's cleared toggle for an answer.
  assign core_down = !core_reset_n;

  assign write_accept  = offer_write && s_axi_awvalid && s_axi_wvalid;
  assign read_accept   = offer_read && s_axi_arvalid;
  assign accept        = write_accept || read_accept;
  assign answer        = waiting && (core_down || (response_toggle == request_toggle));
  assign answer_error  = core_down || response_error;
  assign response_done = (bvalid && s_axi_bready) || (rvalid && s_axi_rready);
  assign open_after    = accept || (open && !response_done);

  // Arbitration. A kind is offered only once its valid signals are seen,
  // which they hold until taken, so the write address and data are always
  // taken together. When both kinds wait, the one not served last goes.
  assign last_write_after = accept ? write_accept : last_was_write;
  assign want_write       = s_axi_awvalid && s_axi_wvalid;
  assign want_read        = s_axi_arvalid;
  assign choose_write     = want_write && (!want_read || !last_write_after);
  assign choose_read      = want_read && (!want_write || last_write_after);
  assign offer_allowed    = !open_after && core_ready && core_open && !core_down;

  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      offer_write    <= 1'b0;
      offer_read     <= 1'b0;
      last_was_write <= 1'b0;
      open           <= 1'b0;
      waiting        <= 1'b0;
      request_toggle <= 1'b0;
      bvalid         <= 1'b0;
      rvalid         <= 1'b0;
    end else begin
      offer_write    <= offer_allowed && choose_write;
      offer_read     <= offer_allowed && choose_read;
      last_was_write <= last_write_after;
      open           <= open_after;

      if (accept) begin
        waiting <= 1'b1;
      end else if (answer) begin
        waiting <= 1'b0;
      end

      // A core reset drops the toggle to match the cleared clk half, so
      // that the last request is not taken up again after the reset.
      if (core_down) begin
        request_toggle <= 1'b0;
      end else if (accept) begin
        request_toggle <= !request_toggle;
      end

      if (answer && request_write) begin
        bvalid <= 1'b1;
      end else if (s_axi_bready) begin
        bvalid <= 1'b0;
      end

      if (answer && !request_write) begin
        rvalid <= 1'b1;
      end else if (s_axi_rready) begin
        rvalid <= 1'b0;
      end
    end
  end

  // Request and response registers
  logic request_clock;
  logic answer_clock;

  clock_gate u_request_gate (
    .clk         (axi_clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (request_clock)
  );

  // The response registers also load while the registered AXI4-Lite reset
  // is asserted, so that the response codes read OKAY and the read data 0
  // from the reset until the first response.
  logic answer_load;

  assign answer_load = answer || !axi_reset_n;

  clock_gate u_answer_gate (
    .clk         (axi_clk),
    .enable      (answer_load),
    .test_enable (scan_en),
    .gated_clk   (answer_clock)
  );

  always_ff @(posedge request_clock) begin
    request_write       <= write_accept;
    request_word        <= write_accept ? s_axi_awaddr[11:2] : s_axi_araddr[11:2];
    request_data        <= s_axi_wdata;
    request_strobe_full <= (s_axi_wstrb == 4'hf);
  end

  always_ff @(posedge answer_clock) begin
    if (!axi_reset_n) begin
      slave_error <= 1'b0;
      rdata       <= 32'd0;
    end else begin
      slave_error <= answer_error;
      rdata       <= core_down ? 32'd0 : response_data;
    end
  end

  assign s_axi_awready = offer_write && axi_reset_n;
  assign s_axi_wready  = offer_write && axi_reset_n;
  assign s_axi_arready = offer_read && axi_reset_n;
  assign s_axi_bvalid  = bvalid && axi_reset_n;
  assign s_axi_bresp   = {slave_error, 1'b0};
  assign s_axi_rvalid  = rvalid && axi_reset_n;
  assign s_axi_rdata   = rdata;
  assign s_axi_rresp   = {slave_error, 1'b0};

  // ===========================================================================
  // Core half, on clk
  // ===========================================================================

  // Either reset clears this half, so that no answer to an access made
  // before a reset can complete one made after it. No request starts while
  // either reset holds the half: the axi_clk half clears its toggle up to
  // one clk cycle later, and until then the toggles still differ after an
  // odd number of accesses.

  logic        handoff_reset_n;
  logic        light_wait;
  logic [1:0]  wait_count;
  logic [2:0]  light;
  logic        start;
  logic [5:0]  light_offset;
  logic        global_hit;
  logic        light_hit;
  logic        refused;
  logic        complete;
  logic        complete_error;
  logic [31:0] complete_data;
  logic [31:0] global_value;
  logic        global_write;
  logic [31:0] frame_count;
  logic        frame_low_full;
  logic        frame_done;
  logic        frame_done_clear;

  assign handoff_reset_n = core_reset_n && axi_reset_n;

  assign start        = handoff_reset_n && (request_toggle != response_toggle) && !light_wait;
  assign light_offset = request_word[9:4] - 6'd4;
  assign global_hit   = (request_word[9:3] == 7'd0) && (request_word[2:0] <= 3'd4);
  assign light_hit    = (light_offset[5:3] == 3'd0) && (request_word[3:0] <= 4'd9);
  assign refused      = !(global_hit || light_hit) || (request_write && !request_strobe_full);
  assign global_write = start && !refused && global_hit && request_write;

  // Global read value
  always_comb begin
    case (request_word[2:0])
      3'd0:    global_value = BLOCK_ID;
      3'd1:    global_value = {27'd0, frame_done, status_frame_end, 1'b0, overflow, status_busy};
      3'd2:    global_value = {8'd0, pool_limit};
      3'd3:    global_value = discard_count;
      default: global_value = frame_count;
    endcase
  end

  // Completion
  always_comb begin
    complete       = 1'b0;
    complete_error = 1'b0;
    complete_data  = 32'd0;
    if (light_wait) begin
      complete = (wait_count == 2'd2);
      if (!request_write) begin
        complete_data = cfg_rdata[light];
      end
    end else if (start) begin
      if (refused) begin
        complete       = 1'b1;
        complete_error = 1'b1;
      end else if (global_hit) begin
        complete = 1'b1;
        if (!request_write) begin
          complete_data = global_value;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!handoff_reset_n) begin
      response_toggle <= 1'b0;
      light_wait      <= 1'b0;
      wait_count      <= 2'd0;
    end else begin
      if (complete) begin
        response_toggle <= request_toggle;
      end

      if (start && !refused && light_hit) begin
        light_wait <= 1'b1;
        wait_count <= 2'd0;
      end else if (complete) begin
        light_wait <= 1'b0;
      end else if (light_wait) begin
        wait_count <= wait_count + 2'd1;
      end
    end
  end

  logic response_clock;
  logic bus_clock;
  logic bus_load;

  assign bus_load = start && !refused && light_hit;

  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (complete),
    .test_enable (scan_en),
    .gated_clk   (response_clock)
  );

  clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (bus_load),
    .test_enable (scan_en),
    .gated_clk   (bus_clock)
  );

  always_ff @(posedge response_clock) begin
    response_error <= complete_error;
    response_data  <= complete_data;
  end

  always_ff @(posedge bus_clock) begin
    light     <= light_offset[2:0];
    cfg_addr  <= request_word[3:0];
    cfg_wdata <= request_data;
  end

  // The write strobe lasts one cycle, and the tile's register takes it two
  // cycles later, before the response leaves.
  always_ff @(posedge clk) begin
    if (!handoff_reset_n) begin
      cfg_write <= 8'd0;
    end else if (bus_load && request_write) begin
      cfg_write <= 8'b1 << light_offset[2:0];
    end else begin
      cfg_write <= 8'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Global registers
  // ---------------------------------------------------------------------------

  // The frame count adds in two halves, with the carry taken from a flag
  // registered a cycle before. Frame ends lie hundreds of cycles apart, so
  // the flag is always current when the count moves.

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      pool_limit     <= POOL_LIMIT_RESET;
      frame_count    <= 32'd0;
      frame_low_full <= 1'b0;
    end else begin
      if (global_write && request_word[2:0] == 3'd2) begin
        pool_limit <= request_data[23:0];
      end
      if (frame_end_accepted) begin
        frame_count[15:0]  <= frame_count[15:0] + 16'd1;
        frame_count[31:16] <= frame_count[31:16] + 16'(frame_low_full);
      end
      frame_low_full <= (frame_count[15:0] == 16'hffff);
    end
  end

  // A frame end and a clear in the same cycle leave the flag set, so that
  // no finished frame is lost.
  assign frame_done_clear = global_write && (request_word[2:0] == 3'd1) && request_data[4];

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      frame_done <= 1'b0;
    end else if (frame_end_accepted) begin
      frame_done <= 1'b1;
    end else if (frame_done_clear) begin
      frame_done <= 1'b0;
    end
  end

  assign discard_clear  = global_write && (request_word[2:0] == 3'd3);
  assign overflow_clear = global_write && (request_word[2:0] == 3'd1) && request_data[1];

endmodule
