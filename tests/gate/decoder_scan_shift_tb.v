`timescale 1ns/1ps
// Scan shift through the four chains of the decoder partition netlist
module decoder_scan_shift_tb;

wire       clock;
wire [3:0] scan_in;
wire [3:0] scan_out;

fec_decoder dut (
    .core_clk          (clock),
    .rst_n             (1'b1),
    .enable            (1'b0),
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
    .mbist_en          (1'b0),
    .mbist_done        (),
    .mbist_fail        (),
    .scan_en           (1'b1),
    .test_mode         (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
);

scan_shift_driver #(
    .CHAINS (4),
    .DEPTH  (1024)
) driver (
    .clock    (clock),
    .scan_in  (scan_in),
    .scan_out (scan_out)
);

endmodule
