--- a/tests/cases/gen_cases.py
+++ b/tests/cases/gen_cases.py
@@ -278,10 +278,10 @@
         self.write_cursor = cycle
         return cycle
 
-    def configure(self, width, height, control, eps=1024, w_base=64, w_gain=32, wt=128, cycle=None):
+    def configure(self, width, height, control, eps=1024, w_base=64, w_gain=32, wt=128, snap=0, cycle=None):
         self.write(model.FRAME_SIZE, width | height << 16, cycle)
         self.write(model.EPSILON, eps)
-        self.write(model.BLUR, w_base | w_gain << 16)
+        self.write(model.BLUR, w_base | w_gain << 16 | snap << 24)
         self.write(model.TEMPORAL, wt)
         self.write(model.CTRL, control)
 
@@ -330,7 +330,7 @@
     width = 1280
     height = 8
     period = width
-    case.configure(width, height, ENABLE | BLEND, eps=300, w_base=48, w_gain=40, wt=160, cycle=24)
+    case.configure(width, height, ENABLE | BLEND, eps=300, w_base=48, w_gain=40, wt=160, snap=WORKLOAD_SNAP, cycle=24)
     case.idle_until(160)
 
     layout = Random(1001)
@@ -775,6 +775,30 @@
     frames.append((flat(width, height, 600), flat(width, height, 600),
                    dict(eps=1024, step=1, w_base=64, w_gain=32, wt=256)))
 
