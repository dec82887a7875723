// =============================================================================
// scan_chain_tb.sv : scan shift through every chain of a routed level
// =============================================================================

`timescale 1ns/1ps

module scan_chain_tb;

  // Written by scripts/scan_chains.py from the netlist under test
  `include "chains.svh"

  // scan_clk of the scan shift constraints
  localparam real PERIOD_NS = 10.0;

  // Bits compared on each chain once it is flushed
  localparam int PATTERN_BITS = 256;

  // Errors printed per chain before the count alone goes on
  localparam int ERRORS_SHOWN = 3;

  function automatic int longest_chain();
    int longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (CHAIN_LENGTH[k] > longest) longest = CHAIN_LENGTH[k];
    end
    return longest;
  endfunction

  localparam int CYCLES = longest_chain() + PATTERN_BITS;

  // ---------------------------------------------------------------------------
  // Clock and held inputs
  // ---------------------------------------------------------------------------

  logic              clock = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #(PERIOD_NS / 2) clock = ~clock;

  // The functional inputs and both resets are held low for the whole shift,
  // as the tester holds them. The tester drives the one scan clock into both
  // clock ports of the top.
`ifdef SCAN_TOP
  atlas_binner dut (
    .clk           (clock),
    .rst_n         (1'b0),
    .axi_clk       (clock),
    .axi_rst_n     (1'b0),
    .prim_valid    (1'b0),
    .prim_data     ('0),
    .prim_ready    (),
    .chunk_valid   (),
    .chunk_data    (),
    .chunk_ready   (1'b0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_awaddr  ('0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_wdata   ('0),
    .s_axi_wstrb   ('0),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_araddr  ('0),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  shadow_tile dut (
    .clk         (clock),
    .rst_n       (1'b0),
    .prim_valid  (1'b0),
    .prim_vertex ('0),
    .prim_credit (),
    .cfg_write   (1'b0),
    .cfg_addr    ('0),
    .cfg_wdata   ('0),
    .cfg_rdata   (),
    .hit_valid   (),
    .hit_last    (),
    .hit_bin     (),
    .hit_credit  ('0),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`endif

  // ---------------------------------------------------------------------------
  // Pattern
  // ---------------------------------------------------------------------------

  bit          pattern [CHAINS][CYCLES];
  logic [31:0] state   [CHAINS];

  // xorshift32, one stream per chain
  function automatic logic [31:0] step(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // ---------------------------------------------------------------------------
  // Shift and compare
  // ---------------------------------------------------------------------------

  // A bit taken at edge c leaves a chain of L flops after edge c + L - 1, so
  // the output sampled after edge n carries the bit of edge n - L + 1.
  int errors      [CHAINS];
  int first_known [CHAINS];
  int failed = 0;
  int seed   = 1;

  task automatic check_outputs(int cycle);
    for (int k = 0; k < CHAINS; k++) begin
      int   taken = cycle - CHAIN_LENGTH[k] + 1;
      logic expected;
      if (first_known[k] < 0 && !$isunknown(scan_out[k])) first_known[k] = cycle;
      if (taken < 0) continue;
      expected = pattern[k][taken] ^ CHAIN_INVERTS[k];
      if (scan_out[k] !== expected) begin
        errors[k]++;
        if (errors[k] <= ERRORS_SHOWN) begin
          $display("ERROR chain %0d after edge %0d: scan_out %b, expected %b (bit of edge %0d)",
                   k, cycle, scan_out[k], expected, taken);
        end
      end
    end
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    for (int k = 0; k < CHAINS; k++) begin
      state[k]       = 32'h9E37_79B9 * (k + 1) ^ seed;
      errors[k]      = 0;
      first_known[k] = -1;
      for (int c = 0; c < CYCLES; c++) begin
        state[k]      = step(state[k]);
        pattern[k][c] = state[k][31];
      end
    end

    // The first bit is set before the first edge, so that no edge takes a
    // bit outside the pattern.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int k = 0; k < CHAINS; k++) scan_in[k] = pattern[k][cycle];
      @(posedge clock);
      @(negedge clock);
      check_outputs(cycle);
    end

    // Table
    $display("%5s %7s %8s %7s %8s %11s %7s %6s",
             "chain", "length", "polarity", "cycles", "compared", "first known", "errors", "result");
    for (int k = 0; k < CHAINS; k++) begin
      $display("%5d %7d %8s %7d %8d %11d %7d %6s",
               k, CHAIN_LENGTH[k], CHAIN_INVERTS[k] ? "inverts" : "same", CYCLES,
               CYCLES - CHAIN_LENGTH[k] + 1, first_known[k], errors[k], errors[k] ? "FAIL" : "PASS");
      if (errors[k]) failed++;
    end

    if (failed) begin
      $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
      $fatal(1, "scan shift failed");
    end
    $display("SCAN PASS: %0d chains, %0d edges", CHAINS, CYCLES);
    $finish;
  end

endmodule
