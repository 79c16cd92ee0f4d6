// Cinclodes-FEC receive port: lanes, deskew, crossbar, four decoder partitions,
// flit assembly, lane health, register ring and memory BIST
module cinclodes_fec (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire [319:0] lane_data,
    input  wire [3:0]   lane_valid,
    output wire [319:0] flit_data,
    output wire         flit_valid,
    output wire         flit_last,
    output wire         flit_corrected,
    output wire         flit_uncorrectable,
    output wire [3:0]   degrade_req,
    input  wire         ring_clk,
    input  wire         ring_rst_n,
    input  wire [7:0]   ring_in_data,
    input  wire         ring_in_valid,
    output wire [7:0]   ring_out_data,
    output wire         ring_out_valid,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [20:0]  scan_in,
    output wire [20:0]  scan_out,
    input  wire         mbist_en,
    output wire         mbist_done,
    output wire         mbist_fail
);

// Resets
wire core_reset_n;
wire ring_reset_n;

fec_reset_synchronizer u_core_reset_sync (
    .clock       (core_clk),
    .reset_n_in  (core_rst_n),
    .reset_n_out (core_reset_n)
);

fec_reset_synchronizer u_ring_reset_sync (
    .clock       (ring_clk),
    .reset_n_in  (ring_rst_n),
    .reset_n_out (ring_reset_n)
);

wire core_reset = ~core_reset_n;
wire ring_reset = ~ring_reset_n;
wire test_enable = scan_en | test_mode;

// Partition reset pipeline, the same three registers for every partition
reg       partition_reset_n_1;
reg       partition_reset_n_2;
reg [3:0] partition_reset_n;

always @(posedge core_clk) begin
    partition_reset_n_1 <= core_reset_n;
    partition_reset_n_2 <= partition_reset_n_1;
    partition_reset_n <= {4{partition_reset_n_2}};
end

// Lane signals
wire [3:0]   locked;
wire [3:0]   lock_pending;
wire [7:0]   lane_numbers;
wire [3:0]   field_decodable;
wire [15:0]  field_masks;
wire [3:0]   field_error;
wire [3:0]   lock_loss;
wire [3:0]   loss_complete;
wire [3:0]   holding;
wire [3:0]   epoch_sent;
wire [3:0]   discard;
wire [3:0]   skip;
wire [3:0]   skew_overflow;
wire [3:0]   align_drops;
wire [3:0]   silent;
wire [3:0]   crowded;
wire [3:0]   buffer_overflow;
wire [3:0]   lane_blame;
wire [3:0]   map_abandoned;
wire [3:0]   blame_now;
wire         map_timeout;
wire [3:0]   am_taken;
wire [3:0]   lock_taken;
wire [3:0]   waiting_first;
wire [3:0]   beat_limit;
wire [3:0]   write_next;
wire [3:0]   retired;
wire [3:0]   occupied;
wire [3:0]   full_next;
wire [3:0]   map_reject;
wire         map_open;
wire [3:0]   map_voted;
wire         map_decided;
wire         map_settling;
wire [3:0]   map_members;
wire         map_kept_level;
wire         read_kept;
wire [19:0]  read_length;
wire [3:0]   write_valid;
wire [319:0] write_data;
wire [3:0]   write_marker;
wire [11:0]  filled_counts;
wire [15:0]  slot_marks;
wire [319:0] read_data;
wire [319:0] read_second;
wire [3:0]   pop;
wire         pop_pair;
wire         epoch_start;
wire [3:0]   participants;

// Map signals
wire [79:0]  lengths;
wire [19:0]  epoch_length;
wire [7:0]   map_lane_of_rank;
wire [2:0]   map_width;
wire [3:0]   map_active;
wire         map_readable;
wire         mask_kept;

// Memory BIST signals
wire         bist_mode;
wire         bist_read_enable;
wire [5:0]   bist_read_address;
wire         bist_write_enable;
wire [5:0]   bist_write_address;
wire         bist_pattern;
wire         bist_compare;
wire         bist_expected;
wire [3:0]   bist_error;
wire [3:0]   partition_mbist_enable;
wire [3:0]   partition_mbist_done;
wire [3:0]   partition_mbist_fail;

