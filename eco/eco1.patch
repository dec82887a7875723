--- a/rtl/axi_regs.sv
+++ b/rtl/axi_regs.sv
@@ -174,9 +174,16 @@
     .gated_clk   (request_clock)
   );
 
+  // The response registers also load in every AXI4-Lite reset cycle, so
+  // that the response codes read OKAY and the read data 0 from the reset
+  // until the first response.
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
