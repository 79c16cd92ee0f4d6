// Deskew buffer of one physical lane
//
// A locked lane's data beats are queued 68 deep: 64 in a pair of 64x64 macros
// used side by side as one 128-bit word (80 data bits and the epoch marker),
// and four register slots at the head. A beat goes straight into a slot while
// the macros are empty, and otherwise through the macros, which refill the
// slots in order. The joint read control sees registered counts of filled
// slots and the markers of the first two, so it can pop every cycle. It also
// sees a cycle ahead when a beat is due for a full buffer. Beats of a retired
// lane are queued blank, with their markers but without data, and the slot and
// read data clock runs only while the lane writes data or holds some.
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
    input  wire        skip,
    output reg  [2:0]  filled_count,
    output reg         head_marked,
    output reg         next_marked,
    output reg         occupied,
    output wire        full_next,
    output reg         overflow,
    output wire        holding,
    output wire        crowded,
    output reg  [79:0] read_data,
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

// Queue state
reg [6:0]  ram_count;
reg [5:0]  ram_write_address;
reg [5:0]  ram_read_address;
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
wire pop_now = pop;

// Skip to the next epoch marker
// The read skips the rest of a cut epoch at once. The beats ahead of a
// buffered marker are dropped, from the slots when the marker is among them
// and otherwise with every slot and a jump of the macro read address. Without
// a buffered marker the whole queue is dropped, and so is every beat written
// until the marker arrives. The read never skips a lane whose head is the
// marker, so a slot is always free after a skip.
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
wire [5:0] read_address = skip_clear ? ram_read_address + skip_ram[5:0] : ram_read_address;
wire [6:0] ram_count_base = skip_clear ? ram_count - skip_ram : ram_count;

