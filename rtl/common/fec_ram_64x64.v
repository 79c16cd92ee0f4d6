// 64x64 one-read one-write memory
module fec_ram_64x64 (
    input  wire        clock,
    input  wire        read_enable,
    input  wire [5:0]  read_address,
    output wire [63:0] read_data,
    input  wire        write_enable,
    input  wire [5:0]  write_address,
    input  wire [63:0] write_data,
    input  wire [63:0] write_mask,
    input  wire        bist_select,
    input  wire        bist_read_enable,
    input  wire [5:0]  bist_read_address,
    input  wire        bist_write_enable,
    input  wire [5:0]  bist_write_address,
    input  wire [63:0] bist_write_data
);

wire        macro_read_enable;
wire [5:0]  macro_read_address;
wire        macro_write_enable;
wire [5:0]  macro_write_address;
wire [63:0] macro_write_data;
wire [63:0] macro_write_mask;

// BIST port select
assign macro_read_enable = bist_select ? bist_read_enable : read_enable;
assign macro_read_address = bist_select ? bist_read_address : read_address;
assign macro_write_enable = bist_select ? bist_write_enable : write_enable;
assign macro_write_address = bist_select ? bist_write_address : write_address;
assign macro_write_data = bist_select ? bist_write_data : write_data;
assign macro_write_mask = bist_select ? {64{1'b1}} : write_mask;

fakeregfile_64x64 u_memory (
    .rclk      (clock),
    .ren_in    (macro_read_enable),
    .raddr_in  (macro_read_address),
    .rdata_out (read_data),
    .wclk      (clock),
    .wen_in    (macro_write_enable),
    .waddr_in  (macro_write_address),
    .wdata_in  (macro_write_data),
    .wmask_in  (macro_write_mask)
);

endmodule
