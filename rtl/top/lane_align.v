// Alignment marker lock of one physical lane
//
// We register the lane, decode the AM pattern and the four field copies of
// every beat, and run the lock state machine on valid beats. A lane locks after
// three good AMs at the spacing announced by its own field, and once locked it
// takes whatever beat sits at the expected position as the AM, with the spacing
// taken from the port's combined map. Data beats of a locked lane leave as write
// requests, the first one after each AM marked as the start of an epoch. A lane
// that locks at an AM whose epoch map is already decided writes nothing until
// its next AM. A locked lane that its own AM leaves out of the mask is retired
// for the epoch, and its data registers then load only at the expected AM.
// From the start of an epoch that the map leaves unread, the lane stores none
// of that epoch's beats.
module lane_align (
    input  wire        clock,
    input  wire        reset,
    input  wire        test_enable,
    input  wire        bist_mode,
    input  wire [79:0] lane_data,
    input  wire        lane_valid,
    input  wire [79:0] lengths,
    input  wire [19:0] epoch_length,
    input  wire        blame,
    input  wire        reject,
    input  wire        kept,
    input  wire        discard,
    output reg         write_valid,
    output reg  [79:0] write_data,
    output reg         write_marker,
    output wire        locked,
    output reg         lock_pending,
    output reg  [1:0]  lane_number,
    output reg         field_decodable,
    output reg  [3:0]  field_mask,
    output reg         field_error,
    output reg         lock_loss,
    output reg         loss_complete,
    output wire        epoch_sent,
    output reg         am_taken,
    output reg         lock_taken,
    output wire        waiting_first,
    output reg         beat_limit,
    output wire        write_next,
    output reg         retired,
    output wire        silent
);

localparam [9:0] PATTERN0 = 10'h2D9;
localparam [9:0] PATTERN1 = 10'h0B6;
localparam [9:0] PATTERN2 = 10'h371;
localparam [9:0] PATTERN3 = 10'h1CE;

localparam [1:0] SEARCH = 2'd0;
localparam [1:0] VERIFY = 2'd1;
localparam [1:0] LOCKED = 2'd2;

// A lane two AMs into verify whose next AM is this close is waited for at an
// epoch boundary: 64 beats of skew plus the write pipeline.
localparam [19:0] PENDING_WINDOW = 20'd72;

integer index;

// Input register
reg [79:0] data_1;
reg        valid_1;

always @(posedge clock) begin
    data_1 <= lane_data;
end

// The lane valid takes two unreset stages to reach the lock state machine,
// the depth of the reset synchronizer, so a beat in the first cycle after the
// release of core_rst_n is the first one handled.
always @(posedge clock) begin
    valid_1 <= lane_valid & ~bist_mode;
end

// Data clock gate
reg  data_enable;
wire data_clock;

always @(posedge clock) begin
    data_enable <= reset | (lane_valid & ~bist_mode) | valid_1;
end

fec_clock_gate u_data_gate (
    .clock       (clock),
    .enable      (data_enable),
    .test_enable (test_enable),
    .gated_clock (data_clock)
);

// Pattern and copy checks
wire [3:0] match_1;
wire [3:0] good_1;
wire [5:0] equal_1;
reg  [5:0] payload_1 [0:3];
reg  [3:0] check_1 [0:3];

assign match_1[0] = data_1[9:0] == PATTERN0;
assign match_1[1] = data_1[19:10] == PATTERN1;
assign match_1[2] = data_1[29:20] == PATTERN2;
assign match_1[3] = data_1[39:30] == PATTERN3;

always @(*) begin
    for (index = 0; index < 4; index = index + 1) begin
        payload_1[index] = data_1[40 + 10 * index +: 6];
        check_1[index][0] = payload_1[index][0] ^ payload_1[index][1] ^ payload_1[index][3] ^ payload_1[index][4];
        check_1[index][1] = payload_1[index][0] ^ payload_1[index][2] ^ payload_1[index][3] ^ payload_1[index][5];
        check_1[index][2] = payload_1[index][1] ^ payload_1[index][2] ^ payload_1[index][3];
        check_1[index][3] = ~(payload_1[index][4] ^ payload_1[index][5]);
    end
end

genvar copy;
generate
    for (copy = 0; copy < 4; copy = copy + 1) begin : g_copy
        assign good_1[copy] = data_1[40 + 10 * copy + 6 +: 4] == check_1[copy];
    end
endgenerate

assign equal_1[0] = payload_1[0] == payload_1[1];
assign equal_1[1] = payload_1[0] == payload_1[2];
assign equal_1[2] = payload_1[0] == payload_1[3];
assign equal_1[3] = payload_1[1] == payload_1[2];
assign equal_1[4] = payload_1[1] == payload_1[3];
assign equal_1[5] = payload_1[2] == payload_1[3];

// Decode register
reg [17:0] payloads_2;
reg [3:0]  match_2;
reg [3:0]  good_2;
reg [5:0]  equal_2;
reg        valid_2;