// Configuration
wire [7:0]   am_multiplier;
wire [15:0]  health_window;
wire [15:0]  health_threshold;
wire         clear_degrade_valid;
wire [3:0]   clear_degrade_lanes;

// Lanes
genvar lane;
generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
        lane_align u_align (
            .clock           (core_clk),
            .reset           (core_reset),
            .test_enable     (test_enable),
            .bist_mode       (bist_mode),
            .lane_data       (lane_data[80 * lane +: 80]),
            .lane_valid      (lane_valid[lane]),
            .lengths         (lengths),
            .epoch_length    (epoch_length),
            .blame           (skew_overflow[lane]),
            .reject          (map_reject[lane]),
            .kept            (map_kept_level),
            .discard         (discard[lane]),
            .write_valid     (write_valid[lane]),
            .write_data      (write_data[80 * lane +: 80]),
            .write_marker    (write_marker[lane]),
            .locked          (locked[lane]),
            .lock_pending    (lock_pending[lane]),
            .lane_number     (lane_numbers[2 * lane +: 2]),
            .field_decodable (field_decodable[lane]),
            .field_mask      (field_masks[4 * lane +: 4]),
            .field_error     (field_error[lane]),
            .lock_loss       (lock_loss[lane]),
            .loss_complete   (loss_complete[lane]),
            .epoch_sent      (epoch_sent[lane]),
            .am_taken        (am_taken[lane]),
            .lock_taken      (lock_taken[lane]),
            .waiting_first   (waiting_first[lane]),
            .beat_limit      (beat_limit[lane]),
            .write_next      (write_next[lane]),
            .retired         (retired[lane]),
            .silent          (silent[lane])
        );

        lane_deskew u_deskew (
            .clock              (core_clk),
            .reset              (core_reset),
            .test_enable        (test_enable),
            .locked             (locked[lane]),
            .loss_complete      (loss_complete[lane]),
            .participant        (participants[lane]),
            .write_valid        (write_valid[lane]),
            .write_data         (write_data[80 * lane +: 80]),
            .write_marker       (write_marker[lane]),
            .write_next         (write_next[lane]),
            .write_blank        (retired[lane]),
            .pop                (pop[lane]),
            .pop_pair           (pop_pair),
            .skip               (skip[lane]),
            .filled_count       (filled_counts[3 * lane +: 3]),
            .slot_marks         (slot_marks[4 * lane +: 4]),
            .occupied           (occupied[lane]),
            .full_next          (full_next[lane]),
            .overflow           (buffer_overflow[lane]),
            .holding            (holding[lane]),
            .crowded            (crowded[lane]),
            .read_data          (read_data[80 * lane +: 80]),
            .read_second        (read_second[80 * lane +: 80]),
            .bist_select        (bist_mode),
            .bist_read_enable   (bist_read_enable),
            .bist_read_address  (bist_read_address),
            .bist_write_enable  (bist_write_enable),
            .bist_write_address (bist_write_address),
            .bist_pattern       (bist_pattern),
            .bist_compare       (bist_compare),
            .bist_expected      (bist_expected),
            .bist_error         (bist_error[lane])
        );
    end
endgenerate

