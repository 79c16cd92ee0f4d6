// Chien search and Forney error values, P positions per beat from 543 down
//
// The term registers hold Lambda_i x^i and Omega_i x^(i+30) at the first
// position x = alpha^-p of the current beat, so the beat's other positions
// are constant multiples of them, and the error value at a root is
// x^30 Omega^h(x) / Lambda_odd(x). We invert Lambda_odd as x^1022 over four
// stages with the multiply by Omega merged into the chain, so the value
// leaves five cycles after the beat's terms. The root count is compared with
// deg Lambda after the codeword's last beat.
module fec_chien_forney #(
    parameter DECODER_PARALLELISM = 8
) (
    input  wire                              clock,
    input  wire                              reset,
    input  wire                              load,
    input  wire                              step,
    input  wire                              beat_first,
    input  wire                              beat_last,
    input  wire [159:0]                      locator,
    input  wire [149:0]                      evaluator,
    output wire [10*DECODER_PARALLELISM-1:0] error_values,
    output wire [DECODER_PARALLELISM-1:0]    error_flags,
    output reg                               root_mismatch
);

localparam P = DECODER_PARALLELISM;
localparam FIRST_POSITION = 543;
localparam EVALUATOR_SHIFT = 30;

`include "fec_gf_functions.vh"

// Term registers
wire [159:0] lambda_term;
wire [149:0] omega_term;

genvar term;
generate
    for (term = 0; term < 16; term = term + 1) begin : g_lambda_term
        localparam [9:0] START_FACTOR = alpha_power(-FIRST_POSITION * term);
        localparam [9:0] STEP_FACTOR = alpha_power(P * term);
        reg [9:0] value;

        always @(posedge clock) begin
            if (load) begin
                value <= gf_multiply(locator[10*term +: 10], START_FACTOR);
            end else if (step) begin
                value <= gf_multiply(value, STEP_FACTOR);
            end
        end

        assign lambda_term[10*term +: 10] = value;
    end

    for (term = 0; term < 15; term = term + 1) begin : g_omega_term
        localparam [9:0] START_FACTOR = alpha_power(-FIRST_POSITION * (term + EVALUATOR_SHIFT));
        localparam [9:0] STEP_FACTOR = alpha_power(P * (term + EVALUATOR_SHIFT));
        reg [9:0] value;

        always @(posedge clock) begin
            if (load) begin
                value <= gf_multiply(evaluator[10*term +: 10], START_FACTOR);
            end else if (step) begin
                value <= gf_multiply(value, STEP_FACTOR);
            end
        end

        assign omega_term[10*term +: 10] = value;
    end
endgenerate

// Evaluation of the beat's positions
wire [10*P-1:0] evaluated_even;
wire [10*P-1:0] evaluated_odd;
wire [10*P-1:0] evaluated_omega;
reg             evaluated_valid;
reg             evaluated_first;
reg             evaluated_last;

genvar position;
genvar coefficient;
generate
    for (position = 0; position < P; position = position + 1) begin : g_position
        wire [169:0] lambda_even_sum;
        wire [169:0] lambda_odd_sum;
        wire [159:0] omega_sum;

        assign lambda_even_sum[9:0] = 10'd0;
        assign lambda_odd_sum[9:0] = 10'd0;
        assign omega_sum[9:0] = 10'd0;

        for (coefficient = 0; coefficient < 16; coefficient = coefficient + 1) begin : g_lambda
            localparam [9:0] FACTOR = alpha_power(position * coefficient);
            wire [9:0] product;

            assign product = gf_multiply(lambda_term[10*coefficient +: 10], FACTOR);
            if (coefficient % 2 == 0) begin : g_even
                assign lambda_even_sum[10*coefficient+10 +: 10] = lambda_even_sum[10*coefficient +: 10] ^ product;
                assign lambda_odd_sum[10*coefficient+10 +: 10] = lambda_odd_sum[10*coefficient +: 10];
            end else begin : g_odd
                assign lambda_even_sum[10*coefficient+10 +: 10] = lambda_even_sum[10*coefficient +: 10];
                assign lambda_odd_sum[10*coefficient+10 +: 10] = lambda_odd_sum[10*coefficient +: 10] ^ product;
            end
        end

        for (coefficient = 0; coefficient < 15; coefficient = coefficient + 1) begin : g_omega
            localparam [9:0] FACTOR = alpha_power(position * (coefficient + EVALUATOR_SHIFT));

            assign omega_sum[10*coefficient+10 +: 10] = omega_sum[10*coefficient +: 10] ^ gf_multiply(omega_term[10*coefficient +: 10], FACTOR);
        end

        reg [9:0] even;
        reg [9:0] odd;
        reg [9:0] omega;

        always @(posedge clock) begin
            even <= lambda_even_sum[160 +: 10];
            odd <= lambda_odd_sum[160 +: 10];
            omega <= omega_sum[150 +: 10];
        end

        assign evaluated_even[10*position +: 10] = even;
        assign evaluated_odd[10*position +: 10] = odd;
        assign evaluated_omega[10*position +: 10] = omega;
    end
endgenerate

reg             root_valid;
reg             root_first;
reg             root_last;
wire [P-1:0]    root_found;

always @(posedge clock) begin
    if (reset) begin
        evaluated_valid <= 1'b0;
        evaluated_first <= 1'b0;
        evaluated_last <= 1'b0;
        root_valid <= 1'b0;
        root_first <= 1'b0;
        root_last <= 1'b0;
    end else begin
        evaluated_valid <= step;
        evaluated_first <= step & beat_first;
        evaluated_last <= step & beat_last;
        root_valid <= evaluated_valid;
        root_first <= evaluated_first;
        root_last <= evaluated_last;
    end
end

// Degree of Lambda
// Scaling by powers of alpha keeps every term nonzero or zero, so the degree
// can be taken from the terms while they step. We take it with the first
// beat's evaluation, and it then holds until the codeword's last root count.
reg [3:0] term_degree;
reg [3:0] locator_degree;
integer index;

always @(*) begin
    term_degree = 4'd0;
    for (index = 1; index < 16; index = index + 1)
        if (|lambda_term[10*index +: 10])
            term_degree = index[3:0];
end

always @(posedge clock) begin
    if (evaluated_first) begin
        locator_degree <= term_degree;
    end
end

// Root count
reg [5:0] root_count;
reg [3:0] beat_roots;
reg [6:0] root_total;

always @(*) begin
    beat_roots = 4'd0;
    for (index = 0; index < P; index = index + 1)
        beat_roots = beat_roots + {3'd0, root_found[index]};
    root_total = (root_first ? 7'd0 : {1'b0, root_count}) + {3'd0, beat_roots};
end

always @(posedge clock) begin
    if (reset) begin
        root_count <= 6'd0;
        root_mismatch <= 1'b0;
    end else if (root_valid) begin
        root_count <= root_total[6] ? 6'd63 : root_total[5:0];
        if (root_last) begin
            root_mismatch <= (root_total != {3'd0, locator_degree});
        end
    end
end

// Inverse of Lambda_odd and the error value
// v2 = x^6, v4 = x^30, v8 = x^510 and x^-1 = v8^2 x^2, so the value is
// (Omega x^2) v8^2 with Omega x^2 formed in the first stage.
generate
    for (position = 0; position < P; position = position + 1) begin : g_forney
        reg       root1;
        reg       root2;
        reg       root3;
        reg [9:0] power1;
        reg [9:0] power2;
        reg [9:0] power3;
        reg [9:0] omega1;
        reg [9:0] omega2;
        reg [9:0] omega3;
        reg [9:0] error_value;
        reg       error_flag;
        wire [9:0] odd_square;
        wire [9:0] v2;
        wire [9:0] v4;
        wire [9:0] v8;
        wire [9:0] value;

        assign odd_square = gf_square(evaluated_odd[10*position +: 10]);
        assign v2 = gf_multiply(gf_square(odd_square), odd_square);
        assign v4 = gf_multiply(gf_square(gf_square(power1)), power1);
        assign v8 = gf_multiply(gf_square(gf_square(gf_square(gf_square(power2)))), power2);
        assign value = gf_multiply(omega3, gf_square(power3));

        always @(posedge clock) begin
            root1 <= (evaluated_even[10*position +: 10] == evaluated_odd[10*position +: 10]);
            power1 <= v2;
            omega1 <= gf_multiply(evaluated_omega[10*position +: 10], odd_square);
            root2 <= root1;
            power2 <= v4;
            omega2 <= omega1;
            root3 <= root2;
            power3 <= v8;
            omega3 <= omega2;
            error_value <= root3 ? value : 10'd0;
            error_flag <= root3 & (|value);
        end

        assign root_found[position] = root1;
        assign error_values[10*position +: 10] = error_value;
        assign error_flags[position] = error_flag;
    end
endgenerate

endmodule
