Trial of a read jump over a cut epoch's rest, applied after eco/1.2/rtl.patch to a scratch copy; not part of release 1.2.
--- a/rtl/top/cinclodes_fec.v
+++ b/rtl/top/cinclodes_fec.v
@@ -68,6 +68,7 @@
 wire [3:0]   loss_complete;
 wire [3:0]   holding;
 wire [3:0]   discard;
+wire [3:0]   skip;
 wire [3:0]   skew_overflow;
 wire [3:0]   align_drops;
 wire [3:0]   silent;
@@ -185,6 +186,7 @@
             .write_next         (write_next[lane]),
             .write_blank        (retired[lane]),
             .pop                (pop[lane]),
+            .skip               (skip[lane]),
             .filled_count       (filled_counts[3 * lane +: 3]),
             .head_marked        (head_marked[lane]),
             .next_marked        (next_marked[lane]),
@@ -295,6 +297,7 @@
     .map_readable     (map_readable),
     .epoch_length     (read_length),
     .pop              (pop),
+    .skip             (skip),
     .discard          (discard),
     .timeout          (map_timeout),
     .blame_now        (blame_now),
--- a/rtl/top/lane_crossbar.v
+++ b/rtl/top/lane_crossbar.v
@@ -41,6 +41,7 @@
     input  wire         map_readable,
     input  wire [19:0]  epoch_length,
     output reg  [3:0]   pop,
+    output reg  [3:0]   skip,
     output wire [3:0]   discard,
     output wire         timeout,
     output wire [3:0]   blame_now,
@@ -73,6 +74,12 @@
 reg  [3:0] marked;
 reg        in_epoch;
 reg        filling;
+reg  [6:0] group_beat;
+reg        popped;
+reg        start_popped;
+reg  [3:0] lost_popped;
+reg        delivering;
+reg        epoch_open;
 wire [3:0] current = participants & (locked | holding) & ~blame;
 wire [3:0] candidates = map_decided ? (map_members & locked & ~blame) : 4'd0;
 
@@ -115,8 +122,15 @@
 
 wire [3:0] current_kept = current & ~blame_now;
 wire [3:0] members_kept = candidates & ~blame_now;
