// RS(544,514) decoder partition, one codeword stream
//
// Beats enter the input registers, feed the syndrome unit and wait in the
// symbol buffer. After the last beat the solver finds Lambda and Omega, and
// Chien search with Forney values walks the codeword from position 543 down
// while the buffer is read in step, so each beat leaves corrected from the
// output registers at a fixed latency. The root clock gate follows enable,
// the busy flag and reset, and every stage has its own gate below it.
module fec_decoder #(
    parameter DECODER_PARALLELISM = 8
) (
    input  wire                              core_clk,
    input  wire                              rst_n,
    input  wire                              enable,
    input  wire [10*DECODER_PARALLELISM-1:0] in_data,
    input  wire                              in_valid,
    input  wire                              in_first,
    input  wire                              in_abort,
    input  wire [1:0]                        in_epoch,
    output reg  [10*DECODER_PARALLELISM-1:0] out_data,
    output reg                               out_valid,
    output reg                               out_first,
    output reg                               out_last,
    output reg  [1:0]                        out_epoch,
    output reg  [DECODER_PARALLELISM-1:0]    out_error,
    output reg                               out_corrected,
    output reg                               out_uncorrectable,
    input  wire                              mbist_en,
    output reg                               mbist_done,
    output reg                               mbist_fail,
    input  wire                              scan_en,
    input  wire                              test_mode,
    input  wire [3:0]                        scan_in,
    output wire [3:0]                        scan_out
);

localparam P = DECODER_PARALLELISM;

wire test_enable;

assign test_enable = scan_en | test_mode;
assign scan_out = 4'd0;

// Reset and root gate
// These two registers stay on the free-running clock, so reset and enable
// can open the root gate from any state.
reg reset;
reg root_enable;

wire busy;
wire root_clock;

always @(posedge core_clk) begin
    reset <= ~rst_n;
    root_enable <= enable | ~rst_n | busy;
end

fec_clock_gate u_root_gate (
    .clock       (core_clk),
    .enable      (root_enable),
    .test_enable (test_enable),
    .gated_clock (root_clock)
);

// Input registers
reg [10*P-1:0] in_data_q;
reg            in_valid_q;
reg            in_first_q;
reg            in_abort_q;
reg [1:0]      in_epoch_q;
reg            mbist_en_q;

always @(posedge root_clock) begin
    in_data_q <= in_data;
    in_valid_q <= in_valid & rst_n;
    in_first_q <= in_first;
    in_abort_q <= in_abort;
    in_epoch_q <= in_epoch;
    mbist_en_q <= mbist_en & rst_n;
end

// Control
wire            syndrome_zero;
wire            length_mismatch;
wire            root_mismatch;
wire            bist_busy;
wire            beat_valid;
wire            beat_first;
wire            beat_last;
wire            buffer_write_enable;
wire            buffer_write_hold;
wire [6:0]      buffer_write_address;
wire            solver_load;
wire            solver_step;
wire            chien_load;
wire            chien_step;
wire            chien_first;
wire            chien_last;
wire            buffer_read_enable;
wire [6:0]      buffer_read_address;
wire            output_valid;
wire            output_first;
wire            output_last;
wire            output_half;
wire [1:0]      output_epoch;
wire            output_correct;
wire            output_uncorrectable;
wire            syndrome_clock_enable;
wire            solver_clock_enable;
wire            chien_clock_enable;
wire            buffer_clock_enable;
wire            bist_clock_enable;

fec_decoder_control #(
    .DECODER_PARALLELISM (P)
) u_control (
    .clock                 (root_clock),
    .reset                 (reset),
    .in_valid_lookahead    (in_valid),
    .in_valid              (in_valid_q),
    .in_first              (in_first_q),
    .in_abort              (in_abort_q),
    .in_epoch              (in_epoch_q),
    .syndrome_zero         (syndrome_zero),
    .length_mismatch       (length_mismatch),
    .root_mismatch         (root_mismatch),
    .mbist_enable          (mbist_en_q),
    .bist_busy             (bist_busy),
    .beat_valid            (beat_valid),
    .beat_first            (beat_first),
    .beat_last             (beat_last),
    .buffer_write_enable   (buffer_write_enable),
    .buffer_write_hold     (buffer_write_hold),
    .buffer_write_address  (buffer_write_address),
    .solver_load           (solver_load),
    .solver_step           (solver_step),
    .chien_load            (chien_load),
    .chien_step            (chien_step),
    .chien_first           (chien_first),
    .chien_last            (chien_last),
    .buffer_read_enable    (buffer_read_enable),
    .buffer_read_address   (buffer_read_address),
    .output_valid          (output_valid),
    .output_first          (output_first),
    .output_last           (output_last),
    .output_half           (output_half),
    .output_epoch          (output_epoch),
    .output_correct        (output_correct),
    .output_uncorrectable  (output_uncorrectable),
    .syndrome_clock_enable (syndrome_clock_enable),
    .solver_clock_enable   (solver_clock_enable),
    .chien_clock_enable    (chien_clock_enable),
    .buffer_clock_enable   (buffer_clock_enable),
    .bist_clock_enable     (bist_clock_enable),
    .busy                  (busy)
);

// Stage gates
wire syndrome_clock;
wire solver_clock;
wire chien_clock;
wire buffer_clock;
wire bist_clock;

fec_clock_gate u_syndrome_gate (
    .clock       (root_clock),
    .enable      (syndrome_clock_enable),
    .test_enable (test_enable),
    .gated_clock (syndrome_clock)
);

