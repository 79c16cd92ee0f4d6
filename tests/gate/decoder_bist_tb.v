`timescale 1ns/1ps
// Memory BIST of the two buffer macros on the decoder partition netlist
module decoder_bist_tb;

localparam RESET_CYCLES = 8;

reg core_clk = 1'b0;
reg rst_n = 1'b0;
wire mbist_en;
wire mbist_done;
wire mbist_fail;

// With +enable_with_bist, enable rises in the same cycle as mbist_en, as at a
// top that raises both together. Otherwise enable is high throughout.
reg  enable_with_bist = 1'b0;
wire enable = enable_with_bist ? mbist_en : 1'b1;

always begin
    #0.354 core_clk = 1'b1;
    #0.355 core_clk = 1'b0;
end

fec_decoder dut (
    .core_clk          (core_clk),
    .rst_n             (rst_n),
    .enable            (enable),
    .in_data           (80'd0),
    .in_valid          (1'b0),
    .in_first          (1'b0),
    .in_abort          (1'b0),
    .in_epoch          (2'd0),
    .out_data          (),
    .out_valid         (),
    .out_first         (),
    .out_last          (),
    .out_epoch         (),
    .out_error         (),
    .out_corrected     (),
    .out_uncorrectable (),
    .mbist_en          (mbist_en),
    .mbist_done        (mbist_done),
    .mbist_fail        (mbist_fail),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (4'd0),
    .scan_out          ()
);

bist_driver driver (
    .clock      (core_clk),
    .reset_done (rst_n),
    .mbist_en   (mbist_en),
    .mbist_done (mbist_done),
    .mbist_fail (mbist_fail)
);

initial begin
    enable_with_bist = $test$plusargs("enable_with_bist");
    repeat (RESET_CYCLES) @(negedge core_clk);
    rst_n = 1'b1;
end

endmodule