wire slot_free = (allocated != 3'd4) | pop_now | skip;
wire ram_empty = ram_count == 7'd0;
wire issue = ~flush & ~ram_empty & slot_free & ~skip_all;
wire bypass = ~flush & write_kept & ram_empty & slot_free;
wire ram_room = (ram_count != 7'd64) | issue | skip_all;
wire ram_write = ~flush & write_kept & ~bypass & ram_room;
wire lost_beat = ~flush & write_kept & ~bypass & ~ram_room;
wire [6:0] occupancy_next = occupancy_base + {6'd0, ram_write | bypass} - {6'd0, pop_now};
wire       marker_write = (ram_write | bypass) & write_marker;
wire       refill_blank = ram_high_data[17];
wire       pop_loaded = pop_now & ~slot_blank[head];
// A skip leaves loaded above the occupancy for a cycle, which keeps the data
// clock on. Loaded never exceeds the occupancy otherwise.
wire [6:0] loaded_base = (loaded > occupancy) ? occupancy : loaded;
wire [6:0] loaded_next = loaded_base + {6'd0, (ram_write | bypass) & ~write_blank} - {6'd0, pop_loaded};
reg  overflow_seen;

// A beat due next cycle for a full buffer, which only a pop in that cycle saves.
// It is taken from the occupancy rather than from the slot allocation to keep
// it off the allocation's long path. Occupancy always equals ram_count plus
// allocated, so a beat is lost exactly when the buffer holds DEPTH beats and
// none is popped.
wire at_depth = occupancy == DEPTH;
wire below_depth = occupancy == DEPTH - 7'd1;
assign full_next = ~flush & write_next & ((at_depth & (write_valid | ~pop_now)) | (below_depth & write_valid & ~pop_now));

// Within eight beats of full
assign crowded = occupancy >= 7'd60;

reg [3:0] filled_next;
reg [3:0] marker_next;
reg [3:0] blank_next;
reg [1:0] head_next;
integer   position;

always @(*) begin
    filled_next = slot_filled;
    marker_next = slot_marker;
    blank_next = slot_blank;

    // The pop clears its slot first: with all four slots taken, a bypass
    // fills the same slot in the same cycle.
    if (pop_now) begin
        filled_next[head] = 1'b0;
    end
    if (skip_slots) begin
        for (position = 0; position < 3; position = position + 1) begin
            if (position < skip_count) begin
                filled_next[head + position[1:0]] = 1'b0;
            end
        end
    end
    if (skip_clear) begin
        filled_next = 4'd0;
    end else if (refill_valid) begin
        filled_next[refill_slot] = 1'b1;
        marker_next[refill_slot] = ram_high_data[16];
        blank_next[refill_slot] = refill_blank;
    end
    if (bypass) begin
        filled_next[tail] = 1'b1;
        marker_next[tail] = write_marker;
        blank_next[tail] = write_blank;
    end
    if (skip_clear) begin
        head_next = tail;
    end else if (skip_slots) begin
        head_next = head + skip_count[1:0];
    end else begin
        head_next = head + {1'b0, pop_now};
    end
end

always @(posedge clock) begin
    if (reset | flush) begin
        ram_count <= 7'd0;
        ram_write_address <= 6'd0;
        ram_read_address <= 6'd0;
        allocated <= 3'd0;
        occupancy <= 7'd0;
        head <= 2'd0;
        tail <= 2'd0;
        slot_filled <= 4'd0;
        slot_marker <= 4'd0;
        slot_blank <= 4'd0;
        loaded <= 7'd0;
        refill_valid <= 1'b0;
        refill_slot <= 2'd0;
        filled_count <= 3'd0;
        head_marked <= 1'b0;
        next_marked <= 1'b0;
    end else begin
        ram_count <= ram_count_base + {6'd0, ram_write} - {6'd0, issue};
        if (ram_write) begin
            ram_write_address <= ram_write_address + 6'd1;
        end
        ram_read_address <= read_address + {5'd0, issue};
        if (skip_clear) begin
            allocated <= {2'd0, issue | bypass};
        end else if (skip_slots) begin
            allocated <= allocated - skip_count[2:0] + {2'd0, issue | bypass};
        end else begin
            allocated <= allocated + {2'd0, issue | bypass} - {2'd0, pop_now};
        end
        occupancy <= occupancy_next;
        head <= head_next;
        tail <= tail + {1'b0, issue | bypass};
        slot_filled <= filled_next;
        slot_marker <= marker_next;
        slot_blank <= blank_next;
        loaded <= loaded_next;
        refill_valid <= issue;
        refill_slot <= tail;
        if (skip_clear) begin
            filled_count <= {2'd0, bypass};
        end else if (skip_slots) begin
            filled_count <= filled_count - skip_count[2:0] + {2'd0, bypass} + {2'd0, refill_valid};
        end else begin
            filled_count <= filled_count + {2'd0, bypass} + {2'd0, refill_valid} - {2'd0, pop_now};
        end
        head_marked <= filled_next[head_next] & marker_next[head_next];
        next_marked <= filled_next[head_next + 2'd1] & marker_next[head_next + 2'd1];
    end
end

// Beats queued ahead of the newest epoch marker
reg  [6:0] earlier_next;

always @(*) begin
    if (skip) begin
        earlier_next = 7'd0;
    end else if (marker_write) begin
        earlier_next = occupancy - {6'd0, pop_now};
    end else if (pop_now & (earlier != 7'd0)) begin
        earlier_next = earlier - 7'd1;
    end else begin
        earlier_next = earlier;
    end
end

always @(posedge clock) begin
    if (reset | flush) begin
        earlier <= 7'd0;
        marker_held <= 1'b0;
        seeking <= 1'b0;
    end else begin
        earlier <= earlier_next;
        marker_held <= (marker_held & ~(pop_now & slot_marker[head])) | marker_write;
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
            if (~refill_blank) begin
                slot_data[index] <= {ram_high_data[15:0], ram_low_data};
            end
        end else if (bypass & (tail == index[1:0]) & ~write_blank) begin
            slot_data[index] <= write_data;
        end
    end
    if (pop_loaded) begin
        read_data <= slot_data[head];
    end
end

// Macro pair
wire        ram_read_enable = issue & ~reset;
wire        ram_write_enable = ram_write & ~reset;
wire [63:0] ram_high_write = {46'd0, write_blank, write_marker, write_data[79:64]};

fec_ram_64x64 u_ram_low (
    .clock              (clock),
    .read_enable        (ram_read_enable),
    .read_address       (read_address),
    .read_data          (ram_low_data),
    .write_enable       (ram_write_enable),
    .write_address      (ram_write_address),
    .write_data         (write_data[63:0]),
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
    .read_address       (read_address),
    .read_data          (ram_high_data),
    .write_enable       (ram_write_enable),
    .write_address      (ram_write_address),
    .write_data         (ram_high_write),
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
