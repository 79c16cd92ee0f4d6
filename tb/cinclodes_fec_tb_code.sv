// RS(544,514) arithmetic and encoder for the top-level testbench
`timescale 1ns/1ps
package cinclodes_fec_tb_code;

localparam int CODEWORD_SYMBOLS = 544;
localparam int DATA_SYMBOLS = 514;
localparam int PARITY_SYMBOLS = 30;
localparam int FULL_LENGTH = 1023;

// The message runs from position 1022 down to position 30. A shortened
// codeword leaves the first 479 message symbols at zero; a word whose error
// locator has roots beyond position 543 puts its outside errors there.
localparam int MESSAGE_SYMBOLS = FULL_LENGTH - PARITY_SYMBOLS;
localparam int SHORTENED = MESSAGE_SYMBOLS - DATA_SYMBOLS;

int gf_exp [0:2045];
int gf_log [0:1023];
int generator [0:PARITY_SYMBOLS];
bit [9:0] feedback_table [0:1023][0:PARITY_SYMBOLS-1];

int message [0:MESSAGE_SYMBOLS-1];
int parity [0:PARITY_SYMBOLS-1];

function automatic int gf_mul(int a, int b);
    if (a == 0 || b == 0) begin
        return 0;
    end
    return gf_exp[gf_log[a] + gf_log[b]];
endfunction

function automatic void code_init();
    int value;

    // log and antilog, x^10 + x^3 + 1
    value = 1;
    for (int power = 0; power < 1023; power++) begin
        gf_exp[power] = value;
        gf_exp[power + 1023] = value;
        gf_log[value] = power;
        value = value << 1;
        if ((value & 1024) != 0) begin
            value = value ^ 'h409;
        end
    end
    gf_log[0] = 0;

    // generator roots alpha^0 to alpha^29
    generator[0] = 1;
    for (int i = 1; i <= PARITY_SYMBOLS; i++) begin
        generator[i] = 0;
    end
    for (int root = 0; root < PARITY_SYMBOLS; root++) begin
        for (int i = root + 1; i > 0; i--) begin
            generator[i] = generator[i - 1] ^ gf_mul(generator[i], gf_exp[root]);
        end
        generator[0] = gf_mul(generator[0], gf_exp[root]);
    end

    for (int feedback = 0; feedback < 1024; feedback++) begin
        for (int degree = 0; degree < PARITY_SYMBOLS; degree++) begin
            feedback_table[feedback][degree] = 10'(gf_mul(feedback, generator[degree]));
        end
    end
endfunction

// Systematic division of message[first:] by g(x); parity[i] is the
// coefficient of x^(29-i), so it follows the data in sending order.
function automatic void encode_message(int first);
    int register [0:PARITY_SYMBOLS-1];
    int feedback;

    for (int degree = 0; degree < PARITY_SYMBOLS; degree++) begin
        register[degree] = 0;
    end
    for (int index = first; index < MESSAGE_SYMBOLS; index++) begin
        feedback = message[index] ^ register[PARITY_SYMBOLS - 1];
        for (int degree = PARITY_SYMBOLS - 1; degree > 0; degree--) begin
            register[degree] = register[degree - 1] ^ int'(feedback_table[feedback][degree]);
        end
        register[0] = int'(feedback_table[feedback][0]);
    end
    for (int i = 0; i < PARITY_SYMBOLS; i++) begin
        parity[i] = register[PARITY_SYMBOLS - 1 - i];
    end
endfunction

endpackage