always @(posedge data_clock) begin
    payloads_2 <= {payload_1[2], payload_1[1], payload_1[0]};
    match_2 <= match_1;
    good_2 <= good_1;
    equal_2 <= equal_1;
end

always @(posedge clock) begin
    valid_2 <= valid_1;
end

// Candidate: three of four pattern symbols
wire candidate = (match_2[0] & match_2[1] & match_2[2])
               | (match_2[0] & match_2[1] & match_2[3])
               | (match_2[0] & match_2[2] & match_2[3])
               | (match_2[1] & match_2[2] & match_2[3]);

// Field vote over the good copies
wire agree01 = good_2[0] & good_2[1] & equal_2[0];
wire agree02 = good_2[0] & good_2[2] & equal_2[1];
wire agree03 = good_2[0] & good_2[3] & equal_2[2];
wire agree12 = good_2[1] & good_2[2] & equal_2[3];
wire agree13 = good_2[1] & good_2[3] & equal_2[4];
wire agree23 = good_2[2] & good_2[3] & equal_2[5];

wire [3:0] supported;
wire [3:0] majority;

assign supported[0] = agree01 | agree02 | agree03;
assign supported[1] = agree01 | agree12 | agree13;
assign supported[2] = agree02 | agree12 | agree23;
assign supported[3] = agree03 | agree13 | agree23;

assign majority[0] = (agree01 & agree02) | (agree01 & agree03) | (agree02 & agree03);
assign majority[1] = (agree01 & agree12) | (agree01 & agree13) | (agree12 & agree13);
assign majority[2] = (agree02 & agree12) | (agree02 & agree23) | (agree12 & agree23);
assign majority[3] = (agree03 & agree13) | (agree03 & agree23) | (agree13 & agree23);

// Copies with exactly one partner come in disjoint pairs, so two such pairs
// are a tie and one pair alone decides.
wire decodable = (|majority) | ((|supported) & ~(&supported));

reg [5:0] field;

always @(*) begin
    if (supported[0]) begin
        field = payloads_2[5:0];
    end else if (supported[1]) begin
        field = payloads_2[11:6];
    end else begin
        field = payloads_2[17:12];
    end
end

wire [1:0] field_lane = field[5:4];
wire [3:0] new_mask = field[3:0];
wire [2:0] field_width = {2'b00, new_mask[0]} + {2'b00, new_mask[1]} + {2'b00, new_mask[2]} + {2'b00, new_mask[3]};

reg [19:0] field_length;

always @(*) begin
    case (field_width)
        3'd2: field_length = lengths[39:20];
        3'd3: field_length = lengths[59:40];
        3'd4: field_length = lengths[79:60];
        default: field_length = lengths[19:0];
    endcase
end

// Lock state
reg [1:0]  state;
reg        second_good;
reg [1:0]  miss_count;
reg [19:0] beat_count;
reg [19:0] lane_length;
reg        first_pending;
reg [4:0]  quiet_count;
reg        writes;
reg        discarding;

