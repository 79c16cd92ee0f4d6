// Unit testbench of the decoder partition
//
// Codewords and the expected output come from the vectors in tests/cases,
// and a scoreboard checks every output beat against them in the order sent.
`timescale 1ns/1ps

module fec_decoder_unit_tb;

parameter DECODER_PARALLELISM = 8;

localparam P = DECODER_PARALLELISM;
localparam BEATS = 544 / P;
localparam MAX_CODEWORDS = 64;
localparam LATENCY_LIMIT = (P == 8) ? 42 : 80;
localparam WATCHDOG_CYCLES = 40000;

// Clock and run options
reg        core_clk;
real       period_ns;
reg [8*16-1:0] test_name;
integer    seed;
integer    reset_cycles;

initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
        period_ns = 0.709;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
        test_name = "full";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
        seed = 1;
    end
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) begin
        reset_cycles = 8;
    end
    core_clk = 1'b0;
end

always #(period_ns / 2.0) core_clk = ~core_clk;

// Vectors
reg [9:0]  input_symbols [0:MAX_CODEWORDS*544-1];
reg [10:0] expected_symbols [0:MAX_CODEWORDS*544-1];
reg [15:0] codeword_status [0:MAX_CODEWORDS];
integer    codewords;

initial begin
    $readmemh("tests/cases/decoder_input.hex", input_symbols);
    $readmemh("tests/cases/decoder_expected.hex", expected_symbols);
    $readmemh("tests/cases/decoder_status.hex", codeword_status);
    codewords = 0;
    while (codewords < MAX_CODEWORDS && codeword_status[codewords] !== 16'hffff) begin
        codewords = codewords + 1;
    end
end

// Device under test
reg             rst_n;
reg             enable;
reg  [10*P-1:0] in_data;
reg             in_valid;
reg             in_first;
reg             in_abort;
reg  [1:0]      in_epoch;
reg             mbist_en;
wire [10*P-1:0] out_data;
wire            out_valid;
wire            out_first;
wire            out_last;
wire [1:0]      out_epoch;
wire [P-1:0]    out_error;
wire            out_corrected;
wire            out_uncorrectable;
wire            mbist_done;
wire            mbist_fail;
wire [3:0]      scan_out;

fec_decoder #(
    .DECODER_PARALLELISM (P)
) dut (
    .core_clk          (core_clk),
    .rst_n             (rst_n),
    .enable            (enable),
    .in_data           (in_data),
    .in_valid          (in_valid),
    .in_first          (in_first),
    .in_abort          (in_abort),
    .in_epoch          (in_epoch),
    .out_data          (out_data),
    .out_valid         (out_valid),
    .out_first         (out_first),
    .out_last          (out_last),
    .out_epoch         (out_epoch),
    .out_error         (out_error),
    .out_corrected     (out_corrected),
    .out_uncorrectable (out_uncorrectable),
    .mbist_en          (mbist_en),
    .mbist_done        (mbist_done),
    .mbist_fail        (mbist_fail),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (4'd0),
    .scan_out          (scan_out)
);

// Cycle count and failures
integer cycle;
integer errors;

initial begin
    cycle = 0;
    errors = 0;
end

always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG_CYCLES) begin
        $display("watchdog expired at cycle %0d", cycle);
        $display("BENCH FAIL");
        $finish;
    end
end

task fail;
    input [8*64-1:0] message;
    begin
        errors = errors + 1;
        if (errors <= 20) begin
            $display("cycle %0d: %0s", cycle, message);
        end
    end
endtask

// Random numbers, xorshift
function [31:0] next_random;
    input [31:0] state;
    reg [31:0] value;
    begin
        value = state;
        value = value ^ (value << 13);
        value = value ^ (value >> 17);
        value = value ^ (value << 5);
        next_random = value;
    end
endfunction

reg [31:0] random_state;

task random_step;
    begin
        random_state = next_random(random_state);
    end
endtask

// Scoreboard queue, filled by the driver with each codeword's last beat
integer sent_codeword [0:255];
integer sent_cycle [0:255];
integer sent_count;
integer checked_count;

// Driver
integer gap_percent;
integer beat;
integer symbol;
reg     in_reset;

task idle_cycle;
    begin
        @(negedge core_clk);
        in_valid = 1'b0;
        in_first = 1'b0;
        in_abort = 1'b0;
        in_data = {10*P{1'b0}};
    end
endtask

task send_codeword;
    input integer index;
    reg [15:0] status;
    integer abort_beat;
    begin
        status = codeword_status[index];
        abort_beat = status[2] ? status[15:8] * (8 / P) : -1;
        beat = 0;
        while (beat < BEATS) begin
            @(negedge core_clk);
            random_step;
            if (beat > 0 && gap_percent < 50 && (random_state % 100) < gap_percent) begin
                in_valid = 1'b0;
                in_first = 1'b0;
                in_abort = 1'b0;
                in_data = random_state[31:0];
            end else if (gap_percent == 50 && (cycle % 2) == 1) begin
                in_valid = 1'b0;
                in_first = 1'b0;
                in_abort = 1'b0;
            end else begin
                in_valid = 1'b1;
                in_first = (beat == 0);
                in_abort = (beat == abort_beat);
                in_epoch = status[4:3];
                for (symbol = 0; symbol < P; symbol = symbol + 1) begin
                    in_data[10*symbol +: 10] = input_symbols[index*544 + beat*P + symbol];
                end
                if (beat == BEATS - 1) begin
                    sent_codeword[sent_count % 256] = index;
                    sent_cycle[sent_count % 256] = cycle;
                    sent_count = sent_count + 1;
                end
                beat = beat + 1;
            end
        end
    end
endtask

task send_range;
    input integer first;
    input integer last;
    integer index;
    begin
        for (index = first; index <= last; index = index + 1) begin
            send_codeword(index);
            if (gap_percent > 0 && gap_percent < 50) begin
                random_step;
                repeat (random_state % 4) idle_cycle;
            end
        end
        idle_cycle;
    end
endtask

task wait_drained;
    integer limit;
    begin
        limit = 0;
        while (checked_count < sent_count && limit < 2000) begin
            @(negedge core_clk);
            limit = limit + 1;
        end
        if (checked_count < sent_count) begin
            fail("codewords missing at the output");
        end
    end
endtask

task apply_reset;
    begin
        @(negedge core_clk);
        rst_n = 1'b0;
        in_reset = 1'b1;
        repeat (reset_cycles - 1) @(negedge core_clk);
        sent_count = 0;
        checked_count = 0;
        @(negedge core_clk);
        rst_n = 1'b1;
        in_reset = 1'b0;
    end
endtask

// Monitor
integer out_codeword;
integer out_symbol;
integer out_beat;
integer latency;
integer expected_latency;
integer reset_age;
reg     out_open;
reg     expected_changed;
reg [9:0] expected_symbol;
reg [15:0] out_status;

initial begin
    out_open = 1'b0;
    out_beat = 0;
    expected_latency = -1;
    reset_age = 0;
end

always @(posedge core_clk) begin
    if (in_reset) begin
        reset_age = reset_age + 1;
        out_open = 1'b0;
        // The partition registers rst_n once, so its outputs clear two edges in
        if (reset_age > 2 && (out_valid || out_first || out_last || out_error != 0 || out_corrected || out_uncorrectable || mbist_done)) begin
            fail("output active during reset");
        end
    end else begin
        reset_age = 0;
        if ((^{out_valid, out_first, out_last, out_epoch, out_error, out_corrected, out_uncorrectable, mbist_done, mbist_fail}) === 1'bx) begin
            fail("unknown control output after reset");
        end
        if (out_valid) begin
            if (out_first) begin
                if (out_open) begin
                    fail("out_first inside a codeword");
                end
                if (checked_count >= sent_count) begin
                    fail("output codeword that was not sent");
                end else begin
                    out_codeword = sent_codeword[checked_count % 256];
                    latency = cycle - sent_cycle[checked_count % 256];
                    if (expected_latency < 0) begin
                        expected_latency = latency;
                        $display("latency from beat %0d in to beat 0 out: %0d cycles", BEATS - 1, latency);
                        if (latency > LATENCY_LIMIT) begin
                            fail("latency above the limit");
                        end
                    end else if (latency != expected_latency) begin
                        $display("codeword %0d latency %0d, expected %0d", out_codeword, latency, expected_latency);
                        fail("latency changed");
                    end
                end
                out_open = 1'b1;
                out_beat = 0;
            end
            if (!out_open) begin
                fail("out_valid outside a codeword");
            end else begin
                out_status = codeword_status[out_codeword];
                if (out_epoch !== out_status[4:3]) begin
                    fail("wrong out_epoch");
                end
                for (out_symbol = 0; out_symbol < P; out_symbol = out_symbol + 1) begin
                    {expected_changed, expected_symbol} = expected_symbols[out_codeword*544 + out_beat*P + out_symbol];
                    if (out_data[10*out_symbol +: 10] !== expected_symbol || out_error[out_symbol] !== expected_changed) begin
                        $display("codeword %0d beat %0d symbol %0d: got %h/%b, expected %h/%b", out_codeword, out_beat, out_symbol, out_data[10*out_symbol +: 10], out_error[out_symbol], expected_symbol, expected_changed);
                        fail("wrong symbol");
                    end
                end
                if (out_last !== (out_beat == BEATS - 1)) begin
                    fail("out_last on the wrong beat");
                end
                if (out_last) begin
                    if (out_corrected !== out_status[0] || out_uncorrectable !== out_status[1]) begin
                        $display("codeword %0d status %b%b, expected %b%b", out_codeword, out_corrected, out_uncorrectable, out_status[0], out_status[1]);
                        fail("wrong codeword status");
                    end
                    out_open = 1'b0;
                    checked_count = checked_count + 1;
                end else if (out_corrected || out_uncorrectable) begin
                    fail("status without out_last");
                end
                out_beat = out_beat + 1;
            end
        end else begin
            if (out_open) begin
                fail("gap inside an output codeword");
                out_open = 1'b0;
            end
            if (out_first || out_last || out_error != 0 || out_corrected || out_uncorrectable) begin
                fail("flag without out_valid");
            end
        end
    end
end

// Runs
integer index;
integer wait_cycles;

initial begin
    rst_n = 1'b0;
    enable = 1'b0;
    in_valid = 1'b0;
    in_first = 1'b0;
    in_abort = 1'b0;
    in_epoch = 2'd0;
    in_data = {10*P{1'b0}};
    mbist_en = 1'b0;
    in_reset = 1'b1;
    sent_count = 0;
    checked_count = 0;
    gap_percent = 0;
    #1;
    random_state = 32'h9e3779b9 ^ seed;
    random_step;

    repeat (reset_cycles) @(negedge core_clk);
    rst_n = 1'b1;
    in_reset = 1'b0;
    enable = 1'b1;
    repeat (2) @(negedge core_clk);

    if (test_name == "full") begin
        send_range(0, codewords - 1);
        wait_drained;
    end else if (test_name == "gaps") begin
        gap_percent = 20;
        send_range(0, codewords - 1);
        wait_drained;
    end else if (test_name == "degraded") begin
        gap_percent = 50;
        send_range(0, codewords - 1);
        wait_drained;
    end else if (test_name == "reset") begin
        // Reset with codewords in every stage, then a beat in the first
        // cycle after the release
        send_range(0, 3);
        random_step;
        gap_percent = 0;
        send_codeword(4);
        beat = 0;
        while (beat < BEATS / 2 + (random_state % (BEATS / 2))) begin
            @(negedge core_clk);
            in_valid = 1'b1;
            in_first = (beat == 0);
            in_data = random_state;
            beat = beat + 1;
        end
        apply_reset;
        in_valid = 1'b1;
        in_first = 1'b1;
        for (symbol = 0; symbol < P; symbol = symbol + 1) begin
            in_data[10*symbol +: 10] = input_symbols[5*544 + symbol];
        end
        in_epoch = codeword_status[5][4:3];
        in_abort = 1'b0;
        sent_count = 0;
        checked_count = 0;
        beat = 1;
        while (beat < BEATS) begin
            @(negedge core_clk);
            in_first = 1'b0;
            for (symbol = 0; symbol < P; symbol = symbol + 1) begin
                in_data[10*symbol +: 10] = input_symbols[5*544 + beat*P + symbol];
            end
            if (beat == BEATS - 1) begin
                sent_codeword[0] = 5;
                sent_cycle[0] = cycle;
                sent_count = 1;
            end
            beat = beat + 1;
        end
        gap_percent = 10;
        send_range(6, 12);
        wait_drained;
    end else if (test_name == "idle") begin
        // enable falls after the last beat, and the busy flag must drain
        // the codewords inside
        send_range(0, 4);
        enable = 1'b0;
        wait_drained;
        repeat (20) @(negedge core_clk);
        enable = 1'b1;
        repeat (2) @(negedge core_clk);
        gap_percent = 30;
        send_range(5, 12);
        wait_drained;
    end else if (test_name == "mbist") begin
        mbist_en = 1'b1;
        wait_cycles = 0;
        while (!mbist_done && wait_cycles < 4000) begin
            @(negedge core_clk);
            wait_cycles = wait_cycles + 1;
        end
        $display("memory BIST done after %0d cycles, fail %b", wait_cycles, mbist_fail);
        if (!mbist_done || mbist_fail) begin
            fail("memory BIST did not pass");
        end
        repeat (5) @(negedge core_clk);
        if (!mbist_done) begin
            fail("mbist_done fell while mbist_en is high");
        end
        mbist_en = 1'b0;
        repeat (3) @(negedge core_clk);
        if (mbist_done || mbist_fail) begin
            fail("BIST result held after mbist_en fell");
        end
        send_range(13, 20);
        wait_drained;
    end else begin
        fail("unknown test");
    end

    repeat (10) @(negedge core_clk);
    if (out_valid || out_open) begin
        fail("output still active at the end");
    end
    $display("%0d codewords checked, %0d errors", checked_count, errors);
    if (errors == 0) begin
        $display("BENCH PASS");
    end else begin
        $display("BENCH FAIL");
    end
    $finish;
end

endmodule
