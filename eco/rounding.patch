--- a/rtl/dre_error_scale.sv	2026-12-25 09:00:48.000000000 +0000
+++ b/rtl/dre_error_scale.sv	2026-12-25 10:53:49.001084398 +0000
@@ -145,13 +145,14 @@
     .low(round_low)
   );
 
-  // Register the tie so that timing sees the increment input switch and sizes
-  // the carry chain for the round-up bit that revision B connects in its place.
+  // Round to nearest even. The round-up bit is formed from the product at the
+  // edge at which error_whole takes it, since revision A's layout keeps no low
+  // half of error_whole, and the incrementer adds it in the next step.
   always_ff @(posedge unit_clk) begin
     if (!rst_n) begin
       round_up <= 1'b0;
     end else begin
-      round_up <= round_low;
+      round_up <= round_low || (mul_out[15] && (mul_out[16] || mul_out[14:0] != 15'd0));
     end
   end
 
