module close(clk, rst_n, d, q);
  input clk;
  input rst_n;
  input d;
  output [2:0] q;
  wire \u_unit.u_keep_tmr_a/next ;
  wire \u_unit.u_keep_tmr_b/next ;
  wire \u_unit.u_keep_tmr_c/next ;

  sg13g2_inv_1 \u_unit.u_keep_tmr_a/_1_  (.A(d), .Y(\u_unit.u_keep_tmr_a/next ));
  sg13g2_dfrbpq_1 \u_unit.u_keep_tmr_a/q$_DFF_PN0_  (.CLK(clk), .D(\u_unit.u_keep_tmr_a/next ), .Q(q[0]), .RESET_B(rst_n));
  sg13g2_inv_1 \u_unit.u_keep_tmr_b/_1_  (.A(d), .Y(\u_unit.u_keep_tmr_b/next ));
  sg13g2_dfrbpq_1 \u_unit.u_keep_tmr_b/q$_DFF_PN0_  (.CLK(clk), .D(\u_unit.u_keep_tmr_b/next ), .Q(q[1]), .RESET_B(rst_n));
  sg13g2_inv_1 \u_unit.u_keep_tmr_c/_1_  (.A(d), .Y(\u_unit.u_keep_tmr_c/next ));
  sg13g2_dfrbpq_1 \u_unit.u_keep_tmr_c/q$_DFF_PN0_  (.CLK(clk), .D(\u_unit.u_keep_tmr_c/next ), .Q(q[2]), .RESET_B(rst_n));
endmodule
