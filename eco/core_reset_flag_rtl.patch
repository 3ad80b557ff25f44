# ============================================================================
# core_reset_flag_rtl.patch
# STATUS bit 3, set by every core reset
# ============================================================================

One core-domain register, core_reset, beside refused in the register file. Every
core reset sets it, and a write to STATUS with bit 3 = 1 clears it. It enters the
STATUS leg of the read multiplexer ahead of the load enable of read_data, so a read
returns its value in the core cycle in which the access is performed.

--- a/rtl/bpe_register_file.sv
+++ b/rtl/bpe_register_file.sv
@@ -54,6 +54,7 @@
   logic        refuse;
   logic        accept;
   logic        refused;
+  logic        core_reset;
   logic [31:0] signature;
   logic [31:0] read_value;
 
@@ -128,6 +129,15 @@
     end
   end
 
+  // core-reset flag, set by every core reset until written with one
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      core_reset <= 1'b1;
+    end else if (write & (access_address == ADDRESS_STATUS) & access_data[3]) begin
+      core_reset <= 1'b0;
+    end
+  end
+
   // A clear takes precedence over a fold in the same cycle. Such a fold
   // belongs to a beat issued before the write, so the result is the same.
   always_ff @(posedge clk) begin
@@ -149,7 +159,7 @@
       ADDRESS_SCALE     : read_value = scale;
       ADDRESS_INV_LEN   : read_value = inverse_length;
       ADDRESS_CONTROL   : read_value = {31'd0, exercise};
-      ADDRESS_STATUS    : read_value = {29'd0, holding_full, refused, busy};
+      ADDRESS_STATUS    : read_value = {28'd0, core_reset, holding_full, refused, busy};
       ADDRESS_SIGNATURE : read_value = signature;
       default           : read_value = '0;
     endcase
