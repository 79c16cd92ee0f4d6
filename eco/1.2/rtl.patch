--- a/rtl/top/cinclodes_fec.v
+++ b/rtl/top/cinclodes_fec.v
@@ -110,7 +110,6 @@
 wire [3:0]   map_active;
 wire         map_readable;
 wire         mask_kept;
-wire         map_unreadable;
 
 // Memory BIST signals
 wire         bist_mode;
@@ -238,8 +237,7 @@
     .active          (map_active),
     .readable        (map_readable),
     .read_kept       (read_kept),
-    .mask_kept       (mask_kept),
-    .unreadable      (map_unreadable)
+    .mask_kept       (mask_kept)
 );
 
 // Crossbar
@@ -285,7 +283,6 @@
     .map_width        (map_width),
     .map_active       (map_active),
     .map_readable     (map_readable),
-    .map_unreadable   (map_unreadable),
     .epoch_length     (read_length),
     .pop              (pop),
     .discard          (discard),
--- a/rtl/top/lane_crossbar.v
+++ b/rtl/top/lane_crossbar.v
@@ -9,9 +9,9 @@
 // of a cycle into 32-symbol logical beats, and each logical beat is split into
 // the four 8-symbol decoder streams with group framing and the epoch tag. When
 // an active lane is lost mid-epoch, the open group is filled with zero beats
-// marked as aborted and the rest of the epoch is drained without output. An
-// epoch that the map leaves unread is drained lane by lane and does not wait
-// for the fill.
+// marked as aborted while the rest of the epoch is drained without output, and
+// the next epoch starts behind the last drained beat without waiting for the
+// fill. An epoch that the map leaves unread is drained lane by lane.
 module lane_crossbar (
     input  wire         clock,
     input  wire         reset,
@@ -38,7 +38,6 @@
     input  wire [2:0]   map_width,
     input  wire [3:0]   map_active,
     input  wire         map_readable,
-    input  wire         map_unreadable,
     input  wire [19:0]  epoch_length,
     output reg  [3:0]   pop,
     output wire [3:0]   discard,
@@ -109,7 +108,7 @@
 wire [3:0] current_kept = current & ~blame_now;
 wire [3:0] members_kept = candidates & ~blame_now;
 wire continue_ready = in_epoch & (current_kept != 4'd0) & (&(~current_kept | (available & ~marked)));
-wire start_ready = (members_kept != 4'd0) & (&(~members_kept | (available & marked))) & (~filling | map_unreadable) & ~epoch_start;
+wire start_ready = (members_kept != 4'd0) & (&(~members_kept | (available & marked))) & ~epoch_start;
 
 // An epoch that is not read is drained lane by lane, each lane to its next
 // epoch marker, while its lanes no longer store the epoch's beats. Any backlog
@@ -281,7 +280,13 @@
 wire        emit = ranked_valid & ~filling & (gathered >= 3'd4);
 wire        fill_beat = filling;
 wire        beat_out = emit | fill_beat;
-wire        filling_next = (filling & (group_beat != 7'd67)) | (ranked_abort & (group_beat != 7'd0));
+
+// The fill starts in the gearbox slot of the first beat popped after the loss,
+// so it never falls behind the drained beats and ends before the first beat of
+// the next epoch arrives, which may be popped in the cycle after the last
+// drained one. That beat would otherwise be lost under the fill.
+wire        group_open = emit ? (group_beat != 7'd67) : (group_beat != 7'd0);
+wire        filling_next = (filling & (group_beat != 7'd67)) | (abort_now & group_open);
 
 reg [79:0] beat_chunk [0:3];
 
--- a/rtl/top/lane_map.v
+++ b/rtl/top/lane_map.v
@@ -41,8 +41,7 @@
     output reg  [3:0]  active,
     output reg         readable,
     output reg         read_kept,
-    output reg         mask_kept,
-    output wire        unreadable
+    output reg         mask_kept
 );
 
 // A lane that locks this soon after a decision has locked at an AM of the
@@ -334,28 +333,6 @@
     end
 end
 
-// A decided map that no start can make readable: a kept mask, fewer than two
-// lanes, or a lane of the mask that no locked member carries. Losing members
-// cannot make it readable, so the start need not wait for an abort fill.
-reg [3:0] carried;
-
-always @(*) begin
-    carried = 4'd0;
-    for (lane = 0; lane < 4; lane = lane + 1) begin
-        if (members[lane] & locked[lane]) begin
-            carried[lane_numbers[2 * lane +: 2]] = 1'b1;
-        end
-    end
-end
-
-// A quick decision loads the map a cycle after the decision flag, so its map
-// is taken from the vote until then.
-wire [3:0] mask_ahead = (quick & vote_valid) ? vote_mask : mask;
-wire       kept_ahead = quick ? ~vote_valid : kept;
-wire [2:0] width_ahead = {2'b00, mask_ahead[0]} + {2'b00, mask_ahead[1]} + {2'b00, mask_ahead[2]} + {2'b00, mask_ahead[3]};
-
-assign unreadable = kept_ahead | (width_ahead < 3'd2) | ((mask_ahead & ~carried) != 4'd0);
-
 always @(posedge clock) begin
     if (reset) begin
         width <= 3'd0;
