`timescale 1ns/1ps
// Both resets at their minimum length on the top netlist, from X
module reset_x_tb;

localparam CORE_RESET_CYCLES = 32;
localparam RING_RESET_CYCLES = 4;
localparam CHECK_CYCLES = 400;
localparam REPORTS = 10;

reg  core_clk = 1'b0;
reg  ring_clk = 1'b0;
reg  core_rst_n = 1'b0;
reg  ring_rst_n = 1'b0;

wire        flit_valid;
wire        flit_last;
wire        flit_corrected;
wire        flit_uncorrectable;
wire [3:0]  degrade_req;
wire        ring_out_valid;
wire        mbist_done;
wire        mbist_fail;

// Clocks at their functional periods, 709 ps and 5 ns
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
    .flit_valid         (flit_valid),
    .flit_last          (flit_last),
    .flit_corrected     (flit_corrected),
    .flit_uncorrectable (flit_uncorrectable),
    .degrade_req        (degrade_req),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .ring_in_data       (8'd0),
    .ring_in_valid      (1'b0),
    .ring_out_data      (),
    .ring_out_valid     (ring_out_valid),
    .scan_en            (1'b0),
    .test_mode          (1'b0),
    .scan_in            (21'd0),
    .scan_out           (),
    .mbist_en           (1'b0),
    .mbist_done         (mbist_done),
    .mbist_fail         (mbist_fail)
);

wire [9:0] core_outputs = {flit_valid, flit_last, flit_corrected, flit_uncorrectable,
                           degrade_req, mbist_done, mbist_fail};

integer core_edges = 0;
integer ring_edges = 0;
integer unknowns = 0;
integer failures = 0;
integer checked_core = 0;
integer checked_ring = 0;
reg     checking_core = 1'b0;
reg     checking_ring = 1'b0;
reg     unknown_at_start;

always @(posedge core_clk) core_edges = core_edges + 1;
always @(posedge ring_clk) ring_edges = ring_edges + 1;

// Resets at their minimum lengths
// The outputs must be low in the last cycle of each reset.
initial begin
    wait (ring_edges >= RING_RESET_CYCLES);
    @(negedge ring_clk);
    if (ring_out_valid !== 1'b0) begin
        $display("%0.3f ns: ring_out_valid %b at the end of ring_rst_n", $realtime, ring_out_valid);
        failures = failures + 1;
    end
    ring_rst_n = 1'b1;
    checking_ring = 1'b1;
end

initial begin
    @(negedge core_clk);
    unknown_at_start = ^{core_outputs, ring_out_valid} === 1'bx;
    wait (core_edges >= CORE_RESET_CYCLES && ring_edges >= RING_RESET_CYCLES);
    @(negedge core_clk);
    if (core_outputs !== 10'd0) begin
        $display("%0.3f ns: core outputs %b at the end of core_rst_n", $realtime, core_outputs);
        failures = failures + 1;
    end
    core_rst_n = 1'b1;
    checking_core = 1'b1;
    $display("core_rst_n released at %0.3f ns after %0d core_clk and %0d ring_clk edges, outputs unknown before reset: %s",
             $realtime, core_edges, ring_edges, unknown_at_start ? "yes" : "no");
end

// Checks on the falling edges, from each release on
always @(negedge core_clk) begin
    if (checking_core) begin
        checked_core = checked_core + 1;
        if (^core_outputs === 1'bx) begin
            if (unknowns < REPORTS) begin
                $display("%0.3f ns: core outputs unknown: flit_valid %b flit_last %b flit_corrected %b flit_uncorrectable %b degrade_req %b mbist_done %b mbist_fail %b",
                         $realtime, flit_valid, flit_last, flit_corrected, flit_uncorrectable,
                         degrade_req, mbist_done, mbist_fail);
            end
            unknowns = unknowns + 1;
        end
    end
end

always @(negedge ring_clk) begin
    if (checking_ring) begin
        checked_ring = checked_ring + 1;
        if (ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1) begin
            if (unknowns < REPORTS) begin
                $display("%0.3f ns: ring_out_valid %b", $realtime, ring_out_valid);
            end
            unknowns = unknowns + 1;
        end
    end
end

initial begin
    wait (checking_core);
    repeat (CHECK_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    #0.001;
    if (unknowns == 0 && failures == 0) begin
        $display("reset from X: PASS, %0d core and %0d ring cycles checked after release",
                 checked_core, checked_ring);
    end else begin
        $error("reset from X: FAIL, %0d unknown samples in %0d core and %0d ring cycles, %0d resets that ended with an output not low",
               unknowns, checked_core, checked_ring, failures);
    end
    $finish;
end

endmodule
