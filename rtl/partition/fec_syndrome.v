// Syndromes S_i = r(alpha^i), i = 0 to 29, by Horner steps of one beat
//
// Each beat multiplies the accumulator by alpha^(iP) and adds the beat's P
// symbols, the first of them with the highest power. The last beat writes
// the sum into the result register, so the accumulator is free for the next
// codeword's first beat in the following cycle.
module fec_syndrome #(
    parameter DECODER_PARALLELISM = 8
) (
    input  wire                              clock,
    input  wire                              beat_valid,
    input  wire                              beat_first,
    input  wire                              beat_last,
    input  wire [10*DECODER_PARALLELISM-1:0] beat_data,
    output reg  [299:0]                      syndromes,
    output wire                              syndrome_zero
);

localparam P = DECODER_PARALLELISM;

`include "fec_gf_functions.vh"

reg  [299:0] accumulator;
wire [299:0] horner;

// One Horner step for every syndrome
genvar syndrome;
genvar symbol;
generate
    for (syndrome = 0; syndrome < 30; syndrome = syndrome + 1) begin : g_syndrome
        localparam [9:0] BEAT_FACTOR = alpha_power(syndrome * P);
        wire [10*P+9:0] partial;

        assign partial[9:0] = beat_first ? 10'd0 : gf_multiply(accumulator[10*syndrome +: 10], BEAT_FACTOR);

        for (symbol = 0; symbol < P; symbol = symbol + 1) begin : g_symbol
            localparam [9:0] SYMBOL_FACTOR = alpha_power(syndrome * (P - 1 - symbol));
            assign partial[10*symbol+10 +: 10] = partial[10*symbol +: 10] ^ gf_multiply(beat_data[10*symbol +: 10], SYMBOL_FACTOR);
        end

        assign horner[10*syndrome +: 10] = partial[10*P +: 10];
    end
endgenerate

always @(posedge clock) begin
    if (beat_valid) begin
        if (beat_last) begin
            syndromes <= horner;
        end else begin
            accumulator <= horner;
        end
    end
end

assign syndrome_zero = ~|syndromes;

endmodule
