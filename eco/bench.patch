--- a/tb/cinclodes_fec_tb.sv
+++ b/tb/cinclodes_fec_tb.sv
@@ -127,6 +127,7 @@
 int unsigned seed = 1;
 int error_count = 0;
 string first_error = "";
+int message_limit = MESSAGE_LIMIT;
 longint cycle = 0;
 longint ring_cycle = 0;
 real period_ns = 0.709;
@@ -138,7 +139,7 @@
     if (error_count == 1) begin
         first_error = message;
     end
-    if (error_count <= MESSAGE_LIMIT) begin
+    if (error_count <= message_limit) begin
         $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
     end
 endfunction
@@ -255,6 +256,8 @@
 int epoch_rank [EPOCH_SLOTS * 4];
 int epoch_physical [EPOCH_SLOTS * 4];
 longint epoch_first_marker [EPOCH_SLOTS];
+int epoch_intact [EPOCH_SLOTS];
+int epoch_flagged [EPOCH_SLOTS];
 
 // Codeword groups
 int group_count = 0;
@@ -271,6 +274,7 @@
 longint group_first_flit [GROUP_SLOTS];
 int group_latency [GROUP_SLOTS];
 bit group_delivered [GROUP_SLOTS];
+bit group_aborted [GROUP_SLOTS];
 
 // Lane transmitters
 int lane_state [4] = '{LANE_OFF, LANE_OFF, LANE_OFF, LANE_OFF};
@@ -291,8 +295,10 @@
 int lane_stop_beat [4];
 int lane_stop_state [4];
 int lane_resume_epoch [4];
+int lane_return_ahead [4] = '{0, 0, 0, 0};
 int lane_dark_cycles [4] = '{0, 0, 0, 0};
 int lane_dark_left [4] = '{0, 0, 0, 0};
+longint lane_pause_until [4] = '{0, 0, 0, 0};
 longint lane_sent [4];
 longint gap_origin = 0;
 bit lanes_start_on_release = 1'b0;
@@ -472,6 +478,8 @@
     epoch_beats[slot] = 816 * partner_multiplier / epoch_width[slot];
     epoch_first_marker[slot] = -1;
     epoch_first_group[slot] = group_count;
+    epoch_intact[slot] = 0;
+    epoch_flagged[slot] = 0;
 
     // active lanes ranked by logical number
     rank = 0;
@@ -618,6 +626,9 @@
             gap = 1'b0;
             lane_skip_gap[p] = 1'b0;
         end
+        if (cycle < lane_pause_until[p]) begin
+            gap = 1'b1;
+        end
         if (gap) begin
             continue;
         end
@@ -649,6 +660,13 @@
                 lane_dark_left[p]--;
             end
         end
+        // a dark lane may come back a set number of beats ahead of its place
+        if (lane_state[p] == LANE_DARK && lane_return_ahead[p] > 0 && lane_epoch[p] == lane_resume_epoch[p] - 1 &&
+            lane_beat[p] == epoch_beats[lane_epoch[p] % EPOCH_SLOTS] + 1 - lane_return_ahead[p]) begin
+            lane_beat[p] = 0;
+            lane_epoch[p]++;
+            lane_return_ahead[p] = 0;
+        end
         if (lane_state[p] == LANE_DARK && lane_beat[p] == 0 && lane_epoch[p] >= lane_resume_epoch[p]) begin
             lane_state[p] = LANE_RUN;
         end
@@ -768,6 +786,7 @@
 int abort_limit = -1;
 longint resume_after = -1;
 bit latency_check = 1'b1;
+int dark_event_epoch = -100;
 bit read_backlog = 1'b0;
 longint lock_origin = -1;
 bit unc_latency_check = 1'b0;
@@ -778,6 +797,7 @@
 int last_epoch_delivered = -1;
 int last_index_delivered = -1;
 int aborted_groups = 0;
+int unmatched_flagged = 0;
 int skipped_groups = 0;
 int mismatch_expected = 0;
 int mismatch_abort = 0;
@@ -984,6 +1004,11 @@
         lock_origin = -1;
     end
 
+    // An epoch that is not read drains any backlog from the buffers.
+    if (group_index[slot] == 0 && last_epoch_delivered >= 0 && group_epoch[slot] > last_epoch_delivered + 1) begin
+        read_backlog = 1'b0;
+    end
+
     // latency from the first beat on every active lane
     group_first_flit[slot] = cycle;
     if (group_arrival[slot] < 0) begin
@@ -994,7 +1019,8 @@
     end
     group_latency[slot] = latency;
     if (group_width[slot] == 4 && latency_check &&
-        !(group_epoch[slot] == abort_epoch && group_index[slot] == abort_index)) begin
+        !(group_epoch[slot] == abort_epoch && group_index[slot] == abort_index) &&
+        !(group_epoch[slot] >= dark_event_epoch - 1 && group_epoch[slot] <= dark_event_epoch)) begin
         if (latency > LATENCY_LIMIT) begin
             fail($sformatf("group %0d latency %0d cycles, limit %0d", serial, latency, LATENCY_LIMIT));
         end
