module keep_copy(clk, rst_n, scan_en, d, q);
  input clk;
  input rst_n;
  input scan_en;
  input d;
  output q;
  wire next;
  wire load;
  wire gated;
  sg13g2_inv_1 _1_ (
    .A(d),
    .Y(next)
  );
  sg13g2_xor2_1 _2_ (
    .A(next),
    .B(q),
    .X(load)
  );
  sg13g2_slgcp_1 \u_gate.u_cell  (
    .CLK(clk),
    .GATE(load),
    .SCE(scan_en),
    .GCLK(gated)
  );
  sg13g2_dfrbpq_1 \q$_DFF_PN0_  (
    .CLK(gated),
    .D(next),
    .Q(q),
    .RESET_B(rst_n)
  );
endmodule

module gated(clk, rst_n, scan_en, d, q);
  input clk;
  input rst_n;
  input scan_en;
  input d;
  output [2:0] q;
  keep_copy \u_unit.u_keep_tmr_a  (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .d(d),
    .q(q[0])
  );
  keep_copy \u_unit.u_keep_tmr_b  (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .d(d),
    .q(q[1])
  );
  keep_copy \u_unit.u_keep_tmr_c  (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .d(d),
    .q(q[2])
  );
endmodule
