/* a garbled connection */
module tiny(clk, a, b, c, scan_en, scan_in, y, scan_out);
  input clk;
  AND2x2_ASAP7_75t_R _5_ (.A(a) @ .B(b), .Y(y));
endmodule
