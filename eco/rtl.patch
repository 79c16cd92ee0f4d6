--- a/rtl/top/cinclodes_fec.v
+++ b/rtl/top/cinclodes_fec.v
@@ -67,6 +67,7 @@
 wire [3:0]   lock_loss;
 wire [3:0]   loss_complete;
 wire [3:0]   holding;
+wire [3:0]   discard;
 wire [3:0]   skew_overflow;
 wire [3:0]   buffer_overflow;
 wire [3:0]   lane_blame;
@@ -109,6 +110,7 @@
 wire [3:0]   map_active;
 wire         map_readable;
 wire         mask_kept;
+wire         map_unreadable;
 
 // Memory BIST signals
 wire         bist_mode;
@@ -147,6 +149,7 @@
             .blame           (skew_overflow[lane]),
             .reject          (map_reject[lane]),
             .kept            (map_kept_level),
+            .discard         (discard[lane]),
             .write_valid     (write_valid[lane]),
             .write_data      (write_data[80 * lane +: 80]),
             .write_marker    (write_marker[lane]),
@@ -235,7 +238,8 @@
     .active          (map_active),
     .readable        (map_readable),
     .read_kept       (read_kept),
-    .mask_kept       (mask_kept)
+    .mask_kept       (mask_kept),
+    .unreadable      (map_unreadable)
 );
 
 // Crossbar
@@ -281,8 +285,10 @@
     .map_width        (map_width),
     .map_active       (map_active),
     .map_readable     (map_readable),
+    .map_unreadable   (map_unreadable),
     .epoch_length     (read_length),
     .pop              (pop),
+    .discard          (discard),
     .timeout          (map_timeout),
     .blame_now        (blame_now),
     .blame            (lane_blame),
--- a/rtl/top/lane_align.v
+++ b/rtl/top/lane_align.v
@@ -9,6 +9,8 @@
 // that locks at an AM whose epoch map is already decided writes nothing until
 // its next AM. A locked lane that its own AM leaves out of the mask is retired
 // for the epoch, and its data registers then load only at the expected AM.
