--- a/model/stream.py
+++ b/model/stream.py
@@ -379,7 +379,6 @@
         self.lanes = [LaneState(p) for p in range(LANES)]
         self.epochs = []
         self.read_epoch = 0
-        self.fill_until = 0
         self.previous_mask = 0
         self.flits = []
         self.groups = []
@@ -671,9 +670,6 @@
 
             if not epoch.started:
                 counted = self._counted(epoch)
-                # Only an epoch that can be read waits for an abort fill.
-                if cycle < self.fill_until and not self._unreadable(epoch, counted):
-                    return []
                 if not counted:
                     self.read_epoch += 1
                     continue
@@ -697,11 +693,6 @@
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
@@ -761,12 +752,9 @@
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
@@ -292,3 +292,21 @@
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
+    assert losses(result)[0] == (1, "full")
+    assert (3, "overflow") not in losses(result)
+    assert [g.aborted for g in result.groups] == [False] * 5 + [True] + [False] * 15
+    assert [g.data for g in result.groups[6:]] == [e[3] for e in link.sent if e[0] >= 4]