+    # clip snap: key ramps through both thresholds at fields 1 and 15, with
+    # w = 256 so that each state is the ramp's own value before the snap
+    for field, low, high in ((1, 1, 1016), (15, 57, 960)):
+        key = [[(low if row < height // 2 else high) + column // 2 for column in range(width)] for row in range(height)]
+        frames.append((flat(width, height, 600), key, dict(w_base=256, w_gain=0, snap=field)))
+
+    # clip snap on grain near both limits, the guide following the key
+    grain = Random(12015)
+    key = [[grain.below(41) if row < height // 2 else 1023 - grain.below(25) for _ in range(width)] for row in range(height)]
+    guide = [[300 + value // 2 if row < height // 2 else 700 - (1023 - value) // 2 for value in line] for row, line in enumerate(key)]
+    frames.append((guide, key, dict(eps=1, w_base=24, w_gain=16, snap=4)))
+
+    # clip snap with w below 256: keys that hover at both thresholds, so that
+    # the sum before the shift lands a few units either side of a threshold
+    for seed, field, offset, slope, amplitude, w_base in ((12018, 15, -3, 1, 3, 124), (12016, 1, 0, 0, 6, 160)):
+        hover = Random(seed)
+        key = []
+        for row in range(height):
+            centre = 4 * field if row < height // 2 else 1023 - 4 * field
+            key.append([model.clamp(centre + offset + (column * slope) // 4 + hover.below(2 * amplitude + 1) - amplitude, 0, 1023)
+                        for column in range(width)])
+        guide = [[300 + value // 2 if row < height // 2 else 700 - (1023 - value) // 2 for value in line] for row, line in enumerate(key)]
+        frames.append((guide, key, dict(eps=1, w_base=w_base, w_gain=16, snap=field)))
+
     # a tall frame, so that row counts above 128 are reached
     guide, key = scene(8, 132, 12014, 0)
     frames.append((guide, key, dict(size=8 | 132 << 16, eps=512, step=0, w_base=64, w_gain=32, wt=128)))
@@ -796,7 +820,7 @@
             if "eps" in settings:
                 case.write(model.EPSILON, settings["eps"])
             if "w_base" in settings:
-                case.write(model.BLUR, settings["w_base"] | settings["w_gain"] << 16)
+                case.write(model.BLUR, settings["w_base"] | settings["w_gain"] << 16 | settings.get("snap", 0) << 24)
             if "wt" in settings:
                 case.write(model.TEMPORAL, settings["wt"])
             case.write(model.CTRL, ENABLE | BLEND | shrink_grow_bits(settings.get("step", 0)))
@@ -1000,6 +1024,92 @@
     return case
 
 
+# Clip snap
+
+WORKLOAD_SNAP = 6
+
+
+def states_before_snap(frame):
+    guide = model.filled(frame.guide)
+    key = model.filled(frame.key)
+    shadow = frame.shadow
+    gains, offsets = model.coefficients(guide, key, shadow.eps)
+    plane = model.shrink_grow(model.apply_gain(gains, offsets, guide), shadow.shrink_grow)
+    result = []
+    for samples in plane:
+        state = 0
+        line = []
+        for column, sample in enumerate(samples):
+            weight = 256 if column == 0 else model.blur_weight(sample, samples[column - 1], shadow.w_base, shadow.w_gain)
+            value = model.blur_step_plain(state, sample, weight)
+            line.append(value)
+            state = model.clip_snap(value, shadow.snap)
+        result.append(line)
+    return result
+
+
+def snapped_rows(frame, field):
+    lines = []
+    for line in states_before_snap(frame):
+        state = 0
+        states = []
+        for value in line:
+            state = model.clip_snap(value, field)
+            states.append(state)
+        lines.append(states)
+    return lines
+
+
+def check_snap(case, outcome):
+    frames = outcome.frames
+    seen = {}
+    for frame in frames:
+        values = seen.setdefault(frame.shadow.snap, set())
+        for line in states_before_snap(frame):
+            values.update(line)
+
+    # each threshold, one code inside and one outside, at both ends
+    for field in (1, 15):
+        distance = 4 * field
+        wanted = {distance - 1, distance, distance + 1, 1022 - distance, 1023 - distance, 1024 - distance}
+        assert wanted <= seen.get(field, set()), (case.name, field, sorted(wanted - seen.get(field, set())))
+    assert 0 in seen, case.name
+
+    # A field written during a frame must wait for the next frame start: in
+    # some change, a row of the old frame still runs after the write and
+    # would differ under the new field.
+    shown = 0
+    base = 0
+    for index in range(1, len(frames)):
+        before = frames[index - 1]
+        after = frames[index]
+        size = before.width * before.height
+        if before.shadow.snap != after.shadow.snap:
+            writes = [cycle for cycle, address, data in case.writes
+                      if address == model.BLUR and before.start < cycle < after.start]
+            assert len(writes) == 1, (case.name, index)
+            effective = writes[0] + model.WRITE_DELAY
+            own = snapped_rows(before, before.shadow.snap)
+            other = snapped_rows(before, after.shadow.snap)
+            late = [row for row in range(before.height)
+                    if outcome.transfers[base + row * before.width] >> model.ENTRY_CYCLE_SHIFT > effective + 32]
+            if any(own[row] != other[row] for row in late):
+                shown += 1
+        base += size
+    assert shown > 0, case.name
+
+    # grain: lines that sit near a limit throughout, partly snapped
+    grain = [frame for frame in frames if frame.shadow.snap == 4]
+    assert grain, case.name
+    near = 0
+    changed = 0
+    for line in states_before_snap(grain[0]):
+        if all(value <= 40 or value >= 983 for value in line):
+            near += len(line)
+            changed += sum(1 for value in line if model.clip_snap(value, 4) != value)
+    assert near >= 4 * grain[0].width and 0 < changed < near, (case.name, near, changed)
+
+
 CASES = [
     build_workload,
     build_gaps,
@@ -1157,6 +1267,14 @@
             os.remove(retired)
         verify_files(case, folder, outcome)
 
+        if case.name == "params":
+            check_snap(case, outcome)
+
+        if case.name == "workload":
+            frame = outcome.frames[0]
+            changes = sum(1 for line in states_before_snap(frame) for value in line if model.clip_snap(value, WORKLOAD_SNAP) != value)
+            assert changes > 0, case.name
+
         if case.name == "status_clear":
             stream = model.StreamInput(case.words, case.writes, case.clears).run()
             for cycle, value in STATUS_CLEAR_READS:
--- a/tb/kmr_tb.sv
+++ b/tb/kmr_tb.sv
@@ -305,7 +305,7 @@
       4'd0: return 32'h0000_0033;
       4'd1: return 32'h07ff_07ff;
       4'd2: return 32'h0000_ffff;
-      4'd3: return 32'h00ff_01ff;
+      4'd3: return 32'h0fff_01ff;
       4'd4: return 32'h0000_01ff;
       default: return 32'h0000_0000;
     endcase