+// From the start of an epoch that the map leaves unread, the lane stores none
+// of that epoch's beats.
 module lane_align (
     input  wire        clock,
     input  wire        reset,
@@ -21,6 +23,7 @@
     input  wire        blame,
     input  wire        reject,
     input  wire        kept,
+    input  wire        discard,
     output reg         write_valid,
     output reg  [79:0] write_data,
     output reg         write_marker,
@@ -206,6 +209,7 @@
 reg        first_pending;
 reg [4:0]  quiet_count;
 reg        writes;
+reg        discarding;
 
 // The expected-AM flag is kept as a register, set when the count reaches
 // the epoch length, so the 20-bit compare stays out of the counter loop.
@@ -353,7 +357,7 @@
                         beat_count <= beat_count + 20'd1;
                         if (writing) begin
                             first_pending <= 1'b0;
-                            write_valid <= 1'b1;
+                            write_valid <= ~discarding;
                             write_marker <= first_pending;
                             beat_limit <= beat_count == 20'd65;
                         end
@@ -369,6 +373,19 @@
     end
 end
 
+wire write_due = valid_2 & (state == LOCKED) & ~at_expected & ~drop_lock & writing;
+
+// Beats of an epoch that is not read
+// From the start of an epoch that the map leaves unread, the lane's data beats
+// of that epoch are no longer stored, until its next AM.
+always @(posedge clock) begin
+    if (reset | drop_lock | (valid_2 & (state == LOCKED) & at_expected)) begin
+        discarding <= 1'b0;
+    end else if (discard & ~first_pending) begin
+        discarding <= 1'b1;
+    end
+end
+
 // Write data clock gate
 // A retired lane keeps no data, so its data registers load only from the last
 // data beat before the expected AM, in time for the first beat after an AM
@@ -391,7 +408,7 @@
 
 always @(posedge write_clock) begin
     data_2 <= data_1;
-    if (write_next & ~retired) begin
+    if (write_due & ~retired) begin
         write_data <= data_2;
     end
 end
@@ -400,7 +417,7 @@
 // clock gate opens before the first write.
 assign locked = state[1];
 assign waiting_first = first_pending & writes;
-assign write_next = valid_2 & (state == LOCKED) & ~at_expected & ~drop_lock & writing;
+assign write_next = write_due & ~discarding;
 
 always @(posedge clock) begin
     if (reset) begin
--- a/rtl/top/lane_crossbar.v
+++ b/rtl/top/lane_crossbar.v
@@ -9,7 +9,9 @@
 // of a cycle into 32-symbol logical beats, and each logical beat is split into
 // the four 8-symbol decoder streams with group framing and the epoch tag. When
 // an active lane is lost mid-epoch, the open group is filled with zero beats
-// marked as aborted and the rest of the epoch is drained without output.
+// marked as aborted and the rest of the epoch is drained without output. An
+// epoch that the map leaves unread is drained lane by lane and does not wait
+// for the fill.
 module lane_crossbar (
     input  wire         clock,
     input  wire         reset,
@@ -36,8 +38,10 @@
     input  wire [2:0]   map_width,
     input  wire [3:0]   map_active,
     input  wire         map_readable,
+    input  wire         map_unreadable,
     input  wire [19:0]  epoch_length,
     output reg  [3:0]   pop,
+    output wire [3:0]   discard,
     output wire         timeout,
     output wire [3:0]   blame_now,
     output reg  [3:0]   blame,
@@ -105,7 +109,14 @@
 wire [3:0] current_kept = current & ~blame_now;
 wire [3:0] members_kept = candidates & ~blame_now;
 wire continue_ready = in_epoch & (current_kept != 4'd0) & (&(~current_kept | (available & ~marked)));
-wire start_ready = (members_kept != 4'd0) & (&(~members_kept | (available & marked))) & ~filling & ~epoch_start;
+wire start_ready = (members_kept != 4'd0) & (&(~members_kept | (available & marked))) & (~filling | map_unreadable) & ~epoch_start;
+
+// An epoch that is not read is drained lane by lane, each lane to its next
+// epoch marker, while its lanes no longer store the epoch's beats. Any backlog
+// that a wait left in the buffers is gone by the next epoch's start. In the
+// cycle of a start the new epoch's map is not known yet, so that cycle pops
+// the lanes together.
+wire draining = ~map_readable & ~epoch_start;
 
 reg [3:0] lost;
 
@@ -125,6 +136,9 @@
             pop <= members_kept;
             participants <= members_kept;
             in_epoch <= 1'b1;
+        end else if (draining) begin
+            pop <= current_kept & available & ~marked;
+            participants <= current_kept;
         end else begin
             pop <= continue_ready ? current_kept : 4'd0;
             participants <= current_kept;
@@ -149,6 +163,9 @@
     end
 end
 
+// Lanes stop storing from the first cycle that the new epoch's map is known
+assign discard = {4{start_popped & ~map_readable}} & participants & locked;
+
 // Epoch state
 reg        delivering;
 reg        epoch_open;
@@ -183,7 +200,9 @@
         end else if ((lost_popped & map_active) != 4'd0) begin
             delivering <= 1'b0;
         end
-        epoch_open <= (start_popped | epoch_open) & (epoch_beats_next != epoch_length);
+        // The drain of an epoch that is not read counts no rows, so such an
+        // epoch is never open and a lane lost in it is counted once, for the epoch.
+        epoch_open <= (start_popped ? map_readable : epoch_open) & (epoch_beats_next != epoch_length);
         epoch_beats <= epoch_beats_next;
         tag <= tag_next;
         link_up <= link_up_next;
--- a/rtl/top/lane_map.v
+++ b/rtl/top/lane_map.v
@@ -5,10 +5,10 @@
 // was about to lock then has locked or given up. The lanes that took the AM are
 // the epoch's members, and their decoded masks are voted on a few cycles later.
 // A timeout instead drops the verifying lanes still awaited and takes the vote
-// already in hand. A tie or no vote keeps the previous mask, counts a map error
-// and leaves the epoch unread. The decided map sets the spacing of the locked
-// lanes at once and becomes the read map, with ranks and readability, when the
-// epoch's read starts.
+// already in hand, as does a decision that a lost lane completes. A tie or no
+// vote keeps the previous mask, counts a map error and leaves the epoch unread.
+// The decided map sets the spacing of the locked lanes at once and becomes the
+// read map, with ranks and readability, when the epoch's read starts.
 module lane_map (
     input  wire        clock,
     input  wire        reset,
@@ -41,7 +41,8 @@
     output reg  [3:0]  active,
     output reg         readable,
     output reg         read_kept,
-    output reg         mask_kept
+    output reg         mask_kept,
+    output wire        unreadable
 );
 
 // A lane that locks this soon after a decision has locked at an AM of the
@@ -163,9 +164,21 @@
 
 // On a timeout the voters have been steady for 65 beats, so the vote already
 // in hand is taken at once. Waiting for a fresh vote would overflow the full
-// buffers of the lanes that took their AM first.
+// buffers of the lanes that took their AM first. The same holds when no AM has
+// been taken for three cycles.
+reg  [1:0] taken_recently;
+wire       settled = (taking == 4'd0) & (taken_recently == 2'd0);
 wire       steady = (voted_now & counted & field_decodable) == voter_seen;
-wire       hurry = timeout & steady;
+wire       hurry = decide & (timeout | settled) & steady;
+
+// A decision that a lost or dropped lane completes, with no AM taken in its
+// own cycle, needs the vote only as far as the newest AM. It ends three cycles
+// after that AM, so that the read is not held once the lanes it waited for are
+// gone. A voter dropped in the same cycle would still be in that vote, so it
+// takes the full pipeline.
+wire       shortened = decide & ~hurry & (taking == 4'd0) & ((voted_now & blame) == 4'd0);
+wire       skip_one = shortened & taken_recently[0];
+wire       skip_two = shortened & ~taken_recently[0] & taken_recently[1];
 
 assign reject = lock_taken & {4{~open & (late_count != 7'd0)}};
 assign settling = (deciding != 3'd0) | quick;
@@ -180,9 +193,11 @@
         deciding <= 3'd0;
         quick <= 1'b0;
         abandoned <= 4'd0;
+        taken_recently <= 2'd0;
     end else begin
+        taken_recently <= {taken_recently[0], taking != 4'd0};
         abandoned <= {4{timeout}} & awaited_now;
-        deciding <= {deciding[1:0], decide & ~hurry};
+        deciding <= {deciding[1] | skip_two, deciding[0] | skip_one, decide & ~hurry & ~skip_one & ~skip_two};
         quick <= hurry;
         if (decide) begin
             open <= 1'b0;
@@ -319,6 +334,28 @@
     end
 end
 
+// A decided map that no start can make readable: a kept mask, fewer than two
+// lanes, or a lane of the mask that no locked member carries. Losing members
+// cannot make it readable, so the start need not wait for an abort fill.
+reg [3:0] carried;
+
+always @(*) begin
+    carried = 4'd0;
+    for (lane = 0; lane < 4; lane = lane + 1) begin
+        if (members[lane] & locked[lane]) begin
+            carried[lane_numbers[2 * lane +: 2]] = 1'b1;
+        end
+    end
+end
+
+// A quick decision loads the map a cycle after the decision flag, so its map
+// is taken from the vote until then.
+wire [3:0] mask_ahead = (quick & vote_valid) ? vote_mask : mask;
+wire       kept_ahead = quick ? ~vote_valid : kept;
+wire [2:0] width_ahead = {2'b00, mask_ahead[0]} + {2'b00, mask_ahead[1]} + {2'b00, mask_ahead[2]} + {2'b00, mask_ahead[3]};
+
+assign unreadable = kept_ahead | (width_ahead < 3'd2) | ((mask_ahead & ~carried) != 4'd0);
+
 always @(posedge clock) begin
     if (reset) begin
         width <= 3'd0;
