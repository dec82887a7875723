// =============================================================================
// face_unit_probe.sv : valid stage checks bound into every face unit
// =============================================================================

`timescale 1ns/1ps

package face_unit_probe_pkg;
  int     probes = 0;
  longint beats = 0;
endpackage

module face_unit_probe (
  input logic       clk,
  input logic       rst_n,
  input logic       in_valid,
  input logic       out_ready,
  input logic       out_valid,
  input logic [4:0] inner_valid
);

  import face_unit_probe_pkg::*;

  // Valid of each of the six stages, as the accepted beats predict
  logic [5:0] expected;
  logic [5:0] seen;
  logic       reset_seen;

  assign seen = {out_valid, inner_valid};

  initial begin
    reset_seen = 0;
    #0;
    probes++;
  end

  // A synchronous reset clears every stage at the first edge that samples
  // it. Out of reset all six stages shift together on out_ready.
  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      expected   <= '0;
      reset_seen <= 1;
    end else if (out_ready) begin
      expected <= {expected[4:0], in_valid};
    end
  end

  always @(posedge clk)
    if (reset_seen && out_valid === 1'b1 && out_ready === 1'b1)
      beats++;

  stages_follow_beats: assert property (@(posedge clk) reset_seen |-> seen === expected)
    else $error("ERROR %m: stage valids %b (rectangle first, depth last), %b expected from the accepted beats",
                $sampled(seen), $sampled(expected));

endmodule

module face_unit_probe_count;

  import face_unit_probe_pkg::*;

  // eight tiles of three face units
  localparam int UNITS = 24;

  initial begin
    #1;
    if (probes != UNITS)
      $error("ERROR face unit probes: %0d bound, %0d expected", probes, UNITS);
  end

  final
    $display("face unit probes: %0d bound, %0d beats checked", probes, beats);

endmodule

// Every face unit, and the count once in the top
bind face_unit face_unit_probe face_probe (
  .clk         (clk),
  .rst_n       (rst_n),
  .in_valid    (in_valid),
  .out_ready   (out_ready),
  .out_valid   (out_valid),
  .inner_valid ({bound_valid, product_valid, recip_valid, normal_valid, depth_valid})
);

bind atlas_binner face_unit_probe_count face_probe_count ();
