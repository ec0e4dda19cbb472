module top (clk, in_a, in_b, scan_en, scan_in, out_y);
  input clk;
  input in_a;
  input in_b;
  input scan_en;
  input scan_in;
  output out_y;
  wire q_a;
  wire q_b;
  wire q_c;
  wire n_1;
  wire n_2;
  wire high_a;
  wire high_b;
  wire high_c;

  sg13g2_dfrbpq_1 r_a (.Q(q_a), .CLK(clk), .D(in_a), .RESET_B(high_a));
  sg13g2_dfrbpq_1 r_b (.Q(q_b), .CLK(clk), .D(n_1), .RESET_B(high_b));
  sg13g2_dfrbpq_1 r_c (.Q(q_c), .CLK(clk), .D(n_2), .RESET_B(high_c));
  sg13g2_or2_1 g_1 (.X(n_1), .A(q_a), .B(q_c));
  sg13g2_xor2_1 g_2 (.X(n_2), .A(q_a), .B(in_b));
  sg13g2_inv_1 g_3 (.Y(out_y), .A(q_b));
  sg13g2_tiehi tie_a (.L_HI(high_a));
  sg13g2_tiehi tie_b (.L_HI(high_b));
  sg13g2_tiehi tie_c (.L_HI(high_c));
endmodule
