`timescale 1ns/1ps
// Memory BIST of all 16 macros on the top netlist
module bist_tb;

localparam CORE_RESET_CYCLES = 32;
localparam RING_RESET_CYCLES = 4;

reg core_clk = 1'b0;
reg ring_clk = 1'b0;
reg core_rst_n = 1'b0;
reg ring_rst_n = 1'b0;
wire mbist_en;
wire mbist_done;
wire mbist_fail;

always begin
    #0.354 core_clk = 1'b1;
    #0.355 core_clk = 1'b0;
end

always #2.5 ring_clk = ~ring_clk;

cinclodes_fec dut (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .lane_data          (320'd0),
    .lane_valid         (4'd0),
    .flit_data          (),
    .flit_valid         (),
    .flit_last          (),
    .flit_corrected     (),
    .flit_uncorrectable (),
    .degrade_req        (),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .ring_in_data       (8'd0),
    .ring_in_valid      (1'b0),
    .ring_out_data      (),
    .ring_out_valid     (),
    .scan_en            (1'b0),
    .test_mode          (1'b0),
    .scan_in            (21'd0),
    .scan_out           (),
    .mbist_en           (mbist_en),
    .mbist_done         (mbist_done),
    .mbist_fail         (mbist_fail)
);

integer core_edges = 0;
integer ring_edges = 0;

always @(posedge core_clk) core_edges = core_edges + 1;
always @(posedge ring_clk) ring_edges = ring_edges + 1;

initial begin
    wait (ring_edges >= RING_RESET_CYCLES);
    @(negedge ring_clk) ring_rst_n = 1'b1;
end

initial begin
    wait (core_edges >= CORE_RESET_CYCLES && ring_edges >= RING_RESET_CYCLES);
    @(negedge core_clk) core_rst_n = 1'b1;
end

bist_driver driver (
    .clock      (core_clk),
    .reset_done (core_rst_n),
    .mbist_en   (mbist_en),
    .mbist_done (mbist_done),
    .mbist_fail (mbist_fail)
);

endmodule
