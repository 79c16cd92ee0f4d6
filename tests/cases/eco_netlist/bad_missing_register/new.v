/* the second register is gone */
module tiny(clk, a, b, c, scan_en, scan_in, y, scan_out);
  input clk;
  input a;
  input b;
  input c;
  input scan_en;
  input scan_in;
  output y;
  output scan_out;
  wire _1_;
  AND2x2_ASAP7_75t_R _5_ (.A(a), .B(b), .Y(_1_));
  DFFHQNx1_ASAP7_75t_R \u_unit.first$_DFF_P_  (.QN(y), .CLK(clk), .D(_1_));
  TIELOx1_ASAP7_75t_R _7_ (.L(scan_out));
endmodule
