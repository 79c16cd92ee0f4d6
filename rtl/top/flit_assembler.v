// Flit assembly from the four corrected decoder streams
//
// The streams run in lockstep, so we register them, put their symbols back in
// logical order and send logical beats 0 to 63 of a group as full flits. The
// first 8 symbols of beat 64 wait until beat 67 brings the codeword status,
// and then leave as the last flit. Parity beats are dropped.
module flit_assembler (
    input  wire         clock,
    input  wire         reset,
    input  wire         test_enable,
    input  wire         group_sent,
    input  wire         crossbar_busy,
    input  wire         bist_mode,
    input  wire [319:0] out_data,
    input  wire [3:0]   out_valid,
    input  wire [3:0]   out_first,
    input  wire [3:0]   out_last,
    input  wire [3:0]   out_corrected,
    input  wire [3:0]   out_uncorrectable,
    output reg  [319:0] flit_data,
    output reg          flit_valid,
    output reg          flit_last,
    output reg          flit_corrected,
    output reg          flit_uncorrectable,
    output reg          group_delivered,
    output reg  [2:0]   corrected_count,
    output reg  [2:0]   uncorrectable_count
);

integer symbol;

// Groups inside the decoders
reg [2:0] pending_groups;
reg       input_valid;
reg       input_first;
reg       input_last;

wire group_done = input_valid & input_last;

always @(posedge clock) begin
    if (reset) begin
        pending_groups <= 3'd0;
    end else if (group_sent & ~group_done) begin
        pending_groups <= pending_groups + 3'd1;
    end else if (~group_sent & group_done & (pending_groups != 3'd0)) begin
        pending_groups <= pending_groups - 3'd1;
    end
end

// Data clock gate
reg  data_enable;
wire data_clock;

always @(posedge clock) begin
    data_enable <= reset | group_sent | (pending_groups != 3'd0) | input_valid | flit_valid;
end

fec_clock_gate u_data_gate (
    .clock       (clock),
    .enable      (data_enable),
    .test_enable (test_enable),
    .gated_clock (data_clock)
);

// Input registers
reg [319:0] input_data;
reg [3:0]   input_corrected;
reg [3:0]   input_uncorrectable;

always @(posedge data_clock) begin
    if (reset) begin
        input_valid <= 1'b0;
        input_first <= 1'b0;
        input_last <= 1'b0;
        input_corrected <= 4'd0;
        input_uncorrectable <= 4'd0;
    end else begin
        input_valid <= out_valid[0];
        input_first <= out_first[0];
        input_last <= out_last[0];
        input_corrected <= out_corrected;
        input_uncorrectable <= out_uncorrectable;
    end
    input_data <= out_data;
end

// Logical order: symbol 4i+s is position i of stream s
reg [319:0] logical_beat;

always @(*) begin
    for (symbol = 0; symbol < 32; symbol = symbol + 1) begin
        logical_beat[10 * symbol +: 10] = input_data[80 * (symbol % 4) + 10 * (symbol / 4) +: 10];
    end
end

// Flit clock gate, a cycle ahead from the decoder output valid
reg  flit_enable;
wire flit_clock;

always @(posedge clock) begin
    flit_enable <= reset | out_valid[0] | input_valid;
end

fec_clock_gate u_flit_gate (
    .clock       (clock),
    .enable      (flit_enable),
    .test_enable (test_enable),
    .gated_clock (flit_clock)
);

// Beat index within the codeword
reg [6:0] beat_index;
wire [6:0] beat_now = input_first ? 7'd0 : beat_index;

always @(posedge flit_clock) begin
    if (reset) begin
        beat_index <= 7'd0;
    end else if (input_valid) begin
        beat_index <= beat_now + 7'd1;
    end
end

// Memory BIST
// The group on the flit port when BIST starts is completed and flagged, even
// when the decoders read all of it before BIST took their buffers. Every later
// group is dropped, up to the first one that starts after BIST has ended with
// no group left in the crossbar or the decoders.
reg bist_seen;
reg group_bist;
reg dropping;

wire group_start = input_valid & input_first;
wire drop_now = group_start ? (bist_mode | bist_seen) : dropping;

always @(posedge clock) begin
    if (reset) begin
        bist_seen <= 1'b0;
        group_bist <= 1'b0;
        dropping <= 1'b0;
    end else begin
        bist_seen <= bist_mode | (bist_seen & (crossbar_busy | (pending_groups != 3'd0) | input_valid));
        group_bist <= bist_mode | (group_bist & ~group_start);
        dropping <= drop_now;
    end
end

// Flit registers
reg [79:0] last_symbols;

wire full_flit = input_valid & ~input_last & (beat_now < 7'd64);
wire keep_last = input_valid & ~input_last & (beat_now == 7'd64);
wire group_out = group_done & ~drop_now;
wire group_flagged = (input_uncorrectable != 4'd0) | group_bist | bist_mode;
wire [3:0] corrected_good = input_corrected & ~input_uncorrectable;

always @(posedge flit_clock) begin
    if (keep_last) begin
        last_symbols <= logical_beat[79:0];
    end
    if (reset) begin
        flit_data <= 320'd0;
    end else if (full_flit) begin
        flit_data <= logical_beat;
    end else if (group_done) begin
        flit_data <= {240'd0, last_symbols};
    end
end

always @(posedge flit_clock) begin
    if (reset) begin
        flit_valid <= 1'b0;
        flit_last <= 1'b0;
        flit_corrected <= 1'b0;
        flit_uncorrectable <= 1'b0;
    end else begin
        flit_valid <= (full_flit | group_done) & ~drop_now;
        flit_last <= group_out;
        flit_corrected <= group_out & (corrected_good != 4'd0);
        flit_uncorrectable <= group_out & group_flagged;
    end
end

// Counter events
always @(posedge clock) begin
    if (reset) begin
        group_delivered <= 1'b0;
        corrected_count <= 3'd0;
        uncorrectable_count <= 3'd0;
    end else begin
        group_delivered <= group_out;
        corrected_count <= group_out ? ({2'd0, corrected_good[0]} + {2'd0, corrected_good[1]} + {2'd0, corrected_good[2]} + {2'd0, corrected_good[3]}) : 3'd0;
        uncorrectable_count <= group_out ? ({2'd0, input_uncorrectable[0]} + {2'd0, input_uncorrectable[1]} + {2'd0, input_uncorrectable[2]} + {2'd0, input_uncorrectable[3]}) : 3'd0;
    end
end

endmodule