fec_clock_gate u_solver_gate (
    .clock       (root_clock),
    .enable      (solver_clock_enable),
    .test_enable (test_enable),
    .gated_clock (solver_clock)
);

fec_clock_gate u_chien_gate (
    .clock       (root_clock),
    .enable      (chien_clock_enable),
    .test_enable (test_enable),
    .gated_clock (chien_clock)
);

fec_clock_gate u_buffer_gate (
    .clock       (root_clock),
    .enable      (buffer_clock_enable),
    .test_enable (test_enable),
    .gated_clock (buffer_clock)
);

fec_clock_gate u_bist_gate (
    .clock       (root_clock),
    .enable      (bist_clock_enable),
    .test_enable (test_enable),
    .gated_clock (bist_clock)
);

// Syndromes
wire [299:0] syndromes;

fec_syndrome #(
    .DECODER_PARALLELISM (P)
) u_syndrome (
    .clock         (syndrome_clock),
    .beat_valid    (beat_valid),
    .beat_first    (beat_first),
    .beat_last     (beat_last),
    .beat_data     (in_data_q),
    .syndromes     (syndromes),
    .syndrome_zero (syndrome_zero)
);

// Solver
wire [159:0] locator;
wire [149:0] evaluator;

fec_solver #(
    .DECODER_PARALLELISM (P)
) u_solver (
    .clock           (solver_clock),
    .load            (solver_load),
    .step            (solver_step),
    .syndromes       (syndromes),
    .locator         (locator),
    .evaluator       (evaluator),
    .length_mismatch (length_mismatch)
);

// Chien search and Forney
wire [10*P-1:0] error_values;
wire [P-1:0]    error_flags;

fec_chien_forney #(
    .DECODER_PARALLELISM (P)
) u_chien_forney (
    .clock         (chien_clock),
    .reset         (reset),
    .load          (chien_load),
    .step          (chien_step),
    .beat_first    (chien_first),
    .beat_last     (chien_last),
    .locator       (locator),
    .evaluator     (evaluator),
    .error_values  (error_values),
    .error_flags   (error_flags),
    .root_mismatch (root_mismatch)
);

// Symbol buffer and its BIST
wire [79:0]  buffer_data;
wire         bist_read_enable;
wire [6:0]   bist_read_address;
wire         bist_write_enable;
wire [6:0]   bist_write_address;
wire [63:0]  bist_write_data;
wire [127:0] bist_read_data;
wire         bist_done;
wire         bist_fail;

fec_symbol_buffer #(
    .DECODER_PARALLELISM (P)
) u_symbol_buffer (
    .clock              (buffer_clock),
    .reset              (reset),
    .write_enable       (buffer_write_enable),
    .write_hold         (buffer_write_hold),
    .write_address      (buffer_write_address),
    .write_data         (in_data_q),
    .read_enable        (buffer_read_enable),
    .read_address       (buffer_read_address),
    .read_data          (buffer_data),
    .bist_select        (mbist_en_q),
    .bist_read_enable   (bist_read_enable),
    .bist_read_address  (bist_read_address),
    .bist_write_enable  (bist_write_enable),
    .bist_write_address (bist_write_address),
    .bist_write_data    (bist_write_data),
    .bist_read_data     (bist_read_data)
);

fec_memory_bist u_memory_bist (
    .clock         (bist_clock),
    .reset         (reset),
    .mbist_enable  (mbist_en_q),
    .read_enable   (bist_read_enable),
    .read_address  (bist_read_address),
    .write_enable  (bist_write_enable),
    .write_address (bist_write_address),
    .write_data    (bist_write_data),
    .read_data     (bist_read_data),
    .done          (bist_done),
    .fail          (bist_fail),
    .busy          (bist_busy)
);

// Correction and output registers
wire [10*P-1:0] raw_beat;
wire [10*P-1:0] beat_errors;
wire [P-1:0]    beat_changed;
wire            beat_any_changed;
reg             codeword_changed;

generate
    if (P == 8) begin : g_raw_full
        assign raw_beat = buffer_data;
    end else begin : g_raw_half
        assign raw_beat = output_half ? buffer_data[79:40] : buffer_data[39:0];
    end
endgenerate

assign beat_errors = output_correct ? error_values : {10*P{1'b0}};
assign beat_changed = output_correct ? error_flags : {P{1'b0}};
assign beat_any_changed = (|beat_changed) | (codeword_changed & ~output_first);

always @(posedge root_clock) begin
    if (reset) begin
        codeword_changed <= 1'b0;
    end else if (output_valid) begin
        codeword_changed <= beat_any_changed;
    end
end

always @(posedge root_clock) begin
    if (reset) begin
        out_data <= {10*P{1'b0}};
        out_valid <= 1'b0;
        out_first <= 1'b0;
        out_last <= 1'b0;
        out_epoch <= 2'd0;
        out_error <= {P{1'b0}};
        out_corrected <= 1'b0;
        out_uncorrectable <= 1'b0;
        mbist_done <= 1'b0;
        mbist_fail <= 1'b0;
    end else begin
        out_data <= raw_beat ^ beat_errors;
        out_valid <= output_valid;
        out_first <= output_valid & output_first;
        out_last <= output_valid & output_last;
        out_epoch <= output_epoch;
        out_error <= output_valid ? beat_changed : {P{1'b0}};
        out_corrected <= output_valid & output_last & beat_any_changed & ~output_uncorrectable;
        out_uncorrectable <= output_valid & output_last & output_uncorrectable;
        mbist_done <= mbist_en_q & bist_done;
        mbist_fail <= mbist_en_q & bist_fail;
    end
end

endmodule
