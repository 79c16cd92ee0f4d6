--- a/rtl/top/cinclodes_fec.v
+++ b/rtl/top/cinclodes_fec.v
@@ -69,6 +69,9 @@
 wire [3:0]   holding;
 wire [3:0]   discard;
 wire [3:0]   skew_overflow;
+wire [3:0]   align_drops;
+wire [3:0]   silent;
+wire [3:0]   crowded;
 wire [3:0]   buffer_overflow;
 wire [3:0]   lane_blame;
 wire [3:0]   map_abandoned;
@@ -110,7 +113,6 @@
 wire [3:0]   map_active;
 wire         map_readable;
 wire         mask_kept;
-wire         map_unreadable;
 
 // Memory BIST signals
 wire         bist_mode;
@@ -166,7 +168,8 @@
             .waiting_first   (waiting_first[lane]),
             .beat_limit      (beat_limit[lane]),
             .write_next      (write_next[lane]),
-            .retired         (retired[lane])
+            .retired         (retired[lane]),
+            .silent          (silent[lane])
         );
 
         lane_deskew u_deskew (
@@ -189,6 +192,7 @@
             .full_next          (full_next[lane]),
             .overflow           (buffer_overflow[lane]),
             .holding            (holding[lane]),
+            .crowded            (crowded[lane]),
             .read_data          (read_data[80 * lane +: 80]),
             .bist_select        (bist_mode),
             .bist_read_enable   (bist_read_enable),
@@ -204,7 +208,11 @@
 endgenerate
 
 // Lanes that lose lock for skew, counted as alignment errors
+// A dark lane dropped before the watchdog is counted only while another lane
+// is within eight beats of a full buffer. Release 1.1 waited for it, and the
+// full buffer that then dropped it was counted, so the counters stay as they were.
 assign skew_overflow = lane_blame | buffer_overflow | map_abandoned;
+assign align_drops = (lane_blame & ~(silent & {4{crowded == 4'd0}})) | buffer_overflow | map_abandoned;
 
 lane_map u_map (
     .clock           (core_clk),
@@ -238,8 +246,7 @@
     .active          (map_active),
     .readable        (map_readable),
     .read_kept       (read_kept),
-    .mask_kept       (mask_kept),
-    .unreadable      (map_unreadable)
+    .mask_kept       (mask_kept)
 );
 
 // Crossbar
@@ -275,6 +282,7 @@
     .beat_limit       (beat_limit),
     .write_valid      (write_valid),
     .write_marker     (write_marker),
+    .silent           (silent),
     .map_open         (map_open),
     .map_voted        (map_voted),
     .map_decided      (map_decided),
@@ -285,7 +293,6 @@
     .map_width        (map_width),
     .map_active       (map_active),
     .map_readable     (map_readable),
-    .map_unreadable   (map_unreadable),
     .epoch_length     (read_length),
     .pop              (pop),
     .discard          (discard),
@@ -518,7 +525,7 @@
     .uncorrectable_count (uncorrectable_count),
     .lane_charge_valid   (lane_charge_valid),
     .lane_charge         (lane_charge),
-    .skew_overflow       (skew_overflow),
+    .skew_overflow       (align_drops),
     .unreadable_epoch    (unreadable_epoch),
     .lost_active         (lost_active),
     .field_error         (field_error),
--- a/rtl/top/lane_align.v
+++ b/rtl/top/lane_align.v
@@ -40,7 +40,8 @@
     output wire        waiting_first,
     output reg         beat_limit,
     output wire        write_next,
-    output reg         retired
+    output reg         retired,
+    output wire        silent
 );
 
 localparam [9:0] PATTERN0 = 10'h2D9;
@@ -419,6 +420,9 @@
 assign waiting_first = first_pending & writes;
 assign write_next = write_due & ~discarding;
 
+// No valid beat for two cycles in a row, which the gap rule never allows a live lane
+assign silent = quiet_count[4:1] != 4'd0;
+
 always @(posedge clock) begin
     if (reset) begin
         lock_pending <= 1'b0;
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
@@ -28,6 +28,7 @@
     input  wire [3:0]   beat_limit,
     input  wire [3:0]   write_valid,
     input  wire [3:0]   write_marker,
+    input  wire [3:0]   silent,
     input  wire         map_open,
     input  wire [3:0]   map_voted,
     input  wire         map_decided,
@@ -38,7 +39,6 @@
     input  wire [2:0]   map_width,
     input  wire [3:0]   map_active,
     input  wire         map_readable,
-    input  wire         map_unreadable,
     input  wire [19:0]  epoch_length,
     output reg  [3:0]   pop,
     output wire [3:0]   discard,
@@ -101,15 +101,22 @@
 wire       reading = (current & ~(available & marked)) != 4'd0;
 wire [3:0] waited = reading ? (current & ~available) : (candidates & ~available);
 wire       full_due = (full_next & locked & ~blame) != 4'd0;
-wire [3:0] full_blame = full_due ? waited : 4'd0;
+
+// A lane that has gone dark is dropped at once rather than at the watchdog once
+// the read waits for its beat or, at an epoch boundary, the map for its AM, so
+// the other lanes gain no backlog.
+wire [3:0] dark_blame = silent & locked & ~blame & (waited | (reading ? 4'd0 : no_marker));
+
+// The full-buffer select comes last, so full_due passes a single gate
+wire [3:0] early_blame = skew_blame | dark_blame;
 
 assign timeout = map_open & ((beat_limit & map_voted) != 4'd0);
-assign blame_now = skew_blame | full_blame;
+assign blame_now = full_due ? (early_blame | waited) : early_blame;
 
 wire [3:0] current_kept = current & ~blame_now;
 wire [3:0] members_kept = candidates & ~blame_now;
 wire continue_ready = in_epoch & (current_kept != 4'd0) & (&(~current_kept | (available & ~marked)));
-wire start_ready = (members_kept != 4'd0) & (&(~members_kept | (available & marked))) & (~filling | map_unreadable) & ~epoch_start;
+wire start_ready = (members_kept != 4'd0) & (&(~members_kept | (available & marked))) & ~epoch_start;
 
 // An epoch that is not read is drained lane by lane, each lane to its next
 // epoch marker, while its lanes no longer store the epoch's beats. Any backlog
@@ -281,7 +288,13 @@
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
 
--- a/rtl/top/lane_deskew.v
+++ b/rtl/top/lane_deskew.v
@@ -29,6 +29,7 @@
     output wire        full_next,
     output reg         overflow,
     output wire        holding,
+    output wire        crowded,
     output reg  [79:0] read_data,
     input  wire        bist_select,
     input  wire        bist_read_enable,
@@ -88,8 +89,17 @@
 wire [6:0] loaded_next = loaded + {6'd0, (ram_write | bypass) & ~write_blank} - {6'd0, pop_loaded};
 reg  overflow_seen;
 
-// A beat due next cycle for a full buffer, which only a pop in that cycle saves
-assign full_next = ~flush & write_next & (occupancy_next == DEPTH);
+// A beat due next cycle for a full buffer, which only a pop in that cycle saves.
+// It is taken from the occupancy rather than from the slot allocation to keep
+// it off the allocation's long path. Occupancy always equals ram_count plus
+// allocated, so a beat is lost exactly when the buffer holds DEPTH beats and
+// none is popped.
+wire at_depth = occupancy == DEPTH;
+wire below_depth = occupancy == DEPTH - 7'd1;
+assign full_next = ~flush & write_next & ((at_depth & (write_valid | ~pop_now)) | (below_depth & write_valid & ~pop_now));
+
+// Within eight beats of full
+assign crowded = occupancy >= 7'd60;
 
 reg [3:0] filled_next;
 reg [3:0] marker_next;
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
