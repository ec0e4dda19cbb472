module joined(clk, rst_n, d, q, flag);
  input clk;
  input rst_n;
  input d;
  output [2:0] q;
  output flag;
  wire \u_unit.u_keep_tmr_a/next ;
  wire \u_unit.u_keep_tmr_b/next ;
  wire \u_unit.u_keep_tmr_c/next ;
  wire net9;

  sg13g2_nand2_1 \u_unit.u_keep_tmr_a/_1_  (.A(d), .B(q[0]), .Y(\u_unit.u_keep_tmr_a/next ));
  sg13g2_buf_1 \u_unit.u_keep_tmr_a/fanout9  (.A(\u_unit.u_keep_tmr_a/next ), .X(net9));
  sg13g2_dfrbpq_1 \u_unit.u_keep_tmr_a/q$_DFF_PN0_  (.CLK(clk), .D(net9), .Q(q[0]), .RESET_B(rst_n));
  sg13g2_inv_1 _5_  (.A(net9), .Y(flag));
  sg13g2_nand2_1 \u_unit.u_keep_tmr_b/_1_  (.A(d), .B(q[1]), .Y(\u_unit.u_keep_tmr_b/next ));
  sg13g2_dfrbpq_1 \u_unit.u_keep_tmr_b/q$_DFF_PN0_  (.CLK(clk), .D(net9), .Q(q[1]), .RESET_B(rst_n));
  sg13g2_nand2_1 \u_unit.u_keep_tmr_c/_1_  (.A(d), .B(q[2]), .Y(\u_unit.u_keep_tmr_c/next ));
  sg13g2_dfrbpq_1 \u_unit.u_keep_tmr_c/q$_DFF_PN0_  (.CLK(clk), .D(\u_unit.u_keep_tmr_c/next ), .Q(q[2]), .RESET_B(rst_n));
endmodule
