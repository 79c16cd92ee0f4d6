// Behavioural model of the kit's 128x64 register file macro
`timescale 1ns/1ps
module fakeregfile_128x64 (
    input  wire        rclk,
    input  wire        ren_in,
    input  wire [6:0]  raddr_in,
    output reg  [63:0] rdata_out,
    input  wire        wclk,
    input  wire        wen_in,
    input  wire [6:0]  waddr_in,
    input  wire [63:0] wdata_in,
    input  wire [63:0] wmask_in
);

reg [63:0] memory [0:127];

localparam DEPTH = 128;

// Paths are from the project's root, where every simulation runs.
`include "rtl/macros/ram_fault.vh"

// Masked write
always @(posedge wclk) begin
    if (wen_in) begin
        memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
end

// A read and a write of the same word on the same edge return the old word.
// rdata_out holds its value in cycles without a read.
reg fault_on;

always @(posedge rclk) begin
    fault_on = stuck_bit && ($realtime >= fault_from_ns)
               && (fault_step_ns == 0.0 || $realtime < fault_from_ns + fault_step_ns);
    if (ren_in) begin
        rdata_out <= memory[raddr_in] & ~{58'd0, fault_on, 5'd0};
    end
end

endmodule
