/* a cell that no Liberty file holds */
module tiny(clk, a, b, c, scan_en, scan_in, y, scan_out);
  input clk;
  input a;
  input b;
  input c;
  input scan_en;
  input scan_in;
  output y;
  output scan_out;
  AND3x9_ASAP7_75t_R _5_ (.A(a), .B(b), .C(c), .Y(y));
endmodule