@@ -1151,6 +1177,12 @@
             last_clean_latency = group_latency[slot];
         end
     end
+    group_aborted[slot] = aborted;
+    if (aborted) begin
+        epoch_flagged[group_epoch[slot] % EPOCH_SLOTS]++;
+    end else begin
+        epoch_intact[group_epoch[slot] % EPOCH_SLOTS]++;
+    end
     group_delivered[slot] = 1'b1;
     delivered++;
     last_epoch_delivered = group_epoch[slot];
@@ -1202,6 +1234,7 @@
                 end else begin
                     note("a group that matches no group sent left flagged uncorrectable");
                     aborted_groups++;
+                    unmatched_flagged++;
                     read_backlog = 1'b1;
                 end
             end
@@ -1884,6 +1917,7 @@
         lane_skip_gap[p] = 1'b0;
         lane_resume_epoch[p] = 1 << 30;
         lane_dark_cycles[p] = 0;
+        lane_pause_until[p] = 0;
         lane_epoch_cycle[p] = -(1 << 20);
         lane_epoch_data[p] = 0;
         lane_window[p] = '1;
@@ -2324,6 +2358,66 @@
     expect_counter(SNAP_LOCK_LOSSES, drops, "LOCK_LOSSES", what);
 endtask
 
+// Gaps that end at lane 1's AM
+// Lane 1 runs 64 beats ahead. The other lanes have a gap every 17 cycles,
+// three in all, and lane 1 has three after its AM, so the skew is 64 again at
+// the next epoch start. With the last gap of the other lanes two beats before
+// lane 1's AM, lane 1's buffer holds exactly 68 beats when the AM is due while
+// the read waits for them. The AM takes no place in the buffer, and a full
+// buffer drops the lanes waited for only when a data beat arrives for it, so
+// no lane may be dropped. The last gap moves one beat later in each of six
+// epochs. The same gaps ending three or more beats before the AM overflow
+// lane 1's buffer, and are left out while the interface's rule on gaps is open.
+task automatic run_gaps_at_marker();
+    int position;
+    int skipped_before;
+    bit [31:0] lock_before;
+
+    lanes_off();
+    lane_gaps_anchored = '{0, 0, 0, 0};
+    lane_gaps = '{0, 0, 0, 0};
+    next_mask = 4'hF;
+    reset_core(core_reset_length());
+    skipped_before = skipped_groups;
+    start_lanes(70, 6, 70, 70);
+    wait_for_groups(delivered + 1, 2000, "link up with lane 1 64 beats ahead");
+    take_snapshot("lane 1 ahead");
+    lock_before = snap[SNAP_LOCK_LOSSES];
+    latency_check = 1'b0;
+    for (int step = -2; step < 4; step++) begin
+        // lane 1's next beat, counted from its AM
+        for (int gap = 2; gap >= 0; gap--) begin
+            do begin
+                @(posedge core_clk);
+                position = lane_beat[1] > 100 ? lane_beat[1] - epoch_beats[lane_epoch[1] % EPOCH_SLOTS] - 1 : lane_beat[1];
+            end while (position != step - 17 * gap);
+            for (int p = 0; p < 4; p++) begin
+                if (p != 1) begin
+                    lane_pause_until[p] = cycle + 2;
+                end
+            end
+        end
+        for (int gap = 0; gap < 3; gap++) begin
+            while (lane_beat[1] != step + 10 + 17 * gap + (step < 0 ? 0 : step)) begin
+                @(posedge core_clk);
+            end
+            lane_pause_until[1] = cycle + 2;
+        end
+    end
+    wait_for_groups(delivered + 3, 3 * 300, "after the gaps at lane 1's AM");
+    latency_check = 1'b1;
+    take_snapshot("after the gaps at lane 1's AM");
+    check_status_up(4'hF, "after the gaps at lane 1's AM");
+    expect_counter(SNAP_LOCK_LOSSES, lock_before, "LOCK_LOSSES", "after the gaps at lane 1's AM");
+    expect_counter(SNAP_ALIGN_ERRORS, 0, "ALIGN_ERRORS", "after the gaps at lane 1's AM");
+    if (skipped_groups != skipped_before || aborted_groups != 0) begin
+        fail($sformatf("gaps at lane 1's AM: %0d groups lost, %0d aborted", skipped_groups - skipped_before,
+                       aborted_groups));
+    end
+    stop_and_drain("gaps at lane 1's AM");
+    check_counters("after the gaps at lane 1's AM");
+endtask
+
 // Skew of 64 beats with opposite gap phases, then 65, then a lane that falls
 // silent behind the others, one held beyond the skew limit, and lanes that
 // lose lock after sending an epoch that is still being read
@@ -2557,6 +2651,8 @@
     expect_counter(SNAP_UNCORRECTABLE, 0, "UNCORRECTABLE", "after four AMs missing");
     stop_and_drain("four AMs missing");
     check_counters("after four AMs missing");
+
+    run_gaps_at_marker();
 endtask
 
 // A lane of a full-width epoch goes dark at the given beat, until the epoch
@@ -2713,36 +2809,601 @@
     stop_and_drain("after every lane stopped");
     check_counters("traffic after every lane stopped");
 
-    // Lane 3, then lane 2, runs 52 beats ahead while lane 1 goes dark 13 beats
-    // into group 2 of an epoch. The read of the next epoch waits about 20
-    // cycles for the abort fill, and the lane ahead overflows in that wait and
-    // returns to search. Each of the two lanes loses its lock once, every group
-    // that leaves is intact or flagged, and the link comes back at four lanes.
+    // One lane dark at a time, with the others up to 64 beats ahead, at the
+    // points that the dark lane sweep holds to be the worst
+    dark_default_draw(1);
+    run_dark_cases(0, 1, -1);
+    run_dark_retired();
+endtask
+
+// Dark lane retired by the next epoch's mask
+// Lane 1 goes dark late in an epoch while lane 3 runs 52 beats ahead, and the
+// next epoch's mask leaves lane 1 out. That epoch can be read, so its read
+// waits for the abort fill, and lane 3 can overflow meanwhile and lose its own
+// lock, as in release 1.0. Only the group open at lane 1's loss may be flagged,
+// so a beat lost without a lock loss shows as more flagged groups.
+task automatic run_dark_retired();
+    int stop_epoch;
+    bit saved_any;
+    string what;
+
+    what = "lane 1 dark and retired by the next mask, lane 3 52 beats ahead";
+    saved_any = abort_any;
     abort_any = 1'b1;
-    for (int ahead = 3; ahead >= 2; ahead--) begin
-        string what;
+    lanes_off();
+    lane_gaps_anchored = '{0, 0, 0, 0};
+    lane_gaps = '{0, 0, 0, 0};
+    next_mask = 4'hF;
+    reset_core(core_reset_length());
+    aborted_groups = 0;
+    allow_skip = 1'b0;
+    start_lanes(70, 70, 70, 18);
+    wait_for_groups(delivered + 1, 2000, {what, ", link up"});
+    stop_epoch = epoch_count + 1;
+    dark_event_epoch = stop_epoch;
+    lane_stop_epoch[1] = stop_epoch;
+    lane_stop_beat[1] = 150;
+    lane_stop_state[1] = LANE_DARK;
+    lane_resume_epoch[1] = stop_epoch + 2;
+    while (!(lane_epoch[3] == stop_epoch && lane_beat[3] > 2)) begin
+        @(posedge core_clk);
+    end
+    next_mask = 4'b1101;
+    allow_skip = 1'b1;
+    wait_for_group_of(stop_epoch + 5, 0, 7 * 300, what);
+    allow_skip = 1'b0;
+    wait_for_groups(delivered + 3, 3 * 300, what);
+    dark_event_epoch = -100;
+    take_snapshot(what);
+    if (aborted_groups != 1) begin
+        fail($sformatf("%s: %0d groups flagged, only the one open at lane 1's loss expected", what, aborted_groups));
+    end
+    expect_counter_range(SNAP_LOCK_LOSSES, 1, 2, "LOCK_LOSSES", {what, " (lane 1, and lane 3 if it overflowed)"});
+    note($sformatf("%s: LOCK_LOSSES %0d, ALIGN_ERRORS %0d", what, snap[SNAP_LOCK_LOSSES], snap[SNAP_ALIGN_ERRORS]));
+    stop_and_drain(what);
+    check_counters({"after ", what});
+    abort_any = saved_any;
+endtask
+
+// Dark lane sweep
+// When an active lane goes dark, the read waits for it until the watchdog or a
+// full buffer drops it, while the other lanes keep writing, so a lane 64 beats
+// ahead of the dark one has the least room left. The next epoch could then also
+// wait for the abort fill, which outlasts the read of the epoch's remaining
+// beats only in the last group, and for its map, when the lane went dark before
+// that epoch's AM. So every beat of the last group is swept, with the epoch
+// boundary and a spread over the other groups. Lanes in step with the dark lane
+// wait longest, which the latency of the groups after the event shows.
+int dark_width [$];
+int dark_mask [$];
+int dark_lane [$];
+int dark_offsets [$];
+int dark_phases [$];
+int dark_beat [$];
+int dark_events [$];
+int dark_return [$];
+int dark_flagged [$];
+int dark_cases_run = 0;
+localparam int DARK_BLAME_NONE = 67;
+localparam int DARK_BLAME_SURE = 73;
+int dark_latency_most [2][5] = '{'{-1, -1, -1, -1, -1}, '{-1, -1, -1, -1, -1}};
+int dark_latency_least = 1000;
+
+function automatic int dark_pack(int v0, int v1, int v2, int v3);
+    return (v0 & 255) | ((v1 & 255) << 8) | ((v2 & 255) << 16) | ((v3 & 255) << 24);
+endfunction
+
+function automatic int dark_field(int packed_value, int p);
+    return (packed_value >> (8 * p)) & 255;
+endfunction
+
+function automatic void add_dark_case(int width, int mask, int lane, int offsets, int phases, int beat,
+                                      int events = 1, int return_ahead = 0, int flagged = -1);
+    dark_flagged.push_back(flagged);
+    dark_events.push_back(events);
+    dark_return.push_back(return_ahead);
+    dark_width.push_back(width);
+    dark_mask.push_back(mask);
+    dark_lane.push_back(lane);
+    dark_offsets.push_back(offsets);
+    dark_phases.push_back(phases);
+    dark_beat.push_back(beat);
+endfunction
+
+// Stream position n of a lane leaves in this cycle after the lane's start,
+// with an empty cycle every 17 at the lane's phase (255: no gaps)
+function automatic longint dark_cycle_of(int phase, longint position);
+    int gap;
+    int step;
+    if (phase == 255) begin
+        return position;
+    end
+    gap = (17 - phase % 17) % 17;
+    step = int'(position % 16);
+    return 17 * (position / 16) + step + (step >= gap ? 1 : 0);
+endfunction
+
+// The interface's skew measure of lane p against the latest lane q, the most
+// over 16 epochs, after which the gaps fall alike again
+function automatic int dark_measure(int lead_p, int phase_p, int lead_q, int phase_q, int length);
+    longint limit;
+    longint marker;
+    int count;
+    int most;
+    most = -1000;
+    for (int epoch = 0; epoch < 16; epoch++) begin
+        limit = dark_cycle_of(phase_q, lead_q + epoch * (length + 1) + 1);
+        marker = lead_p + epoch * (length + 1);
+        count = 0;
+        while (count < length && dark_cycle_of(phase_p, marker + count + 1) <= limit) begin
+            count++;
+        end
+        most = (count - 1 > most) ? count - 1 : most;
+    end
+    return most;
+endfunction
+
+function automatic int dark_active(int mask, int pick);
+    int found;
+    found = 0;
+    for (int p = 0; p < 4; p++) begin
+        if (((mask >> p) & 1) != 0) begin
+            if (found == pick) begin
+                return p;
+            end
+            found++;
+        end
+    end
+    return -1;
+endfunction
+
+// Offsets ahead of the latest lane: the dark lane latest, leading or in the middle
+function automatic int dark_profile(int kind, int lane, int skew, int pick);
+    int offsets [4];
+    int leader;
+    leader = (lane + 1 + pick % 3) % 4;
+    for (int p = 0; p < 4; p++) begin
+        offsets[p] = 0;
+    end
+    case (kind)
+        0: begin
+            offsets[leader] = skew;
+            for (int p = 0; p < 4; p++) begin
+                if (p != lane && p != leader) begin
+                    offsets[p] = test_random(skew + 1);
+                end
+            end
+        end
+        1: begin
+            offsets[lane] = skew;
+        end
+        default: begin
+            offsets[lane] = skew / 2;
+            offsets[leader] = skew;
+        end
+    endcase
+    return dark_pack(offsets[0], offsets[1], offsets[2], offsets[3]);
+endfunction
+
+// Gaps every 17 cycles on every lane, as the SerDes gearbox gives them, at a
+// drawn phase for each lane. The latest lanes share one phase, so that the
+// skew against them is one figure.
+function automatic int dark_gap_phases(int lane, int offsets);
+    int phases [4];
+    int latest;
+    latest = 1 + test_random(16);
+    for (int p = 0; p < 4; p++) begin
+        phases[p] = dark_field(offsets, p) == 0 ? latest : test_random(17);
+    end
+    return dark_pack(phases[0], phases[1], phases[2], phases[3]);
+endfunction
+
+function automatic int dark_width_mask(int width, int pick);
+    int masks3 [4];
+    int masks2 [6];
+    masks3 = '{4'b0111, 4'b1011, 4'b1101, 4'b1110};
+    masks2 = '{4'b0011, 4'b0101, 4'b1001, 4'b0110, 4'b1010, 4'b1100};
+    case (width)
+        3: return masks3[pick % 4];
+        2: return masks2[pick % 6];
+        default: return 4'hF;
+    endcase
+endfunction
+
+// Lane beats that stop the dark lane: every beat of the last group, the epoch
+// boundary (0, the AM, and 1, the AM without a data beat) and a spread over the
+// other groups
+function automatic void dark_beats(int width, ref int beats [$]);
+    int group_beats;
+    int last;
+    int length;
+    length = 816 / width;
+    group_beats = GROUP_CHUNKS / width;
+    last = 2 * GROUP_CHUNKS / width + 1;
+    beats = {};
+    for (int b = last; b <= length; b++) begin
+        beats.push_back(b);
+    end
+    beats.push_back(0);
+    beats.push_back(1);
+    beats.push_back(2);
+    beats.push_back(group_beats / 2);
+    beats.push_back(group_beats);
+    beats.push_back(group_beats + 1);
+    beats.push_back(group_beats + 2);
+    beats.push_back(group_beats + group_beats / 2);
+    beats.push_back(2 * group_beats);
+endfunction
+
+function automatic void dark_full_sweep();
+    int beats [$];
+    int skews [8];
+    int lane;
+    int mask;
+    int offsets;
+    int pick;
+    skews = '{0, 16, 32, 48, 52, 56, 60, 64};
+    pick = 0;
+    for (int width = 4; width >= 2; width--) begin
+        dark_beats(width, beats);
+        for (int gaps = 0; gaps < 2; gaps++) begin
+            foreach (beats[i]) begin
+                // kinds 0 to 7: the dark lane latest, another lane at each skew;
+                // 8 and 9: the dark lane leading or in the middle; 10 and 11:
+                // an inactive lane dark, or at full width a lane dark twice
+                // and a lane back 60 beats ahead of the others
+                for (int kind = 0; kind < 12; kind++) begin
+                    mask = dark_width_mask(width, pick);
+                    lane = dark_active(mask, pick % width);
+                    if (kind >= 10 && width < 4) begin
+                        lane = dark_active(~mask & 15, pick % (4 - width));
+                    end
+                    if (kind < 8) begin
+                        offsets = dark_profile(0, lane, skews[kind], pick);
+                    end else if (kind < 10) begin
+                        offsets = dark_profile(kind - 7, lane, 64, pick);
+                    end else begin
+                        offsets = dark_profile(0, lane, kind == 10 ? 64 : 0, pick);
+                    end
+                    add_dark_case(width, mask, lane, offsets, gaps ? dark_gap_phases(lane, offsets) : -1, beats[i],
+                                  (kind == 10 && width == 4) ? 2 : 1, (kind == 11 && width == 4 && !gaps) ? 60 : 0);
+                    pick++;
+                end
+            end
+        end
+    end
+endfunction
+
+// The default draw: the worst points first, then a few drawn from the sweep
+function automatic void dark_default_draw(int extra);
+    int mask;
+    int lane;
+    int offsets;
+    int width;
+    int beats [$];
+    add_dark_case(4, 4'hF, 1, dark_pack(0, 0, 0, 64), -1, 150);
+    add_dark_case(4, 4'hF, 1, dark_pack(52, 0, 0, 0), -1, 204);
+    add_dark_case(4, 4'hF, 2, dark_pack(0, 0, 0, 0), -1, 138, 2);
+    add_dark_case(4, 4'hF, 1, dark_pack(0, 0, 0, 0), -1, 204, 1, 60);
+    offsets = dark_pack(0, 64, 0, 20);
+    add_dark_case(4, 4'hF, 0, offsets, dark_gap_phases(0, offsets), 0);
+    offsets = dark_pack(64, 0, 30, 10);
+    add_dark_case(4, 4'hF, 1, offsets, dark_gap_phases(1, offsets), 180);
+    add_dark_case(4, 4'hF, 3, dark_pack(0, 0, 0, 64), -1, 1);
+    add_dark_case(3, 4'b1011, 0, dark_pack(0, 0, 64, 0), -1, 260);
+    offsets = dark_pack(0, 64, 0, 0);
+    add_dark_case(2, 4'b1001, 0, offsets, dark_gap_phases(0, offsets), 400);
+    // The lane ahead goes dark while the read is 64 beats behind it, in the
+    // middle of a group. Its beats of the epoch go with its lock, so the read
+    // stops there and that group is flagged.
+    add_dark_case(3, 4'b0111, 2, dark_pack(0, 0, 64, 0), -1, 183, 1, 0, 1);
+    for (int i = 0; i < extra; i++) begin
+        width = 2 + test_random(3);
+        mask = dark_width_mask(width, test_random(6));
+        lane = dark_active(mask, test_random(width));
+        offsets = dark_profile(test_random(3), lane, test_random(65), test_random(3));
+        dark_beats(width, beats);
+        add_dark_case(width, mask, lane, offsets, test_random(2) ? dark_gap_phases(lane, offsets) : -1,
+                      beats[test_random(beats.size())]);
+    end
+endfunction
+
+function automatic void dark_expect_epoch(string what, string label, int epoch, int intact);
+    int slot;
+    slot = epoch % EPOCH_SLOTS;
+    if (epoch_intact[slot] != intact || epoch_flagged[slot] != 0) begin
+        fail($sformatf("%s: epoch %0d %s: %0d groups intact, %0d flagged, %0d intact expected", what, epoch, label,
+                       epoch_intact[slot], epoch_flagged[slot], intact));
+    end
+endfunction
+
+// Beats of the stream that lane p has passed, sent or not, in the current case
+function automatic longint dark_place(int p, int length);
+    return longint'(lane_epoch[p]) * (length + 1) + lane_beat[p];
+endfunction
+
+task automatic dark_lane_case(int index);
+    int width;
+    int mask;
+    int lane;
+    int beat;
+    int events;
+    int return_ahead;
+    int lowest;
+    bit dark_latest;
+    int offsets [4];
+    int phases [4];
+    int leads [4];
+    int latest;
+    int skew;
+    int stop_epoch;
+    int first_epoch;
+    int case_first_epoch;
+    int epoch_cycles;
+    int intact_most;
+    int cut;
+    int align_wanted;
+    int align_either;
+    bit active;
+    int latency;
+    int slot;
+    bit gaps;
+    int errors_before;
+    longint position_dark;
+    int ahead;
+    int ahead_most;
+    string what;
+
+    errors_before = error_count;
+    width = dark_width[index];
+    mask = dark_mask[index];
+    lane = dark_lane[index];
+    beat = dark_beat[index];
+    events = dark_events[index];
+    return_ahead = dark_return[index];
+    gaps = dark_phases[index] != -1;
+    active = ((mask >> lane) & 1) != 0;
+    skew = 0;
+    for (int p = 0; p < 4; p++) begin
+        offsets[p] = dark_field(dark_offsets[index], p);
+        phases[p] = gaps ? dark_field(dark_phases[index], p) : 255;
+        if (offsets[p] > skew) begin
+            skew = offsets[p];
+        end
+    end
+    what = $sformatf("dark case %0d: width %0d mask %b, lane %0d dark at beat %0d%s, ahead %0d %0d %0d %0d%s",
+                     index, width, mask[3:0], lane, beat,
+                     events > 1 ? " twice" : (return_ahead > 0 ? $sformatf(" and back %0d beats ahead", return_ahead) : ""),
+                     offsets[0], offsets[1], offsets[2], offsets[3],
+                     gaps ? $sformatf(", gap phases %0d %0d %0d %0d", phases[0], phases[1], phases[2], phases[3]) : "");
+
+    // Leads that give each lane its skew by the interface's measure. With gaps
+    // the measure moves by a beat from one epoch to the next, and the planned
+    // skew is its largest value.
+    latest = 0;
+    for (int p = 0; p < 4; p++) begin
+        if (offsets[p] < offsets[latest]) begin
+            latest = p;
+        end
+    end
+    for (int p = 0; p < 4; p++) begin
+        leads[p] = 70 - offsets[p];
+        if (offsets[p] != 0) begin
+            for (int step = 0; step < 4 && dark_measure(leads[p], phases[p], 70, phases[latest], 816 / width) != offsets[p]; step++) begin
+                leads[p] += dark_measure(leads[p], phases[p], 70, phases[latest], 816 / width) - offsets[p];
+            end
+            if (dark_measure(leads[p], phases[p], 70, phases[latest], 816 / width) != offsets[p]) begin
+                fail($sformatf("bench: %s: no lead gives lane %0d its skew", what, p));
+            end
+        end
+    end
+
+    lanes_off();
+    lane_logical = '{0, 1, 2, 3};
+    next_mask = mask;
+    for (int p = 0; p < 4; p++) begin
+        lane_gaps[p] = gaps;
+        lane_gaps_anchored[p] = 1'b0;
+        lane_gap_phase[p] = phases[p];
+    end
+    reset_core(core_reset_length());
+    aborted_groups = 0;
+    unmatched_flagged = 0;
+    allow_skip = 1'b0;
+    epoch_cycles = (816 / width + 1) * (gaps ? 17 : 16) / 16 + 1;
+    start_lanes(leads[0], leads[1], leads[2], leads[3]);
+    start_skew_peak = 0;
+    start_skew_floor = 1000;
+    skew_watch = 1'b1;
+    wait_for_groups(delivered + 1, 3 * epoch_cycles + 400, {what, ", link up"});
+    first_epoch = last_epoch_delivered;
+    case_first_epoch = first_epoch;
+    align_wanted = 0;
+    align_either = 0;
+    latency = -1;
 
-        what = $sformatf("lane %0d 52 beats ahead, lane 1 dark", ahead);
-        reset_core(core_reset_length());
-        aborted_groups = 0;
-        start_lanes(ahead == 0 ? 0 : 52, ahead == 1 ? 0 : 52, ahead == 2 ? 0 : 52, ahead == 3 ? 0 : 52);
-        wait_for_groups(delivered + 1, 3000, {what, ", link up"});
+    for (int outage = 0; outage < events; outage++) begin
+        dark_latest = 1'b1;
+        for (int p = 0; p < 4; p++) begin
+            dark_latest = dark_latest && offsets[p] >= offsets[lane];
+        end
         stop_epoch = epoch_count + 1;
-        dark_in_group(1, stop_epoch, 150);
-        wait_for_abort(12 * 205, what);
+        dark_event_epoch = stop_epoch;
+        lane_stop_epoch[lane] = stop_epoch;
+        lane_stop_beat[lane] = beat;
+        lane_stop_state[lane] = LANE_DARK;
+        lane_resume_epoch[lane] = stop_epoch + 2;
+        lane_return_ahead[lane] = return_ahead;
+        while (lane_state[lane] != LANE_DARK) begin
+            @(posedge core_clk);
+        end
+        skew_watch = 1'b0;
+        if (start_skew_peak > skew || start_skew_floor < skew - (gaps ? 1 : 0)) begin
+            fail($sformatf("bench: %s: skew %0d to %0d at epoch starts, %0d planned", what, start_skew_floor,
+                           start_skew_peak, skew));
+        end
+
+        // how far the other lanes get past the dark lane's last beat by the watchdog
+        position_dark = dark_place(lane, 816 / width);
+        wait_cycles(16);
+        ahead_most = 0;
+        for (int p = 0; p < 4; p++) begin
+            ahead = int'(dark_place(p, 816 / width) - position_dark);
+            if (p != lane && ahead > ahead_most) begin
+                ahead_most = ahead;
+            end
+        end
+
         allow_skip = 1'b1;
-        wait_for_group_of(stop_epoch + 6, 0, 8 * 205, what);
+        while (lane_state[lane] != LANE_RUN) begin
+            @(posedge core_clk);
+        end
+        if (return_ahead > 0) begin
+            offsets[lane] += return_ahead;
+            lowest = 1000;
+            for (int p = 0; p < 4; p++) begin
+                lowest = offsets[p] < lowest ? offsets[p] : lowest;
+            end
+            skew = 0;
+            for (int p = 0; p < 4; p++) begin
+                skew = offsets[p] - lowest > skew ? offsets[p] - lowest : skew;
+            end
+            return_ahead = 0;
+        end
+        start_skew_peak = 0;
+        start_skew_floor = 1000;
+        skew_watch = 1'b1;
+        wait_for_group_of(stop_epoch + 4, 0, 6 * epoch_cycles, what);
         allow_skip = 1'b0;
-        wait_for_groups(delivered + 3, 3 * 70 + 200, {what, ", four lanes again"});
-        take_snapshot(what);
-        check_status_up(4'hF, what);
-        expect_counter(SNAP_LOCK_LOSSES, 2, "LOCK_LOSSES", {what, " (lane 1 dark, the lane ahead overflowed)"});
-        note($sformatf("%s: %0d groups aborted, ALIGN_ERRORS %0d, LOCK_LOSSES %0d",
-                       what, aborted_groups, snap[SNAP_ALIGN_ERRORS], snap[SNAP_LOCK_LOSSES]));
-        stop_and_drain(what);
-        check_counters(what);
+        wait_for_group_of(stop_epoch + 4, 2, epoch_cycles + 200, what);
+
+        // Groups before, during and after the event. The read waits for an
+        // inactive dark lane too, but loses nothing of it.
+        for (int e = first_epoch; e < (active ? stop_epoch - 1 : stop_epoch + 5); e++) begin
+            dark_expect_epoch(what, "before the event", e, 3);
+        end
+        slot = (stop_epoch - 1) % EPOCH_SLOTS;
+        cut = (active && epoch_intact[slot] != 3) ? 1 : 0;
+        if (cut && (beat > 1 || epoch_intact[slot] + epoch_flagged[slot] > 3)) begin
+            fail($sformatf("%s: epoch %0d, sent in full before the event: %0d groups intact, %0d flagged", what,
+                           stop_epoch - 1, epoch_intact[slot], epoch_flagged[slot]));
+        end
+        if (active) begin
+            slot = stop_epoch % EPOCH_SLOTS;
+            intact_most = beat > 1 ? width * (beat - 1) / GROUP_CHUNKS : 0;
+            if (epoch_intact[slot] > intact_most ||
+                (dark_latest && epoch_intact[slot] < intact_most - (gaps ? 1 : 0))) begin
+                fail($sformatf("%s: epoch %0d of the event: %0d groups intact, %0d of them sent in full", what,
+                               stop_epoch, epoch_intact[slot], intact_most));
+            end
+            for (int e = stop_epoch + 1; e < stop_epoch + 4; e++) begin
+                dark_expect_epoch(what, "without the dark lane", e, 0);
+            end
+        end
+        dark_expect_epoch(what, "of the dark lane's third AM", stop_epoch + 4, 3);
+
+        // The dark lane's loss and the epochs that the map leaves unread count
+        // four (with the one cut at the loss), and a cut of the epoch before
+        // one more. The dark lane is also dropped for a full buffer before the
+        // watchdog when another lane has sent about 70 beats past its last one
+        // by then. The interface leaves the pipeline depth open, so near that
+        // point both counts are taken.
+        align_wanted += active ? 4 + cut : 0;
+        if (ahead_most >= DARK_BLAME_SURE) begin
+            align_wanted++;
+        end else if (ahead_most > DARK_BLAME_NONE) begin
+            align_either++;
+        end
+        first_epoch = stop_epoch + 4;
+        dark_event_epoch = -100;
+    end
+
+    skew_watch = 1'b0;
+    if (start_skew_peak > skew || start_skew_floor < skew - (gaps ? 1 : 0)) begin
+        fail($sformatf("bench: %s: skew %0d to %0d at epoch starts after the dark lane is back, %0d planned", what,
+                       start_skew_floor, start_skew_peak, skew));
+    end
+    if (aborted_groups > (active ? events : 0)) begin
+        fail($sformatf("%s: %0d groups flagged, at most the one open at each loss", what, aborted_groups));
+    end
+    if (dark_flagged[index] >= 0 && aborted_groups != dark_flagged[index]) begin
+        fail($sformatf("%s: %0d groups flagged, %0d expected", what, aborted_groups, dark_flagged[index]));
+    end
+    take_snapshot(what);
+    check_status_up(mask, what);
+    expect_counter(SNAP_LOCK_LOSSES, events, "LOCK_LOSSES", {what, " (the dark lane alone)"});
+    expect_counter(SNAP_MAP_ERRORS, 0, "MAP_ERRORS", what);
+    if (snap[SNAP_ALIGN_ERRORS] < align_wanted || snap[SNAP_ALIGN_ERRORS] > align_wanted + align_either) begin
+        fail($sformatf("%s: ALIGN_ERRORS %0d, %0d to %0d expected (lanes %0d beats past the dark lane at the watchdog)",
+                       what, snap[SNAP_ALIGN_ERRORS], align_wanted, align_wanted + align_either, ahead_most));
+    end
+
+    // latency of the intact full-width groups around the events, and of the
+    // groups after the last one
+    for (int s = epoch_first_group[case_first_epoch % EPOCH_SLOTS]; s < group_count; s++) begin
+        slot = s % GROUP_SLOTS;
+        if (group_serial[slot] != s || !group_delivered[slot] || group_aborted[slot]) begin
+            continue;
+        end
+        if (width == 4 && (group_latency[slot] > LATENCY_LIMIT || (!gaps && group_latency[slot] != LATENCY_STEADY))) begin
+            fail($sformatf("%s: group %0d (epoch %0d index %0d) latency %0d cycles%s", what, s, group_epoch[slot],
+                           group_index[slot], group_latency[slot], gaps ? "" : " with valid in every cycle"));
+        end
+        if (group_epoch[slot] >= stop_epoch + 4 && group_latency[slot] > latency) begin
+            latency = group_latency[slot];
+        end
+    end
+    if (latency > dark_latency_most[gaps][width]) begin
+        dark_latency_most[gaps][width] = latency;
+    end
+    if (width == 4 && !gaps && latency < dark_latency_least) begin
+        dark_latency_least = latency;
+    end
+    note($sformatf("%s: ALIGN_ERRORS %0d, LOCK_LOSSES %0d, %0d flagged, %0d beats past at the watchdog, latency after %0d, %0d errors",
+                   what, snap[SNAP_ALIGN_ERRORS], snap[SNAP_LOCK_LOSSES], aborted_groups, ahead_most, latency,
+                   error_count - errors_before));
+    dark_cases_run++;
+endtask
+
+task automatic run_dark_cases(int shard, int shards, int only);
+    bit saved_any;
+    saved_any = abort_any;
+    abort_any = 1'b1;
+    foreach (dark_width[i]) begin
+        if ((only < 0 && i % shards == shard) || i == only) begin
+            dark_lane_case(i);
+        end
+    end
+    lanes_off();
+    lane_gaps = '{0, 0, 0, 0};
+    abort_any = saved_any;
+    allow_skip = 1'b0;
+    note($sformatf("dark lane: %0d cases; latency of the groups after the event at four lanes %0d to %0d cycles, %0d with gaps; at three lanes up to %0d and %0d; at two up to %0d and %0d",
+                   dark_cases_run, dark_latency_least, dark_latency_most[0][4], dark_latency_most[1][4],
+                   dark_latency_most[0][3], dark_latency_most[1][3], dark_latency_most[0][2], dark_latency_most[1][2]));
+endtask
+
+// One lane dark at a time, over widths, skews, gaps and the beat of the epoch.
+// +dark_full runs the whole sweep, +dark_shard=N of +dark_shards=K every Kth
+// case, and +dark_case=I one case.
+task automatic run_dark_lane();
+    int shard;
+    int shards;
+    int only;
+    power_on(40, 8);
+    if ($test$plusargs("dark_full")) begin
+        dark_full_sweep();
+    end else begin
+        dark_default_draw(1);
     end
-    abort_any = 1'b0;
+    shard = 0;
+    shards = 1;
+    only = -1;
+    void'($value$plusargs("dark_shard=%d", shard));
+    void'($value$plusargs("dark_shards=%d", shards));
+    void'($value$plusargs("dark_case=%d", only));
+    note($sformatf("dark lane: %0d cases in the list", dark_width.size()));
+    run_dark_cases(shard, shards, only);
 endtask
 
 // MBIST with and without a stuck bit
@@ -3718,6 +4379,7 @@
     end
 
     void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("message_limit=%d", message_limit));
     trace_flits = $test$plusargs("trace_flits");
     dump_lanes = $test$plusargs("dump_lanes");
     dump_absolute = dump_lanes;
@@ -3739,8 +4401,9 @@
         "workload": watchdog_ns = 6000.0;
         "mbist": watchdog_ns = 20000.0;
         "retire": watchdog_ns = 20000.0;
-        "skew": watchdog_ns = 20000.0;
-        "uncorrectable": watchdog_ns = 24000.0;
+        "skew": watchdog_ns = 25000.0;
+        "uncorrectable": watchdog_ns = 50000.0;
+        "dark_lane": watchdog_ns = $test$plusargs("dark_full") ? 40000000.0 : 60000.0;
         "resets": watchdog_ns = 60000.0;
         "ring": watchdog_ns = 30000.0;
         default: watchdog_ns = 12000.0;
@@ -3755,6 +4418,7 @@
         "retire": run_retire();
         "skew": run_skew();
         "uncorrectable": run_uncorrectable();
+        "dark_lane": run_dark_lane();
         "resets": run_resets();
         "ring": run_ring();
         "mbist": run_mbist($test$plusargs("ram_fault"));
