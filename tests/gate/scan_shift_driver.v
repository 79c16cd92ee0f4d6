`timescale 1ns/1ps
// Scan shift through every chain of a netlist at once
module scan_shift_driver #(
    parameter CHAINS = 4,
    parameter DEPTH = 1024
) (
    output reg               clock,
    output reg  [CHAINS-1:0] scan_in,
    input  wire [CHAINS-1:0] scan_out
);

localparam PATTERN = 2 * DEPTH;
localparam REPORTS = 5;

reg [PATTERN-1:0] sent [0:CHAINS-1];
reg [31:0]        lfsr [0:CHAINS-1];
reg [CHAINS-1:0]  flushed;
integer           length [0:CHAINS-1];
integer           mismatches [0:CHAINS-1];
integer           unknowns [0:CHAINS-1];
integer           expected_flops;
integer           total;
integer           chain;
integer           cycle;
integer           position;
integer           failures;
reg               bit_out;
reg               expected;

// One shift clock: inputs change and outputs are read on the falling edge
task shift;
    begin
        #5 clock = 1'b1;
        #5 clock = 1'b0;
    end
endtask

initial begin
    clock = 1'b0;
    scan_in = {CHAINS{1'b0}};
    failures = 0;
    total = 0;
    if (!$value$plusargs("scan_flops=%d", expected_flops)) begin
        expected_flops = -1;
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        lfsr[chain] = 32'h1234_5679 + 32'h0101_0101 * chain;
        length[chain] = 0;
        mismatches[chain] = 0;
        unknowns[chain] = 0;
    end

    // Flush
    // DEPTH must exceed the longest chain, so that no flop is left unknown.
    repeat (DEPTH) shift;
    flushed = scan_out;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (flushed[chain] !== 1'b0 && flushed[chain] !== 1'b1) begin
            $display("chain %0d: scan_out is %b after %0d cycles of zeros", chain, flushed[chain], DEPTH);
            failures = failures + 1;
        end
    end

    // Pattern
    // It opens with a one, and a chain's length is the number of cycles until
    // that one reaches scan_out. Every later bit must match, inverted when the
    // chain has an odd number of flops.
    for (cycle = 0; cycle < PATTERN; cycle = cycle + 1) begin
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (cycle == 0) begin
                scan_in[chain] = 1'b1;
            end else begin
                scan_in[chain] = lfsr[chain][0];
                lfsr[chain] = {1'b0, lfsr[chain][31:1]} ^ (lfsr[chain][0] ? 32'h8020_0003 : 32'd0);
            end
            sent[chain][cycle] = scan_in[chain];
        end
        shift;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            bit_out = scan_out[chain];
            if (bit_out !== 1'b0 && bit_out !== 1'b1) begin
                if (unknowns[chain] < REPORTS) begin
                    $display("chain %0d: scan_out is %b in pattern cycle %0d", chain, bit_out, cycle);
                end
                unknowns[chain] = unknowns[chain] + 1;
            end else if (length[chain] == 0) begin
                if (bit_out !== flushed[chain]) begin
                    length[chain] = cycle + 1;
                end
            end else begin
                position = cycle - length[chain] + 1;
                expected = sent[chain][position] ^ flushed[chain];
                if (bit_out !== expected) begin
                    if (mismatches[chain] < REPORTS) begin
                        $display("chain %0d: bit %0d of the pattern came out as %b, expected %b",
                                 chain, position, bit_out, expected);
                    end
                    mismatches[chain] = mismatches[chain] + 1;
                end
            end
        end
    end

    // Results per chain
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (length[chain] == 0) begin
            $display("chain %0d: the pattern did not come out within %0d cycles", chain, PATTERN);
            failures = failures + 1;
        end else begin
            $display("chain %0d: %0d flops, %s, %0d bits compared, %0d mismatches, %0d unknown",
                     chain, length[chain], flushed[chain] ? "inverting" : "not inverting",
                     PATTERN - length[chain] + 1, mismatches[chain], unknowns[chain]);
            if (flushed[chain] !== length[chain] % 2) begin
                $display("chain %0d: inversion does not match the flop count", chain);
                failures = failures + 1;
            end
        end
        if (mismatches[chain] != 0 || unknowns[chain] != 0) begin
            failures = failures + 1;
        end
        total = total + length[chain];
    end

    // Every flop outside the synchronizers on a chain
    if (expected_flops < 0) begin
        $display("flop count not given (+scan_flops=N)");
        failures = failures + 1;
    end else if (total != expected_flops) begin
        $display("chains hold %0d flops, the netlist has %0d flops outside the synchronizers", total, expected_flops);
        failures = failures + 1;
    end

    if (failures == 0) begin
        $display("scan shift: PASS, %0d chains, %0d flops", CHAINS, total);
    end else begin
        $error("scan shift: FAIL, %0d faults", failures);
    end
    $finish;
end

endmodule
