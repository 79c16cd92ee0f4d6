// Register ring node, configuration and counters
//
// Frames pass through four ring-clock registers. A frame addressed to this port
// gets its status in byte 0 once the address is known, and read data in bytes
// 3 to 6; a write executes when byte 6 arrives. The configuration lives in the
// ring domain and is sent to the core without pause by a toggle handshake over
// held data, while snapshot and clear use four-phase handshakes that the ring
// ends with an error when it sees the core domain in reset. The counters and
// the snapshot registers live in the core domain.
module register_ring (
    input  wire        core_clock,
    input  wire        core_reset,
    input  wire        core_reset_n_sync,
    input  wire        ring_clock,
    input  wire        ring_reset,
    input  wire        test_enable,
    input  wire [7:0]  ring_in_data,
    input  wire        ring_in_valid,
    output reg  [7:0]  ring_out_data,
    output reg         ring_out_valid,
    output reg  [7:0]  am_multiplier,
    output reg  [15:0] health_window,
    output reg  [15:0] health_threshold,
    output reg         clear_degrade_valid,
    output reg  [3:0]  clear_degrade_lanes,
    input  wire        group_delivered,
    input  wire [2:0]  corrected_count,
    input  wire [2:0]  uncorrectable_count,
    input  wire        lane_charge_valid,
    input  wire [23:0] lane_charge,
    input  wire [3:0]  skew_overflow,
    input  wire        unreadable_epoch,
    input  wire [3:0]  lost_active,
    input  wire [3:0]  field_error,
    input  wire        mask_kept,
    input  wire [3:0]  lock_loss,
    input  wire [3:0]  locked,
    input  wire        link_up,
    input  wire [3:0]  active_lanes,
    input  wire [7:0]  lane_numbers,
    input  wire [3:0]  degrade_req
);

localparam [31:0] ID_VALUE = 32'h0FEC0544;

localparam [1:0] OP_READ = 2'd1;
localparam [1:0] OP_WRITE = 2'd2;

localparam [1:0] STATUS_IDLE = 2'd0;
localparam [1:0] STATUS_DONE = 2'd1;
localparam [1:0] STATUS_REFUSED = 2'd2;
localparam [1:0] STATUS_INVALID = 2'd3;

localparam [7:0] ADDRESS_ID = 8'h00;
localparam [7:0] ADDRESS_CONTROL = 8'h01;
localparam [7:0] ADDRESS_WINDOW = 8'h02;
localparam [7:0] ADDRESS_THRESHOLD = 8'h03;
localparam [7:0] ADDRESS_SNAPSHOT = 8'h04;
localparam [7:0] ADDRESS_CLEAR = 8'h05;
localparam [7:0] ADDRESS_STATUS = 8'h10;
localparam [7:0] ADDRESS_LAST_COUNTER = 8'h1A;

integer counter;

// ---------------------------------------------------------------------------
// Ring domain
// ---------------------------------------------------------------------------

// Crossings into the ring domain
wire core_reset_n_ring;
wire snapshot_ack_ring;
wire clear_ack_ring;
wire config_ack_ring;
reg  snapshot_ack;
reg  clear_ack;
reg  config_ack;

fec_synchronizer #(.WIDTH(4)) u_to_ring (
    .clock    (ring_clock),
    .data_in  ({core_reset_n_sync, snapshot_ack, clear_ack, config_ack}),
    .data_out ({core_reset_n_ring, snapshot_ack_ring, clear_ack_ring, config_ack_ring})
);

wire core_in_reset = ~core_reset_n_ring;

// Frame pipeline. The first two stages have no reset, the depth of the reset
// synchronizer, so a byte in the first cycle after the release of ring_rst_n
// is the first one seen by the framing.
reg [7:0] stage_data [1:3];
reg [3:1] stage_valid;
reg [2:0] index_2;
reg [2:0] index_3;

always @(posedge ring_clock) begin
    stage_data[1] <= ring_in_data;
    stage_valid[1] <= ring_in_valid;
    stage_data[2] <= stage_data[1];
    stage_valid[2] <= stage_valid[1];
end

