// Combined epoch map of the port
//
// The locked lanes' latest decoded masks are voted on continuously, and the
// vote is taken as the epoch's mask at each epoch start of the read control.
// A tie or no vote keeps the previous mask and counts a map error. The map
// gives each active physical lane its rank, tells whether the epoch can be
// read, and sets the epoch length that locked lanes use to find their next AM.
module lane_map (
    input  wire        clock,
    input  wire        reset,
    input  wire [7:0]  am_multiplier,
    input  wire [3:0]  locked,
    input  wire [7:0]  lane_numbers,
    input  wire [3:0]  field_decodable,
    input  wire [15:0] field_masks,
    input  wire        epoch_start,
    input  wire [3:0]  participants,
    output reg  [79:0] lengths,
    output reg  [19:0] epoch_length,
    output reg  [7:0]  lane_of_rank,
    output reg  [2:0]  width,
    output reg  [3:0]  active,
    output reg         readable,
    output reg         mask_kept
);

integer lane;
integer other;
integer logical;
integer rank;
reg [1:0] number;

// Epoch lengths for widths 1 to 4 (816 M / A data beats)
reg  [7:0]  multiplier;
reg  [19:0] length_high;
reg  [19:0] length_low;
reg  [19:0] length_width3;
wire [19:0] multiplier_wide = {12'd0, multiplier};
wire [19:0] length_width4 = length_high + length_low;

always @(posedge clock) begin
    if (reset) begin
        multiplier <= 8'd1;
        length_high <= 20'd192;
        length_low <= 20'd12;
        length_width3 <= 20'd272;
        lengths <= {20'd204, 20'd272, 20'd408, 20'd816};
    end else begin
        multiplier <= (am_multiplier == 8'd0) ? 8'd1 : am_multiplier;
        length_high <= (multiplier_wide << 7) + (multiplier_wide << 6);
        length_low <= (multiplier_wide << 3) + (multiplier_wide << 2);
        length_width3 <= (multiplier_wide << 8) + (multiplier_wide << 4);
        lengths <= {length_width4, length_width3, length_width4 << 1, length_width4 << 2};
    end
end

// Vote of the locked lanes: agreement first, then the count
reg [3:0] voter;
reg [3:0] voter_seen;
reg [15:0] agree;
reg [15:0] masks_seen;
reg [2:0] support [0:3];
reg [3:0] winner;
reg [3:0] best_mask;
reg       best_found;

always @(*) begin
    voter = locked & field_decodable;
end

always @(posedge clock) begin
    if (reset) begin
        voter_seen <= 4'd0;
        agree <= 16'd0;
        masks_seen <= 16'd0;
    end else begin
        voter_seen <= voter;
        masks_seen <= field_masks;
        for (lane = 0; lane < 4; lane = lane + 1) begin
            for (other = 0; other < 4; other = other + 1) begin
                agree[4 * lane + other] <= voter[lane] & voter[other] & (field_masks[4 * lane +: 4] == field_masks[4 * other +: 4]);
            end
        end
    end
end

always @(*) begin
    for (lane = 0; lane < 4; lane = lane + 1) begin
        support[lane] = 3'd0;
        for (other = 0; other < 4; other = other + 1) begin
            if (agree[4 * lane + other]) begin
                support[lane] = support[lane] + 3'd1;
            end
        end
    end

    // A lane wins when every voter with another mask has less support. All
    // winners carry the same mask, so the mask is an OR over them.
    best_mask = 4'd0;
    for (lane = 0; lane < 4; lane = lane + 1) begin
        winner[lane] = voter_seen[lane];
        for (other = 0; other < 4; other = other + 1) begin
            if ((other != lane) & voter_seen[other] & ~agree[4 * lane + other] & (support[other] >= support[lane])) begin
                winner[lane] = 1'b0;
            end
        end
        best_mask = best_mask | ({4{winner[lane]}} & masks_seen[4 * lane +: 4]);
    end
    best_found = winner != 4'd0;
end

reg       vote_valid;
reg [3:0] vote_mask;

always @(posedge clock) begin
    if (reset) begin
        vote_valid <= 1'b0;
        vote_mask <= 4'd0;
    end else begin
        vote_valid <= best_found;
        vote_mask <= best_mask;
    end
end

// Epoch map
reg [3:0] mask;
reg [3:0] epoch_mask;
reg [3:0] epoch_active;
reg [3:0] covered;
reg [3:0] duplicated;
reg [2:0] epoch_width;
reg [1:0] lane_rank [0:3];
reg [7:0] epoch_lane_of_rank;
reg       epoch_readable;
reg [19:0] epoch_length_next;

always @(*) begin
    epoch_mask = vote_valid ? vote_mask : mask;
    epoch_width = {2'b00, epoch_mask[0]} + {2'b00, epoch_mask[1]} + {2'b00, epoch_mask[2]} + {2'b00, epoch_mask[3]};

    for (lane = 0; lane < 4; lane = lane + 1) begin
        epoch_active[lane] = participants[lane] & epoch_mask[lane_numbers[2 * lane +: 2]];
        lane_rank[lane] = 2'd0;
        for (logical = 0; logical < 4; logical = logical + 1) begin
            if ((logical < lane_numbers[2 * lane +: 2]) & epoch_mask[logical]) begin
                lane_rank[lane] = lane_rank[lane] + 2'd1;
            end
        end
    end

    covered = 4'd0;
    duplicated = 4'd0;
    for (lane = 0; lane < 4; lane = lane + 1) begin
        if (epoch_active[lane]) begin
            number = lane_numbers[2 * lane +: 2];
            duplicated[number] = duplicated[number] | covered[number];
            covered[number] = 1'b1;
        end
    end
    epoch_readable = (covered == epoch_mask) & (duplicated == 4'd0) & (epoch_width >= 3'd2);

    epoch_lane_of_rank = 8'd0;
    for (rank = 0; rank < 4; rank = rank + 1) begin
        for (lane = 3; lane >= 0; lane = lane - 1) begin
            if (epoch_active[lane] & (lane_rank[lane] == rank[1:0])) begin
                epoch_lane_of_rank[2 * rank +: 2] = lane[1:0];
            end
        end
    end

    case (epoch_width)
        3'd2: epoch_length_next = lengths[39:20];
        3'd3: epoch_length_next = lengths[59:40];
        3'd4: epoch_length_next = lengths[79:60];
        default: epoch_length_next = lengths[19:0];
    endcase
end

always @(posedge clock) begin
    if (reset) begin
        mask <= 4'd0;
        width <= 3'd0;
        active <= 4'd0;
        readable <= 1'b0;
        lane_of_rank <= 8'd0;
        epoch_length <= 20'd816;
        mask_kept <= 1'b0;
    end else begin
        mask_kept <= epoch_start & ~vote_valid;
        if (epoch_start) begin
            mask <= epoch_mask;
            width <= epoch_width;
            active <= epoch_active;
            readable <= epoch_readable;
            lane_of_rank <= epoch_lane_of_rank;
            epoch_length <= epoch_length_next;
        end
    end
end

endmodule
