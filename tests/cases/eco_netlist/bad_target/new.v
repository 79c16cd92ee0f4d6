/* first register takes a third term */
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
  wire _2_;
  wire _3_;
  AND3x1_ASAP7_75t_R _5_ (
    .A(a),
    .B(b),
    .C(c),
    .Y(_1_)
  );
  DFFHQNx1_ASAP7_75t_R \u_unit.first$_DFF_P_  (
    .QN(_2_),
    .CLK(clk),
    .D(_1_)
  );
  INVx1_ASAP7_75t_R _6_ (
    .A(_2_),
    .Y(_3_)
  );
  DFFHQNx1_ASAP7_75t_R \u_unit.second$_DFF_P_  (
    .QN(y),
    .CLK(clk),
    .D(_3_)
  );
  TIELOx1_ASAP7_75t_R _7_ (
    .L(scan_out)
  );
endmodule
