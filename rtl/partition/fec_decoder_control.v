// Framing, stage sequencing, clock-gate enables and codeword status
//
// Framing counts the beats of each codeword from in_first and writes them to
// the symbol buffer. The last beat starts a decode timer, and every later
// step runs at a fixed count from it, so the latency does not depend on the
// data or on the input cadence: solver load at 1, iterations from 2, Chien
// load when the solver is done, and the buffer read four cycles later.
// Codewords with zero syndromes or an abort keep the solver and Chien off.
module fec_decoder_control #(
    parameter DECODER_PARALLELISM = 8
) (
    input  wire       clock,
    input  wire       reset,
    input  wire       in_valid_lookahead,
    input  wire       in_valid,
    input  wire       in_first,
    input  wire       in_abort,
    input  wire [1:0] in_epoch,
    input  wire       syndrome_zero,
    input  wire       length_mismatch,
    input  wire       root_mismatch,
    input  wire       mbist_enable,
    input  wire       bist_busy,
    output wire       beat_valid,
    output wire       beat_first,
    output wire       beat_last,
    output wire       buffer_write_enable,
    output wire       buffer_write_hold,
    output wire [6:0] buffer_write_address,
    output wire       solver_load,
    output wire       solver_step,
    output wire       chien_load,
    output wire       chien_step,
    output wire       chien_first,
    output wire       chien_last,
    output wire       buffer_read_enable,
    output wire [6:0] buffer_read_address,
    output wire       output_valid,
    output wire       output_first,
    output wire       output_last,
    output wire       output_half,
    output wire [1:0] output_epoch,
    output wire       output_correct,
    output wire       output_uncorrectable,
    output reg        syndrome_clock_enable,
    output reg        solver_clock_enable,
    output reg        chien_clock_enable,
    output reg        buffer_clock_enable,
    output reg        bist_clock_enable,
    output reg        busy
);

localparam P = DECODER_PARALLELISM;
localparam BEATS = 544 / P;
localparam SOLVER_CYCLES = (P < 8) ? 60 : 30;
localparam [6:0] CHIEN_LOAD_COUNT = 2 + SOLVER_CYCLES;
localparam [6:0] READ_START_COUNT = 5 + SOLVER_CYCLES;
localparam [7:0] LAST_BEAT = BEATS - 1;
localparam [2:0] CHIEN_DRAIN = 4;

// Framing
reg       frame_active;
reg [7:0] frame_beat;
reg       frame_abort;
reg [1:0] frame_epoch;
reg [6:0] frame_base;
reg [6:0] write_pointer;

wire [7:0] beat_index;

assign beat_index = in_first ? 8'd0 : frame_beat;
assign beat_valid = in_valid & (in_first | frame_active);
assign beat_first = in_first;
assign beat_last = beat_valid & (beat_index == LAST_BEAT);

always @(posedge clock) begin
    if (reset) begin
        frame_active <= 1'b0;
        frame_beat <= 8'd0;
        frame_abort <= 1'b0;
        frame_epoch <= 2'd0;
        frame_base <= 7'd0;
    end else if (beat_valid) begin
        if (in_first) begin
            frame_active <= 1'b1;
            frame_beat <= 8'd1;
            frame_abort <= in_abort;
            frame_epoch <= in_epoch;
            frame_base <= write_pointer;
        end else if (beat_last) begin
            frame_active <= 1'b0;
        end else begin
            frame_beat <= frame_beat + 8'd1;
            frame_abort <= frame_abort | in_abort;
        end
    end
end

// Buffer write
generate
    if (P == 8) begin : g_write_full
        assign buffer_write_enable = beat_valid;
        assign buffer_write_hold = 1'b0;
    end else begin : g_write_pairs
        assign buffer_write_enable = beat_valid & beat_index[0];
        assign buffer_write_hold = beat_valid & ~beat_index[0];
    end
endgenerate

assign buffer_write_address = write_pointer;

