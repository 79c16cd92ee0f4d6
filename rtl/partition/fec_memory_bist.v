// March C- on the symbol buffer macros
//
// The elements are up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0)
// and up(r0), with solid backgrounds on both macros at once. Read data
// arrives in the cycle after the read and is compared there, which in the
// middle elements is the cycle of the write to the same address.
module fec_memory_bist (
    input  wire         clock,
    input  wire         reset,
    input  wire         mbist_enable,
    output wire         read_enable,
    output wire [6:0]   read_address,
    output wire         write_enable,
    output wire [6:0]   write_address,
    output wire [63:0]  write_data,
    input  wire [127:0] read_data,
    output reg          done,
    output reg          fail,
    output wire         busy
);

localparam LAST_ADDRESS = 7'd127;

reg       running;
reg       finishing;
reg [2:0] element;
reg [6:0] address;
reg       write_phase;
reg       compare_valid;
reg       compare_value;

// Element decode
wire read_element;
wire descending;
wire read_value;
wire write_value;
wire access_read;
wire access_write;
wire address_done;
wire element_done;

assign read_element = (element != 3'd0);
assign descending = (element == 3'd3) | (element == 3'd4);
assign read_value = (element == 3'd2) | (element == 3'd4);
assign write_value = (element == 3'd1) | (element == 3'd3);
assign access_read = running & read_element & ~write_phase;
assign access_write = running & (element != 3'd5) & (write_phase | ~read_element);
assign address_done = descending ? (address == 7'd0) : (address == LAST_ADDRESS);
assign element_done = address_done & (write_phase | (element == 3'd0) | (element == 3'd5));

always @(posedge clock) begin
    if (reset || !mbist_enable) begin
        running <= 1'b0;
        element <= 3'd0;
        address <= 7'd0;
        write_phase <= 1'b0;
        finishing <= 1'b0;
        done <= 1'b0;
    end else if (finishing) begin
        finishing <= 1'b0;
        done <= 1'b1;
    end else if (!running && !done) begin
        running <= 1'b1;
    end else if (running) begin
        if (read_element && element != 3'd5 && !write_phase) begin
            write_phase <= 1'b1;
        end else begin
            write_phase <= 1'b0;
            if (element_done) begin
                // done waits one cycle for the compare of the last read
                if (element == 3'd5) begin
                    running <= 1'b0;
                    finishing <= 1'b1;
                end
                element <= element + 3'd1;
                address <= ((element == 3'd2) | (element == 3'd3)) ? LAST_ADDRESS : 7'd0;
            end else if (descending) begin
                address <= address - 7'd1;
            end else begin
                address <= address + 7'd1;
            end
        end
    end
end

// Compare one cycle after each read
always @(posedge clock) begin
    if (reset || !mbist_enable) begin
        compare_valid <= 1'b0;
        compare_value <= 1'b0;
        fail <= 1'b0;
    end else begin
        compare_valid <= access_read;
        compare_value <= read_value;
        if (compare_valid && read_data != {128{compare_value}}) begin
            fail <= 1'b1;
        end
    end
end

assign read_enable = access_read;
assign read_address = address;
assign write_enable = access_write;
assign write_address = address;
assign write_data = {64{write_value}};
assign busy = running | finishing | done;

endmodule
