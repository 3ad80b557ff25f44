# ============================================================================
# core_reset_flag_bench.patch
# The top bench reads the cases of its own copy
# ============================================================================

The bench builds each case's path from the define CASE_FOLDER, which the ECO's
design file sets to the patched copy's cases. Without it the bench reads
tests/cases/top/ as before.

--- a/tb/bpe_top_tb.sv
+++ b/tb/bpe_top_tb.sv
@@ -5,6 +5,12 @@
 
 `timescale 1ns / 1ps
 
+// A patched copy of the sources defines its own case folder, because the
+// cases under tests/cases/top keep the values of the unpatched design.
+`ifndef CASE_FOLDER
+`define CASE_FOLDER "tests/cases/top/"
+`endif
+
 module bpe_top_tb;
 
   // ==========================================================================
@@ -798,8 +804,8 @@
     void'($value$plusargs("test=%s", test_name));
     if ($value$plusargs("seed=%d", seed))
       void'($urandom(seed));
-    program_path  = {"tests/cases/top/", test_name, ".program.hex"};
-    expected_path = {"tests/cases/top/", test_name, ".expected.hex"};
+    program_path  = {`CASE_FOLDER, test_name, ".program.hex"};
+    expected_path = {`CASE_FOLDER, test_name, ".expected.hex"};
     $display("test %s, seed %0d", test_name, seed);
     $readmemh(program_path, program_memory);
     $readmemh(expected_path, expected_memory);
