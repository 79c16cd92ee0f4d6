module tiny (clk,
    a,
    b,
    c,
    scan_en,
    scan_in,
    y,
    scan_out);
 input clk;
 input a;
 input b;
 input c;
 input scan_en;
 input scan_in;
 output y;
 output scan_out;

 wire clknet_0_clk;
 wire _01_;
 wire _02_;
 wire _03_;
 wire _04_;
 wire net1;

 BUFx4_ASAP7_75t_R clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 AND2x2_ASAP7_75t_R _10_ (.A(a),
    .B(b),
    .Y(_01_));
 SDFHx1_ASAP7_75t_R \u_unit.first$_DFF_P_  (.CLK(clknet_0_clk),
    .QN(_02_),
    .D(_01_),
    .SE(scan_en),
    .SI(scan_in));
 INVx1_ASAP7_75t_R _11_ (.A(_02_),
    .Y(_03_));
 SDFHx1_ASAP7_75t_R \u_unit.second$_DFF_P_  (.CLK(clknet_0_clk),
    .QN(_04_),
    .D(_03_),
    .SE(scan_en),
    .SI(_02_));
 BUFx2_ASAP7_75t_R output1 (.A(_04_),
    .Y(y));
 BUFx2_ASAP7_75t_R output2 (.A(_04_),
    .Y(net1));
 BUFx2_ASAP7_75t_R output3 (.A(net1),
    .Y(scan_out));
 TAPCELL_ASAP7_75t_R TAP_TAPCELL_ROW_0_1 ();
endmodule
