--- a/model/kmr_model.py
+++ b/model/kmr_model.py
@@ -44,7 +44,7 @@
     CTRL: 0x00000033,
     FRAME_SIZE: 0x07FF07FF,
     EPSILON: 0x0000FFFF,
-    BLUR: 0x00FF01FF,
+    BLUR: 0x0FFF01FF,
     TEMPORAL: 0x000001FF,
 }
 
@@ -263,7 +263,26 @@
     return clamp((complement * state + ahead) >> 8, 0, 1023)
 
 
-def blur_line(samples, w_base, w_gain, state=0):
+def clip_snap(state, field):
+    distance = 4 * field
+    if state <= distance:
+        return 0
+    if state >= 1023 - distance:
+        return 1023
+    return state
+
+
+def clip_snap_scaled(total, field):
+    # the closing form compares its sum before the shift, against thresholds 256 times larger
+    distance = 4 * field
+    if total < (distance + 1) * 256:
+        return 0
+    if total >= (1023 - distance) * 256:
+        return 1023
+    return total >> 8
+
+
+def blur_line(samples, w_base, w_gain, snap=0, state=0):
     result = []
     for column, sample in enumerate(samples):
         if column == 0:
@@ -273,13 +292,15 @@
         plain = blur_step_plain(state, sample, weight)
         restructured = blur_step_restructured(state, sample, weight)
         assert plain == restructured, (state, sample, weight)
-        state = plain
+        total = (256 - weight) * state + weight * sample + 128
+        state = clip_snap(plain, snap)
+        assert state == clip_snap_scaled(total, snap), (total, snap)
         result.append(state)
     return result
 
 
-def blur(plane, w_base, w_gain):
-    return [blur_line(line, w_base, w_gain) for line in plane]
+def blur(plane, w_base, w_gain, snap=0):
+    return [blur_line(line, w_base, w_gain, snap) for line in plane]
 
 
 # Temporal
@@ -302,6 +323,7 @@
     w_base: int
     w_gain: int
     wt: int
+    snap: int = 0
 
     @staticmethod
     def from_registers(values):
@@ -318,6 +340,7 @@
             w_base=blur_field & 0x1FF,
             w_gain=(blur_field >> 16) & 0xFF,
             wt=values[TEMPORAL] & 0x1FF,
+            snap=(blur_field >> 24) & 0xF,
         )
 
 
@@ -325,7 +348,7 @@
     gains, offsets = coefficients(guide, key, shadow.eps, entries)
     q = apply_gain(gains, offsets, guide)
     x = shrink_grow(q, shadow.shrink_grow)
-    return blur(x, shadow.w_base, shadow.w_gain)
+    return blur(x, shadow.w_base, shadow.w_gain, shadow.snap)
 
 
 # Stream input, cycle by cycle
--- a/tests/model/test_model.py
+++ b/tests/model/test_model.py
@@ -171,6 +171,34 @@
                     restructured = model.blur_step_restructured(state, sample, weight)
                     self.assertEqual(plain, restructured)
 
+    def test_clip_snap_boundaries(self):
+        # D = 4 * field, and both thresholds snap
+        for field, low, high in ((0, 0, 1023), (1, 4, 1019), (15, 60, 963)):
+            self.assertEqual(model.clip_snap(low, field), 0)
+            self.assertEqual(model.clip_snap(low + 1, field), low + 1)
+            self.assertEqual(model.clip_snap(high, field), 1023)
+            self.assertEqual(model.clip_snap(high - 1, field), high - 1)
+        self.assertEqual(model.clip_snap(3, 1), 0)
+        self.assertEqual(model.clip_snap(1020, 1), 1023)
+        self.assertEqual(model.clip_snap(59, 15), 0)
+        self.assertEqual(model.clip_snap(964, 15), 1023)
+        self.assertEqual([model.clip_snap(state, 0) for state in range(1024)], list(range(1024)))
+
+    def test_clip_snap_scaled(self):
+        # thresholds (D + 1) * 256 and (1023 - D) * 256 on the sum before the shift
+        for field in (0, 1, 2, 15):
+            for total in range(1 << 18):
+                expected = model.clip_snap(min(total >> 8, 1023), field)
+                self.assertEqual(model.clip_snap_scaled(total, field), expected)
+
+    def test_clip_snap_line(self):
+        # the snapped state feeds back, so the line stays at the limit
+        self.assertEqual(model.blur_line([1020, 1000, 1000, 1000], 64, 0), [1020, 1015, 1011, 1008])
+        self.assertEqual(model.blur_line([1020, 1000, 1000, 1000], 64, 0, 2), [1023, 1023, 1023, 1023])
+        self.assertEqual(model.blur_line([3, 10, 10], 64, 0), [3, 5, 6])
+        self.assertEqual(model.blur_line([3, 10, 10], 64, 0, 1), [0, 0, 0])
+        self.assertEqual(model.blur_line([5, 10, 10], 64, 0, 1), [5, 6, 7])
+
     def test_temporal(self):
         self.assertEqual(model.temporal_blend(600, 200, 0), 200)
         self.assertEqual(model.temporal_blend(600, 200, 256), 600)
@@ -182,6 +210,13 @@
         self.assertEqual(model.temporal_blend(201, 200, 128), 201)
         self.assertEqual(model.temporal_blend(200, 201, 128), 201)
 
+    def test_snap_field(self):
+        values = dict(model.RESET_VALUES)
+        self.assertEqual(model.Shadow.from_registers(values).snap, 0)
+        values[model.BLUR] = 0xFFFFFFFF & model.WRITE_MASKS[model.BLUR]
+        shadow = model.Shadow.from_registers(values)
+        self.assertEqual((shadow.w_base, shadow.w_gain, shadow.snap), (511, 255, 15))
+
     def test_shadow_clamps(self):
         values = dict(model.RESET_VALUES)
         values[model.FRAME_SIZE] = 3 | 2 << 16
@@ -272,6 +307,23 @@
         outcome = model.expected(words, setup_writes(8, 4, control=0, cycle=100))
         self.assertEqual(outcome.status, 0)
 
+    def test_snap_field_at_frame_start(self):
+        # written during frame 0, taken by frame 1 only
+        words = start_words()
+        pad_to(words, 100)
+        writes = setup_writes(8, 4)
+        words += frame_words(8, 4, value=1000)
+        writes.append((110, model.BLUR, 64 | 32 << 16 | 15 << 24))
+        next_start(words, writes)
+        words += frame_words(8, 4, value=1000)
+        outcome = model.expected(words, writes)
+        first, second = outcome.frames
+        self.assertEqual((first.shadow.snap, second.shadow.snap), (0, 15))
+        states = [model.refine(model.filled(frame.guide), model.filled(frame.key), frame.shadow) for frame in (first, second)]
+        self.assertNotIn(1023, states[0][0])
+        self.assertEqual(states[1], [[1023] * 8] * 4)
+        self.assertEqual(outcome.mattes[0], states[0])
+
     def test_write_takes_effect_after_eight_cycles(self):
         writes = [(24, model.FRAME_SIZE, 8 | 4 << 16), (100, model.CTRL, 1)]
         for offset, taken in ((7, False), (8, True)):
