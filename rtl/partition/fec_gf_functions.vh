// GF(2^10) arithmetic over p(x) = x^10 + x^3 + 1, included inside a module

function [9:0] gf_multiply;
    input [9:0] a;
    input [9:0] b;
    reg [18:0] product;
    integer i;
    begin
        product = 19'd0;
        for (i = 0; i < 10; i = i + 1)
            product = product ^ ({19{b[i]}} & ({9'd0, a} << i));
        for (i = 18; i >= 10; i = i - 1)
            product = product ^ ({19{product[i]}} & (19'h409 << (i - 10)));
        gf_multiply = product[9:0];
    end
endfunction

function [9:0] gf_square;
    input [9:0] a;
    reg [18:0] product;
    integer i;
    begin
        product = 19'd0;
        for (i = 0; i < 10; i = i + 1)
            product[2*i] = a[i];
        for (i = 18; i >= 10; i = i - 1)
            product = product ^ ({19{product[i]}} & (19'h409 << (i - 10)));
        gf_square = product[9:0];
    end
endfunction

function [9:0] alpha_power;
    input integer exponent;
    integer reduced;
    integer i;
    reg [9:0] value;
    begin
        reduced = ((exponent % 1023) + 1023) % 1023;
        value = 10'd1;
        for (i = 0; i < reduced; i = i + 1)
            value = {value[8:0], 1'b0} ^ (value[9] ? 10'h009 : 10'h000);
        alpha_power = value;
    end
endfunction
