`timescale 1ns/1ps
// Memory BIST of all 16 macros on the top netlist
module bist_tb;

localparam CORE_RESET_CYCLES = 32;
localparam RING_RESET_CYCLES = 4;
localparam MAX_CYCLES = 4000;
localparam HOLD_CYCLES = 100;

reg core_clk = 1'b0;
reg ring_clk = 1'b0;
reg core_rst_n = 1'b0;
reg ring_rst_n = 1'b0;
reg mbist_en = 1'b0;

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
integer cycles;
integer failures = 0;
reg     expect_fail;
reg     result;

always @(posedge core_clk) core_edges = core_edges + 1;
always @(posedge ring_clk) ring_edges = ring_edges + 1;

initial begin
    wait (ring_edges >= RING_RESET_CYCLES);
    @(negedge ring_clk) ring_rst_n = 1'b1;
end

initial begin
    // +expect_fail goes with the macro models' +ram_fault
    expect_fail = $test$plusargs("expect_fail");
    wait (core_edges >= CORE_RESET_CYCLES && ring_edges >= RING_RESET_CYCLES);
    @(negedge core_clk) core_rst_n = 1'b1;
    repeat (16) @(negedge core_clk);

    // Run until done
    mbist_en = 1'b1;
    cycles = 0;
    while (mbist_done !== 1'b1 && cycles < MAX_CYCLES) begin
        @(negedge core_clk);
        cycles = cycles + 1;
        if (mbist_done !== 1'b0 && mbist_done !== 1'b1) begin
            $display("%0.3f ns: mbist_done is %b", $realtime, mbist_done);
            failures = failures + 1;
        end
    end
    result = mbist_fail;
    if (mbist_done !== 1'b1) begin
        $display("mbist_done not seen within %0d cycles", MAX_CYCLES);
        failures = failures + 1;
    end else begin
        $display("mbist_done after %0d core_clk cycles, mbist_fail %b", cycles, result);
        if (result !== expect_fail) begin
            $display("mbist_fail is %b, expected %b", result, expect_fail);
            failures = failures + 1;
        end
    end

    // Result held while mbist_en stays high
    repeat (HOLD_CYCLES) begin
        @(negedge core_clk);
        if (mbist_done !== 1'b1 || mbist_fail !== result) begin
            $display("%0.3f ns: result not held, mbist_done %b mbist_fail %b", $realtime, mbist_done, mbist_fail);
            failures = failures + 1;
        end
    end

    if (failures == 0) begin
        $display("memory BIST: PASS, mbist_fail %b as expected", result);
    end else begin
        $error("memory BIST: FAIL, %0d faults", failures);
    end
    $finish;
end

endmodule
