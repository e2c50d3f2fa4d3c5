--- a/rtl/dre_bank_ctrl.sv	2026-12-25 09:00:48.000000000 +0000
+++ b/rtl/dre_bank_ctrl.sv	2026-12-25 09:05:53.130538353 +0000
@@ -69,7 +69,8 @@
   output logic                 zeroing,
   output logic                 pending_status,
   output logic                 pass_busy,
-  output logic [3:0]           passes_done
+  output logic [3:0]           passes_done,
+  output logic                 write_exception
 );
 
   localparam int READ_STAGE = 2;
@@ -284,6 +285,23 @@
     assign updated_word = first_groups;
   end
 
+  // Flag an Inf or a NaN in a lane result that a write-back takes. Each lane
+  // result of a pass goes into its word's write-back, group 0 through first_groups.
+  logic             result_taken;
+  logic [LANES-1:0] result_special;
+
+  if (GROUPS == 2) begin : g_two_taken
+    assign result_taken = pipe_valid[RESULT_STAGE] || pipe_valid[RESULT_STAGE + 1];
+  end else begin : g_one_taken
+    assign result_taken = pipe_valid[RESULT_STAGE];
+  end
+
+  for (genvar lane = 0; lane < LANES; lane++) begin : g_special
+    assign result_special[lane] = lane_result[32*lane + 23 +: 8] == 8'hFF;
+  end
+
+  assign write_exception = result_taken && result_special != '0;
+
   // Drive the bank ports: zeroing, load writes, write-backs and reads
   logic [7:0]   write_addr;
   logic [7:0]   load_addr;
--- a/rtl/dre_partition.sv	2026-12-25 09:00:48.000000000 +0000
+++ b/rtl/dre_partition.sv	2026-12-25 09:05:53.130867388 +0000
@@ -76,6 +76,7 @@
   logic                 pending;
   logic                 pass_busy;
   logic [3:0]           passes_done;
+  logic                 write_exception;
   logic                 pass_ready;
   logic                 pass_token;
   logic [1:0]           pass_seq;
@@ -159,7 +160,8 @@
     .zeroing(zeroing),
     .pending_status(pending),
     .pass_busy(pass_busy),
-    .passes_done(passes_done)
+    .passes_done(passes_done),
+    .write_exception(write_exception)
   );
 
   // State banks
@@ -409,7 +411,8 @@
     .col_parity(col_parity)
   );
 
-  // Register bc_ready and the status at the pins
+  // Register bc_ready and the status at the pins. Bit 3 is the sticky exception
+  // flag, which only this reset clears.
   logic busy;
 
   assign busy = pass_busy || pass_ready || loading;
@@ -420,7 +423,7 @@
       sts_word <= 8'b0000_0100;
     end else begin
       bc_ready <= ready_next && !zeroing;
-      sts_word <= {passes_done, 1'b0, zeroing, pending, busy};
+      sts_word <= {passes_done, sts_word[3] || write_exception, zeroing, pending, busy};
     end
   end
 