// Lanes that lose lock for skew, counted as alignment errors
// A dark lane dropped before the watchdog is counted only while another lane
// is within eight beats of a full buffer. Release 1.1 waited for it, and the
// full buffer that then dropped it was counted, so the counters stay as they were.
assign skew_overflow = lane_blame | buffer_overflow | map_abandoned;
assign align_drops = (lane_blame & ~(silent & {4{crowded == 4'd0}})) | buffer_overflow | map_abandoned;

lane_map u_map (
    .clock           (core_clk),
    .reset           (core_reset),
    .am_multiplier   (am_multiplier),
    .locked          (locked),
    .lane_numbers    (lane_numbers),
    .field_decodable (field_decodable),
    .field_masks     (field_masks),
    .am_taken        (am_taken),
    .lock_taken      (lock_taken),
    .lock_pending    (lock_pending),
    .retired         (retired),
    .timeout         (map_timeout),
    .blame           (blame_now),
    .epoch_start     (epoch_start),
    .participants    (participants),
    .reject          (map_reject),
    .open            (map_open),
    .voted           (map_voted),
    .abandoned       (map_abandoned),
    .decided         (map_decided),
    .settling        (map_settling),
    .members         (map_members),
    .kept            (map_kept_level),
    .lengths         (lengths),
    .epoch_length    (epoch_length),
    .read_length     (read_length),
    .lane_of_rank    (map_lane_of_rank),
    .width           (map_width),
    .active          (map_active),
    .readable        (map_readable),
    .read_kept       (read_kept),
    .mask_kept       (mask_kept)
);

// Crossbar
wire [319:0] stream_data;
wire [3:0]   stream_valid;
wire [3:0]   stream_first;
wire [3:0]   stream_abort;
wire [7:0]   stream_epoch;
wire         health_map_write;
wire [1:0]   health_map_tag;
wire [7:0]   health_map_lanes;
wire [2:0]   health_map_width;
wire         group_sent;
wire         unreadable_epoch;
wire [3:0]   lost_active;
wire         link_up;
wire [3:0]   active_lanes;
wire         crossbar_busy;

lane_crossbar u_crossbar (
    .clock            (core_clk),
    .reset            (core_reset),
    .test_enable      (test_enable),
    .filled_counts    (filled_counts),
    .slot_marks       (slot_marks),
    .occupied         (occupied),
    .full_next        (full_next),
    .read_data        (read_data),
    .read_second      (read_second),
    .locked           (locked),
    .holding          (holding),
    .epoch_sent       (epoch_sent),
    .waiting_first    (waiting_first),
    .beat_limit       (beat_limit),
    .write_valid      (write_valid),
    .write_marker     (write_marker),
    .silent           (silent),
    .map_open         (map_open),
    .map_voted        (map_voted),
    .map_decided      (map_decided),
    .map_settling     (map_settling),
    .map_members      (map_members),
    .map_kept         (read_kept),
    .map_lane_of_rank (map_lane_of_rank),
    .map_width        (map_width),
    .map_active       (map_active),
    .map_readable     (map_readable),
    .epoch_length     (read_length),
    .pop              (pop),
    .pop_pair         (pop_pair),
    .skip             (skip),
    .discard          (discard),
    .timeout          (map_timeout),
    .blame_now        (blame_now),
    .blame            (lane_blame),
    .epoch_start      (epoch_start),
    .participants     (participants),
    .stream_data      (stream_data),
    .stream_valid     (stream_valid),
    .stream_first     (stream_first),
    .stream_abort     (stream_abort),
    .stream_epoch     (stream_epoch),
    .health_map_write (health_map_write),
    .health_map_tag   (health_map_tag),
    .health_map_lanes (health_map_lanes),
    .health_map_width (health_map_width),
    .group_sent       (group_sent),
    .unreadable_epoch (unreadable_epoch),
    .lost_active      (lost_active),
    .link_up          (link_up),
    .active_lanes     (active_lanes),
    .busy             (crossbar_busy)
);

// Partition enables
reg [3:0] partition_enable;

always @(posedge core_clk) begin
    if (core_reset) begin
        partition_enable <= 4'd0;
    end else begin
        partition_enable <= {4{(locked != 4'd0) | (lock_pending != 4'd0) | crossbar_busy | bist_mode}};
    end
end

// Decoder partitions
wire [319:0] out_data;
wire [3:0]   out_valid;
wire [3:0]   out_first;
wire [3:0]   out_last;
wire [7:0]   out_epoch;
wire [31:0]  out_error;
wire [3:0]   out_corrected;
wire [3:0]   out_uncorrectable;
wire [15:0]  partition_scan_out;

// Scan outputs
// The partitions' chains pass straight through. The top's own five chains are
// stitched after placement and replace the zeros.
assign scan_out = {5'd0, partition_scan_out};

fec_decoder u_decoder0 (
    .core_clk          (core_clk),
    .rst_n             (partition_reset_n[0]),
    .enable            (partition_enable[0]),
    .in_data           (stream_data[79:0]),
    .in_valid          (stream_valid[0]),
    .in_first          (stream_first[0]),
    .in_abort          (stream_abort[0]),
    .in_epoch          (stream_epoch[1:0]),
    .out_data          (out_data[79:0]),
    .out_valid         (out_valid[0]),
    .out_first         (out_first[0]),
    .out_last          (out_last[0]),
    .out_epoch         (out_epoch[1:0]),
    .out_error         (out_error[7:0]),
    .out_corrected     (out_corrected[0]),
    .out_uncorrectable (out_uncorrectable[0]),
    .mbist_en          (partition_mbist_enable[0]),
    .mbist_done        (partition_mbist_done[0]),
    .mbist_fail        (partition_mbist_fail[0]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[3:0]),
    .scan_out          (partition_scan_out[3:0])
);

fec_decoder u_decoder1 (
    .core_clk          (core_clk),
    .rst_n             (partition_reset_n[1]),
    .enable            (partition_enable[1]),
    .in_data           (stream_data[159:80]),
    .in_valid          (stream_valid[1]),
    .in_first          (stream_first[1]),
    .in_abort          (stream_abort[1]),
    .in_epoch          (stream_epoch[3:2]),
    .out_data          (out_data[159:80]),
    .out_valid         (out_valid[1]),
    .out_first         (out_first[1]),
    .out_last          (out_last[1]),
    .out_epoch         (out_epoch[3:2]),
    .out_error         (out_error[15:8]),
    .out_corrected     (out_corrected[1]),
    .out_uncorrectable (out_uncorrectable[1]),
    .mbist_en          (partition_mbist_enable[1]),
    .mbist_done        (partition_mbist_done[1]),
    .mbist_fail        (partition_mbist_fail[1]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[7:4]),
    .scan_out          (partition_scan_out[7:4])
);

fec_decoder u_decoder2 (
    .core_clk          (core_clk),
    .rst_n             (partition_reset_n[2]),
    .enable            (partition_enable[2]),
    .in_data           (stream_data[239:160]),
    .in_valid          (stream_valid[2]),
    .in_first          (stream_first[2]),
    .in_abort          (stream_abort[2]),
    .in_epoch          (stream_epoch[5:4]),
    .out_data          (out_data[239:160]),
    .out_valid         (out_valid[2]),
    .out_first         (out_first[2]),
    .out_last          (out_last[2]),
    .out_epoch         (out_epoch[5:4]),
    .out_error         (out_error[23:16]),
    .out_corrected     (out_corrected[2]),
    .out_uncorrectable (out_uncorrectable[2]),
    .mbist_en          (partition_mbist_enable[2]),
    .mbist_done        (partition_mbist_done[2]),
    .mbist_fail        (partition_mbist_fail[2]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[11:8]),
    .scan_out          (partition_scan_out[11:8])
);

fec_decoder u_decoder3 (
    .core_clk          (core_clk),
    .rst_n             (partition_reset_n[3]),
    .enable            (partition_enable[3]),
    .in_data           (stream_data[319:240]),
    .in_valid          (stream_valid[3]),
    .in_first          (stream_first[3]),
    .in_abort          (stream_abort[3]),
    .in_epoch          (stream_epoch[7:6]),
    .out_data          (out_data[319:240]),
    .out_valid         (out_valid[3]),
    .out_first         (out_first[3]),
    .out_last          (out_last[3]),
    .out_epoch         (out_epoch[7:6]),
    .out_error         (out_error[31:24]),
    .out_corrected     (out_corrected[3]),
    .out_uncorrectable (out_uncorrectable[3]),
    .mbist_en          (partition_mbist_enable[3]),
    .mbist_done        (partition_mbist_done[3]),
    .mbist_fail        (partition_mbist_fail[3]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[15:12]),
    .scan_out          (partition_scan_out[15:12])
);

// Flit output
wire       group_delivered;
wire [2:0] corrected_count;
wire [2:0] uncorrectable_count;

flit_assembler u_assembler (
    .clock               (core_clk),
    .reset               (core_reset),
    .test_enable         (test_enable),
    .group_sent          (group_sent),
    .crossbar_busy       (crossbar_busy),
    .bist_mode           (bist_mode),
    .out_data            (out_data),
    .out_valid           (out_valid),
    .out_first           (out_first),
    .out_last            (out_last),
    .out_corrected       (out_corrected),
    .out_uncorrectable   (out_uncorrectable),
    .flit_data           (flit_data),
    .flit_valid          (flit_valid),
    .flit_last           (flit_last),
    .flit_corrected      (flit_corrected),
    .flit_uncorrectable  (flit_uncorrectable),
    .group_delivered     (group_delivered),
    .corrected_count     (corrected_count),
    .uncorrectable_count (uncorrectable_count)
);

// Lane health
wire        lane_charge_valid;
wire [23:0] lane_charge;

lane_health u_health (
    .clock             (core_clk),
    .reset             (core_reset),
    .test_enable       (test_enable),
    .window            (health_window),
    .threshold         (health_threshold),
    .clear_valid       (clear_degrade_valid),
    .clear_lanes       (clear_degrade_lanes),
    .map_write         (health_map_write),
    .map_tag           (health_map_tag),
    .map_lanes         (health_map_lanes),
    .map_width         (health_map_width),
    .group_sent        (group_sent),
    .out_valid         (out_valid),
    .out_first         (out_first),
    .out_last          (out_last),
    .out_epoch         (out_epoch),
    .out_error         (out_error),
    .out_uncorrectable (out_uncorrectable),
    .degrade_req       (degrade_req),
    .charge_valid      (lane_charge_valid),
    .charge            (lane_charge)
);

// Register ring
register_ring u_ring (
    .core_clock          (core_clk),
    .core_reset          (core_reset),
    .core_reset_n_sync   (core_reset_n),
    .ring_clock          (ring_clk),
    .ring_reset          (ring_reset),
    .test_enable         (test_enable),
    .ring_in_data        (ring_in_data),
    .ring_in_valid       (ring_in_valid),
    .ring_out_data       (ring_out_data),
    .ring_out_valid      (ring_out_valid),
    .am_multiplier       (am_multiplier),
    .health_window       (health_window),
    .health_threshold    (health_threshold),
    .clear_degrade_valid (clear_degrade_valid),
    .clear_degrade_lanes (clear_degrade_lanes),
    .group_delivered     (group_delivered),
    .corrected_count     (corrected_count),
    .uncorrectable_count (uncorrectable_count),
    .lane_charge_valid   (lane_charge_valid),
    .lane_charge         (lane_charge),
    .skew_overflow       (align_drops),
    .unreadable_epoch    (unreadable_epoch),
    .lost_active         (lost_active),
    .field_error         (field_error),
    .mask_kept           (mask_kept),
    .lock_loss           (lock_loss),
    .locked              (locked),
    .link_up             (link_up),
    .active_lanes        (active_lanes),
    .lane_numbers        (lane_numbers),
    .degrade_req         (degrade_req)
);

// Memory BIST
memory_bist u_memory_bist (
    .clock                  (core_clk),
    .reset                  (core_reset),
    .test_enable            (test_enable),
    .mbist_enable           (mbist_en),
    .bist_mode              (bist_mode),
    .bist_read_enable       (bist_read_enable),
    .bist_read_address      (bist_read_address),
    .bist_write_enable      (bist_write_enable),
    .bist_write_address     (bist_write_address),
    .bist_pattern           (bist_pattern),
    .bist_compare           (bist_compare),
    .bist_expected          (bist_expected),
    .bist_error             (bist_error),
    .partition_mbist_enable (partition_mbist_enable),
    .partition_done         (partition_mbist_done),
    .partition_fail         (partition_mbist_fail),
    .mbist_done             (mbist_done),
    .mbist_fail             (mbist_fail)
);

endmodule
