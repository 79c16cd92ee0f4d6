// Behavioural model of the kit's 128x64 register file macro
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

// Fault injection for the BIST test
// With +ram_fault, bit 5 of every word reads as 0 (a stuck-at-0 cell column).
reg stuck_bit;

initial begin
    stuck_bit = $test$plusargs("ram_fault");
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
        rdata_out <= memory[raddr_in] & ~{58'd0, stuck_bit, 5'd0};
    end
end

endmodule