-wire continue_ready = in_epoch & (current_kept != 4'd0) & (&(~current_kept | (available & ~marked)));
-wire start_ready = (members_kept != 4'd0) & (&(~members_kept | (available & marked))) & ~epoch_start;
+// A cut epoch's rest is skipped rather than popped, unless the next epoch
+// starts in the same cycle. The read then holds for a cycle while the buffers
+// settle, and the next epoch starts no earlier than the abort fill's last two
+// beats, so none of its beats falls under the fill.
+wire cut_now = ~start_popped & delivering & epoch_open & ((lost_popped & map_active) != 4'd0);
+wire settling = skip != 4'd0;
+wire fill_clear = ~filling | (group_beat >= 7'd65);
+wire continue_ready = in_epoch & ~settling & (current_kept != 4'd0) & (&(~current_kept | (available & ~marked)));
+wire start_ready = (members_kept != 4'd0) & (&(~members_kept | (available & marked))) & ~epoch_start & ~settling & fill_clear;
 
 // An epoch that is not read is drained lane by lane, each lane to its next
 // epoch marker, while its lanes no longer store the epoch's beats. Any backlog
@@ -135,14 +149,20 @@
         in_epoch <= 1'b0;
         lost <= 4'd0;
         blame <= 4'd0;
+        skip <= 4'd0;
     end else begin
         epoch_start <= start_ready;
         lost <= participants & ~((locked | holding) & ~blame_now);
         blame <= blame_now & locked;
+        skip <= 4'd0;
         if (start_ready) begin
             pop <= members_kept;
             participants <= members_kept;
             in_epoch <= 1'b1;
+        end else if (cut_now & ~epoch_start) begin
+            pop <= 4'd0;
+            participants <= current_kept;
+            skip <= participants & locked & ~marked;
         end else if (draining) begin
             pop <= current_kept & available & ~marked;
             participants <= current_kept;
@@ -154,10 +174,6 @@
 end
 
 // Pipeline alongside the deskew read registers
-reg       popped;
-reg       start_popped;
-reg [3:0] lost_popped;
-
 always @(posedge clock) begin
     if (reset) begin
         popped <= 1'b0;
@@ -174,12 +190,10 @@
 assign discard = {4{start_popped & ~map_readable}} & participants & locked;
 
 // Epoch state
-reg        delivering;
-reg        epoch_open;
 reg [19:0] epoch_beats;
 reg [1:0]  tag;
 
-wire       abort_now = ~start_popped & delivering & epoch_open & ((lost_popped & map_active) != 4'd0);
+wire       abort_now = cut_now;
 wire       ranked_valid_next = popped & (start_popped ? map_readable : (delivering & ~abort_now));
 wire [19:0] epoch_beats_next = start_popped ? {19'd0, popped} : epoch_beats + {19'd0, popped};
 wire [1:0] tag_next = (start_popped & map_readable) ? tag + 2'd1 : tag;
@@ -280,7 +294,6 @@
 // Gearbox
 reg  [1:0]  held_count;
 reg  [239:0] held;
-reg  [6:0]  group_beat;
 reg  [1:0]  fill_tag;
 
 wire [1:0]  held_now = ranked_first ? 2'd0 : held_count;
--- a/rtl/top/lane_deskew.v
+++ b/rtl/top/lane_deskew.v
@@ -22,6 +22,7 @@
     input  wire        write_next,
     input  wire        write_blank,
     input  wire        pop,
+    input  wire        skip,
     output reg  [2:0]  filled_count,
     output reg         head_marked,
     output reg         next_marked,
@@ -75,18 +76,42 @@
 assign holding = ~locked & (draining | loss_complete | earlier_held);
 wire flush = ~locked & ~holding;
 wire pop_now = pop;
-wire slot_free = (allocated != 3'd4) | pop_now;
+
+// Skip to the next epoch marker
+// The read skips the rest of a cut epoch at once. The beats ahead of a
+// buffered marker are dropped, from the slots when the marker is among them
+// and otherwise with every slot and a jump of the macro read address. Without
+// a buffered marker the whole queue is dropped, and so is every beat written
+// until the marker arrives. The read never skips a lane whose head is the
+// marker, so a slot is always free after a skip.
+reg  [6:0] earlier;
+reg        marker_held;
+reg        seeking;
+wire [6:0] skip_count = marker_held ? earlier : occupancy;
+wire       skip_slots = skip & (skip_count < {4'd0, allocated});
+wire       skip_clear = skip & ~skip_slots;
+wire [6:0] skip_ram = skip_count - {4'd0, allocated};
+wire       skip_all = skip & ~marker_held;
+wire       write_kept = write_valid & (write_marker | ~(seeking | skip_all));
+wire [6:0] occupancy_base = skip ? occupancy - skip_count : occupancy;
+wire [5:0] read_address = skip_clear ? ram_read_address + skip_ram[5:0] : ram_read_address;
+wire [6:0] ram_count_base = skip_clear ? ram_count - skip_ram : ram_count;
+
+wire slot_free = (allocated != 3'd4) | pop_now | skip;
 wire ram_empty = ram_count == 7'd0;
-wire issue = ~flush & ~ram_empty & slot_free;
-wire bypass = ~flush & write_valid & ram_empty & slot_free;
-wire ram_room = (ram_count != 7'd64) | issue;
-wire ram_write = ~flush & write_valid & ~bypass & ram_room;
-wire lost_beat = ~flush & write_valid & ~bypass & ~ram_room;
-wire [6:0] occupancy_next = occupancy + {6'd0, ram_write | bypass} - {6'd0, pop_now};
+wire issue = ~flush & ~ram_empty & slot_free & ~skip_all;
+wire bypass = ~flush & write_kept & ram_empty & slot_free;
+wire ram_room = (ram_count != 7'd64) | issue | skip_all;
+wire ram_write = ~flush & write_kept & ~bypass & ram_room;
+wire lost_beat = ~flush & write_kept & ~bypass & ~ram_room;
+wire [6:0] occupancy_next = occupancy_base + {6'd0, ram_write | bypass} - {6'd0, pop_now};
 wire       marker_write = (ram_write | bypass) & write_marker;
 wire       refill_blank = ram_high_data[17];
 wire       pop_loaded = pop_now & ~slot_blank[head];
-wire [6:0] loaded_next = loaded + {6'd0, (ram_write | bypass) & ~write_blank} - {6'd0, pop_loaded};
+// A skip leaves loaded above the occupancy for a cycle, which keeps the data
+// clock on. Loaded never exceeds the occupancy otherwise.
+wire [6:0] loaded_base = (loaded > occupancy) ? occupancy : loaded;
+wire [6:0] loaded_next = loaded_base + {6'd0, (ram_write | bypass) & ~write_blank} - {6'd0, pop_loaded};
 reg  overflow_seen;
 
 // A beat due next cycle for a full buffer, which only a pop in that cycle saves.
@@ -105,6 +130,7 @@
 reg [3:0] marker_next;
 reg [3:0] blank_next;
 reg [1:0] head_next;
+integer   position;
 
 always @(*) begin
     filled_next = slot_filled;
@@ -116,7 +142,16 @@
     if (pop_now) begin
         filled_next[head] = 1'b0;
     end
-    if (refill_valid) begin
+    if (skip_slots) begin
+        for (position = 0; position < 3; position = position + 1) begin
+            if (position < skip_count) begin
+                filled_next[head + position[1:0]] = 1'b0;
+            end
+        end
+    end
+    if (skip_clear) begin
+        filled_next = 4'd0;
+    end else if (refill_valid) begin
         filled_next[refill_slot] = 1'b1;
         marker_next[refill_slot] = ram_high_data[16];
         blank_next[refill_slot] = refill_blank;
@@ -126,7 +161,13 @@
         marker_next[tail] = write_marker;
         blank_next[tail] = write_blank;
     end
-    head_next = head + {1'b0, pop_now};
+    if (skip_clear) begin
+        head_next = tail;
+    end else if (skip_slots) begin
+        head_next = head + skip_count[1:0];
+    end else begin
+        head_next = head + {1'b0, pop_now};
+    end
 end
 
 always @(posedge clock) begin
@@ -148,15 +189,19 @@
         head_marked <= 1'b0;
         next_marked <= 1'b0;
     end else begin
-        ram_count <= ram_count + {6'd0, ram_write} - {6'd0, issue};
+        ram_count <= ram_count_base + {6'd0, ram_write} - {6'd0, issue};
         if (ram_write) begin
             ram_write_address <= ram_write_address + 6'd1;
         end
-        if (issue) begin
-            ram_read_address <= ram_read_address + 6'd1;
+        ram_read_address <= read_address + {5'd0, issue};
+        if (skip_clear) begin
+            allocated <= {2'd0, issue | bypass};
+        end else if (skip_slots) begin
+            allocated <= allocated - skip_count[2:0] + {2'd0, issue | bypass};
+        end else begin
+            allocated <= allocated + {2'd0, issue | bypass} - {2'd0, pop_now};
         end
-        allocated <= allocated + {2'd0, issue | bypass} - {2'd0, pop_now};
-        occupancy <= occupancy + {6'd0, ram_write | bypass} - {6'd0, pop_now};
+        occupancy <= occupancy_next;
         head <= head_next;
         tail <= tail + {1'b0, issue | bypass};
         slot_filled <= filled_next;
@@ -165,18 +210,25 @@
         loaded <= loaded_next;
         refill_valid <= issue;
         refill_slot <= tail;
-        filled_count <= filled_count + {2'd0, bypass} + {2'd0, refill_valid} - {2'd0, pop_now};
+        if (skip_clear) begin
+            filled_count <= {2'd0, bypass};
+        end else if (skip_slots) begin
+            filled_count <= filled_count - skip_count[2:0] + {2'd0, bypass} + {2'd0, refill_valid};
+        end else begin
+            filled_count <= filled_count + {2'd0, bypass} + {2'd0, refill_valid} - {2'd0, pop_now};
+        end
         head_marked <= filled_next[head_next] & marker_next[head_next];
         next_marked <= filled_next[head_next + 2'd1] & marker_next[head_next + 2'd1];
     end
 end
 
 // Beats queued ahead of the newest epoch marker
-reg  [6:0] earlier;
 reg  [6:0] earlier_next;
 
 always @(*) begin
-    if (marker_write) begin
+    if (skip) begin
+        earlier_next = 7'd0;
+    end else if (marker_write) begin
         earlier_next = occupancy - {6'd0, pop_now};
     end else if (pop_now & (earlier != 7'd0)) begin
         earlier_next = earlier - 7'd1;
@@ -188,8 +240,16 @@
 always @(posedge clock) begin
     if (reset | flush) begin
         earlier <= 7'd0;
+        marker_held <= 1'b0;
+        seeking <= 1'b0;
     end else begin
         earlier <= earlier_next;
+        marker_held <= (marker_held & ~(pop_now & slot_marker[head])) | marker_write;
+        if (skip) begin
+            seeking <= ~marker_held & ~marker_write;
+        end else if (marker_write) begin
+            seeking <= 1'b0;
+        end
     end
 end
 
@@ -248,7 +308,7 @@
 fec_ram_64x64 u_ram_low (
     .clock              (clock),
     .read_enable        (ram_read_enable),
-    .read_address       (ram_read_address),
+    .read_address       (read_address),
     .read_data          (ram_low_data),
     .write_enable       (ram_write_enable),
     .write_address      (ram_write_address),
@@ -264,7 +324,7 @@
 fec_ram_64x64 u_ram_high (
     .clock              (clock),
     .read_enable        (ram_read_enable),
-    .read_address       (ram_read_address),
+    .read_address       (read_address),
     .read_data          (ram_high_data),
     .write_enable       (ram_write_enable),
     .write_address      (ram_write_address),
