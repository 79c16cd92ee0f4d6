// Memory BIST of the deskew macros and result collection of the partitions
//
// March C- runs on all eight deskew macros at once: up w0; up r0 w1; up r1 w0;
// down r0 w1; down r1 w0; down r0. A read and a write of the same word share a
// cycle, because the macro returns the old word then, so each element takes 64
// cycles. The deskew units compare the read data themselves, one cycle after
// the read. The partitions run their own test, and the port reports done when
// every macro has been tested.
module memory_bist (
    input  wire       clock,
    input  wire       reset,
    input  wire       test_enable,
    input  wire       mbist_enable,
    output reg        bist_mode,
    output reg        bist_read_enable,
    output reg  [5:0] bist_read_address,
    output reg        bist_write_enable,
    output reg  [5:0] bist_write_address,
    output reg        bist_pattern,
    output reg        bist_compare,
    output reg        bist_expected,
    input  wire [3:0] bist_error,
    output reg  [3:0] partition_mbist_enable,
    input  wire [3:0] partition_done,
    input  wire [3:0] partition_fail,
    output reg        mbist_done,
    output reg        mbist_fail
);

// Mode register
always @(posedge clock) begin
    if (reset) begin
        bist_mode <= 1'b0;
        partition_mbist_enable <= 4'd0;
    end else begin
        bist_mode <= mbist_enable;
        partition_mbist_enable <= {4{bist_mode}};
    end
end

// Controller clock gate
reg  control_enable;
wire control_clock;

always @(posedge clock) begin
    control_enable <= reset | mbist_enable | bist_mode;
end

fec_clock_gate u_control_gate (
    .clock       (clock),
    .enable      (control_enable),
    .test_enable (test_enable),
    .gated_clock (control_clock)
);

// March element table
reg  [2:0] element;
reg  [5:0] address;
reg        running;
reg        finished;
reg  [2:0] drain;

reg element_reads;
reg element_read_value;
reg element_writes;
reg element_write_value;
reg element_down;

always @(*) begin
    element_reads = 1'b1;
    element_read_value = 1'b0;
    element_writes = 1'b1;
    element_write_value = 1'b0;
    element_down = 1'b0;
    case (element)
        3'd0: begin
            element_reads = 1'b0;
        end
        3'd1: begin
            element_write_value = 1'b1;
        end
        3'd2: begin
            element_read_value = 1'b1;
        end
        3'd3: begin
            element_write_value = 1'b1;
            element_down = 1'b1;
        end
        3'd4: begin
            element_read_value = 1'b1;
            element_down = 1'b1;
        end
        default: begin
            element_writes = 1'b0;
            element_down = 1'b1;
        end
    endcase
end

wire element_last_address = element_down ? (address == 6'd0) : (address == 6'd63);

// Sequencer
always @(posedge control_clock) begin
    if (reset | ~bist_mode) begin
        element <= 3'd0;
        address <= 6'd0;
        running <= 1'b0;
        finished <= 1'b0;
        drain <= 3'd0;
        bist_read_enable <= 1'b0;
        bist_write_enable <= 1'b0;
        bist_read_address <= 6'd0;
        bist_write_address <= 6'd0;
        bist_pattern <= 1'b0;
    end else begin
        bist_read_enable <= 1'b0;
        bist_write_enable <= 1'b0;
        if (~running & ~finished) begin
            running <= 1'b1;
        end else if (running) begin
            bist_read_enable <= element_reads;
            bist_read_address <= address;
            bist_write_enable <= element_writes;
            bist_write_address <= address;
            bist_pattern <= element_write_value;
            if (element_last_address) begin
                if (element == 3'd5) begin
                    running <= 1'b0;
                    finished <= 1'b1;
                end else begin
                    element <= element + 3'd1;
                    address <= (element >= 3'd2) ? 6'd63 : 6'd0;
                end
            end else begin
                address <= element_down ? address - 6'd1 : address + 6'd1;
            end
        end else if (drain != 3'd4) begin
            drain <= drain + 3'd1;
        end
    end
end

// Compare one cycle after each read, result from the deskew units a cycle later
reg expected_pending;
reg compare_pending;
reg own_fail;
reg own_done;

always @(posedge control_clock) begin
    if (reset | ~bist_mode) begin
        compare_pending <= 1'b0;
        expected_pending <= 1'b0;
        bist_compare <= 1'b0;
        bist_expected <= 1'b0;
        own_fail <= 1'b0;
        own_done <= 1'b0;
    end else begin
        compare_pending <= running & element_reads;
        expected_pending <= element_read_value;
        bist_compare <= compare_pending;
        bist_expected <= expected_pending;
        if (bist_error != 4'd0) begin
            own_fail <= 1'b1;
        end
        own_done <= finished & (drain == 3'd4);
    end
end

// Results
reg [3:0] partition_done_seen;
reg [3:0] partition_fail_seen;

always @(posedge clock) begin
    if (reset | ~bist_mode) begin
        partition_done_seen <= 4'd0;
        partition_fail_seen <= 4'd0;
        mbist_done <= 1'b0;
        mbist_fail <= 1'b0;
    end else begin
        partition_done_seen <= partition_done;
        partition_fail_seen <= partition_fail;
        mbist_done <= own_done & (&partition_done_seen);
        mbist_fail <= own_done & (&partition_done_seen) & (own_fail | (partition_fail_seen != 4'd0));
    end
end

endmodule
