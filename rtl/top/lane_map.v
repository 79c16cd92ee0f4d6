// Combined epoch map of the port
//
// An epoch opens when a locked lane takes its AM, and its map is decided once
// every locked lane has taken the AM of that epoch and every verifying lane that
// was about to lock then has locked or given up. The lanes that took the AM are
// the epoch's members, and their decoded masks are voted on a few cycles later.
// A timeout instead drops the verifying lanes still awaited and takes the vote
// already in hand, as does a decision that a lost lane completes. A tie or no
// vote keeps the previous mask, counts a map error and leaves the epoch unread.
// The decided map sets the spacing of the locked lanes at once and becomes the
// read map, with ranks and readability, when the epoch's read starts.
module lane_map (
    input  wire        clock,
    input  wire        reset,
    input  wire [7:0]  am_multiplier,
    input  wire [3:0]  locked,
    input  wire [7:0]  lane_numbers,
    input  wire [3:0]  field_decodable,
    input  wire [15:0] field_masks,
    input  wire [3:0]  am_taken,
    input  wire [3:0]  lock_taken,
    input  wire [3:0]  lock_pending,
    input  wire [3:0]  retired,
    input  wire        timeout,
    input  wire [3:0]  blame,
    input  wire        epoch_start,
    input  wire [3:0]  participants,
    output wire [3:0]  reject,
    output reg         open,
    output reg  [3:0]  voted,
    output reg  [3:0]  abandoned,
    output reg         decided,
    output wire        settling,
    output reg  [3:0]  members,
    output reg         kept,
    output reg  [79:0] lengths,
    output reg  [19:0] epoch_length,
    output reg  [19:0] read_length,
    output reg  [7:0]  lane_of_rank,
    output reg  [2:0]  width,
    output reg  [3:0]  active,
    output reg         readable,
    output reg         read_kept,
    output reg         mask_kept
);

// A lane that locks this soon after a decision has locked at an AM of the
// decided epoch: 64 beats of skew with valid gaps and the pipeline, well short
// of the 140 beats to the next epoch's AM at the shortest epoch.
localparam [6:0] LATE_WINDOW = 7'd100;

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

// While an epoch is open its voted lanes vote, so the result is ready at a timeout
always @(*) begin
    voter = (open ? voted : members) & locked & field_decodable;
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

