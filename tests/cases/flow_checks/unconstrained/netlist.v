module case_top (clk, other_clk, rst_n, d, q);
  input clk;
  input other_clk;
  input rst_n;
  input d;
  output q;
  wire stage;

  sg13g2_dfrbpq_1 first (.CLK(clk), .RESET_B(rst_n), .D(d), .Q(stage));
  sg13g2_dfrbpq_1 second (.CLK(other_clk), .RESET_B(rst_n), .D(stage), .Q(q));
endmodule
