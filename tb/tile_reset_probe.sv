// =============================================================================
// tile_reset_probe.sv : unknown-value checks at a tile's outputs
// =============================================================================

`timescale 1ns/1ps

module tile_reset_probe (
  input logic        clk,
  input logic        prim_credit,
  input logic [1:0]  hit_valid,
  input logic [1:0]  hit_last,
  input logic [17:0] hit_bin
);

  // The tile's path, without this probe's own instance name
  string tile;

  initial begin
    string path;
    path = $sformatf("%m");
    tile = path;
    for (int i = path.len() - 1; i > 0; i--)
      if (path[i] == ".") begin
        tile = path.substr(0, i - 1);
        break;
      end
    #0;
    reset_check_tb.tile_probes++;
    $display("probe     %s: prim_credit hit_valid hit_last every cycle, hit_bin with hit_valid", tile);
  end

  always @(negedge clk) begin
    if (reset_check_tb.checking) begin
      if ($isunknown(prim_credit))
        reset_check_tb.unknown_seen({tile, ".prim_credit"}, $sformatf("%b", prim_credit));
      if ($isunknown(hit_valid))
        reset_check_tb.unknown_seen({tile, ".hit_valid"}, $sformatf("%b", hit_valid));
      if ($isunknown(hit_last))
        reset_check_tb.unknown_seen({tile, ".hit_last"}, $sformatf("%b", hit_last));
      for (int lane = 0; lane < 2; lane++)
        if (hit_valid[lane] === 1'b1 && $isunknown(hit_bin[9*lane +: 9]))
          reset_check_tb.unknown_seen($sformatf("%s.hit_bin[%0d:%0d]", tile, 9*lane + 8, 9*lane),
                                      $sformatf("%b", hit_bin[9*lane +: 9]));
    end
  end

endmodule
