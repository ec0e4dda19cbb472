// Three copies of one state bit whose voter synthesis has merged into one cone.
module merged_top (clk, rst_n, q);
  input clk;
  input rst_n;
  output q;
  wire qa, qb, qc, ab, ac, bc, voted;

  sg13g2_and2_1 vote_ab (.A(qa), .B(qb), .X(ab));
  sg13g2_and2_1 vote_ac (.A(qa), .B(qc), .X(ac));
  sg13g2_and2_1 vote_bc (.A(qb), .B(qc), .X(bc));
  sg13g2_or3_1 vote (.A(ab), .B(ac), .C(bc), .X(voted));
  sg13g2_dfrbpq_1 \u_state_tmr_a.state_q  (.CLK(clk), .RESET_B(rst_n), .D(voted), .Q(qa));
  sg13g2_dfrbpq_1 \u_state_tmr_b.state_q  (.CLK(clk), .RESET_B(rst_n), .D(voted), .Q(qb));
  sg13g2_dfrbpq_1 \u_state_tmr_c.state_q  (.CLK(clk), .RESET_B(rst_n), .D(voted), .Q(qc));
  assign q = qa;
endmodule