always @(posedge clock) begin
    if (reset) begin
        write_pointer <= 7'd0;
    end else if (buffer_write_enable) begin
        write_pointer <= write_pointer + 7'd1;
    end
end

// Decode timer
reg       decode_running;
reg [6:0] decode_count;
reg       decode_abort;
reg       decode_active;
reg [1:0] decode_epoch;
reg [6:0] decode_base;
reg       decode_length_mismatch;

always @(posedge clock) begin
    if (reset) begin
        decode_running <= 1'b0;
        decode_count <= 7'd0;
    end else if (beat_last) begin
        decode_running <= 1'b1;
        decode_count <= 7'd1;
    end else if (decode_running) begin
        decode_count <= decode_count + 7'd1;
        if (decode_count == READ_START_COUNT) begin
            decode_running <= 1'b0;
        end
    end
end

always @(posedge clock) begin
    if (reset) begin
        decode_abort <= 1'b0;
        decode_epoch <= 2'd0;
        decode_base <= 7'd0;
    end else if (beat_last) begin
        decode_abort <= frame_abort | in_abort;
        decode_epoch <= frame_epoch;
        decode_base <= frame_base;
    end
end

wire at_solver_load;
wire at_chien_load;
wire at_read_start;
wire in_iterations;
wire lookahead_active;

