// Per-lane correction counting and degrade requests
//
// Every changed symbol of a decoder's output beat is charged to the physical
// lane that carried it. The lane is found from the map of the codeword's epoch,
// kept here per epoch tag, and from the gearbox phase, which follows from the
// group index within the epoch and the beat index. A codeword's charges count
// only when its status says it was correctable. Charges are summed over a
// window of groups, and a lane above the threshold at the end of a window
// raises its degrade request until it is cleared.
module lane_health (
    input  wire        clock,
    input  wire        reset,
    input  wire        test_enable,
    input  wire [15:0] window,
    input  wire [15:0] threshold,
    input  wire        clear_valid,
    input  wire [3:0]  clear_lanes,
    input  wire        map_write,
    input  wire [1:0]  map_tag,
    input  wire [7:0]  map_lanes,
    input  wire [2:0]  map_width,
    input  wire        group_sent,
    input  wire [3:0]  out_valid,
    input  wire [3:0]  out_first,
    input  wire [3:0]  out_last,
    input  wire [7:0]  out_epoch,
    input  wire [31:0] out_error,
    input  wire [3:0]  out_uncorrectable,
    output reg  [3:0]  degrade_req,
    output reg         charge_valid,
    output reg  [23:0] charge
);

integer stream;
integer lane;
integer chunk;

// Map of each epoch tag
reg [7:0] tag_lanes [0:3];
reg [2:0] tag_width [0:3];

always @(posedge clock) begin
    if (reset) begin
        for (lane = 0; lane < 4; lane = lane + 1) begin
            tag_lanes[lane] <= 8'd0;
            tag_width[lane] <= 3'd4;
        end
    end else if (map_write) begin
        tag_lanes[map_tag] <= map_lanes;
        tag_width[map_tag] <= map_width;
    end
end

// Groups inside the decoders
reg [2:0] pending_groups;
reg       valid_1;
reg       first_1;
reg       last_1;
reg       valid_2;
reg       valid_3;

wire group_done = valid_1 & last_1;

