// Two-flop synchronizer
module fec_synchronizer #(
    parameter WIDTH = 1
) (
    input  wire             clock,
    input  wire [WIDTH-1:0] data_in,
    output wire [WIDTH-1:0] data_out
);

wire [WIDTH-1:0] first_stage_n;

// The kit flops have only QN. Each stage stores the complement of the one
// before it, so the stages join QN to D with no inverter between them.
genvar bit_index;
generate
    for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1) begin : g_bit
        DFFHQNx1_ASAP7_75t_L u_first (
            .CLK (clock),
            .D   (data_in[bit_index]),
            .QN  (first_stage_n[bit_index])
        );

        DFFHQNx1_ASAP7_75t_L u_second (
            .CLK (clock),
            .D   (first_stage_n[bit_index]),
            .QN  (data_out[bit_index])
        );
    end
endgenerate

endmodule
