// Joint deskew read, lane remap and codeword stream framing
//
// The read control pops the members of an epoch's map together. An epoch starts
// once its map is decided and every member shows its marked first beat, and
// then runs in every cycle in which each participating lane has a beat. While
// a degraded epoch is delivered, the read takes two beats a lane in a cycle
// whenever every lane has them, so a backlog left by a lost lane is won back
// before that lane can return. Lanes
// that the read or the map waits for lose lock when another lane gets more than
// 64 beats ahead or a beat is due for a full buffer. A lane lost after it has
// sent its epoch in full stays in the read until its buffer has given up the
// beats of that epoch. The popped beats are put
// in rank order, a gearbox packs the 8A or 16A symbols
// of a cycle into 32-symbol logical beats, and each logical beat is split into
// the four 8-symbol decoder streams with group framing and the epoch tag. When
// an active lane is lost mid-epoch, the open group is filled with zero beats
// marked as aborted, every buffer skips the rest of the epoch at once, and the
// next epoch starts as the fill ends. An epoch that the map leaves unread is
// drained lane by lane.
module lane_crossbar (
    input  wire         clock,
    input  wire         reset,
    input  wire         test_enable,
    input  wire [11:0]  filled_counts,
    input  wire [15:0]  slot_marks,
    input  wire [3:0]   occupied,
    input  wire [3:0]   full_next,
    input  wire [319:0] read_data,
    input  wire [319:0] read_second,
    input  wire [3:0]   locked,
    input  wire [3:0]   holding,
    input  wire [3:0]   epoch_sent,
    input  wire [3:0]   waiting_first,
    input  wire [3:0]   beat_limit,
    input  wire [3:0]   write_valid,
    input  wire [3:0]   write_marker,
    input  wire [3:0]   silent,
    input  wire         map_open,
    input  wire [3:0]   map_voted,
    input  wire         map_decided,
    input  wire         map_settling,
    input  wire [3:0]   map_members,
    input  wire         map_kept,
    input  wire [7:0]   map_lane_of_rank,
    input  wire [2:0]   map_width,
    input  wire [3:0]   map_active,
    input  wire         map_readable,
    input  wire [19:0]  epoch_length,
    output reg  [3:0]   pop,
    output reg          pop_pair,
    output reg  [3:0]   skip,
    output wire [3:0]   discard,
    output wire         timeout,
    output wire [3:0]   blame_now,
    output reg  [3:0]   blame,
    output reg          epoch_start,
    output reg  [3:0]   participants,
    output reg  [319:0] stream_data,
    output reg  [3:0]   stream_valid,
    output reg  [3:0]   stream_first,
    output reg  [3:0]   stream_abort,
    output reg  [7:0]   stream_epoch,
    output reg          health_map_write,
    output reg  [1:0]   health_map_tag,
    output reg  [7:0]   health_map_lanes,
    output reg  [2:0]   health_map_width,
    output reg          group_sent,
    output reg          unreadable_epoch,
    output reg  [3:0]   lost_active,
    output reg          link_up,
    output reg  [3:0]   active_lanes,
    output reg          busy
);

integer lane;
integer rank;
integer symbol;

// Read control
reg  [3:0] available;
reg  [3:0] marked;
reg  [3:0] pair_ready;
reg        in_epoch;
reg        filling;
reg  [6:0] group_beat;
reg        popped;
reg        popped_pair;
reg        start_popped;
reg  [3:0] lost_popped;
reg        delivering;
reg        epoch_open;
reg  [3:0] spared;
wire [3:0] current = participants & (locked | holding) & ~(blame & ~spared);
wire [3:0] candidates = map_decided ? (map_members & locked & ~blame) : 4'd0;

// Beats after the current pop, and whether the first one or two are marked
reg  [2:0] taken;
reg  [3:0] marks;