// Epoch decision
reg  [3:0] awaited;
reg  [6:0] late_count;
reg  [2:0] deciding;
reg        quick;
wire [3:0] taking = am_taken | (lock_taken & ~reject);
wire       opening = ~open & (taking != 4'd0);
wire [3:0] voted_now = (open ? voted : 4'd0) | taking;
wire [3:0] awaited_now = (open ? awaited : lock_pending) & lock_pending & ~taking;
wire [3:0] counted = locked & ~blame;
wire       complete = ((counted & ~voted_now) == 4'd0) & (awaited_now == 4'd0);
wire       decide = (open | opening) & (timeout | complete);

// On a timeout the voters have been steady for 65 beats, so the vote already
// in hand is taken at once. Waiting for a fresh vote would overflow the full
// buffers of the lanes that took their AM first. The same holds when no AM has
// been taken for three cycles.
reg  [1:0] taken_recently;
wire       settled = (taking == 4'd0) & (taken_recently == 2'd0);
wire       steady = (voted_now & counted & field_decodable) == voter_seen;
wire       hurry = decide & (timeout | settled) & steady;

// A decision that a lost or dropped lane completes, with no AM taken in its
// own cycle, needs the vote only as far as the newest AM. It ends three cycles
// after that AM, so that the read is not held once the lanes it waited for are
// gone. A voter dropped in the same cycle would still be in that vote, so it
// takes the full pipeline.
wire       shortened = decide & ~hurry & (taking == 4'd0) & ((voted_now & blame) == 4'd0);
wire       skip_one = shortened & taken_recently[0];
wire       skip_two = shortened & ~taken_recently[0] & taken_recently[1];

assign reject = lock_taken & {4{~open & (late_count != 7'd0)}};
assign settling = (deciding != 3'd0) | quick;

always @(posedge clock) begin
    if (reset | (locked == 4'd0)) begin
        open <= 1'b0;
        voted <= 4'd0;
        awaited <= 4'd0;
        members <= 4'd0;
        late_count <= 7'd0;
        deciding <= 3'd0;
        quick <= 1'b0;
        abandoned <= 4'd0;
        taken_recently <= 2'd0;
    end else begin
        taken_recently <= {taken_recently[0], taking != 4'd0};
        abandoned <= {4{timeout}} & awaited_now;
        deciding <= {deciding[1] | skip_two, deciding[0] | skip_one, decide & ~hurry & ~skip_one & ~skip_two};
        quick <= hurry;
        if (decide) begin
            open <= 1'b0;
            voted <= 4'd0;
            awaited <= 4'd0;
            members <= voted_now & counted;
            late_count <= LATE_WINDOW;
        end else begin
            open <= open | opening;
            voted <= voted_now & counted;
            awaited <= awaited_now;
            if (late_count != 7'd0) begin
                late_count <= late_count - 7'd1;
            end
        end
    end
end

// Decided map, taken once the members' vote has settled
// The length of a kept mask is registered ahead, so the vote only selects
// between two lengths and stays off the width count.
reg [3:0]  mask;
reg [3:0]  decided_mask;
reg [3:0]  blank;
reg [3:0]  blank_next;
reg [19:0] mask_length;
reg [2:0]  vote_width;
reg [19:0] vote_length;
reg [2:0]  epoch_width;

always @(*) begin
    decided_mask = vote_valid ? vote_mask : mask;
    for (lane = 0; lane < 4; lane = lane + 1) begin
        blank_next[lane] = retired[lane] & decided_mask[lane_numbers[2 * lane +: 2]];
    end

    vote_width = {2'b00, vote_mask[0]} + {2'b00, vote_mask[1]} + {2'b00, vote_mask[2]} + {2'b00, vote_mask[3]};
    case (vote_width)
        3'd2: vote_length = lengths[39:20];
        3'd3: vote_length = lengths[59:40];
        3'd4: vote_length = lengths[79:60];
        default: vote_length = lengths[19:0];
    endcase
end

always @(posedge clock) begin
    if (reset) begin
        mask_length <= 20'd816;
    end else begin
        case (epoch_width)
            3'd2: mask_length <= lengths[39:20];
            3'd3: mask_length <= lengths[59:40];
            3'd4: mask_length <= lengths[79:60];
            default: mask_length <= lengths[19:0];
        endcase
    end
end

always @(posedge clock) begin
    if (reset) begin
        mask <= 4'd0;
        blank <= 4'd0;
        kept <= 1'b0;
        decided <= 1'b0;
        epoch_length <= 20'd816;
        mask_kept <= 1'b0;
    end else begin
        mask_kept <= (deciding[2] | quick) & ~vote_valid;
        if (deciding[2] | quick) begin
            if (vote_valid) begin
                mask <= vote_mask;
                epoch_length <= vote_length;
            end else begin
                epoch_length <= mask_length;
            end
            blank <= blank_next;
            kept <= ~vote_valid;
            decided <= 1'b1;
        end else begin
            if (hurry) begin
                decided <= 1'b1;
            end else if (epoch_start) begin
                decided <= 1'b0;
            end
            if (locked == 4'd0) begin
                kept <= 1'b0;
            end
        end
    end
end

// Read map
reg [3:0] epoch_active;
reg [3:0] covered;
reg [3:0] duplicated;
reg [1:0] lane_rank [0:3];
reg [7:0] epoch_lane_of_rank;
reg       epoch_readable;

always @(*) begin
    number = 2'd0;
    epoch_width = {2'b00, mask[0]} + {2'b00, mask[1]} + {2'b00, mask[2]} + {2'b00, mask[3]};

    for (lane = 0; lane < 4; lane = lane + 1) begin
        epoch_active[lane] = participants[lane] & mask[lane_numbers[2 * lane +: 2]];
        lane_rank[lane] = 2'd0;
        for (logical = 0; logical < 4; logical = logical + 1) begin
            if ((logical < lane_numbers[2 * lane +: 2]) & mask[logical]) begin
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

    // A lane in the mask that its own AM retired has no data of the epoch.
    epoch_readable = (covered == mask) & (duplicated == 4'd0) & (epoch_width >= 3'd2) & ~kept & ((participants & blank) == 4'd0);

    epoch_lane_of_rank = 8'd0;
    for (rank = 0; rank < 4; rank = rank + 1) begin
        for (lane = 3; lane >= 0; lane = lane - 1) begin
            if (epoch_active[lane] & (lane_rank[lane] == rank[1:0])) begin
                epoch_lane_of_rank[2 * rank +: 2] = lane[1:0];
            end
        end
    end
end

always @(posedge clock) begin
    if (reset) begin
        width <= 3'd0;
        active <= 4'd0;
        readable <= 1'b0;
        read_kept <= 1'b0;
        lane_of_rank <= 8'd0;
        read_length <= 20'd816;
    end else if (epoch_start) begin
        width <= epoch_width;
        active <= epoch_active;
        readable <= epoch_readable;
        read_kept <= kept;
        lane_of_rank <= epoch_lane_of_rank;
        read_length <= epoch_length;
    end
end

endmodule
