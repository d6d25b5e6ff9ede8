--- a/model/README.rst
+++ b/model/README.rst
@@ -19,7 +19,9 @@
 ``Subsystem`` adds the TILE registers, the lowest-lane match, the DROPPED
 count and the 160-bit beats with ``lane``, ``lane_last`` and ``flush_last``.
 DROPPED stops at 0xFFFFFFFF, and ``write_dropped`` clears it as a register
-write does.
+write does. ``write_tile`` takes whether the particle path is empty, and a
+write while it is not sets LATE_TILE_WRITE (STATUS bit 10), which
+``write_status`` clears. ``status`` gives the STATUS value.
 
 The model needs Python 3.11 and nothing outside the standard library.
 
@@ -42,7 +44,9 @@
 quarter of them with full-scale charge and extreme fractions), shows that the
 conservation check rejects a corrupted increment and a corrupted prefix sum,
 sums 300 particles in two random orders to confirm that the states match,
-and drops particles from 0xFFFFFFFC on to see DROPPED stop at 0xFFFFFFFF.
+drops particles from 0xFFFFFFFC on to see DROPPED stop at 0xFFFFFFFF, and
+sets and clears LATE_TILE_WRITE with TILE writes beside an empty and a busy
+path and a STATUS write.
 
 Charge conservation
 -------------------
--- a/model/cdu_model.py
+++ b/model/cdu_model.py
@@ -53,6 +53,10 @@
 # DROPPED stops here instead of wrapping
 DROPPED_LIMIT = 0xFFFFFFFF
 
+IDENTIFIER = 0x43445503
+STATUS_PATH_EMPTY = 1 << 9
+STATUS_LATE_TILE_WRITE = 1 << 10
+
 # other two axes of each component, in x, y, z order
 OTHER_AXES = ((1, 2), (0, 2), (0, 1))
 
@@ -460,9 +464,24 @@
         self.lanes = [Lane(check) for _ in range(LANES)]
         self.dropped = 0
         self.deposited = 0
+        self.late_tile_write = False
 
-    def write_tile(self, lane, value):
+    def write_tile(self, lane, value, path_empty=True):
+        """A TILE write while the particle path holds a particle is flagged."""
         self.tile_registers[lane] = value & 0xFFFFFFFF
+        if not path_empty:
+            self.late_tile_write = True
+
+    def write_status(self):
+        """Any write to STATUS clears LATE_TILE_WRITE; the other bits are read-only."""
+        self.late_tile_write = False
+
+    def status(self, lane_ready=0xFF, busy=False, path_empty=True):
+        value = lane_ready & 0xFF
+        value |= (1 << 8) if busy else 0
+        value |= STATUS_PATH_EMPTY if path_empty else 0
+        value |= STATUS_LATE_TILE_WRITE if self.late_tile_write else 0
+        return value
 
     def write_dropped(self):
         """Any write to DROPPED clears it."""
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -297,6 +297,21 @@
         top.particle(stray)
         self.assertEqual(top.dropped, 1)
 
+    def test_late_tile_write(self):
+        top = model.Subsystem()
+        register = model.pack_tile_register((1, 2, 3))
+        self.assertEqual(top.status(), 0x2FF)
+        top.write_tile(0, register, path_empty=True)
+        self.assertEqual(top.status() & model.STATUS_LATE_TILE_WRITE, 0)
+        top.write_tile(5, register, path_empty=False)
+        self.assertEqual(top.tile_registers[5], register)
+        self.assertEqual(top.status(path_empty=False), 0x4FF)
+        top.write_tile(1, register, path_empty=True)
+        self.assertTrue(top.late_tile_write)
+        top.write_status()
+        self.assertEqual(top.status(), 0x2FF)
+        self.assertEqual(model.IDENTIFIER, 0x43445503)
+
     def test_lane_matches_top(self):
         rng = random.Random(15)
         top = model.Subsystem()
