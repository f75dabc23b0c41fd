--- a/model/test_model.py
+++ b/model/test_model.py
@@ -163,11 +163,21 @@
 
 class LinkTest(unittest.TestCase):
     def test_lane_word(self):
-        self.assertEqual(model.lane_word(0x3FF, 1), 0xFFF)
-        self.assertEqual(model.lane_unit_intervals(0xFFF), (0x3F, 0x3F))
-        self.assertEqual(model.lane_word(0x155, 0), 0x955)
-        self.assertEqual(model.lane_unit_intervals(0x955), (0x25, 0x15))
-        self.assertEqual(model.lane_word(0, 0), 0)
+        self.assertEqual(model.lane_word(0x3FF, 1), 0x7FF)
+        self.assertEqual(model.lane_unit_intervals(0x7FF), (0x1F, 0x3F))
+        self.assertEqual(model.lane_word(0x155, 0), 0x155)
+        self.assertEqual(model.lane_unit_intervals(0x155), (0x05, 0x15))
+        self.assertEqual(model.lane_word(0x154, 0), 0x954)
+        self.assertEqual(model.lane_unit_intervals(0x954), (0x25, 0x14))
+
+    def test_idle_word(self):
+        self.assertEqual(model.lane_word(0, 0), 0x800)
+        self.assertEqual(model.lane_unit_intervals(0x800), (0x20, 0x00))
+
+    def test_lane_parity_odd(self):
+        for sync in (0, 1):
+            for value in range(1024):
+                self.assertEqual(bin(model.lane_word(value, sync)).count("1") % 2, 1)
 
     def test_line_checksum(self):
         self.assertEqual(model.line_checksum([1, 2, 3]), 10 << 32 | 6)
--- a/model/wrp_model.py
+++ b/model/wrp_model.py
@@ -126,7 +126,7 @@
 
 def lane_word(value, sync):
     word = (sync & 1) << 10 | (value & 0x3FF)
-    parity = bin(word).count("1") & 1
+    parity = (bin(word).count("1") & 1) ^ 1
     return parity << 11 | word
 
 
