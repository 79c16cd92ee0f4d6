// Raw symbol buffer, two 128x64 macros side by side as 128 entries of 8 symbols
module fec_symbol_buffer #(
    parameter DECODER_PARALLELISM = 8
) (
    input  wire                              clock,
    input  wire                              reset,
    input  wire                              write_enable,
    input  wire                              write_hold,
    input  wire [6:0]                        write_address,
    input  wire [10*DECODER_PARALLELISM-1:0] write_data,
    input  wire                              read_enable,
    input  wire [6:0]                        read_address,
    output reg  [79:0]                       read_data,
    input  wire                              bist_select,
    input  wire                              bist_read_enable,
    input  wire [6:0]                        bist_read_address,
    input  wire                              bist_write_enable,
    input  wire [6:0]                        bist_write_address,
    input  wire [63:0]                       bist_write_data,
    output wire [127:0]                      bist_read_data
);

localparam P = DECODER_PARALLELISM;

// Entry assembly
// At parallelism 4 an entry holds two beats, and the first waits in a
// register until the second arrives.
wire [79:0] entry;

generate
    if (P == 8) begin : g_full_entry
        assign entry = write_data;
    end else begin : g_half_entry
        reg [10*P-1:0] first_half;

        always @(posedge clock) begin
            if (write_hold) begin
                first_half <= write_data;
            end
        end

        assign entry = {write_data, first_half};
    end
endgenerate

// Enables are held low in reset
wire macro_write_enable;
wire macro_read_enable;

assign macro_write_enable = write_enable & ~reset;
assign macro_read_enable = read_enable & ~reset;

wire [63:0] low_data;
wire [63:0] high_data;

fec_ram_128x64 u_ram_low (
    .clock              (clock),
    .read_enable        (macro_read_enable),
    .read_address       (read_address),
    .read_data          (low_data),
    .write_enable       (macro_write_enable),
    .write_address      (write_address),
    .write_data         (entry[63:0]),
    .bist_select        (bist_select),
    .bist_read_enable   (bist_read_enable),
    .bist_read_address  (bist_read_address),
    .bist_write_enable  (bist_write_enable),
    .bist_write_address (bist_write_address),
    .bist_write_data    (bist_write_data)
);

fec_ram_128x64 u_ram_high (
    .clock              (clock),
    .read_enable        (macro_read_enable),
    .read_address       (read_address),
    .read_data          (high_data),
    .write_enable       (macro_write_enable),
    .write_address      (write_address),
    .write_data         ({48'd0, entry[79:64]}),
    .bist_select        (bist_select),
    .bist_read_enable   (bist_read_enable),
    .bist_read_address  (bist_read_address),
    .bist_write_enable  (bist_write_enable),
    .bist_write_address (bist_write_address),
    .bist_write_data    (bist_write_data)
);

assign bist_read_data = {high_data, low_data};

// Read data register
reg read_pending;

always @(posedge clock) begin
    if (reset) begin
        read_pending <= 1'b0;
    end else begin
        read_pending <= macro_read_enable;
    end
end

always @(posedge clock) begin
    if (read_pending) begin
        read_data <= {high_data[15:0], low_data};
    end
end

endmodule
