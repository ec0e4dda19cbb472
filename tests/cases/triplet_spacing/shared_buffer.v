module keep_copy(clk, rst_n, d, q, next);
  input clk;
  input rst_n;
  input d;
  output q;
  output next;
  sg13g2_inv_1 _1_ (
    .A(d),
    .Y(next)
  );
  sg13g2_dfrbpq_1 \q$_DFF_PN0_  (
    .CLK(clk),
    .D(next),
    .Q(q),
    .RESET_B(rst_n)
  );
endmodule

module shared_buffer(clk, rst_n, d, q, flag);
  input clk;
  input rst_n;
  input d;
  output [2:0] q;
  output flag;
  wire next_a;
  keep_copy \u_unit.u_keep_tmr_a  (
    .clk(clk),
    .rst_n(rst_n),
    .d(d),
    .q(q[0]),
    .next(next_a)
  );
  keep_copy \u_unit.u_keep_tmr_b  (
    .clk(clk),
    .rst_n(rst_n),
    .d(d),
    .q(q[1])
  );
  keep_copy \u_unit.u_keep_tmr_c  (
    .clk(clk),
    .rst_n(rst_n),
    .d(d),
    .q(q[2])
  );
  sg13g2_inv_1 _5_ (
    .A(next_a),
    .Y(flag)
  );
endmodule