always @(*) begin
    for (lane = 0; lane < 4; lane = lane + 1) begin
        taken = {1'b0, pop[lane] & pop_pair, pop[lane] & ~pop_pair};
        marks = slot_marks[4 * lane +: 4];
        available[lane] = filled_counts[3 * lane +: 3] > taken;
        marked[lane] = marks[taken[1:0]];
        pair_ready[lane] = (filled_counts[3 * lane +: 3] >= taken + 3'd2) & ~marks[taken[1:0]] & ~marks[taken[1:0] + 2'd1];
    end
end

// Lanes without beat 0 of the epoch that another lane has written beat 65 of
wire [3:0] no_marker = {4{map_open}} & ~map_voted;
wire [3:0] first_missing = waiting_first | (write_valid & write_marker);
wire [3:0] chosen = (map_decided | map_settling) ? (map_members & locked & ~blame) : 4'd0;
wire [3:0] started = ({4{map_open}} & map_voted) | chosen;
wire [3:0] behind = locked & ~blame & (no_marker | (started & first_missing));
wire       skew_limit = (beat_limit != 4'd0) & (behind != 4'd0);
wire [3:0] skew_blame = skew_limit ? (behind & (no_marker | ~occupied)) : 4'd0;

// Lanes that the read waits for when a beat is due for a full buffer
wire       reading = (current & ~(available & marked)) != 4'd0;
wire [3:0] waited = reading ? (current & ~blame & ~available) : (candidates & ~available);
wire       full_due = (full_next & locked & ~blame) != 4'd0;

// A lane that has gone dark is dropped at once rather than at the watchdog once
// the read waits for its beat or, at an epoch boundary, the map for its AM, so
// the other lanes gain no backlog.
wire [3:0] dark_blame = silent & locked & ~blame & (waited | (reading ? 4'd0 : no_marker));

// The full-buffer select comes last, so full_due passes a single gate
wire [3:0] early_blame = skew_blame | dark_blame;

assign timeout = map_open & ((beat_limit & map_voted) != 4'd0);
assign blame_now = full_due ? (early_blame | waited) : early_blame;

// A blamed lane that has sent its epoch in full keeps its place in the read
// while its buffer still has beats for it. Its lock ends all the same, the
// buffer holds those beats, and the lane leaves the read once they are taken.
wire [3:0] held_whole = epoch_sent & available;
wire [3:0] early_dropped = early_blame & ~held_whole;
wire [3:0] full_dropped = (early_blame | waited) & ~held_whole;
wire [3:0] dropped_now = full_due ? full_dropped : early_dropped;

wire [3:0] current_kept = current & ~dropped_now;
wire [3:0] members_kept = candidates & ~blame_now;
// A cut epoch's rest is skipped rather than popped, unless the next epoch
// starts in the same cycle. The read then holds for a cycle while the buffers
// settle, and the next epoch starts no earlier than the abort fill's last two
// beats, so none of its beats falls under the fill.
wire cut_now = ~start_popped & delivering & epoch_open & ((lost_popped & map_active) != 4'd0);
wire settling = skip != 4'd0;
wire fill_clear = ~filling | (group_beat >= 7'd65);
wire continue_ready = in_epoch & ~settling & (current_kept != 4'd0) & (&(~current_kept | (available & ~marked)));
wire start_ready = (members_kept != 4'd0) & (&(~members_kept | (available & marked))) & ~epoch_start & ~settling & fill_clear;

// Pairs
// The gearbox may hold three chunks after it sends a logical beat, so at
// three lanes a pair's six chunks are read only when it will hold at most
// one as they arrive. The read keeps a copy of that count, from the epoch's
// start, when the map and its width are known, and pairs start two cycles
// later.
reg  [1:0] chunks_held;
wire [2:0] start_chunks = (map_width == 3'd4) ? 3'd0 : map_width;
wire [1:0] held_before = start_popped ? start_chunks[1:0] : chunks_held;
wire [2:0] pop_chunks = (pop == 4'd0) ? 3'd0 : (pop_pair ? {map_width[1:0], 1'b0} : map_width);
wire [3:0] chunks_gathered = {2'd0, held_before} + {1'b0, pop_chunks};
wire [1:0] chunks_after = chunks_gathered[1:0];
wire pair_width = (map_width == 3'd2) | ((map_width == 3'd3) & ~chunks_after[1]);
wire pair_next = delivering & ~epoch_start & ~start_popped & pair_width & continue_ready
                 & (&(~current_kept | pair_ready));

always @(posedge clock) begin
    if (reset) begin
        chunks_held <= 2'd0;
    end else begin
        chunks_held <= chunks_after;
    end
end

// An epoch that is not read is drained lane by lane, each lane to its next
// epoch marker, while its lanes no longer store the epoch's beats. Any backlog
// that a wait left in the buffers is gone by the next epoch's start. In the
// cycle of a start the new epoch's map is not known yet, so that cycle pops
// the lanes together.
wire draining = ~map_readable & ~epoch_start;

reg [3:0] lost;

always @(posedge clock) begin
    if (reset) begin
        pop <= 4'd0;
        pop_pair <= 1'b0;
        epoch_start <= 1'b0;
        participants <= 4'd0;
        in_epoch <= 1'b0;
        lost <= 4'd0;
        blame <= 4'd0;
        spared <= 4'd0;
        skip <= 4'd0;
    end else begin
        epoch_start <= start_ready;
        lost <= participants & ~((locked | holding) & ~dropped_now);
        blame <= blame_now & locked;
        spared <= blame_now & held_whole;
        skip <= 4'd0;
        pop_pair <= 1'b0;
        if (start_ready) begin
            pop <= members_kept;
            participants <= members_kept;
            in_epoch <= 1'b1;
        end else if (cut_now & ~epoch_start) begin
            pop <= 4'd0;
            participants <= current_kept;
            skip <= participants & locked & ~marked;
        end else if (draining) begin
            pop <= current_kept & available & ~marked;
            participants <= current_kept;
        end else begin
            pop <= continue_ready ? current_kept : 4'd0;
            pop_pair <= pair_next;
            participants <= current_kept;
        end
    end
end

// Pipeline alongside the deskew read registers
always @(posedge clock) begin
    if (reset) begin
        popped <= 1'b0;
        popped_pair <= 1'b0;
        start_popped <= 1'b0;
        lost_popped <= 4'd0;
    end else begin
        popped <= pop != 4'd0;
        popped_pair <= (pop != 4'd0) & pop_pair;
        start_popped <= epoch_start;
        lost_popped <= lost;
    end
end

// Lanes stop storing from the first cycle that the new epoch's map is known
assign discard = {4{start_popped & ~map_readable}} & participants & locked;

// Epoch state
reg [19:0] epoch_beats;
reg [1:0]  tag;

wire       abort_now = cut_now;
wire       ranked_valid_next = popped & (start_popped ? map_readable : (delivering & ~abort_now));
wire [19:0] epoch_beats_next = start_popped ? {19'd0, popped} : epoch_beats + {18'd0, popped_pair, popped & ~popped_pair};
wire [1:0] tag_next = (start_popped & map_readable) ? tag + 2'd1 : tag;
wire       link_up_next = start_popped ? map_readable : (link_up & ((lost_popped & map_active) == 4'd0));

always @(posedge clock) begin
    if (reset) begin
        delivering <= 1'b0;
        epoch_open <= 1'b0;
        epoch_beats <= 20'd0;
        tag <= 2'd0;
        link_up <= 1'b0;
        active_lanes <= 4'd0;
        unreadable_epoch <= 1'b0;
        lost_active <= 4'd0;
        health_map_write <= 1'b0;
        health_map_tag <= 2'd0;
        health_map_lanes <= 8'd0;
        health_map_width <= 3'd0;
    end else begin
        // A lost active lane also ends delivery between epochs, so the
        // partitions can stop once the link is down.
        if (start_popped) begin
            delivering <= map_readable;
        end else if ((lost_popped & map_active) != 4'd0) begin
            delivering <= 1'b0;
        end
        // The drain of an epoch that is not read counts no rows, so such an
        // epoch is never open and a lane lost in it is counted once, for the epoch.
        epoch_open <= (start_popped ? map_readable : epoch_open) & (epoch_beats_next != epoch_length);
        epoch_beats <= epoch_beats_next;
        tag <= tag_next;
        link_up <= link_up_next;
        active_lanes <= link_up_next ? map_active : 4'd0;
        unreadable_epoch <= start_popped & ~map_readable & ~map_kept;
        lost_active <= (start_popped | ~epoch_open) ? 4'd0 : (lost_popped & map_active);
        health_map_write <= start_popped & map_readable;
        health_map_tag <= tag_next;
        health_map_lanes <= map_lane_of_rank;
        health_map_width <= map_width;
    end
end

// Rank order
// A pair's second beats follow its first beats, so at width A chunk A + r of
// a pair is lane rank r's second beat.
reg         ranked_valid;
reg         ranked_first;
reg         ranked_abort;
reg  [2:0]  ranked_count;
reg  [1:0]  ranked_tag;
reg  [319:0] ranked_beat;
reg  [159:0] ranked_pair;
wire [479:0] ranked = {ranked_pair, ranked_beat};
reg  [4:0]  rank_enable;
wire [4:0]  rank_clock;
reg  [79:0] rank_source [0:5];

// Each rank loads only while the epoch is delivered and uses it. In the
// cycle of an epoch start the map is not yet the epoch's, so every rank loads.
wire delivering_ahead = start_popped ? map_readable : delivering;
wire [3:0] pair_chunks = {map_width, 1'b0};

always @(posedge clock) begin
    for (rank = 0; rank < 4; rank = rank + 1) begin
        rank_enable[rank] <= reset | ((pop != 4'd0) & (epoch_start | (delivering_ahead
            & ((map_width > rank[2:0]) | (pop_pair & (pair_chunks > rank[3:0]))))));
    end
    rank_enable[4] <= reset | ((pop != 4'd0) & pop_pair & delivering_ahead & (map_width == 3'd3));
end

always @(*) begin
    for (rank = 0; rank < 4; rank = rank + 1) begin
        rank_source[rank] = read_data[80 * map_lane_of_rank[2 * rank +: 2] +: 80];
    end
    rank_source[4] = read_second[80 * map_lane_of_rank[2 +: 2] +: 80];
    rank_source[5] = read_second[80 * map_lane_of_rank[4 +: 2] +: 80];
    if (popped_pair) begin
        if (map_width == 3'd2) begin
            rank_source[2] = read_second[80 * map_lane_of_rank[0 +: 2] +: 80];
            rank_source[3] = read_second[80 * map_lane_of_rank[2 +: 2] +: 80];
        end else begin
            rank_source[3] = read_second[80 * map_lane_of_rank[0 +: 2] +: 80];
        end
    end
end

genvar gate;
generate
    for (gate = 0; gate < 5; gate = gate + 1) begin : g_rank
        fec_clock_gate u_rank_gate (
            .clock       (clock),
            .enable      (rank_enable[gate]),
            .test_enable (test_enable),
            .gated_clock (rank_clock[gate])
        );
    end

    for (gate = 0; gate < 4; gate = gate + 1) begin : g_rank_load
        always @(posedge rank_clock[gate]) begin
            if (popped) begin
                ranked_beat[80 * gate +: 80] <= rank_source[gate];
            end
        end
    end
endgenerate

always @(posedge rank_clock[4]) begin
    if (popped) begin
        ranked_pair <= {rank_source[5], rank_source[4]};
    end
end

always @(posedge clock) begin
    if (reset) begin
        ranked_valid <= 1'b0;
        ranked_first <= 1'b0;
        ranked_abort <= 1'b0;
        ranked_count <= 3'd0;
        ranked_tag <= 2'd0;
    end else begin
        ranked_valid <= ranked_valid_next;
        ranked_first <= start_popped;
        ranked_abort <= abort_now;
        ranked_count <= popped_pair ? {map_width[1:0], 1'b0} : map_width;
        ranked_tag <= tag_next;
    end
end

// Gearbox
// It holds up to three chunks, and the read's pair rule keeps the chunks
// gathered in a cycle at seven or fewer.
reg  [1:0]  held_count;
reg  [239:0] held;
reg  [1:0]  fill_tag;

wire [1:0]  held_now = ranked_first ? 2'd0 : held_count;
wire [3:0]  gathered = {2'd0, held_now} + {1'b0, ranked_count};
wire        emit = ranked_valid & ~filling & (gathered >= 4'd4);
wire        fill_beat = filling;
wire        beat_out = emit | fill_beat;

// The fill starts in the cycle of the cut. The next epoch's first beat reaches
// the gearbox right after the fill's last, since its read waits for fill_clear.
wire        group_open = emit ? (group_beat != 7'd67) : (group_beat != 7'd0);
wire        filling_next = (filling & (group_beat != 7'd67)) | (abort_now & group_open);

// Chunks gathered, the held ones first
reg [79:0] gathered_chunk [0:6];

always @(*) begin
    for (symbol = 0; symbol < 7; symbol = symbol + 1) begin
        gathered_chunk[symbol] = 80'd0;
    end
    case (held_now)
        2'd1: begin
            gathered_chunk[0] = held[79:0];
            for (symbol = 0; symbol < 6; symbol = symbol + 1) begin
                gathered_chunk[symbol + 1] = ranked[80 * symbol +: 80];
            end
        end
        2'd2: begin
            gathered_chunk[0] = held[79:0];
            gathered_chunk[1] = held[159:80];
            for (symbol = 0; symbol < 5; symbol = symbol + 1) begin
                gathered_chunk[symbol + 2] = ranked[80 * symbol +: 80];
            end
        end
        2'd3: begin
            gathered_chunk[0] = held[79:0];
            gathered_chunk[1] = held[159:80];
            gathered_chunk[2] = held[239:160];
            for (symbol = 0; symbol < 4; symbol = symbol + 1) begin
                gathered_chunk[symbol + 3] = ranked[80 * symbol +: 80];
            end
        end
        default: begin
            for (symbol = 0; symbol < 6; symbol = symbol + 1) begin
                gathered_chunk[symbol] = ranked[80 * symbol +: 80];
            end
        end
    endcase
end

always @(posedge clock) begin
    if (reset) begin
        held_count <= 2'd0;
        group_beat <= 7'd0;
        filling <= 1'b0;
        fill_tag <= 2'd0;
        stream_valid <= 4'd0;
        stream_first <= 4'd0;
        stream_abort <= 4'd0;
        stream_epoch <= 8'd0;
        group_sent <= 1'b0;
        busy <= 1'b0;
    end else begin
        filling <= filling_next;
        if (ranked_valid | ranked_first) begin
            fill_tag <= ranked_tag;
        end

        if (ranked_abort | ranked_first) begin
            held_count <= 2'd0;
        end
        if (ranked_valid & ~filling) begin
            held_count <= gathered[1:0];
        end

        if (beat_out) begin
            group_beat <= (group_beat == 7'd67) ? 7'd0 : group_beat + 7'd1;
        end

        stream_valid <= {4{beat_out}};
        stream_first <= {4{beat_out & (group_beat == 7'd0)}};
        stream_abort <= {4{fill_beat}};
        stream_epoch <= fill_beat ? {4{fill_tag}} : {4{ranked_tag}};
        group_sent <= beat_out & (group_beat == 7'd67);
        busy <= delivering | filling | (group_beat != 7'd0) | ranked_valid | (pop != 4'd0);
    end
end

// Gearbox a cycle ahead, for the clock gates of the held chunks and streams
wire [1:0] held_count_next = (ranked_valid & ~filling) ? gathered[1:0] : ((ranked_abort | ranked_first) ? 2'd0 : held_count);
wire [1:0] held_ahead = start_popped ? 2'd0 : held_count_next;
wire [2:0] count_ahead = popped_pair ? {map_width[1:0], 1'b0} : map_width;
wire [3:0] gathered_ahead = {2'd0, held_ahead} + {1'b0, count_ahead};
wire       gather_ahead = ranked_valid_next & ~filling_next;

// Held chunk k loads only when the gearbox keeps more than k chunks.
reg  [2:0] held_enable;
wire [2:0] held_clock;
reg        stream_enable;
wire       stream_clock;

always @(posedge clock) begin
    held_enable[0] <= reset | (gather_ahead & (gathered_ahead[1:0] != 2'd0));
    held_enable[1] <= reset | (gather_ahead & gathered_ahead[1]);
    held_enable[2] <= reset | (gather_ahead & (gathered_ahead[1:0] == 2'd3));
    stream_enable <= reset | filling_next | (gather_ahead & (gathered_ahead >= 4'd4));
end

generate
    for (gate = 0; gate < 3; gate = gate + 1) begin : g_held
        fec_clock_gate u_held_gate (
            .clock       (clock),
            .enable      (held_enable[gate]),
            .test_enable (test_enable),
            .gated_clock (held_clock[gate])
        );

        // A sent beat takes the first four gathered chunks.
        always @(posedge held_clock[gate]) begin
            if (ranked_valid & ~filling) begin
                held[80 * gate +: 80] <= emit ? gathered_chunk[gate + 4] : gathered_chunk[gate];
            end
        end
    end
endgenerate

fec_clock_gate u_stream_gate (
    .clock       (clock),
    .enable      (stream_enable),
    .test_enable (test_enable),
    .gated_clock (stream_clock)
);

// Symbol 4i+s of the logical beat goes to position i of stream s.
always @(posedge stream_clock) begin
    if (beat_out) begin
        for (symbol = 0; symbol < 32; symbol = symbol + 1) begin
            stream_data[80 * (symbol % 4) + 10 * (symbol / 4) +: 10] <= fill_beat ? 10'd0 : gathered_chunk[symbol / 8][10 * (symbol % 8) +: 10];
        end
    end
end

endmodule
