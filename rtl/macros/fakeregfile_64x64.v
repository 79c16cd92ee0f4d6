// Behavioural model of the kit's 64x64 register file macro
`timescale 1ns/1ps
module fakeregfile_64x64 (
    input  wire        rclk,
    input  wire        ren_in,
    input  wire [5:0]  raddr_in,
    output reg  [63:0] rdata_out,
    input  wire        wclk,
    input  wire        wen_in,
    input  wire [5:0]  waddr_in,
    input  wire [63:0] wdata_in,
    input  wire [63:0] wmask_in
);

reg [63:0] memory [0:63];

// Fault injection for the BIST test
// With +ram_fault, bit 5 of every word reads as 0 (a stuck-at-0 cell column).
// +ram_fault=64 or +ram_fault=128 limits the fault to the macros of that
// depth, and +fault_from_ns=T holds it off until T, so one run can see a
// passing BIST and then a failing one.
reg stuck_bit;
real fault_from_ns;
integer fault_depth;

initial begin
    stuck_bit = $test$plusargs("ram_fault");
    if ($value$plusargs("ram_fault=%d", fault_depth)) begin
        stuck_bit = (fault_depth == 64);
    end
    if (!$value$plusargs("fault_from_ns=%f", fault_from_ns)) begin
        fault_from_ns = 0.0;
    end
end

// Masked write
always @(posedge wclk) begin
    if (wen_in) begin
        memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
end

// A read and a write of the same word on the same edge return the old word.
// rdata_out holds its value in cycles without a read.
always @(posedge rclk) begin
    if (ren_in) begin
        rdata_out <= memory[raddr_in] & ~{58'd0, stuck_bit && ($realtime >= fault_from_ns), 5'd0};
    end
end

endmodule
