module keep_copy(clk, rst_n, scan_en, vote, state);
  input clk;
  input rst_n;
  input scan_en;
  input [1:0] vote;
  output [1:0] state;
  wire _1_;
  wire _2_;
  wire _3_;
  wire _4_;
  sg13g2_xor2_1 _5_ (
    .A(vote[0]),
    .B(state[0]),
    .X(_1_)
  );
  sg13g2_xor2_1 _6_ (
    .A(vote[1]),
    .B(state[1]),
    .X(_2_)
  );
  sg13g2_or2_1 _7_ (
    .A(_1_),
    .B(_2_),
    .X(_3_)
  );
  sg13g2_slgcp_1 \u_copy_gate.u_cell  (
    .GCLK(_4_),
    .CLK(clk),
    .GATE(_3_),
    .SCE(scan_en)
  );
  sg13g2_dfrbpq_1 \state_q[0]$_DFF_PN0_  (
    .Q(state[0]),
    .CLK(_4_),
    .D(vote[0]),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \state_q[1]$_DFF_PN0_  (
    .Q(state[1]),
    .CLK(_4_),
    .D(vote[1]),
    .RESET_B(rst_n)
  );
endmodule

module ranging_modem(clk, rst_n, scan_en, start, load, d, q);
  input clk;
  input rst_n;
  input scan_en;
  input start;
  input load;
  input [1:0] d;
  output [1:0] q;
  wire [1:0] \u_unit.state_a ;
  wire [1:0] \u_unit.state_b ;
  wire [1:0] \u_unit.state_c ;
  wire [1:0] \u_unit.vote ;
  wire [5:0] _00_;
  wire _01_;
  wire _02_;
  wire _03_;
  sg13g2_nand2_1 _10_ (
    .A(\u_unit.state_a [0]),
    .B(\u_unit.state_b [0]),
    .Y(_00_[0])
  );
  sg13g2_nand2_1 _11_ (
    .A(\u_unit.state_a [0]),
    .B(\u_unit.state_c [0]),
    .Y(_00_[1])
  );
  sg13g2_nand2_1 _12_ (
    .A(\u_unit.state_b [0]),
    .B(\u_unit.state_c [0]),
    .Y(_00_[2])
  );
  sg13g2_nand3_1 _13_ (
    .A(_00_[0]),
    .B(_00_[1]),
    .C(_00_[2]),
    .Y(\u_unit.vote [0])
  );
  sg13g2_nand2_1 _14_ (
    .A(\u_unit.state_a [1]),
    .B(\u_unit.state_b [1]),
    .Y(_00_[3])
  );
  sg13g2_nand2_1 _15_ (
    .A(\u_unit.state_a [1]),
    .B(\u_unit.state_c [1]),
    .Y(_00_[4])
  );
  sg13g2_nand2_1 _16_ (
    .A(\u_unit.state_b [1]),
    .B(\u_unit.state_c [1]),
    .Y(_00_[5])
  );
  sg13g2_nand3_1 _17_ (
    .A(_00_[3]),
    .B(_00_[4]),
    .C(_00_[5]),
    .Y(\u_unit.vote [1])
  );
  keep_copy \u_unit.u_keep_tmr_a  (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .vote(\u_unit.vote ),
    .state(\u_unit.state_a )
  );
  keep_copy \u_unit.u_keep_tmr_b  (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .vote({ \u_unit.vote [1], \u_unit.vote [0] }),
    .state(\u_unit.state_b )
  );
  keep_copy \u_unit.u_keep_tmr_c  (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .vote(\u_unit.vote ),
    .state(\u_unit.state_c )
  );
  sg13g2_slgcp_1 \u_unit_gate.u_cell  (
    .GCLK(_01_),
    .CLK(clk),
    .GATE(start),
    .SCE(scan_en)
  );
  sg13g2_slgcp_1 clockgate$_1 (
    .GCLK(_02_),
    .CLK(_01_),
    .GATE(load),
    .SCE(scan_en)
  );
  sg13g2_dfrbpq_1 \u_unit.busy$_DFF_PN0_  (
    .Q(_03_),
    .CLK(_01_),
    .D(start),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_unit.count[0]$_DFFE_PN0P_  (
    .Q(q[0]),
    .CLK(_02_),
    .D(d[0]),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_unit.count[1]$_DFFE_PN0P_  (
    .Q(q[1]),
    .CLK(_02_),
    .D(d[1]),
    .RESET_B(rst_n)
  );
endmodule
