// Deskew buffer of one physical lane
//
// A locked lane's data beats are queued 68 deep: 64 in a pair of 64x64 macros
// and four register slots at the head. The macros form one ring of 128-bit
// rows, low macro in the lower half, that holds three 82-bit beats (data,
// epoch marker and blank flag) in every two rows, so one read returns one or
// two beats and a backlog leaves the macros at up to 1.5 beats a cycle. A beat
// goes straight into a slot while the macros are empty, and from a copy of the
// last beat written while it is alone in them. The joint read control sees
// registered counts of filled slots and their markers, so it can pop one beat
// or two every cycle. It also sees a cycle ahead when a beat is due for a full
// buffer. Beats of a retired lane are queued blank, with their markers but
// without data, and the slot and read data clock runs only while the lane
// writes data or holds some.
module lane_deskew (
    input  wire        clock,
    input  wire        reset,
    input  wire        test_enable,
    input  wire        locked,
    input  wire        loss_complete,
    input  wire        participant,
    input  wire        write_valid,
    input  wire [79:0] write_data,
    input  wire        write_marker,
    input  wire        write_next,
    input  wire        write_blank,
    input  wire        pop,
    input  wire        pop_pair,
    input  wire        skip,
    output reg  [2:0]  filled_count,
    output reg  [3:0]  slot_marks,
    output reg         occupied,
    output wire        full_next,
    output reg         overflow,
    output wire        holding,
    output wire        crowded,
    output reg  [79:0] read_data,
    output reg  [79:0] read_second,
    input  wire        bist_select,
    input  wire        bist_read_enable,
    input  wire [5:0]  bist_read_address,
    input  wire        bist_write_enable,
    input  wire [5:0]  bist_write_address,
    input  wire        bist_pattern,
    input  wire        bist_compare,
    input  wire        bist_expected,
    output reg         bist_error
);

localparam [6:0] DEPTH = 7'd68;

integer index;
integer position;

// Queue state
// Macro pointers count beats as a two-row group and a phase of 0 to 2 in it.
// Phase 0 takes the first 82 bits of the even row, phase 1 the last 46 bits of
// the even row and the first 36 of the odd row, and phase 2 the odd row's bits
// 36 to 117.
reg [6:0]  ram_count;
reg [4:0]  write_group;
reg [1:0]  write_phase;
reg [4:0]  read_group;
reg [1:0]  read_phase;
reg        partial_valid;
reg [45:0] partial;
reg [4:0]  marker_group;
reg [1:0]  marker_phase;
reg [79:0] newest_data;
reg        newest_marker;
reg        newest_blank;
reg [2:0]  allocated;
reg [6:0]  occupancy;
reg [1:0]  head;
reg [1:0]  tail;
reg [3:0]  slot_filled;
reg [3:0]  slot_marker;
reg [3:0]  slot_blank;
reg [6:0]  loaded;
reg [79:0] slot_data [0:3];
reg        refill_valid;
reg        refill_two;
reg [1:0]  refill_phase;
reg        refill_partial;
reg [1:0]  refill_slot;

wire [63:0] ram_low_data;
wire [63:0] ram_high_data;

// Slot allocation
// A lane that loses lock keeps the beats of the epochs it wrote in full while
// the read takes them, so those epochs are still delivered. They are the whole
// queue when the loss falls at the AM position or before the first data beat
// after it, and otherwise the beats ahead of the newest epoch marker.
reg  draining;
reg  earlier_held;
assign holding = ~locked & (draining | loss_complete | earlier_held);
wire flush = ~locked & ~holding;
wire pop_two = pop & pop_pair;
wire [1:0] pops = {pop_two, pop & ~pop_two};

