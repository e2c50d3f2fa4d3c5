--- a/tb/dre_slice_tb.sv	2026-12-25 09:00:48.000000000 +0000
+++ b/tb/dre_slice_tb.sv	2026-12-25 09:09:33.232934605 +0000
@@ -84,6 +84,7 @@
 
   // Run settings
   string test_name;
+  string case_dir;
   int unsigned seed;
   real core_period_ns;
   int errors;
@@ -196,7 +197,7 @@
     int head;
     int kind;
     int length;
-    base = {"tests/cases/", name};
+    base = {case_dir, name};
 
     // Read the three files
     if (!file_exists({base, ".len.hex"}) || !file_exists({base, ".tok.hex"}) ||
@@ -250,7 +251,7 @@
 
   task automatic load_regs(input string name);
     string path;
-    path = {"tests/cases/", name, ".regs.hex"};
+    path = {case_dir, name, ".regs.hex"};
     if (!file_exists(path))
       fatal($sformatf("%s is missing", path));
     $readmemh(path, regs_mem);
@@ -1589,12 +1590,17 @@
     check_counters("final", 16'h0000, tokens);
   endtask
 
+  // Revision B runs
+  `include "dre_slice_tb_revb.svh"
+
   // ------------------------------------------------------------------
   // Main
 
   initial begin
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
+    case_dir = "tests/cases/";
+    void'($value$plusargs("cases=%s", case_dir));
     seed = 1;
     void'($value$plusargs("seed=%d", seed));
     random_state = 32'h2545f491 ^ (seed * 32'h9e3779b9);
@@ -1691,6 +1697,11 @@
         watchdog_cycles = longint'(PASS_CYCLES) * 20;
         run_resets_random();
       end
+      "revision_b": begin
+        // Loads and unloads take as long at LANES = 4, so bound it by the slower build
+        watchdog_cycles = longint'(8192 / 2) * 60;
+        run_revision_b();
+      end
       default: fatal($sformatf("unknown run %s", test_name));
     endcase
     finish_run();
--- a/tb/files.f	2026-12-25 09:00:48.000000000 +0000
+++ b/tb/files.f	2026-12-25 09:09:27.717370118 +0000
@@ -32,3 +32,4 @@
 sim/fakeram_256x128.v
 sim/fakeregfile_64x64.v
 sim/DFFASRHQNx1_ASAP7_75t_L.v
++incdir+tb
--- a/tb/run.sh	2026-12-25 09:00:48.000000000 +0000
+++ b/tb/run.sh	2026-12-25 09:09:27.716861235 +0000
@@ -20,6 +20,7 @@
   "crossing"
   "resets_random +seed=1"
   "resets_random +seed=2"
+  "revision_b"
 )
 
 if [ $# -gt 0 ]; then
