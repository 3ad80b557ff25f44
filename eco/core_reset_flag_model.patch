# ============================================================================
# core_reset_flag_model.patch
# The core-reset flag in the model and the cases
# ============================================================================

STATUS bit 3 in the reference model and its self-checks, and the case core_reset_flag
in model/gen_top_cases.py. Two reads in held_row_ends and review_cases that named
the whole STATUS value now take the flag from the model.

--- a/model/bpe_model.py
+++ b/model/bpe_model.py
@@ -211,9 +211,10 @@
 
 ID_BASE = 0x42504500
 
-STATUS_BUSY     = 1 << 0
-STATUS_REFUSED  = 1 << 1
-STATUS_FULL     = 1 << 2
+STATUS_BUSY       = 1 << 0
+STATUS_REFUSED    = 1 << 1
+STATUS_FULL       = 1 << 2
+STATUS_CORE_RESET = 1 << 3
 
 RESET_ROW_LEN = 4
 RESET_SCALE   = 0x3F800000
@@ -262,6 +263,7 @@
         self.exercise = 0
         self.refused = 0
         self.signature = 0
+        self.core_reset = 1
 
         self.weight_address = 0
         self.saved_address = 0
@@ -289,7 +291,8 @@
         full = 0 if self.statistics_load_open else 1
         return ((1 if self.busy else 0)
                 | (self.refused << 1)
-                | (full << 2))
+                | (full << 2)
+                | (self.core_reset << 3))
 
     def reg_read(self, address):
         values = {
@@ -313,6 +316,8 @@
         if address == ADDRESS_STATUS:
             if data & STATUS_REFUSED:
                 self.refused = 0
+            if data & STATUS_CORE_RESET:
+                self.core_reset = 0
             return True
         if address not in (ADDRESS_MODE, ADDRESS_ROW_LEN, ADDRESS_SCALE,
                            ADDRESS_INV_LEN, ADDRESS_CONTROL, ADDRESS_SIGNATURE):
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -385,16 +385,16 @@
     check("row_len reset", top.reg_read(ADDRESS_ROW_LEN), 4)
     check("scale reset", top.reg_read(ADDRESS_SCALE), 0x3F800000)
     check("inv_len reset", top.reg_read(ADDRESS_INV_LEN), 0x3E800000)
-    check("status reset", top.reg_read(ADDRESS_STATUS), 0b100)
+    check("status reset", top.reg_read(ADDRESS_STATUS), 0b1100)
     check("unlisted", top.reg_read(0x3F), 0)
     check("mode 3 refused", top.reg_write(ADDRESS_MODE, 3), False)
     check("row_len 6 refused", top.reg_write(ADDRESS_ROW_LEN, 6), False)
     check("row_len 1028 refused", top.reg_write(ADDRESS_ROW_LEN, 1028), False)
     check("row_len 0 refused", top.reg_write(ADDRESS_ROW_LEN, 0), False)
     check("row_len kept", top.reg_read(ADDRESS_ROW_LEN), 4)
-    check("refused set", top.reg_read(ADDRESS_STATUS), 0b110)
+    check("refused set", top.reg_read(ADDRESS_STATUS), 0b1110)
     check("status w1c", top.reg_write(ADDRESS_STATUS, 0b010), True)
-    check("refused cleared", top.reg_read(ADDRESS_STATUS), 0b100)
+    check("refused cleared", top.reg_read(ADDRESS_STATUS), 0b1100)
     check("row_len 1024", top.reg_write(ADDRESS_ROW_LEN, 1024), True)
     check("row_len read", top.reg_read(ADDRESS_ROW_LEN), 1024)
     check("control", top.reg_write(ADDRESS_CONTROL, 0xFFFFFFFF), True)
@@ -404,6 +404,25 @@
 
 
 @test
+def top_core_reset_flag():
+    top = TopModel()
+    check("flag after reset", top.reg_read(ADDRESS_STATUS) & 0b1000, 0b1000)
+    check("write without bit 3", top.reg_write(ADDRESS_STATUS, 0xFFFFFFF7), True)
+    check("flag kept", top.reg_read(ADDRESS_STATUS), 0b1100)
+    top.reg_write(ADDRESS_SIGNATURE, 0xFFFFFFFF)
+    top.reg_write(0x0E, 0xFFFFFFFF)
+    check("flag kept by other addresses", top.reg_read(ADDRESS_STATUS), 0b1100)
+    top.reset_reg()
+    check("flag kept by a register reset", top.reg_read(ADDRESS_STATUS), 0b1100)
+    check("clear", top.reg_write(ADDRESS_STATUS, 0b1000), True)
+    check("flag cleared", top.reg_read(ADDRESS_STATUS), 0b0100)
+    top.reset_reg()
+    check("clear kept by a register reset", top.reg_read(ADDRESS_STATUS), 0b0100)
+    top.reset_core()
+    check("flag set by a core reset", top.reg_read(ADDRESS_STATUS), 0b1100)
+
+
+@test
 def top_matrix():
     top = TopModel()
     lanes = top.lanes
@@ -435,9 +454,9 @@
     check("signature write refused", top.reg_write(ADDRESS_SIGNATURE, 0), False)
     check("status write performed", top.reg_write(ADDRESS_STATUS, 0), True)
     check("mode kept", top.reg_read(ADDRESS_MODE), 0)
-    check("refused", top.reg_read(ADDRESS_STATUS), 0b111)
+    check("refused", top.reg_read(ADDRESS_STATUS), 0b1111)
     check("second beat ends the group", len(top.stream_beat(random_beat(), DEST_DATA, 0)), 1)
-    check("idle", top.reg_read(ADDRESS_STATUS), 0b110)
+    check("idle", top.reg_read(ADDRESS_STATUS), 0b1110)
     check("mode write accepted", top.reg_write(ADDRESS_MODE, MODE_SOFTMAX), True)
 
 
--- a/model/gen_top_cases.py
+++ b/model/gen_top_cases.py
@@ -44,6 +44,7 @@
     MODE_MATRIX,
     MODE_SOFTMAX,
     STATUS_BUSY,
+    STATUS_CORE_RESET,
     STATUS_FULL,
     STATUS_REFUSED,
     STATISTICS_GROUPS,
@@ -1229,7 +1230,7 @@
         case.group()
     case.wait_accepted(case.pushed)
     case.write(ADDRESS_ROW_LEN, 8, traffic=True, refused_by_busy=True)
-    case.read(ADDRESS_STATUS, traffic=True, expected=STATUS_BUSY | STATUS_REFUSED | STATUS_FULL)
+    case.read(ADDRESS_STATUS, traffic=True, expected=case.model.status() | STATUS_BUSY)
     case.sink(ALWAYS)
     case.idle()
     case.read(ADDRESS_ROW_LEN)
@@ -1900,8 +1901,7 @@
     case.matrix_group(beats=160)
     case.wait_blocked(40)
     case.write(ADDRESS_MODE, MODE_SOFTMAX, traffic=True, refused_by_busy=True)
-    case.read(ADDRESS_STATUS, traffic=True,
-              expected=STATUS_BUSY | STATUS_REFUSED | STATUS_FULL)
+    case.read(ADDRESS_STATUS, traffic=True, expected=case.model.status() | STATUS_BUSY)
     case.read(ADDRESS_MODE, traffic=True)
     case.sink(ALWAYS)
     case.idle()
@@ -1926,18 +1926,141 @@
     return case
 
 
+def test_core_reset_flag():
+    case = Case("core_reset_flag")
+    case.load_weight(case.random_weights(16))
+    case.load_saved(case.random_activations(16))
+    case.load_statistics(case.random_statistics(DEPTH))
+    case.idle()
+
+    # set by the reset at the start, kept by writes without bit 3
+    case.read(ADDRESS_STATUS)
+    for value in (0x00000000, STATUS_REFUSED, 0xFFFFFFF7):
+        case.write(ADDRESS_STATUS, value)
+        case.read(ADDRESS_STATUS)
+
+    # kept by writes of all ones to the addresses one bit away from STATUS
+    for address in (0x07, 0x04, 0x02, 0x0E, 0x16, 0x26):
+        case.write(address, MASK_32)
+        case.read(ADDRESS_STATUS)
+    case.configure(inverse_length=inverse(4))
+
+    # cleared by a write with bit 3 = 1, alone or with every bit
+    case.write(ADDRESS_STATUS, STATUS_CORE_RESET)
+    case.read(ADDRESS_STATUS)
+    case.write(ADDRESS_STATUS, STATUS_CORE_RESET)
+    case.read(ADDRESS_STATUS)
+    case.core_reset(loss=False)
+    case.read(ADDRESS_STATUS)
+    case.write(ADDRESS_MODE, 3)
+    case.write(ADDRESS_STATUS, MASK_32)
+    case.read(ADDRESS_STATUS)
+
+    # a register reset alone leaves the flag, clear or set
+    case.reg_reset()
+    case.read(ADDRESS_STATUS)
+    case.core_reset(loss=False, assert_phase=30, cycles=2, release_phase=200)
+    case.reg_reset(assert_phase=10, cycles=3, release_phase=120)
+    case.read(ADDRESS_STATUS)
+
+    # register resets in mid-traffic, then a core reset, with a STATUS read raised during
+    # the core reset and performed in the first core cycle after it
+    case.configure(mode=MODE_MATRIX, row_length=16)
+    case.write(ADDRESS_STATUS, STATUS_CORE_RESET)
+    case.sink(BURSTS, 8, 3)
+    case.source(RANDOM, 70)
+    base = case.pushed
+    for group in range(16):
+        case.note = "matrix before a core reset group %d" % group
+        case.group()
+    case.wait_accepted(base + 10)
+    case.read(ADDRESS_STATUS, mask=~STATUS_BUSY & MASK_32, traffic=True)
+    case.reg_reset(assert_phase=100, cycles=2, release_phase=60)
+    case.read(ADDRESS_STATUS, mask=~STATUS_BUSY & MASK_32, traffic=True)
+    case.wait_accepted(base + 30)
+    case.core_reset(assert_phase=45, cycles=60, release_phase=170, wait=False)
+    case.sink(ALWAYS)
+    case.source(ALWAYS)
+    case.read(ADDRESS_STATUS, mask=~STATUS_FULL & MASK_32, flags=NO_WAIT, traffic=True)
+    case.wait_reset()
+    case.reg_sync()
+    case.read(ADDRESS_STATUS)
+    case.configure(row_length=8)
+    case.sink(RANDOM, 60)
+    for group in range(6):
+        case.note = "matrix after a core reset group %d" % group
+        case.group()
+    case.wait_accepted(case.pushed - 12)
+    case.reg_reset(assert_phase=200, cycles=1, release_phase=30)
+    case.read(ADDRESS_STATUS, mask=~STATUS_BUSY & MASK_32, traffic=True)
+    case.sink(ALWAYS)
+    case.idle()
+
+    # a clear raised during a core reset is performed in the first core cycle after it
+    case.core_reset(loss=False, assert_phase=150, cycles=60, release_phase=70, wait=False)
+    case.write(ADDRESS_STATUS, STATUS_CORE_RESET, flags=NO_WAIT)
+    case.wait_reset()
+    case.reg_sync()
+    case.read(ADDRESS_STATUS)
+
+    # A clear met by a core reset in phase 2 is performed before the reset, which sets the
+    # flag again, or after it. The order is free.
+    for number, delay in enumerate((0, 3, 6, 10, 14, 18, 22, 27, 33, 40)):
+        case.write(ADDRESS_STATUS, STATUS_CORE_RESET, flags=NO_WAIT)
+        if delay:
+            case.wait_cycles(delay)
+        case.core_reset(loss=False, assert_phase=(delay * 29) % 250 + 3, cycles=2 + number % 3,
+                        release_phase=(delay * 61) % 250 + 3)
+        case.reg_sync()
+        status = case.model.status()
+        case.read(ADDRESS_STATUS, flags=CHOOSE, expected=status,
+                  alternative=status & ~STATUS_CORE_RESET)
+
+    # a clear acknowledged before a core reset is undone by it
+    case.write(ADDRESS_STATUS, STATUS_CORE_RESET, flags=HOLD)
+    case.core_reset(loss=False, assert_phase=90, cycles=6, release_phase=20)
+    case.release()
+    case.read(ADDRESS_STATUS)
+
+    # A read met by a core reset while its acknowledge crosses keeps the value of the cycle
+    # in which it was performed: refused without the flag. A read performed after the reset
+    # returns the flag without refused, and full is left out, because it can still be low.
+    for number, delay in enumerate((6, 10, 14, 18, 22, 26, 30, 34, 38)):
+        case.write(ADDRESS_MODE, 3)
+        case.write(ADDRESS_STATUS, STATUS_CORE_RESET)
+        case.read(ADDRESS_STATUS, mask=~STATUS_FULL & MASK_32, flags=NO_WAIT | CHOOSE,
+                  expected=case.model.status(), alternative=STATUS_CORE_RESET)
+        case.wait_cycles(delay)
+        case.core_reset(loss=False, assert_phase=(delay * 47) % 250 + 3, cycles=1 + number % 4,
+                        release_phase=(delay * 17) % 250 + 3)
+        case.reg_sync()
+
+    # the same read with its acknowledge seen before the core reset
+    case.write(ADDRESS_MODE, 3)
+    case.write(ADDRESS_STATUS, STATUS_CORE_RESET)
+    case.read(ADDRESS_STATUS, flags=HOLD)
+    case.core_reset(loss=False, assert_phase=40, cycles=3, release_phase=100)
+    case.release()
+    case.read(ADDRESS_STATUS)
+    case.write(ADDRESS_STATUS, MASK_32)
+    case.read(ADDRESS_STATUS)
+    case.finish()
+    return case
+
+
 TESTS = {
-    "workload":      test_workload,
-    "softmax":       test_softmax,
-    "layer_norm":    test_layer_norm,
-    "row_lengths":   test_row_length,
-    "backpressure":  test_backpressure,
-    "loads":         test_loads,
-    "registers":     test_registers,
-    "resets":        test_resets,
-    "specials":      test_specials,
-    "review_cases":  test_review_cases,
-    "held_row_ends": test_held_row_ends,
+    "workload":        test_workload,
+    "softmax":         test_softmax,
+    "layer_norm":      test_layer_norm,
+    "row_lengths":     test_row_length,
+    "backpressure":    test_backpressure,
+    "loads":           test_loads,
+    "registers":       test_registers,
+    "resets":          test_resets,
+    "specials":        test_specials,
+    "review_cases":    test_review_cases,
+    "held_row_ends":   test_held_row_ends,
+    "core_reset_flag": test_core_reset_flag,
 }
 
 