always @(posedge ring_clock) begin
    if (ring_reset) begin
        index_2 <= 3'd0;
        index_3 <= 3'd0;
        stage_valid[3] <= 1'b0;
        stage_data[3] <= 8'd0;
    end else begin
        if (stage_valid[2] & stage_valid[1]) begin
            index_2 <= (index_2 == 3'd6) ? 3'd0 : index_2 + 3'd1;
        end else begin
            index_2 <= 3'd0;
        end
        index_3 <= index_2;
        stage_valid[3] <= stage_valid[2];
        stage_data[3] <= stage_data[2];
    end
end

// Frame header
reg [1:0]  frame_op;
reg [7:0]  frame_hop;
reg [7:0]  frame_write_byte;

wire header_byte = stage_valid[2] & (index_2 == 3'd0);
wire hop_byte = stage_valid[2] & (index_2 == 3'd1);
wire address_byte = hop_byte & stage_valid[1];
wire last_byte = stage_valid[2] & (index_2 == 3'd6);

always @(posedge ring_clock) begin
    if (ring_reset) begin
        frame_op <= 2'd0;
        frame_hop <= 8'd0;
        frame_write_byte <= 8'd0;
    end else begin
        if (header_byte) begin
            frame_op <= stage_data[2][7:6];
        end
        if (hop_byte) begin
            frame_hop <= stage_data[2];
        end
        if (stage_valid[2] & (index_2 == 3'd5)) begin
            frame_write_byte <= stage_data[2];
        end
    end
end

// Register decode, while byte 0 waits in the third stage
reg  [7:0]  multiplier_ring;
reg  [15:0] window_ring;
reg  [15:0] threshold_ring;
reg         snapshot_busy;
reg         snapshot_done;
reg         snapshot_error;
reg         snapshot_valid;
reg         clear_busy;
reg  [31:0] snapshot_word [0:10];

wire [7:0] address = stage_data[1];
wire       hop_zero = stage_data[2] == 8'd0;
wire       counter_address = (address >= ADDRESS_STATUS) & (address <= ADDRESS_LAST_COUNTER);
wire       local_address = address <= ADDRESS_SNAPSHOT;
wire       writable_address = (address >= ADDRESS_CONTROL) & (address <= ADDRESS_CLEAR);

reg [1:0]  decode_status;
reg [31:0] decode_word;

always @(*) begin
    if ((frame_op != OP_READ) & (frame_op != OP_WRITE)) begin
        decode_status = STATUS_IDLE;
    end else if (frame_op == OP_READ) begin
        if (counter_address) begin
            decode_status = (core_in_reset | snapshot_busy) ? STATUS_REFUSED : STATUS_DONE;
        end else if (local_address) begin
            decode_status = STATUS_DONE;
        end else begin
            decode_status = STATUS_INVALID;
        end
    end else begin
        if (~writable_address) begin
            decode_status = STATUS_INVALID;
        end else if (core_in_reset & ((address == ADDRESS_SNAPSHOT) | (address == ADDRESS_CLEAR))) begin
            decode_status = STATUS_REFUSED;
        end else begin
            decode_status = STATUS_DONE;
        end
    end

    case (address)
        ADDRESS_ID: decode_word = ID_VALUE;
        ADDRESS_CONTROL: decode_word = {24'd0, multiplier_ring};
        ADDRESS_WINDOW: decode_word = {16'd0, window_ring};
        ADDRESS_THRESHOLD: decode_word = {16'd0, threshold_ring};
        ADDRESS_SNAPSHOT: decode_word = {29'd0, snapshot_error, snapshot_done, snapshot_busy};
        // The core writes the snapshot words only while a snapshot is busy, and a
        // core reset leaves them as they are. They read as 0 from a reset of
        // either domain until a snapshot completes.
        default: decode_word = ((address[3:0] <= 4'd10) & snapshot_valid) ? snapshot_word[address[3:0]] : 32'd0;
    endcase
end

// Frame decision, held until the frame has left
reg        frame_replace;
reg        frame_write;
reg [7:0]  frame_address;
reg [31:0] frame_read_word;

always @(posedge ring_clock) begin
    if (ring_reset) begin
        frame_replace <= 1'b0;
        frame_write <= 1'b0;
        frame_address <= 8'd0;
        frame_read_word <= 32'd0;
    end else if (address_byte) begin
        frame_replace <= hop_zero & (frame_op == OP_READ) & (decode_status == STATUS_DONE);
        frame_write <= hop_zero & (frame_op == OP_WRITE) & (decode_status == STATUS_DONE);
        frame_address <= address;
        frame_read_word <= decode_word;
    end
end

// Output stage
reg [7:0] out_byte;

always @(*) begin
    out_byte = stage_data[3];
    case (index_3)
        3'd0: begin
            if (hop_zero) begin
                out_byte = {stage_data[3][7:6], decode_status, stage_data[3][3:0]};
            end
        end
        3'd1: begin
            if ((frame_hop == 8'd0) | (frame_hop == 8'd255)) begin
                out_byte = 8'd255;
            end else begin
                out_byte = frame_hop - 8'd1;
            end
        end
        3'd3: begin
            if (frame_replace) begin
                out_byte = frame_read_word[31:24];
            end
        end
        3'd4: begin
            if (frame_replace) begin
                out_byte = frame_read_word[23:16];
            end
        end
        3'd5: begin
            if (frame_replace) begin
                out_byte = frame_read_word[15:8];
            end
        end
        3'd6: begin
            if (frame_replace) begin
                out_byte = frame_read_word[7:0];
            end
        end
        default: begin
            out_byte = stage_data[3];
        end
    endcase
end

always @(posedge ring_clock) begin
    if (ring_reset) begin
        ring_out_data <= 8'd0;
        ring_out_valid <= 1'b0;
    end else begin
        ring_out_data <= out_byte;
        ring_out_valid <= stage_valid[3];
    end
end

// Write execution on byte 6
wire [15:0] write_word = {frame_write_byte, stage_data[2]};
wire        execute = last_byte & frame_write;
wire        snapshot_start = execute & (frame_address == ADDRESS_SNAPSHOT) & write_word[0] & ~snapshot_busy;
wire        clear_start = execute & (frame_address == ADDRESS_CLEAR) & ((write_word[0] | (write_word[7:4] != 4'd0))) & ~clear_busy;

always @(posedge ring_clock) begin
    if (ring_reset) begin
        multiplier_ring <= 8'd1;
        window_ring <= 16'h0400;
        threshold_ring <= 16'h0100;
    end else if (execute) begin
        if (frame_address == ADDRESS_CONTROL) begin
            multiplier_ring <= write_word[7:0];
        end
        if (frame_address == ADDRESS_WINDOW) begin
            window_ring <= write_word[15:0];
        end
        if (frame_address == ADDRESS_THRESHOLD) begin
            threshold_ring <= write_word[15:0];
        end
    end
end

// Snapshot request. It rises only once the last acknowledge has fallen, and
// the snapshot is done when the acknowledge rises. A write that was accepted at
// its address byte but executes while the core is in reset ends at once with
// the error bit, as a cut snapshot does, so the frame's status 1 always leads
// to a done bit.
reg snapshot_request;

always @(posedge ring_clock) begin
    if (ring_reset) begin
        snapshot_request <= 1'b0;
        snapshot_busy <= 1'b0;
        snapshot_done <= 1'b0;
        snapshot_error <= 1'b0;
        snapshot_valid <= 1'b0;
    end else if (core_in_reset) begin
        snapshot_request <= 1'b0;
        snapshot_valid <= 1'b0;
        if (snapshot_busy | snapshot_start) begin
            snapshot_busy <= 1'b0;
            snapshot_done <= 1'b1;
            snapshot_error <= 1'b1;
        end
    end else if (snapshot_start) begin
        snapshot_request <= ~snapshot_ack_ring;
        snapshot_busy <= 1'b1;
        snapshot_done <= 1'b0;
        snapshot_error <= 1'b0;
        snapshot_valid <= 1'b0;
    end else if (snapshot_busy & ~snapshot_request & ~snapshot_ack_ring) begin
        snapshot_request <= 1'b1;
    end else if (snapshot_busy & snapshot_request & snapshot_ack_ring) begin
        snapshot_request <= 1'b0;
        snapshot_busy <= 1'b0;
        snapshot_done <= 1'b1;
        snapshot_valid <= 1'b1;
    end
end

// Clear request, with the clear bits held for the core. Like the snapshot
// request, it rises only once the last acknowledge has fallen.
reg       clear_request;
reg [4:0] clear_hold;

always @(posedge ring_clock) begin
    if (ring_reset) begin
        clear_request <= 1'b0;
        clear_busy <= 1'b0;
        clear_hold <= 5'd0;
    end else if (core_in_reset) begin
        clear_request <= 1'b0;
        clear_busy <= 1'b0;
        clear_hold <= 5'd0;
    end else if (clear_start) begin
        clear_request <= ~clear_ack_ring;
        clear_busy <= 1'b1;
        clear_hold <= {write_word[7:4], write_word[0]};
    end else if (clear_busy & ~clear_request & ~clear_ack_ring) begin
        clear_request <= 1'b1;
    end else if (clear_busy & clear_request & clear_ack_ring) begin
        clear_request <= 1'b0;
        clear_busy <= 1'b0;
    end
end

// Configuration, sent again as soon as the core has taken it
reg        config_request;
reg [39:0] config_hold;

always @(posedge ring_clock) begin
    if (ring_reset) begin
        config_request <= 1'b0;
        config_hold <= {8'd1, 16'h0400, 16'h0100};
    end else if (config_ack_ring == config_request) begin
        config_request <= ~config_request;
        config_hold <= {multiplier_ring, window_ring, threshold_ring};
    end
end

// ---------------------------------------------------------------------------
// Core domain
// ---------------------------------------------------------------------------

// Crossings into the core domain
wire snapshot_request_core;
wire clear_request_core;
wire config_request_core;

fec_synchronizer #(.WIDTH(3)) u_to_core (
    .clock    (core_clock),
    .data_in  ({snapshot_request, clear_request, config_request}),
    .data_out ({snapshot_request_core, clear_request_core, config_request_core})
);

reg snapshot_seen;
reg clear_seen;
reg config_seen;
reg capture;
reg capture_late;
reg clear_now;
reg clear_counters;

wire snapshot_rise = snapshot_request_core & ~snapshot_seen;
wire clear_rise = clear_request_core & ~clear_seen;
wire config_change = config_request_core != config_seen;

// The seen flags and the configuration acknowledge follow the requests in
// reset too. A request made before a core reset is then never taken after it,
// and the reset leaves the configuration handshake running.
always @(posedge core_clock) begin
    snapshot_seen <= snapshot_request_core;
    clear_seen <= clear_request_core;
    config_seen <= config_request_core;
    config_ack <= config_seen;
end

// The held data is stable from before its request until the acknowledge. The
// acknowledges rest at 0, their reset value, so a core reset can cut one short
// but never raise one.
always @(posedge core_clock) begin
    if (core_reset) begin
        snapshot_ack <= 1'b0;
        clear_ack <= 1'b0;
        capture <= 1'b0;
        capture_late <= 1'b0;
        clear_now <= 1'b0;
        clear_counters <= 1'b0;
        clear_degrade_valid <= 1'b0;
        clear_degrade_lanes <= 4'd0;
        am_multiplier <= 8'd1;
        health_window <= 16'h0400;
        health_threshold <= 16'h0100;
    end else begin
        capture <= snapshot_rise;
        capture_late <= capture;
        clear_now <= clear_rise;
        clear_counters <= clear_rise & clear_hold[0];
        if (capture_late) begin
            snapshot_ack <= 1'b1;
        end else if (~snapshot_seen) begin
            snapshot_ack <= 1'b0;
        end
        if (clear_now) begin
            clear_ack <= 1'b1;
        end else if (~clear_seen) begin
            clear_ack <= 1'b0;
        end
        clear_degrade_valid <= clear_now;
        if (clear_rise) begin
            clear_degrade_lanes <= clear_hold[4:1];
        end
        if (config_change) begin
            am_multiplier <= config_hold[39:32];
            health_window <= config_hold[31:16];
            health_threshold <= config_hold[15:0];
        end
    end
end

// Counter increments
reg        increment_groups;
reg [2:0]  increment_corrected;
reg [2:0]  increment_uncorrectable;
reg [5:0]  increment_lane [0:3];
reg [3:0]  increment_align;
reg [2:0]  increment_map;
reg [2:0]  increment_lock;
reg        counter_enable;

wire [3:0] align_events = {3'd0, skew_overflow[0]} + {3'd0, skew_overflow[1]} + {3'd0, skew_overflow[2]} + {3'd0, skew_overflow[3]}
                        + {3'd0, unreadable_epoch}
                        + {3'd0, lost_active[0]} + {3'd0, lost_active[1]} + {3'd0, lost_active[2]} + {3'd0, lost_active[3]};
wire [2:0] map_events = {2'd0, field_error[0]} + {2'd0, field_error[1]} + {2'd0, field_error[2]} + {2'd0, field_error[3]}
                      + {2'd0, mask_kept};
wire [2:0] lock_events = {2'd0, lock_loss[0]} + {2'd0, lock_loss[1]} + {2'd0, lock_loss[2]} + {2'd0, lock_loss[3]};
wire       any_event = group_delivered | (corrected_count != 3'd0) | (uncorrectable_count != 3'd0) | lane_charge_valid
                     | (skew_overflow != 4'd0) | unreadable_epoch | (lost_active != 4'd0)
                     | (field_error != 4'd0) | mask_kept | (lock_loss != 4'd0);

always @(posedge core_clock) begin
    if (core_reset) begin
        increment_groups <= 1'b0;
        increment_corrected <= 3'd0;
        increment_uncorrectable <= 3'd0;
        for (counter = 0; counter < 4; counter = counter + 1) begin
            increment_lane[counter] <= 6'd0;
        end
        increment_align <= 4'd0;
        increment_map <= 3'd0;
        increment_lock <= 3'd0;
    end else begin
        increment_groups <= group_delivered;
        increment_corrected <= corrected_count;
        increment_uncorrectable <= uncorrectable_count;
        for (counter = 0; counter < 4; counter = counter + 1) begin
            increment_lane[counter] <= lane_charge_valid ? lane_charge[6 * counter +: 6] : 6'd0;
        end
        increment_align <= align_events;
        increment_map <= map_events;
        increment_lock <= lock_events;
    end
end

// Counter clock gate
wire counter_clock;

always @(posedge core_clock) begin
    counter_enable <= core_reset | any_event | clear_rise;
end

fec_clock_gate u_counter_gate (
    .clock       (core_clock),
    .enable      (counter_enable),
    .test_enable (test_enable),
    .gated_clock (counter_clock)
);

// Counters: groups, corrected, uncorrectable, lanes 0 to 3, align, map, lock
reg  [31:0] count [0:9];
reg  [31:0] increment [0:9];
reg  [32:0] sum [0:9];
reg  [31:0] count_next [0:9];

always @(*) begin
    increment[0] = {31'd0, increment_groups};
    increment[1] = {29'd0, increment_corrected};
    increment[2] = {29'd0, increment_uncorrectable};
    increment[3] = {26'd0, increment_lane[0]};
    increment[4] = {26'd0, increment_lane[1]};
    increment[5] = {26'd0, increment_lane[2]};
    increment[6] = {26'd0, increment_lane[3]};
    increment[7] = {28'd0, increment_align};
    increment[8] = {29'd0, increment_map};
    increment[9] = {29'd0, increment_lock};
    for (counter = 0; counter < 10; counter = counter + 1) begin
        sum[counter] = {1'b0, count[counter]} + {1'b0, increment[counter]};
        if (clear_counters) begin
            count_next[counter] = increment[counter];
        end else if (sum[counter][32]) begin
            count_next[counter] = 32'hFFFFFFFF;
        end else begin
            count_next[counter] = sum[counter][31:0];
        end
    end
end

always @(posedge counter_clock) begin
    for (counter = 0; counter < 10; counter = counter + 1) begin
        if (core_reset) begin
            count[counter] <= 32'd0;
        end else begin
            count[counter] <= count_next[counter];
        end
    end
end

// Snapshot registers. They take the counter registers in the cycle after the
// capture cycle, so the values are those at the end of the capture cycle. They
// have no reset, because the ring masks them until a snapshot completes.
reg  snapshot_enable;
wire snapshot_clock;

always @(posedge core_clock) begin
    snapshot_enable <= core_reset | capture;
end

fec_clock_gate u_snapshot_gate (
    .clock       (core_clock),
    .enable      (snapshot_enable),
    .test_enable (test_enable),
    .gated_clock (snapshot_clock)
);

always @(posedge snapshot_clock) begin
    if (capture_late) begin
        snapshot_word[0] <= {4'd0, degrade_req, lane_numbers, 4'd0, active_lanes, 3'd0, link_up, locked};
        for (counter = 0; counter < 10; counter = counter + 1) begin
            snapshot_word[counter + 1] <= count[counter];
        end
    end
end

endmodule