// The expected-AM flag is kept as a register, set when the count reaches
// the epoch length, so the 20-bit compare stays out of the counter loop.
reg  [19:0] length_less_one;
reg  [19:0] pending_start;
reg         at_expected;
wire signal_lost = ~valid_1 & (quiet_count == 5'd15);
wire drop_lock = (state != SEARCH) & (signal_lost | blame);
wire writing = writes & ~reject;
wire count_step = valid_2 & ~drop_lock & ((state == VERIFY) | (state == LOCKED)) & ~at_expected;

always @(posedge clock) begin
    if (reset) begin
        length_less_one <= 20'hFFFFF;
        pending_start <= 20'hFFFFF;
        at_expected <= 1'b0;
    end else begin
        length_less_one <= lane_length - 20'd1;
        pending_start <= lane_length - PENDING_WINDOW;
        if (drop_lock | (valid_2 & (at_expected | (state == SEARCH)))) begin
            at_expected <= 1'b0;
        end else if (count_step) begin
            at_expected <= beat_count == length_less_one;
        end
    end
end

// Signal-loss watchdog
// Memory BIST takes the deskew macros, so it ends the lock at once as a loss
// of signal would, and the lane searches again once BIST is over.
always @(posedge clock) begin
    if (reset) begin
        quiet_count <= 5'd0;
    end else if (bist_mode) begin
        quiet_count <= 5'd15;
    end else if (valid_1) begin
        quiet_count <= 5'd0;
    end else if (quiet_count != 5'd16) begin
        quiet_count <= quiet_count + 5'd1;
    end
end

// Lock state machine
always @(posedge clock) begin
    if (reset) begin
        state <= SEARCH;
        second_good <= 1'b0;
        miss_count <= 2'd0;
        beat_count <= 20'd0;
        lane_length <= 20'd0;
        lane_number <= 2'd0;
        first_pending <= 1'b0;
        field_decodable <= 1'b0;
        field_mask <= 4'd0;
        field_error <= 1'b0;
        lock_loss <= 1'b0;
        loss_complete <= 1'b0;
        write_valid <= 1'b0;
        write_marker <= 1'b0;
        writes <= 1'b0;
        am_taken <= 1'b0;
        lock_taken <= 1'b0;
        beat_limit <= 1'b0;
        retired <= 1'b0;
    end else begin
        field_error <= 1'b0;
        lock_loss <= 1'b0;
        loss_complete <= 1'b0;
        write_valid <= 1'b0;
        am_taken <= 1'b0;
        lock_taken <= 1'b0;
        beat_limit <= 1'b0;
        writes <= writing;

        if (state == LOCKED) begin
            lane_length <= epoch_length;
        end

        if (drop_lock) begin
            state <= SEARCH;
            retired <= 1'b0;
            writes <= 1'b0;
            lock_loss <= state == LOCKED;
            loss_complete <= (state == LOCKED) & (at_expected | first_pending);
        end else if (valid_2) begin
            case (state)
                SEARCH: begin
                    if (candidate & decodable & (field_width >= 3'd2)) begin
                        state <= VERIFY;
                        second_good <= 1'b0;
                        lane_number <= field_lane;
                        lane_length <= field_length;
                        beat_count <= 20'd0;
                    end
                end

                VERIFY: begin
                    if (at_expected) begin
                        if (candidate & decodable & (field_lane == lane_number)) begin
                            beat_count <= 20'd0;
                            lane_length <= field_length;
                            second_good <= 1'b1;
                            if (second_good) begin
                                state <= LOCKED;
                                miss_count <= 2'd0;
                                first_pending <= 1'b1;
                                writes <= 1'b1;
                                lock_taken <= 1'b1;
                                field_decodable <= 1'b1;
                                field_mask <= new_mask;
                                retired <= ~new_mask[lane_number];
                            end
                        end else begin
                            state <= SEARCH;
                        end
                    end else begin
                        beat_count <= beat_count + 20'd1;
                    end
                end

                LOCKED: begin
                    if (at_expected) begin
                        beat_count <= 20'd0;
                        first_pending <= 1'b1;
                        field_decodable <= decodable;
                        field_error <= ~decodable & (candidate | ~kept);
                        if (decodable) begin
                            field_mask <= new_mask;
                        end
                        retired <= decodable & ~new_mask[lane_number];
                        writes <= 1'b1;
                        am_taken <= 1'b1;

                        // After a kept mask the AM position is uncertain, so
                        // one missing candidate ends the lock.
                        if (candidate) begin
                            miss_count <= 2'd0;
                        end else if (kept | (miss_count == 2'd3)) begin
                            state <= SEARCH;
                            retired <= 1'b0;
                            writes <= 1'b0;
                            am_taken <= 1'b0;
                            lock_loss <= 1'b1;
                            loss_complete <= 1'b1;
                        end else begin
                            miss_count <= miss_count + 2'd1;
                        end
                    end else begin
                        beat_count <= beat_count + 20'd1;
                        if (writing) begin
                            first_pending <= 1'b0;
                            write_valid <= ~discarding;
                            write_marker <= first_pending;
                            beat_limit <= beat_count == 20'd65;
                        end
                    end
                end

                default: begin
                    state <= SEARCH;
                    retired <= 1'b0;
                end
            endcase
        end
    end
end

wire write_due = valid_2 & (state == LOCKED) & ~at_expected & ~drop_lock & writing;

// Beats of an epoch that is not read
// From the start of an epoch that the map leaves unread, the lane's data beats
// of that epoch are no longer stored, until its next AM.
always @(posedge clock) begin
    if (reset | drop_lock | (valid_2 & (state == LOCKED) & at_expected)) begin
        discarding <= 1'b0;
    end else if (discard & ~first_pending) begin
        discarding <= 1'b1;
    end
end

// Write data clock gate
// A retired lane keeps no data, so its data registers load only from the last
// data beat before the expected AM, in time for the first beat after an AM
// that returns the lane.
reg  [79:0] data_2;
reg         write_enable;
wire        write_clock;
wire        listening = ~retired | at_expected | (count_step & (beat_count == length_less_one));

always @(posedge clock) begin
    write_enable <= reset | (listening & ((lane_valid & ~bist_mode) | valid_1));
end

fec_clock_gate u_write_gate (
    .clock       (clock),
    .enable      (write_enable),
    .test_enable (test_enable),
    .gated_clock (write_clock)
);

always @(posedge write_clock) begin
    data_2 <= data_1;
    if (write_due & ~retired) begin
        write_data <= data_2;
    end
end

// Status outputs. The locked flag is the state bit itself, so the deskew
// clock gate opens before the first write.
assign locked = state[1];
assign waiting_first = first_pending & writes;
assign write_next = write_due & ~discarding;

// A loss in this state leaves the buffer holding the epoch sent before
assign epoch_sent = (state == LOCKED) & (at_expected | first_pending);

// No valid beat for two cycles in a row, which the gap rule never allows a live lane
assign silent = quiet_count[4:1] != 4'd0;

always @(posedge clock) begin
    if (reset) begin
        lock_pending <= 1'b0;
    end else begin
        lock_pending <= (state == VERIFY) & second_good & (beat_count >= pending_start);
    end
end

endmodule
