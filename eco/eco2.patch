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
 
