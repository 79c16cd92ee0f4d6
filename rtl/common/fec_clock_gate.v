// Integrated clock gate with test enable
module fec_clock_gate (
    input  wire clock,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clock
);

// LVT because the enable of a root gate has only about one tree depth of slack.
ICGx2_ASAP7_75t_L u_gate (
    .CLK  (clock),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clock)
);

endmodule
