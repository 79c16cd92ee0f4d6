// Key-equation solver, reformulated inversionless Berlekamp-Massey (riBM)
//
// We run the 3t+1 = 46 processing elements of riBM for 30 iterations on the
// syndromes loaded by `load`, one iteration per `step`. The result stays in
// the delta registers until the next load: Lambda in delta 15 to 30 and the
// high-order evaluator Omega^h in delta 0 to 14. At parallelism 4 the array
// folds by two, so 23 elements handle the low half and then the high half of
// delta, and each iteration takes two steps.
module fec_solver #(
    parameter DECODER_PARALLELISM = 8
) (
    input  wire         clock,
    input  wire         load,
    input  wire         step,
    input  wire [299:0] syndromes,
    output wire [159:0] locator,
    output wire [149:0] evaluator,
    output reg          length_mismatch
);

localparam FOLD = (DECODER_PARALLELISM < 8) ? 2 : 1;
localparam ELEMENTS = 46;
localparam PASS_ELEMENTS = ELEMENTS / FOLD;
localparam QUARTER_ELEMENTS = (PASS_ELEMENTS + 3) / 4;

`include "fec_gf_functions.vh"

// Element registers
reg  [459:0] delta;
reg  [459:0] theta;
reg  [6:0]   k;
wire [469:0] delta_extended;
wire [459:0] initial_value;
wire [10*PASS_ELEMENTS-1:0] element_result;
wire [459:0] delta_next;
wire [459:0] theta_next;

assign delta_extended = {10'd0, delta};
assign initial_value = {10'd1, 150'd0, syndromes};

// Broadcast registers
// Four copies of delta_0 and gamma each drive a quarter of the array. They
// hold equal values, so synthesis must keep them apart.
(* keep = "true" *) reg [9:0] delta0_copy0;
(* keep = "true" *) reg [9:0] delta0_copy1;
(* keep = "true" *) reg [9:0] delta0_copy2;
(* keep = "true" *) reg [9:0] delta0_copy3;
(* keep = "true" *) reg [9:0] gamma_copy0;
(* keep = "true" *) reg [9:0] gamma_copy1;
(* keep = "true" *) reg [9:0] gamma_copy2;
(* keep = "true" *) reg [9:0] gamma_copy3;

wire [39:0] delta0_broadcast;
wire [39:0] gamma_broadcast;
wire        fold_phase;
wire [3:0]  update_broadcast;
wire        iteration_end;

assign delta0_broadcast = {delta0_copy3, delta0_copy2, delta0_copy1, delta0_copy0};
assign gamma_broadcast = {gamma_copy3, gamma_copy2, gamma_copy1, gamma_copy0};

// Theta and gamma take the shifted delta when delta_0 != 0 and k >= 0
genvar quarter;
generate
    for (quarter = 0; quarter < 4; quarter = quarter + 1) begin : g_update
        assign update_broadcast[quarter] = (|delta0_broadcast[10*quarter +: 10]) & ~k[6];
    end
endgenerate

assign iteration_end = step & ((FOLD == 1) | fold_phase);

// Processing elements
// Folded by two, element j keeps delta_j and delta_(j+23) in its two slots
// and swaps them on every step, with the new value going to the second
// slot. Its inputs then come from fixed registers in both halves of an
// iteration, and only the last element's neighbour depends on the phase.
genvar element;
generate
    for (element = 0; element < PASS_ELEMENTS; element = element + 1) begin : g_element
        localparam QUARTER = element / QUARTER_ELEMENTS;
        wire [9:0] shifted_delta;
        wire [9:0] old_theta;

        if (FOLD == 2 && element == PASS_ELEMENTS - 1) begin : g_fold_end
            assign shifted_delta = fold_phase ? 10'd0 : delta[10*(element+1) +: 10];
        end else begin : g_neighbour
            assign shifted_delta = delta_extended[10*(element+1) +: 10];
        end
        assign old_theta = theta[10*element +: 10];

        assign element_result[10*element +: 10] = gf_multiply(gamma_broadcast[10*QUARTER +: 10], shifted_delta) ^ gf_multiply(delta0_broadcast[10*QUARTER +: 10], old_theta);

        if (FOLD == 1) begin : g_direct_write
            assign delta_next[10*element +: 10] = element_result[10*element +: 10];
            assign theta_next[10*element +: 10] = update_broadcast[QUARTER] ? shifted_delta : old_theta;
        end else begin : g_folded_write
            assign delta_next[10*element +: 10] = delta[10*(element+PASS_ELEMENTS) +: 10];
            assign delta_next[10*(element+PASS_ELEMENTS) +: 10] = element_result[10*element +: 10];
            assign theta_next[10*element +: 10] = theta[10*(element+PASS_ELEMENTS) +: 10];
            assign theta_next[10*(element+PASS_ELEMENTS) +: 10] = update_broadcast[QUARTER] ? shifted_delta : old_theta;
        end
    end
endgenerate

// Array update
always @(posedge clock) begin
    if (load) begin
        delta <= initial_value;
        theta <= initial_value;
    end else if (step) begin
        delta <= delta_next;
        theta <= theta_next;
    end
end

// Element 0 copies and iteration state
generate
    if (FOLD == 1) begin : g_broadcast_direct
        always @(posedge clock) begin
            if (load) begin
                delta0_copy0 <= syndromes[9:0];
                delta0_copy1 <= syndromes[9:0];
                delta0_copy2 <= syndromes[9:0];
                delta0_copy3 <= syndromes[9:0];
            end else if (step) begin
                delta0_copy0 <= gf_multiply(gamma_copy0, delta[19:10]) ^ gf_multiply(delta0_copy0, theta[9:0]);
                delta0_copy1 <= gf_multiply(gamma_copy1, delta[19:10]) ^ gf_multiply(delta0_copy1, theta[9:0]);
                delta0_copy2 <= gf_multiply(gamma_copy2, delta[19:10]) ^ gf_multiply(delta0_copy2, theta[9:0]);
                delta0_copy3 <= gf_multiply(gamma_copy3, delta[19:10]) ^ gf_multiply(delta0_copy3, theta[9:0]);
            end
        end
    end else begin : g_broadcast_folded
        // Element 0 writes delta_0 into its second slot in the first half of
        // an iteration, and the copies take it at the end of the second half.
        always @(posedge clock) begin
            if (load) begin
                delta0_copy0 <= syndromes[9:0];
                delta0_copy1 <= syndromes[9:0];
                delta0_copy2 <= syndromes[9:0];
                delta0_copy3 <= syndromes[9:0];
            end else if (iteration_end) begin
                delta0_copy0 <= delta[10*PASS_ELEMENTS +: 10];
                delta0_copy1 <= delta[10*PASS_ELEMENTS +: 10];
                delta0_copy2 <= delta[10*PASS_ELEMENTS +: 10];
                delta0_copy3 <= delta[10*PASS_ELEMENTS +: 10];
            end
        end
    end
endgenerate

always @(posedge clock) begin
    if (load) begin
        gamma_copy0 <= 10'd1;
        gamma_copy1 <= 10'd1;
        gamma_copy2 <= 10'd1;
        gamma_copy3 <= 10'd1;
        k <= 7'd0;
    end else if (iteration_end) begin
        if (update_broadcast[0]) begin
            gamma_copy0 <= delta0_copy0;
        end
        if (update_broadcast[1]) begin
            gamma_copy1 <= delta0_copy1;
        end
        if (update_broadcast[2]) begin
            gamma_copy2 <= delta0_copy2;
        end
        if (update_broadcast[3]) begin
            gamma_copy3 <= delta0_copy3;
        end
        k <= update_broadcast[0] ? ~k : k + 7'd1;
    end
end

// Fold phase
generate
    if (FOLD == 2) begin : g_phase
        reg phase;

        assign fold_phase = phase;

        always @(posedge clock) begin
            if (load) begin
                phase <= 1'b0;
            end else if (step) begin
                phase <= ~phase;
            end
        end
    end else begin : g_no_phase
        assign fold_phase = 1'b0;
    end
endgenerate

// Results
assign locator = delta[309:150];
assign evaluator = delta[149:0];

// Register length check, deg Lambda must equal (30 - k) / 2
reg [3:0] degree;
reg [7:0] length_sum;
integer coefficient;

always @(*) begin
    degree = 4'd0;
    for (coefficient = 1; coefficient < 16; coefficient = coefficient + 1)
        if (|locator[10*coefficient +: 10])
            degree = coefficient[3:0];
    length_sum = {3'd0, degree, 1'b0} + {k[6], k};
    length_mismatch = (length_sum != 8'd30);
end

endmodule
