--- a/model/stream.py
+++ b/model/stream.py
@@ -331,6 +331,7 @@
     symbols: list = field(default_factory=list)
     groups_done: int = 0
     read_count: int = 0
+    drained: bool = False
     skew: int = None
 
 
@@ -479,7 +480,9 @@
         if lane.epoch_beats == 0:
             lane.first_write = cycle
         lane.epoch_beats += 1
-        lane.fifo.append((epoch.number, beat, cycle))
+        # From the start of an epoch that is not read, its beats are not stored.
+        if not (epoch.started and not epoch.readable):
+            lane.fifo.append((epoch.number, beat, cycle))
         if epoch.decided and lane.epoch_beats >= epoch.length:
             lane.complete.add(epoch.number)
 
@@ -599,7 +602,7 @@
         if not epoch.started or lane.index not in epoch.participants:
             return
         epoch.participants.remove(lane.index)
-        if epoch.read_count >= epoch.length or lane.index not in epoch.ranked:
+        if epoch.read_count >= epoch.length or epoch.drained or lane.index not in epoch.ranked:
             return
         self.counters["align_errors"] += 1
         if epoch.readable and not epoch.dead:
@@ -667,9 +670,10 @@
                 return self._map_waits(epoch)
 
             if not epoch.started:
-                if cycle < self.fill_until:
-                    return []
                 counted = self._counted(epoch)
+                # Only an epoch that can be read waits for an abort fill.
+                if cycle < self.fill_until and not self._unreadable(epoch, counted):
+                    return []
                 if not counted:
                     self.read_epoch += 1
                     continue
@@ -678,7 +682,7 @@
                     return waiting
                 self._start(epoch, counted)
 
-            if not epoch.participants or epoch.read_count >= epoch.length:
+            if not epoch.participants or epoch.read_count >= epoch.length or epoch.drained:
                 self.read_epoch += 1
                 continue
             waiting = [p for p in epoch.participants if not self._has_head(p, epoch)]
@@ -693,6 +697,11 @@
             return None
         return []
 
+    def _unreadable(self, epoch, counted):
+        """The map leaves the epoch unread whichever counted lanes stay."""
+        carried = {epoch.members[p][2] for p in counted}
+        return epoch.kept or popcount(epoch.mask) < 2 or any(n not in carried for n in mask_lanes(epoch.mask))
+
     def _has_head(self, p, epoch):
         fifo = self.lanes[p].fifo
         return bool(fifo) and fifo[0][0] == epoch.number
@@ -724,6 +733,14 @@
         epoch.readable = readable
         if not readable and not epoch.kept:
             self.counters["align_errors"] += 1
+
+        # An epoch that is not read is drained lane by lane at once.
+        if not readable:
+            for p in counted:
+                fifo = self.lanes[p].fifo
+                while fifo and fifo[0][0] == epoch.number:
+                    fifo.popleft()
+            epoch.drained = True
         self.events.append((self.cycle, None, f"epoch {epoch.number} read readable {readable}"))
 
     def _process(self, epoch):
