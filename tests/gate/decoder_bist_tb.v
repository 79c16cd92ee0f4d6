`timescale 1ns/1ps
// Memory BIST of the two buffer macros on the decoder partition netlist
module decoder_bist_tb;

localparam RESET_CYCLES = 8;
localparam MAX_CYCLES = 4000;
localparam HOLD_CYCLES = 100;

reg core_clk = 1'b0;
reg rst_n = 1'b0;
reg mbist_en = 1'b0;

wire mbist_done;
wire mbist_fail;

always begin
    #0.354 core_clk = 1'b1;
    #0.355 core_clk = 1'b0;
end

fec_decoder dut (
    .core_clk          (core_clk),
    .rst_n             (rst_n),
    .enable            (1'b1),
    .in_data           (80'd0),
    .in_valid          (1'b0),
    .in_first          (1'b0),
    .in_abort          (1'b0),
    .in_epoch          (2'd0),
    .out_data          (),
    .out_valid         (),
    .out_first         (),
    .out_last          (),
    .out_epoch         (),
    .out_error         (),
    .out_corrected     (),
    .out_uncorrectable (),
    .mbist_en          (mbist_en),
    .mbist_done        (mbist_done),
    .mbist_fail        (mbist_fail),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (4'd0),
    .scan_out          ()
);

integer cycles;
integer failures = 0;
reg     expect_fail;
reg     result;

initial begin
    // +expect_fail goes with the macro model's +ram_fault
    expect_fail = $test$plusargs("expect_fail");
    repeat (RESET_CYCLES) @(negedge core_clk);
    rst_n = 1'b1;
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
