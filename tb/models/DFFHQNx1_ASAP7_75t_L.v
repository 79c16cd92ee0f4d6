// Simulation model of the kit's flop with inverted output
module DFFHQNx1_ASAP7_75t_L (
    input  wire CLK,
    input  wire D,
    output wire QN
);

reg state;

always @(posedge CLK) begin
    state <= D;
end

assign QN = ~state;

endmodule
