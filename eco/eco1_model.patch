--- a/model/README.rst
+++ b/model/README.rst
@@ -18,6 +18,8 @@
 ``Lane`` takes ``part_data`` words and returns ``cur_data`` beats, and
 ``Subsystem`` adds the TILE registers, the lowest-lane match, the DROPPED
 count and the 160-bit beats with ``lane``, ``lane_last`` and ``flush_last``.
+DROPPED stops at 0xFFFFFFFF, and ``write_dropped`` clears it as a register
+write does.
 
 The model needs Python 3.11 and nothing outside the standard library.
 
@@ -39,7 +41,8 @@
 particle through by hand, checks conservation on 3000 random particles (a
 quarter of them with full-scale charge and extreme fractions), shows that the
 conservation check rejects a corrupted increment and a corrupted prefix sum,
-and sums 300 particles in two random orders to confirm that the states match.
+sums 300 particles in two random orders to confirm that the states match,
+and drops particles from 0xFFFFFFFC on to see DROPPED stop at 0xFFFFFFFF.
 
 Charge conservation
 -------------------
--- a/model/cdu_model.py
+++ b/model/cdu_model.py
@@ -50,6 +50,9 @@
 TOP_BEAT_BITS = 160
 FLUSH_WORD = 1
 
+# DROPPED stops here instead of wrapping
+DROPPED_LIMIT = 0xFFFFFFFF
+
 # other two axes of each component, in x, y, z order
 OTHER_AXES = ((1, 2), (0, 2), (0, 1))
 
@@ -461,6 +464,10 @@
     def write_tile(self, lane, value):
         self.tile_registers[lane] = value & 0xFFFFFFFF
 
+    def write_dropped(self):
+        """Any write to DROPPED clears it."""
+        self.dropped = 0
+
     def route(self, p_data):
         """Return the lane that takes the particle, or None if it is dropped."""
         conversion = convert(p_data)
@@ -475,7 +482,7 @@
     def particle(self, p_data):
         lane, conversion = self.route(p_data)
         if lane is None:
-            self.dropped = (self.dropped + 1) & 0xFFFFFFFF
+            self.dropped = min(self.dropped + 1, DROPPED_LIMIT)
             return None
         self.lanes[lane].deposit(conversion.lane_particle())
         self.deposited += 1
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -283,6 +283,20 @@
         self.assertTrue(all(lane.state.is_clear() for lane in top.lanes))
         self.assertEqual(top.flush(0), [])
 
+    def test_dropped_saturates(self):
+        top = model.Subsystem()
+        stray = self.particle_in((7, 7, 7), (2.0, 2.0, 2.0))
+        top.dropped = 0xFFFFFFFC
+        counts = []
+        for _ in range(5):
+            self.assertIsNone(top.particle(stray))
+            counts.append(top.dropped)
+        self.assertEqual(counts, [0xFFFFFFFD, 0xFFFFFFFE, 0xFFFFFFFF, 0xFFFFFFFF, 0xFFFFFFFF])
+        top.write_dropped()
+        self.assertEqual(top.dropped, 0)
+        top.particle(stray)
+        self.assertEqual(top.dropped, 1)
+
     def test_lane_matches_top(self):
         rng = random.Random(15)
         top = model.Subsystem()
