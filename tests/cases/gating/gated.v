module gating_case (clk, rst_n, scan_en, d, q);
  input clk;
  input rst_n;
  input scan_en;
  input d;
  output q;
  wire launch;
  wire [3:0] delay;
  wire gated;

  sg13g2_dfrbpq_1 u_launch (.CLK(clk), .D(d), .Q(launch), .RESET_B(rst_n));
  sg13g2_buf_1 u_delay_0 (.A(launch), .X(delay[0]));
  sg13g2_buf_1 u_delay_1 (.A(delay[0]), .X(delay[1]));
  sg13g2_buf_1 u_delay_2 (.A(delay[1]), .X(delay[2]));
  sg13g2_buf_1 u_delay_3 (.A(delay[2]), .X(delay[3]));
  sg13g2_slgcp_1 u_gate (.CLK(clk), .GATE(delay[3]), .SCE(scan_en), .GCLK(gated));
  sg13g2_dfrbpq_1 u_capture (.CLK(gated), .D(launch), .Q(q), .RESET_B(rst_n));
endmodule
