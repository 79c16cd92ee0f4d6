`timescale 1ns/1ps
// Reset at its minimum length on the decoder partition netlist, from X
module decoder_reset_x_tb;

localparam RESET_CYCLES = 8;
localparam CHECK_CYCLES = 200;
localparam REPORTS = 10;

reg core_clk = 1'b0;
reg rst_n = 1'b0;

wire out_valid;
wire out_first;
wire out_last;
wire out_corrected;
wire out_uncorrectable;
wire mbist_done;
wire mbist_fail;

always begin
    #0.354 core_clk = 1'b1;
    #0.355 core_clk = 1'b0;
end

// enable is high throughout, so that every clock gate of the partition runs.
fec_decoder dut (
    .core_clk          (core_clk),
    .rst_n             (rst_n),
    .enable            (1'b1),
    .in_data           (80'd0),
    .in_valid          (1'b0),
    .in_first          (1'b0),
    .in_abort          (1'b0),
    .in_epoch          (2'd0),
    .out_data          (),
    .out_valid         (out_valid),
    .out_first         (out_first),
    .out_last          (out_last),
    .out_epoch         (),
    .out_error         (),
    .out_corrected     (out_corrected),
    .out_uncorrectable (out_uncorrectable),
    .mbist_en          (1'b0),
    .mbist_done        (mbist_done),
    .mbist_fail        (mbist_fail),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (4'd0),
    .scan_out          ()
);

wire [6:0] control_outputs = {out_valid, out_first, out_last, out_corrected, out_uncorrectable,
                              mbist_done, mbist_fail};

integer unknowns = 0;
integer checked = 0;
reg     checking = 1'b0;
reg     unknown_at_start;

always @(negedge core_clk) begin
    if (checking) begin
        checked = checked + 1;
        if (^control_outputs === 1'bx) begin
            if (unknowns < REPORTS) begin
                $display("%0.3f ns: outputs unknown: out_valid %b out_first %b out_last %b out_corrected %b out_uncorrectable %b mbist_done %b mbist_fail %b",
                         $realtime, out_valid, out_first, out_last, out_corrected, out_uncorrectable,
                         mbist_done, mbist_fail);
            end
            unknowns = unknowns + 1;
        end
    end
end

initial begin
    @(negedge core_clk);
    unknown_at_start = ^control_outputs === 1'bx;
    repeat (RESET_CYCLES - 1) @(negedge core_clk);
    rst_n = 1'b1;
    checking = 1'b1;
    $display("rst_n released at %0.3f ns after %0d cycles, outputs unknown before reset: %s",
             $realtime, RESET_CYCLES, unknown_at_start ? "yes" : "no");
    repeat (CHECK_CYCLES) @(negedge core_clk);
    #0.001;
    if (unknowns == 0) begin
        $display("reset from X: PASS, %0d cycles checked after release", checked);
    end else begin
        $error("reset from X: FAIL, %0d unknown samples in %0d cycles", unknowns, checked);
    end
    $finish;
end

endmodule