assign at_solver_load = decode_running & (decode_count == 7'd1);
assign at_chien_load = decode_running & (decode_count == CHIEN_LOAD_COUNT);
assign at_read_start = decode_running & (decode_count == READ_START_COUNT);
assign in_iterations = decode_running & (decode_count >= 7'd2) & (decode_count < CHIEN_LOAD_COUNT);
assign lookahead_active = ~syndrome_zero & ~decode_abort;

always @(posedge clock) begin
    if (reset) begin
        decode_active <= 1'b0;
        decode_length_mismatch <= 1'b0;
    end else begin
        if (at_solver_load) begin
            decode_active <= lookahead_active;
        end
        if (at_chien_load) begin
            decode_length_mismatch <= length_mismatch;
        end
    end
end

assign solver_load = at_solver_load;
assign solver_step = in_iterations & decode_active;
assign chien_load = at_chien_load & decode_active;

// Chien sequencer
reg       chien_running;
reg [7:0] chien_beat;
reg [2:0] chien_tail;

wire       chien_running_next;
wire [2:0] chien_tail_next;

assign chien_step = chien_running;
assign chien_first = chien_running & (chien_beat == 8'd0);
assign chien_last = chien_running & (chien_beat == LAST_BEAT);
assign chien_running_next = chien_load | (chien_running & ~chien_last);
assign chien_tail_next = chien_last ? CHIEN_DRAIN : ((chien_tail != 3'd0) ? chien_tail - 3'd1 : 3'd0);

always @(posedge clock) begin
    if (reset) begin
        chien_running <= 1'b0;
        chien_beat <= 8'd0;
        chien_tail <= 3'd0;
    end else begin
        chien_running <= chien_running_next;
        chien_tail <= chien_tail_next;
        if (chien_load) begin
            chien_beat <= 8'd0;
        end else if (chien_running) begin
            chien_beat <= chien_beat + 8'd1;
        end
    end
end

// Buffer read sequencer
reg       read_running;
reg [7:0] read_beat;
reg [6:0] read_pointer;

wire read_last;
wire read_running_next;

assign read_last = read_running & (read_beat == LAST_BEAT);
assign read_running_next = at_read_start | (read_running & ~read_last);
assign buffer_read_enable = read_running & ((P == 8) | ~read_beat[0]);
assign buffer_read_address = read_pointer;

always @(posedge clock) begin
    if (reset) begin
        read_running <= 1'b0;
        read_beat <= 8'd0;
        read_pointer <= 7'd0;
    end else begin
        read_running <= read_running_next;
        if (at_read_start) begin
            read_beat <= 8'd0;
            read_pointer <= decode_base;
        end else if (read_running) begin
            read_beat <= read_beat + 8'd1;
            if (buffer_read_enable) begin
                read_pointer <= read_pointer + 7'd1;
            end
        end
    end
end

// Output pipeline, macro data stage and output stage
reg data_valid;
reg data_first;
reg data_last;
reg data_half;
reg stage_valid;
reg stage_first;
reg stage_last;
reg stage_half;
reg port_valid;

always @(posedge clock) begin
    if (reset) begin
        data_valid <= 1'b0;
        data_first <= 1'b0;
        data_last <= 1'b0;
        data_half <= 1'b0;
        stage_valid <= 1'b0;
        stage_first <= 1'b0;
        stage_last <= 1'b0;
        stage_half <= 1'b0;
        port_valid <= 1'b0;
    end else begin
        data_valid <= read_running;
        data_first <= read_running & (read_beat == 8'd0);
        data_last <= read_last;
        data_half <= read_beat[0];
        stage_valid <= data_valid;
        stage_first <= data_first;
        stage_last <= data_last;
        stage_half <= data_half;
        port_valid <= stage_valid;
    end
end

// Codeword status, taken as beat 0 enters the output stage
reg       status_correct;
reg       status_uncorrectable;
reg [1:0] status_epoch;

always @(posedge clock) begin
    if (reset) begin
        status_correct <= 1'b0;
        status_uncorrectable <= 1'b0;
        status_epoch <= 2'd0;
    end else if (data_first) begin
        status_correct <= decode_active & ~decode_length_mismatch;
        status_uncorrectable <= decode_abort | (decode_active & decode_length_mismatch);
        status_epoch <= decode_epoch;
    end
end

// Codewords that memory BIST may have touched
// BIST owns the buffer macros while mbist_enable is high, so a codeword that
// has a beat written, waiting or read in such a cycle leaves uncorrectable.
// Each flag covers one stage and hands over as the codeword moves on.
reg frame_bist;
reg decode_bist;
reg status_bist;

always @(posedge clock) begin
    if (reset) begin
        frame_bist <= 1'b0;
        decode_bist <= 1'b0;
        status_bist <= 1'b0;
    end else begin
        frame_bist <= mbist_enable | (frame_bist & ~(beat_valid & in_first));
        decode_bist <= mbist_enable | (beat_last ? frame_bist : decode_bist);
        status_bist <= mbist_enable | (data_first ? decode_bist : status_bist);
    end
end

assign output_valid = stage_valid;
assign output_first = stage_first;
assign output_last = stage_last;
assign output_half = stage_half;
assign output_epoch = status_epoch;
assign output_correct = status_correct;
assign output_uncorrectable = status_uncorrectable | status_bist | (status_correct & root_mismatch);

// Clock-gate enables, one cycle ahead
always @(posedge clock) begin
    if (reset) begin
        syndrome_clock_enable <= 1'b1;
        solver_clock_enable <= 1'b1;
        chien_clock_enable <= 1'b1;
        buffer_clock_enable <= 1'b1;
        bist_clock_enable <= 1'b1;
    end else begin
        syndrome_clock_enable <= in_valid_lookahead;
        solver_clock_enable <= beat_last | (at_solver_load & lookahead_active) | (in_iterations & (decode_count < CHIEN_LOAD_COUNT - 7'd1) & decode_active);
        chien_clock_enable <= (decode_running & (decode_count == CHIEN_LOAD_COUNT - 7'd1) & decode_active) | chien_running_next | (chien_tail_next != 3'd0);
        buffer_clock_enable <= mbist_enable | in_valid_lookahead | read_running_next | read_running;
        bist_clock_enable <= mbist_enable | bist_busy;
    end
end

// Busy until the last beat has left the output register
always @(posedge clock) begin
    if (reset) begin
        busy <= 1'b0;
    end else begin
        busy <= beat_valid | decode_running | chien_running | (chien_tail != 3'd0) | read_running | data_valid | stage_valid | port_valid | bist_busy;
    end
end

endmodule
