// Reset synchronizer, asynchronous assertion and synchronous release
module fec_reset_synchronizer (
    input  wire clock,
    input  wire reset_n_in,
    output wire reset_n_out
);

wire first_stage_n;

// Kit flops with asynchronous set and reset, chained QN to D with nothing
// between them. reset_n_in clears the first stage and sets the second, which
// holds reset_n_out low, and after release reset_n_out rises on the second
// rising edge of clock.
DFFASRHQNx1_ASAP7_75t_L u_first (
    .CLK    (clock),
    .D      (1'b1),
    .RESETN (reset_n_in),
    .SETN   (1'b1),
    .QN     (first_stage_n)
);

DFFASRHQNx1_ASAP7_75t_L u_second (
    .CLK    (clock),
    .D      (first_stage_n),
    .RESETN (1'b1),
    .SETN   (reset_n_in),
    .QN     (reset_n_out)
);

endmodule
