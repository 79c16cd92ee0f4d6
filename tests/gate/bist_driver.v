`timescale 1ns/1ps
// Memory BIST run on a netlist: start, wait for done, check the result
module bist_driver #(
    parameter MAX_CYCLES = 4000,
    parameter HOLD_CYCLES = 100
) (
    input  wire clock,
    input  wire reset_done,
    output reg  mbist_en = 1'b0,
    input  wire mbist_done,
    input  wire mbist_fail
);

integer cycles;
integer failures = 0;
reg     expect_fail;
reg     result;

initial begin
    // +expect_fail goes with the macro models' +ram_fault
    expect_fail = $test$plusargs("expect_fail");
    wait (reset_done);
    repeat (16) @(negedge clock);

    // Run until done
    mbist_en = 1'b1;
    cycles = 0;
    while (mbist_done !== 1'b1 && cycles < MAX_CYCLES) begin
        @(negedge clock);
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
        @(negedge clock);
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
