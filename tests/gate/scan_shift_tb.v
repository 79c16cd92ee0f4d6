`timescale 1ns/1ps
// Scan shift through all 21 chains of the top netlist, partitions included
module scan_shift_tb;

wire        clock;
wire [20:0] scan_in;
wire [20:0] scan_out;

// Both clocks run at the shift period, in phase.
cinclodes_fec dut (
    .core_clk           (clock),
    .core_rst_n         (1'b1),
    .lane_data          (320'd0),
    .lane_valid         (4'd0),
    .flit_data          (),
    .flit_valid         (),
    .flit_last          (),
    .flit_corrected     (),
    .flit_uncorrectable (),
    .degrade_req        (),
    .ring_clk           (clock),
    .ring_rst_n         (1'b1),
    .ring_in_data       (8'd0),
    .ring_in_valid      (1'b0),
    .ring_out_data      (),
    .ring_out_valid     (),
    .scan_en            (1'b1),
    .test_mode          (1'b1),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .mbist_en           (1'b0),
    .mbist_done         (),
    .mbist_fail         ()
);

scan_shift_driver #(
    .CHAINS (21),
    .DEPTH  (2048)
) driver (
    .clock    (clock),
    .scan_in  (scan_in),
    .scan_out (scan_out)
);

endmodule
