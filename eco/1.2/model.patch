--- a/model/stream.py
+++ b/model/stream.py
@@ -32,6 +32,13 @@
 SKEW_LIMIT = 64
 DESKEW_DEPTH = 68
 
+# A lane that the read or the map waits for is dark after this many cycles
+# without a valid beat, which the gap rule never allows a lane that sends. Its
+# drop counts as an alignment error while another buffer holds this many beats,
+# 60 of the design's, which also holds its 4-beat write-to-read pipeline.
+DARK_CYCLES = 2
+CROWDED_BEATS = 56
+
 # A verifying lane with two good AMs whose third AM is due within this many
 # beats of an epoch's first AM is awaited by that epoch's map.
 AWAIT_BEATS = 72
@@ -379,7 +386,6 @@
         self.lanes = [LaneState(p) for p in range(LANES)]
         self.epochs = []
         self.read_epoch = 0
-        self.fill_until = 0
         self.previous_mask = 0
         self.flits = []
         self.groups = []
@@ -643,6 +649,16 @@
     def _read(self, cycle):
         waited = self._read_row(cycle)
 
+        # A dark lane that the read or the map waits for is dropped at once.
+        dark = [p for p in waited or [] if self.lanes[p].state == LOCKED and self.lanes[p].invalid_run >= DARK_CYCLES]
+        if dark:
+            crowded = any(len(lane.fifo) >= CROWDED_BEATS for lane in self.lanes)
+            for p in dark:
+                if crowded:
+                    self.counters["align_errors"] += 1
+                self._lose_lock(self.lanes[p], "dark")
+            waited = self._read_row(cycle)
+
         # A beat for a full buffer costs the lanes that the read waits for
         # their lock, and the read goes on without them.
         full = [lane for lane in self.lanes if len(lane.fifo) > DESKEW_DEPTH]
@@ -671,9 +687,6 @@
 
             if not epoch.started:
                 counted = self._counted(epoch)
-                # Only an epoch that can be read waits for an abort fill.
-                if cycle < self.fill_until and not self._unreadable(epoch, counted):
-                    return []
                 if not counted:
                     self.read_epoch += 1
                     continue
@@ -697,11 +710,6 @@
             return None
         return []
 
-    def _unreadable(self, epoch, counted):
-        """The map leaves the epoch unread whichever counted lanes stay."""
-        carried = {epoch.members[p][2] for p in counted}
-        return epoch.kept or popcount(epoch.mask) < 2 or any(n not in carried for n in mask_lanes(epoch.mask))
-
     def _has_head(self, p, epoch):
         fifo = self.lanes[p].fifo
         return bool(fifo) and fifo[0][0] == epoch.number
@@ -761,12 +769,9 @@
         partial = epoch.symbols[start:]
         if partial:
             filled = partial + [0] * (GROUP_SYMBOLS - len(partial))
+            # The fill keeps pace with the rest of the epoch, which is drained,
+            # so the next epoch's read does not wait for it.
             self._deliver(epoch, filled, aborted=True)
-
-            # The fill takes a cycle per missing logical beat, and the next
-            # epoch's read waits for it.
-            missing = -(-(GROUP_SYMBOLS - len(partial)) // LOGICAL_BEAT_SYMBOLS)
-            self.fill_until = self.cycle + missing
         epoch.dead = True
         self.events.append((self.cycle, None, f"epoch {epoch.number} cut"))
 
--- a/model/test_lane_rules.py
+++ b/model/test_lane_rules.py
@@ -259,12 +259,12 @@
     assert result.counters["lock_losses"] == 3
 
 
-def test_silent_lane_loses_lock_when_a_buffer_fills():
+def test_silent_lane_that_the_read_waits_for_loses_lock():
     # Lane 3, inactive and 60 beats behind, loses its signal for 20 cycles in
-    # epoch 4. The read waits for it and lane 0's buffer is full 8 cycles
-    # later, so lane 3 loses lock there, before the watchdog, and the read
-    # goes on without it. Nothing is lost or aborted. Lane 3 is back at
-    # epoch 7.
+    # epoch 4. The read waits for it, and after two cycles without a beat lane
+    # 3 loses lock, long before the watchdog, and the read goes on without it.
+    # The other buffers hold 60 beats, so the drop counts as an alignment
+    # error. Nothing is lost or aborted. Lane 3 is back at epoch 7.
     link = Link(27)
     for _ in range(10):
         link.epoch(0x7)
@@ -272,7 +272,7 @@
     result = receive(schedule(link.lanes(lead_in=(0, 0, 0, 60)), outages=[(3, silent, 20)]) + IDLE)
 
     lost = [event for event in result.events if event[2].startswith("lost")]
-    assert lost[0] == (silent + 8, 3, "lost full")
+    assert lost[0] == (silent + 1, 3, "lost dark")
     everyone = [0, 1, 2, 3]
     assert [epoch.participants for epoch in result.epochs[1:6]] == [everyone] + [[0, 1, 2]] * 3 + [everyone]
     assert [g.data for g in result.groups] == [e[3] for e in link.sent[6:]]
@@ -281,14 +281,33 @@
 
 
 def test_each_active_lane_lost_mid_epoch_is_counted():
-    # Lanes 1 and 2 go dark together in epoch 3. The open group is aborted,
-    # both losses count, and epochs 4 and 5 lack the two lanes.
+    # Lanes 1 and 2 go dark together in epoch 3 and are dropped once the read
+    # waits for them. The open group is aborted, both losses count, and epochs
+    # 4 and 5 lack the two lanes.
     link = Link(28)
     for _ in range(6):
         link.epoch(0xF)
     result = receive(schedule(link.lanes(), outages=[(1, 800, 20), (2, 800, 20)]))
 
-    assert losses(result) == [(1, "signal"), (2, "signal")]
+    assert losses(result) == [(1, "dark"), (2, "dark")]
     assert [g.aborted for g in result.groups] == [False] * 5 + [True]
     assert result.counters["align_errors"] == 4
     assert result.counters["uncorrectable"] == 4
+
+
+def test_lane_ahead_keeps_its_lock_when_the_next_mask_retires_a_dark_lane():
+    # Lane 1 goes dark in the last group of epoch 3 while lane 3 runs 64 beats
+    # ahead, and from epoch 4 the partner leaves lane 1 out of the mask. The
+    # open group is aborted, and epoch 4 is read on lanes 0, 2 and 3 right
+    # after the rest of epoch 3, without waiting for the abort fill, so lane
+    # 3's full buffer does not overflow.
+    link = Link(40)
+    for epoch in range(9):
+        link.epoch(0xD if epoch >= 4 else 0xF)
+    dark = 64 + 3 * 205 + 200
+    result = receive(schedule(link.lanes(lead_in=(64, 64, 64, 0)), outages=[(1, dark, 3 * 205)]))
+
+    assert losses(result)[0] == (1, "dark")
+    assert (3, "overflow") not in losses(result)
+    assert [g.aborted for g in result.groups] == [False] * 5 + [True] + [False] * 15
+    assert [g.data for g in result.groups[6:]] == [e[3] for e in link.sent if e[0] >= 4]
