--- a/rtl/dre_error_scale.sv	2026-12-25 09:00:48.000000000 +0000
+++ b/rtl/dre_error_scale.sv	2026-12-25 09:05:48.904856450 +0000
@@ -128,13 +128,14 @@
     .sum(add_out)
   );
 
-  // Round the scaled error to BF16, keeping its low half for revision B
-  /* verilator lint_off UNUSEDSIGNAL */
+  // Round the scaled error to BF16, to nearest even
   (* keep *)
   logic [31:0] error_whole;
-  /* verilator lint_on UNUSEDSIGNAL */
   logic        round_low;
+  /* verilator lint_off UNUSEDSIGNAL */
   logic        round_up;
+  /* verilator lint_on UNUSEDSIGNAL */
+  logic        round_even;
   logic [15:0] error;
   logic [31:0] scale;
   logic [31:0] query_scaled;
@@ -147,6 +148,7 @@
 
   // Register the tie so that timing sees the increment input switch and sizes
   // the carry chain for the round-up bit that revision B connects in its place.
+  // The register stays in revision B without a load, since only metal changes.
   always_ff @(posedge unit_clk) begin
     if (!rst_n) begin
       round_up <= 1'b0;
@@ -155,6 +157,9 @@
     end
   end
 
+  // Round up when the guard bit is set and the lsb or any lower bit is set
+  assign round_even = error_whole[15] && (error_whole[16] || error_whole[14:0] != 15'd0);
+
   // Sequence the operations
   always_ff @(posedge unit_clk) begin
     case (step)
@@ -188,7 +193,7 @@
         error_whole <= mul_out;
       end
       ROUND_ERROR: begin
-        error <= error_whole[31:16] + {15'd0, round_up};
+        error <= error_whole[31:16] + {15'd0, round_even};
       end
       TAKE_CORRECTION: begin
         mul_a <= gamma;