always @(posedge clock) begin
    if (reset) begin
        pending_groups <= 3'd0;
    end else if (group_sent & ~group_done) begin
        pending_groups <= pending_groups + 3'd1;
    end else if (~group_sent & group_done & (pending_groups != 3'd0)) begin
        pending_groups <= pending_groups - 3'd1;
    end
end

// Clock gate of the input registers
reg  beat_enable;
wire beat_clock;

always @(posedge clock) begin
    beat_enable <= reset | group_sent | (pending_groups != 3'd0) | valid_1 | valid_2 | valid_3;
end

fec_clock_gate u_beat_gate (
    .clock       (clock),
    .enable      (beat_enable),
    .test_enable (test_enable),
    .gated_clock (beat_clock)
);

// The later stages follow the decoder output valid, a cycle ahead of them.
reg  stage_enable;
wire stage_clock;

always @(posedge clock) begin
    stage_enable <= reset | out_valid[0] | valid_1 | valid_2 | valid_3;
end

fec_clock_gate u_stage_gate (
    .clock       (clock),
    .enable      (stage_enable),
    .test_enable (test_enable),
    .gated_clock (stage_clock)
);

// Input registers
reg [31:0] error_1;
reg [1:0]  epoch_1;
reg [3:0]  uncorrectable_1;

always @(posedge beat_clock) begin
    if (reset) begin
        valid_1 <= 1'b0;
        first_1 <= 1'b0;
        last_1 <= 1'b0;
    end else begin
        valid_1 <= out_valid[0];
        first_1 <= out_first[0];
        last_1 <= out_last[0];
    end
    error_1 <= out_error;
    epoch_1 <= out_epoch[1:0];
    uncorrectable_1 <= out_uncorrectable;
end

// Gearbox phase: chunk c of an epoch went to rank c mod A. At A = 3 the
// rank of chunk k of beat b in group g is (2g + b + k) mod 3, since a beat is
// four chunks and a group 68 beats.
reg [1:0] group_phase;
reg [1:0] beat_phase;
reg [1:0] last_tag;
reg       tag_seen;

wire       new_epoch = ~tag_seen | (epoch_1 != last_tag);
wire [1:0] group_phase_now = ~first_1 ? group_phase : (new_epoch ? 2'd0 : ((group_phase == 2'd2) ? 2'd0 : group_phase + 2'd1));
wire [1:0] beat_phase_now = first_1 ? 2'd0 : beat_phase;

always @(posedge stage_clock) begin
    if (reset) begin
        group_phase <= 2'd0;
        beat_phase <= 2'd0;
        last_tag <= 2'd0;
        tag_seen <= 1'b0;
    end else if (valid_1) begin
        group_phase <= group_phase_now;
        beat_phase <= (beat_phase_now == 2'd2) ? 2'd0 : beat_phase_now + 2'd1;
        if (first_1) begin
            last_tag <= epoch_1;
            tag_seen <= 1'b1;
        end
    end
end

reg [2:0] phase_sum;
reg [2:0] phase_three;
reg [2:0] rank_three;
reg [1:0] chunk_rank [0:3];
reg [7:0] chunk_lanes;
reg [7:0] lanes_now;
reg [2:0] width_now;

always @(*) begin
    lanes_now = tag_lanes[epoch_1];
    width_now = tag_width[epoch_1];
    phase_sum = {group_phase_now, 1'b0} + {1'b0, beat_phase_now};
    phase_three = phase_sum % 3'd3;
    for (chunk = 0; chunk < 4; chunk = chunk + 1) begin
        case (width_now)
            3'd2: chunk_rank[chunk] = {1'b0, chunk[0]};
            3'd3: begin
                rank_three = (phase_three + chunk[2:0]) % 3'd3;
                chunk_rank[chunk] = rank_three[1:0];
            end
            default: chunk_rank[chunk] = chunk[1:0];
        endcase
        chunk_lanes[2 * chunk +: 2] = lanes_now[2 * chunk_rank[chunk] +: 2];
    end
end

// Lane of each chunk
reg [7:0]  lane_2;
reg [31:0] error_2;
reg        first_2;
reg        last_2;
reg [3:0]  uncorrectable_2;

always @(posedge stage_clock) begin
    if (reset) begin
        valid_2 <= 1'b0;
        first_2 <= 1'b0;
        last_2 <= 1'b0;
    end else begin
        valid_2 <= valid_1;
        first_2 <= first_1;
        last_2 <= last_1;
    end
    lane_2 <= chunk_lanes;
    error_2 <= error_1;
    uncorrectable_2 <= uncorrectable_1;
end

// Increments per stream and lane
reg [3:0] increment [0:15];
reg [3:0] increment_3 [0:15];
reg [3:0] restart_3;
reg       last_3;
reg [3:0] uncorrectable_3;

always @(*) begin
    for (stream = 0; stream < 4; stream = stream + 1) begin
        for (lane = 0; lane < 4; lane = lane + 1) begin
            increment[4 * stream + lane] = 4'd0;
            for (chunk = 0; chunk < 4; chunk = chunk + 1) begin
                if (lane_2[2 * chunk +: 2] == lane[1:0]) begin
                    increment[4 * stream + lane] = increment[4 * stream + lane]
                        + {3'd0, error_2[8 * stream + 2 * chunk]}
                        + {3'd0, error_2[8 * stream + 2 * chunk + 1]};
                end
            end
        end
    end
end

always @(posedge stage_clock) begin
    if (reset) begin
        valid_3 <= 1'b0;
        restart_3 <= 4'd0;
        last_3 <= 1'b0;
    end else begin
        valid_3 <= valid_2;
        restart_3 <= {4{first_2}};
        last_3 <= last_2;
    end
    for (lane = 0; lane < 16; lane = lane + 1) begin
        increment_3[lane] <= increment[lane];
    end
    uncorrectable_3 <= uncorrectable_2;
end

// Tallies per stream and lane
reg [3:0] tally [0:15];
reg [3:0] final_tally [0:15];
reg       final_valid;

always @(posedge stage_clock) begin
    for (lane = 0; lane < 16; lane = lane + 1) begin
        if (valid_3) begin
            tally[lane] <= (restart_3[lane / 4] ? 4'd0 : tally[lane]) + increment_3[lane];
        end
        if (valid_3 & last_3) begin
            final_tally[lane] <= uncorrectable_3[lane / 4] ? 4'd0 : tally[lane] + increment_3[lane];
        end
    end
end

always @(posedge clock) begin
    if (reset) begin
        final_valid <= 1'b0;
    end else begin
        final_valid <= valid_3 & last_3;
    end
end

// Group charge per lane, in two steps
reg [4:0] half_charge [0:7];
reg       half_valid;

always @(posedge clock) begin
    if (reset) begin
        half_valid <= 1'b0;
        charge_valid <= 1'b0;
        charge <= 24'd0;
        for (lane = 0; lane < 8; lane = lane + 1) begin
            half_charge[lane] <= 5'd0;
        end
    end else begin
        half_valid <= final_valid;
        for (lane = 0; lane < 4; lane = lane + 1) begin
            half_charge[2 * lane] <= final_valid ? {1'b0, final_tally[lane]} + {1'b0, final_tally[4 + lane]} : 5'd0;
            half_charge[2 * lane + 1] <= final_valid ? {1'b0, final_tally[8 + lane]} + {1'b0, final_tally[12 + lane]} : 5'd0;
        end
        charge_valid <= half_valid;
        for (lane = 0; lane < 4; lane = lane + 1) begin
            charge[6 * lane +: 6] <= {1'b0, half_charge[2 * lane]} + {1'b0, half_charge[2 * lane + 1]};
        end
    end
end

// Window sums
reg [15:0] window_groups;
reg [16:0] window_sum [0:3];
reg        window_end;
reg [17:0] sum_next [0:3];
reg [3:0]  over_threshold;

wire [15:0] window_groups_next = window_groups + 16'd1;

always @(*) begin
    for (lane = 0; lane < 4; lane = lane + 1) begin
        sum_next[lane] = {1'b0, window_sum[lane]} + {12'd0, charge[6 * lane +: 6]};
        over_threshold[lane] = window_sum[lane] > {1'b0, threshold};
    end
end

always @(posedge clock) begin
    if (reset | (window == 16'd0)) begin
        window_groups <= 16'd0;
        window_end <= 1'b0;
        for (lane = 0; lane < 4; lane = lane + 1) begin
            window_sum[lane] <= 17'd0;
        end
    end else if (window_end) begin
        window_groups <= 16'd0;
        window_end <= 1'b0;
        for (lane = 0; lane < 4; lane = lane + 1) begin
            window_sum[lane] <= 17'd0;
        end
    end else if (charge_valid) begin
        window_groups <= window_groups_next;
        window_end <= window_groups_next >= window;
        for (lane = 0; lane < 4; lane = lane + 1) begin
            window_sum[lane] <= sum_next[lane][17] ? 17'h1FFFF : sum_next[lane][16:0];
        end
    end
end

// Degrade requests, set wins over clear
always @(posedge clock) begin
    if (reset) begin
        degrade_req <= 4'd0;
    end else begin
        degrade_req <= (degrade_req & ~({4{clear_valid}} & clear_lanes)) | ({4{window_end}} & over_threshold);
    end
end

endmodule