// Skip to the next epoch marker
// The read skips the rest of a cut epoch at once. The beats ahead of a
// buffered marker are dropped, from the slots when the marker is among them
// and otherwise with every slot and a jump of the macro read pointer to the
// marker. Without a buffered marker the whole queue is dropped, and so is
// every beat written until the marker arrives. The read never skips a lane
// whose head is the marker, so a slot is always free after a skip.
reg  [6:0] earlier;
reg        marker_held;
reg        seeking;
wire [6:0] skip_count = marker_held ? earlier : occupancy;
wire       skip_slots = skip & (skip_count < {4'd0, allocated});
wire       skip_clear = skip & ~skip_slots;
wire [6:0] skip_ram = skip_count - {4'd0, allocated};
wire       skip_all = skip & ~marker_held;
wire       write_kept = write_valid & (write_marker | ~(seeking | skip_all));
wire [6:0] occupancy_base = skip ? occupancy - skip_count : occupancy;
wire [6:0] ram_count_base = skip_clear ? ram_count - skip_ram : ram_count;

// Macro read
// Nothing is read in a skip cycle. A beat alone in the macros may share its
// rows with the beat being written, so it is taken from the copy instead.
wire [2:0] slots_free = 3'd4 - allocated + {1'b0, pops};
wire ram_empty = ram_count == 7'd0;
wire ram_single = ram_count == 7'd1;
wire read_open = ~flush & ~skip & (slots_free != 3'd0);
wire issue = read_open & ~ram_empty & ~ram_single;
wire insert = read_open & ram_single;
wire issue_two = issue & (read_phase == 2'd1) & partial_valid & (slots_free >= 3'd2);
wire [1:0] issue_count = {issue_two, issue & ~issue_two};
wire bypass = ~flush & write_kept & ram_empty & ((slots_free != 3'd0) | skip);
wire ram_room = (ram_count != 7'd64) | issue | insert | skip_all;
wire ram_write = ~flush & write_kept & ~bypass & ram_room;
wire lost_beat = ~flush & write_kept & ~bypass & ~ram_room;
wire [6:0] occupancy_next = occupancy_base + {6'd0, ram_write | bypass} - {5'd0, pops};
wire       marker_write = (ram_write | bypass) & write_marker;

// Refilled beats
wire [127:0] ram_row = {ram_high_data, ram_low_data};
reg  [81:0]  refill_first;
wire [81:0]  refill_second = ram_row[117:36];

always @(*) begin
    case (refill_phase)
        2'd0: refill_first = ram_row[81:0];
        2'd1: refill_first = {ram_low_data[35:0], refill_partial ? partial : ram_high_data[63:18]};
        default: refill_first = ram_row[117:36];
    endcase
end

wire pops_loaded_first = pop & ~slot_blank[head];
wire pops_loaded_second = pop_two & ~slot_blank[head + 2'd1];
// A skip leaves loaded above the occupancy for a cycle, which keeps the data
// clock on. Loaded never exceeds the occupancy otherwise.
wire [6:0] loaded_base = (loaded > occupancy) ? occupancy : loaded;
wire [6:0] loaded_next = loaded_base + {6'd0, (ram_write | bypass) & ~write_blank}
                         - {6'd0, pops_loaded_first} - {6'd0, pops_loaded_second};
reg  overflow_seen;

// A beat due next cycle for a full buffer, which only a pop in that cycle saves.
// It is taken from the occupancy rather than from the slot allocation to keep
// it off the allocation's long path. Occupancy always equals ram_count plus
// allocated, so a beat is lost exactly when the buffer holds DEPTH beats and
// none is popped.
wire at_depth = occupancy == DEPTH;
wire below_depth = occupancy == DEPTH - 7'd1;
assign full_next = ~flush & write_next & ((at_depth & ((write_valid & ~pop_two) | ~pop)) | (below_depth & write_valid & ~pop));

// Within eight beats of full
assign crowded = occupancy >= 7'd60;

reg [3:0] filled_next;
reg [3:0] marker_next;
reg [3:0] blank_next;
reg [3:0] dropped;
reg [1:0] head_next;
reg [2:0] filled_total;
reg [3:0] marks_next;

always @(*) begin
    filled_next = slot_filled;
    marker_next = slot_marker;
    blank_next = slot_blank;
    dropped = 4'd0;

    // Pops clear their slots first: with all four slots taken, a bypass
    // fills a popped slot in the same cycle.
    if (pop) begin
        filled_next[head] = 1'b0;
    end
    if (pop_two) begin
        filled_next[head + 2'd1] = 1'b0;
    end
    if (skip_slots) begin
        for (position = 0; position < 3; position = position + 1) begin
            if (position < skip_count) begin
                filled_next[head + position[1:0]] = 1'b0;
                dropped[head + position[1:0]] = 1'b1;
            end
        end
    end
    if (skip_clear) begin
        filled_next = 4'd0;
        dropped = 4'b1111;
    end
    if (refill_valid & ~dropped[refill_slot]) begin
        filled_next[refill_slot] = 1'b1;
        marker_next[refill_slot] = refill_first[80];
        blank_next[refill_slot] = refill_first[81];
    end
    if (refill_valid & refill_two & ~dropped[refill_slot + 2'd1]) begin
        filled_next[refill_slot + 2'd1] = 1'b1;
        marker_next[refill_slot + 2'd1] = refill_second[80];
        blank_next[refill_slot + 2'd1] = refill_second[81];
    end
    if (bypass) begin
        filled_next[tail] = 1'b1;
        marker_next[tail] = write_marker;
        blank_next[tail] = write_blank;
    end
    if (insert) begin
        filled_next[tail] = 1'b1;
        marker_next[tail] = newest_marker;
        blank_next[tail] = newest_blank;
    end
    if (skip_clear) begin
        head_next = tail;
    end else if (skip_slots) begin
        head_next = head + skip_count[1:0];
    end else begin
        head_next = head + pops;
    end

    filled_total = 3'd0;
    for (position = 0; position < 4; position = position + 1) begin
        filled_total = filled_total + {2'd0, filled_next[position]};
        marks_next[position] = filled_next[head_next + position[1:0]] & marker_next[head_next + position[1:0]];
    end
end

// Pointer steps
wire [4:0] read_group_next_one = (read_phase == 2'd2) ? read_group + 5'd1 : read_group;
wire [1:0] read_phase_next_one = (read_phase == 2'd2) ? 2'd0 : read_phase + 2'd1;

always @(posedge clock) begin
    if (reset | flush) begin
        ram_count <= 7'd0;
        write_group <= 5'd0;
        write_phase <= 2'd0;
        read_group <= 5'd0;
        read_phase <= 2'd0;
        partial_valid <= 1'b0;
        marker_group <= 5'd0;
        marker_phase <= 2'd0;
        newest_marker <= 1'b0;
        newest_blank <= 1'b0;
        allocated <= 3'd0;
        occupancy <= 7'd0;
        head <= 2'd0;
        tail <= 2'd0;
        slot_filled <= 4'd0;
        slot_marker <= 4'd0;
        slot_blank <= 4'd0;
        loaded <= 7'd0;
        refill_valid <= 1'b0;
        refill_two <= 1'b0;
        refill_phase <= 2'd0;
        refill_partial <= 1'b0;
        refill_slot <= 2'd0;
        filled_count <= 3'd0;
        slot_marks <= 4'd0;
    end else begin
        ram_count <= ram_count_base + {6'd0, ram_write} - {5'd0, issue_count} - {6'd0, insert};
        if (ram_write) begin
            write_group <= (write_phase == 2'd2) ? write_group + 5'd1 : write_group;
            write_phase <= (write_phase == 2'd2) ? 2'd0 : write_phase + 2'd1;
            newest_marker <= write_marker;
            newest_blank <= write_blank;
        end
        if (ram_write & write_marker) begin
            marker_group <= write_group;
            marker_phase <= write_phase;
        end

        // Read pointer
        if (skip_clear) begin
            read_group <= marker_held ? marker_group : write_group;
            read_phase <= marker_held ? marker_phase : write_phase;
        end else if (issue_two) begin
            read_group <= read_group + 5'd1;
            read_phase <= 2'd0;
        end else if (issue | insert) begin
            read_group <= read_group_next_one;
            read_phase <= read_phase_next_one;
        end
        if (skip_clear | issue | insert) begin
            partial_valid <= issue & (read_phase == 2'd0);
        end

        allocated <= filled_total + {1'b0, issue_count};
        occupancy <= occupancy_next;
        head <= head_next;
        tail <= tail + issue_count + {1'b0, bypass | insert};
        slot_filled <= filled_next;
        slot_marker <= marker_next;
        slot_blank <= blank_next;
        loaded <= loaded_next;
        refill_valid <= issue;
        refill_two <= issue_two;
        refill_phase <= read_phase;
        refill_partial <= partial_valid;
        refill_slot <= tail;
        filled_count <= filled_total;
        slot_marks <= marks_next;
    end
end

// Beats queued ahead of the newest epoch marker
reg  [6:0] earlier_next;

always @(*) begin
    if (skip) begin
        earlier_next = 7'd0;
    end else if (marker_write) begin
        earlier_next = occupancy - {5'd0, pops};
    end else if (earlier > {5'd0, pops}) begin
        earlier_next = earlier - {5'd0, pops};
    end else begin
        earlier_next = 7'd0;
    end
end

always @(posedge clock) begin
    if (reset | flush) begin
        earlier <= 7'd0;
        marker_held <= 1'b0;
        seeking <= 1'b0;
    end else begin
        earlier <= earlier_next;
        marker_held <= (marker_held & ~(pop & slot_marker[head])) | marker_write;
        if (skip) begin
            seeking <= ~marker_held & ~marker_write;
        end else if (marker_write) begin
            seeking <= 1'b0;
        end
    end
end

// A beat lost all the same ends the lane's own lock.
always @(posedge clock) begin
    if (reset) begin
        overflow <= 1'b0;
        overflow_seen <= 1'b0;
        occupied <= 1'b0;
        draining <= 1'b0;
        earlier_held <= 1'b0;
    end else begin
        earlier_held <= locked & (earlier_next != 7'd0);
        draining <= holding & participant & (occupancy_next != 7'd0);
        overflow <= lost_beat & ~overflow_seen;
        overflow_seen <= ~flush & (overflow_seen | lost_beat);
        occupied <= ~flush & (occupancy_next != 7'd0);
    end
end

// Slot and read data clock gate
reg  data_enable;
wire data_clock;

always @(posedge clock) begin
    data_enable <= reset | (write_next & ~write_blank) | (~flush & (loaded_next != 7'd0));
end

fec_clock_gate u_data_gate (
    .clock       (clock),
    .enable      (data_enable),
    .test_enable (test_enable),
    .gated_clock (data_clock)
);

always @(posedge data_clock) begin
    for (index = 0; index < 4; index = index + 1) begin
        if (refill_valid & (refill_slot == index[1:0])) begin
            if (~refill_first[81]) begin
                slot_data[index] <= refill_first[79:0];
            end
        end else if (refill_valid & refill_two & (refill_slot + 2'd1 == index[1:0])) begin
            if (~refill_second[81]) begin
                slot_data[index] <= refill_second[79:0];
            end
        end else if (bypass & (tail == index[1:0]) & ~write_blank) begin
            slot_data[index] <= write_data;
        end else if (insert & (tail == index[1:0]) & ~newest_blank) begin
            slot_data[index] <= newest_data;
        end
    end
    if (ram_write & ~write_blank) begin
        newest_data <= write_data;
    end
    if (refill_valid & (refill_phase == 2'd0)) begin
        partial <= ram_high_data[63:18];
    end
    if (pops_loaded_first) begin
        read_data <= slot_data[head];
    end
    if (pops_loaded_second) begin
        read_second <= slot_data[head + 2'd1];
    end
end

// Macro pair
// A beat is written with masks to its share of one row in each macro.
reg  [5:0]  low_write_address;
reg  [63:0] low_write_data;
reg  [63:0] low_write_mask;
reg  [5:0]  high_write_address;
reg  [63:0] high_write_data;
reg  [63:0] high_write_mask;
wire [81:0] write_beat = {write_blank, write_marker, write_data};

always @(*) begin
    case (write_phase)
        2'd0: begin
            low_write_address = {write_group, 1'b0};
            low_write_data = write_beat[63:0];
            low_write_mask = {64{1'b1}};
            high_write_address = {write_group, 1'b0};
            high_write_data = {46'd0, write_beat[81:64]};
            high_write_mask = {46'd0, {18{1'b1}}};
        end
        2'd1: begin
            low_write_address = {write_group, 1'b1};
            low_write_data = {28'd0, write_beat[81:46]};
            low_write_mask = {28'd0, {36{1'b1}}};
            high_write_address = {write_group, 1'b0};
            high_write_data = {write_beat[45:0], 18'd0};
            high_write_mask = {{46{1'b1}}, 18'd0};
        end
        default: begin
            low_write_address = {write_group, 1'b1};
            low_write_data = {write_beat[27:0], 36'd0};
            low_write_mask = {{28{1'b1}}, 36'd0};
            high_write_address = {write_group, 1'b1};
            high_write_data = {10'd0, write_beat[81:28]};
            high_write_mask = {10'd0, {54{1'b1}}};
        end
    endcase
end

wire        ram_read_enable = issue & ~reset;
wire        ram_write_enable = ram_write & ~reset;
wire [5:0]  low_read_address = {read_group, read_phase != 2'd0};
wire [5:0]  high_read_address = {read_group, (read_phase == 2'd2) | ((read_phase == 2'd1) & partial_valid)};

fec_ram_64x64 u_ram_low (
    .clock              (clock),
    .read_enable        (ram_read_enable),
    .read_address       (low_read_address),
    .read_data          (ram_low_data),
    .write_enable       (ram_write_enable),
    .write_address      (low_write_address),
    .write_data         (low_write_data),
    .write_mask         (low_write_mask),
    .bist_select        (bist_select),
    .bist_read_enable   (bist_read_enable),
    .bist_read_address  (bist_read_address),
    .bist_write_enable  (bist_write_enable),
    .bist_write_address (bist_write_address),
    .bist_write_data    ({64{bist_pattern}})
);

fec_ram_64x64 u_ram_high (
    .clock              (clock),
    .read_enable        (ram_read_enable),
    .read_address       (high_read_address),
    .read_data          (ram_high_data),
    .write_enable       (ram_write_enable),
    .write_address      (high_write_address),
    .write_data         (high_write_data),
    .write_mask         (high_write_mask),
    .bist_select        (bist_select),
    .bist_read_enable   (bist_read_enable),
    .bist_read_address  (bist_read_address),
    .bist_write_enable  (bist_write_enable),
    .bist_write_address (bist_write_address),
    .bist_write_data    ({64{bist_pattern}})
);

// Memory test compare
always @(posedge clock) begin
    if (reset) begin
        bist_error <= 1'b0;
    end else begin
        bist_error <= bist_compare & ((ram_low_data != {64{bist_expected}}) | (ram_high_data != {64{bist_expected}}));
    end
end

endmodule
