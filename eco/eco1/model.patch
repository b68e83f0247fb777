--- a/model/cns_model.py
+++ b/model/cns_model.py
@@ -23,6 +23,7 @@
 MEDIAN_OFFSET = 1 << (MEDIAN_BITS - 1)
 SET_BASE = (0, 128)
 HEADER_TAG = 0xA
+COUNTER_MAX = 63
 
 # Register addresses
 CTRL = 0x0000
@@ -420,13 +421,14 @@
             | number
         )
 
+    # The counters hold at 63 until reset
     def status(self):
         return (
             to_unsigned(self.median, 13) << 19
             | int(self.bist_fault) << 18
-            | (self.frame_drops & 0x3F) << 12
-            | (self.write_drops & 0x3F) << 6
-            | (self.downlink_errors & 0x3F)
+            | min(self.frame_drops, COUNTER_MAX) << 12
+            | min(self.write_drops, COUNTER_MAX) << 6
+            | min(self.downlink_errors, COUNTER_MAX)
         )
 
     def process_frame(self, codes, absent_ports=0, output_dropped=False):
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -346,6 +346,37 @@
     assert model.decode_status(frame.words[-1])["frame_drops"] == 1
 
 
+def test_status_counters_hold_at_63():
+    engine = CnsModel()
+    codes = flat_frame(0)
+
+    # Downlink errors from 62 past 63, then ten more
+    engine.send(bytes(range(0x80, 0x80 + 62)))
+    assert model.decode_status(engine.process_frame(codes).words[-1])["downlink_errors"] == 62
+    engine.send(register_packet(0x0006, 1) + bytes([0xE7]))
+    assert model.decode_status(engine.process_frame(codes).words[-1])["downlink_errors"] == 63
+    engine.send(bytes([0x10]) * 5 + register_packet(0x0030, 0) * 5)
+    assert engine.downlink_errors == 74
+    assert model.decode_status(engine.process_frame(codes).words[-1])["downlink_errors"] == 63
+
+    # Frames dropped past 63
+    for _ in range(75):
+        assert engine.process_frame(codes, output_dropped=True).words is None
+    status = model.decode_status(engine.process_frame(codes).words[-1])
+    assert status["frame_drops"] == 63 and status["downlink_errors"] == 63
+
+    # The model keeps no write buffer, so the write counter is set directly
+    engine.write_drops = 76
+    status = model.decode_status(engine.process_frame(codes).words[-1])
+    assert (status["frame_drops"], status["write_drops"], status["downlink_errors"]) == (63, 63, 63)
+    assert status["median"] == 0 and status["bist_fault"] == 0
+
+    # Reset clears every counter
+    engine.reset()
+    status = model.decode_status(engine.process_frame(codes).words[-1])
+    assert (status["frame_drops"], status["write_drops"], status["downlink_errors"]) == (0, 0, 0)
+
+
 def test_mask_register():
     engine = CnsModel()
     engine.send(register_packet(MASK0, 0xFFFFFFFF) + register_packet(0x0004, 0x0000FFFF))
