module ranging_modem (clk,
    rst_n,
    scan_en,
    start,
    load,
    d,
    q);
 input clk;
 input rst_n;
 input scan_en;
 input start;
 input load;
 input [1:0] d;
 output [1:0] q;

 wire _00_;
 wire _01_;
 wire _02_;
 wire _03_;
 wire _04_;
 wire _05_;
 wire _06_;
 wire _07_;
 wire _08_;
 wire \u_unit.vote[0] ;
 wire \u_unit.vote[1] ;
 wire \u_unit.state_a[0] ;
 wire \u_unit.state_a[1] ;
 wire \u_unit.state_b[0] ;
 wire \u_unit.state_b[1] ;
 wire \u_unit.state_c[0] ;
 wire \u_unit.state_c[1] ;
 wire \u_unit.u_keep_tmr_a/_1_ ;
 wire \u_unit.u_keep_tmr_a/_2_ ;
 wire \u_unit.u_keep_tmr_a/bank_clk[0] ;
 wire \u_unit.u_keep_tmr_a/bank_clk[1] ;
 wire \clknet_0__u_unit.u_keep_tmr_a/bank_clk[0] ;
 wire \u_unit.u_keep_tmr_b/_1_ ;
 wire \u_unit.u_keep_tmr_b/_2_ ;
 wire \u_unit.u_keep_tmr_b/bank_clk[0] ;
 wire \u_unit.u_keep_tmr_b/bank_clk[1] ;
 wire \clknet_0__u_unit.u_keep_tmr_b/bank_clk[0] ;
 wire \u_unit.u_keep_tmr_c/_1_ ;
 wire \u_unit.u_keep_tmr_c/_2_ ;
 wire \u_unit.u_keep_tmr_c/bank_clk[0] ;
 wire \u_unit.u_keep_tmr_c/bank_clk[1] ;
 wire \clknet_0__u_unit.u_keep_tmr_c/bank_clk[0] ;
 wire clknet_0_clk;
 wire clknet_1_0__leaf_clk;
 wire clknet_1_1__leaf_clk;
 wire clknet_0__01_;
 wire net1;
 wire net2;

 // CLOCK TREE
 sg13g2_buf_8 clkbuf_0_clk (.A(clk), .X(clknet_0_clk));
 sg13g2_buf_8 clkbuf_1_0__f_clk (.A(clknet_0_clk), .X(clknet_1_0__leaf_clk));
 sg13g2_buf_8 clkbuf_1_1__f_clk (.A(clknet_0_clk), .X(clknet_1_1__leaf_clk));
 sg13g2_buf_8 \clkbuf_0__u_unit.u_keep_tmr_a/bank_clk[0]  (.A(\u_unit.u_keep_tmr_a/bank_clk[0] ), .X(\clknet_0__u_unit.u_keep_tmr_a/bank_clk[0] ));
 sg13g2_buf_8 \clkbuf_0__u_unit.u_keep_tmr_b/bank_clk[0]  (.A(\u_unit.u_keep_tmr_b/bank_clk[0] ), .X(\clknet_0__u_unit.u_keep_tmr_b/bank_clk[0] ));
 sg13g2_buf_8 \clkbuf_0__u_unit.u_keep_tmr_c/bank_clk[0]  (.A(\u_unit.u_keep_tmr_c/bank_clk[0] ), .X(\clknet_0__u_unit.u_keep_tmr_c/bank_clk[0] ));
 sg13g2_buf_8 clkbuf_0__01_ (.A(_01_), .X(clknet_0__01_));
 sg13g2_buf_4 fanout1 (.A(scan_en), .X(net1));

 // VOTERS
 sg13g2_nand2_1 _10_ (.A(\u_unit.state_a[0] ), .B(\u_unit.state_b[0] ), .Y(_03_));
 sg13g2_nand2_1 _11_ (.A(\u_unit.state_a[0] ), .B(\u_unit.state_c[0] ), .Y(_04_));
 sg13g2_nand2_1 _12_ (.A(\u_unit.state_b[0] ), .B(\u_unit.state_c[0] ), .Y(_05_));
 sg13g2_nand3_1 _13_ (.A(_03_), .B(_04_), .C(_05_), .Y(\u_unit.vote[0] ));
 sg13g2_nand2_1 _14_ (.A(\u_unit.state_a[1] ), .B(\u_unit.state_b[1] ), .Y(_06_));
 sg13g2_nand2_1 _15_ (.A(\u_unit.state_a[1] ), .B(\u_unit.state_c[1] ), .Y(_07_));
 sg13g2_nand2_1 _16_ (.A(\u_unit.state_b[1] ), .B(\u_unit.state_c[1] ), .Y(_08_));
 sg13g2_nand3_1 _17_ (.A(_06_), .B(_07_), .C(_08_), .Y(\u_unit.vote[1] ));

 // COPY A, ONE GATE PER BANK
 sg13g2_xor2_1 \u_unit.u_keep_tmr_a/_5_  (.A(\u_unit.vote[0] ), .B(\u_unit.state_a[0] ), .X(\u_unit.u_keep_tmr_a/_1_ ));
 sg13g2_xor2_1 \u_unit.u_keep_tmr_a/_6_  (.A(\u_unit.vote[1] ), .B(\u_unit.state_a[1] ), .X(\u_unit.u_keep_tmr_a/_2_ ));
 sg13g2_buf_1 rebuffer2 (.A(\u_unit.u_keep_tmr_a/_1_ ), .X(net2));
 sg13g2_slgcp_1 \u_unit.u_keep_tmr_a/g_bank[0].u_bank_gate.u_cell  (.GATE(net2), .SCE(net1), .CLK(clknet_1_0__leaf_clk), .GCLK(\u_unit.u_keep_tmr_a/bank_clk[0] ));
 sg13g2_slgcp_1 \u_unit.u_keep_tmr_a/g_bank[1].u_bank_gate.u_cell  (.GATE(\u_unit.u_keep_tmr_a/_2_ ), .SCE(net1), .CLK(clknet_1_0__leaf_clk), .GCLK(\u_unit.u_keep_tmr_a/bank_clk[1] ));
 sg13g2_sdfrbpq_1 \u_unit.u_keep_tmr_a/state_q[0]$_DFF_PN0_  (.Q(\u_unit.state_a[0] ), .CLK(\clknet_0__u_unit.u_keep_tmr_a/bank_clk[0] ), .D(\u_unit.vote[0] ), .RESET_B(rst_n), .SCD(d[0]), .SCE(net1));
 sg13g2_sdfrbpq_1 \u_unit.u_keep_tmr_a/state_q[1]$_DFF_PN0_  (.Q(\u_unit.state_a[1] ), .CLK(\u_unit.u_keep_tmr_a/bank_clk[1] ), .D(\u_unit.vote[1] ), .RESET_B(rst_n), .SCD(\u_unit.state_a[0] ), .SCE(net1));

 // COPY B, ONE GATE PER BANK
 sg13g2_xor2_1 \u_unit.u_keep_tmr_b/_5_  (.A(\u_unit.vote[0] ), .B(\u_unit.state_b[0] ), .X(\u_unit.u_keep_tmr_b/_1_ ));
 sg13g2_xor2_1 \u_unit.u_keep_tmr_b/_6_  (.A(\u_unit.vote[1] ), .B(\u_unit.state_b[1] ), .X(\u_unit.u_keep_tmr_b/_2_ ));
 sg13g2_slgcp_1 \u_unit.u_keep_tmr_b/g_bank[0].u_bank_gate.u_cell  (.GATE(\u_unit.u_keep_tmr_b/_1_ ), .SCE(net1), .CLK(clknet_1_0__leaf_clk), .GCLK(\u_unit.u_keep_tmr_b/bank_clk[0] ));
 sg13g2_slgcp_1 \u_unit.u_keep_tmr_b/g_bank[1].u_bank_gate.u_cell  (.GATE(\u_unit.u_keep_tmr_b/_2_ ), .SCE(net1), .CLK(clknet_1_0__leaf_clk), .GCLK(\u_unit.u_keep_tmr_b/bank_clk[1] ));
 sg13g2_sdfrbpq_1 \u_unit.u_keep_tmr_b/state_q[0]$_DFF_PN0_  (.Q(\u_unit.state_b[0] ), .CLK(\clknet_0__u_unit.u_keep_tmr_b/bank_clk[0] ), .D(\u_unit.vote[0] ), .RESET_B(rst_n), .SCD(\u_unit.state_a[1] ), .SCE(net1));
 sg13g2_sdfrbpq_1 \u_unit.u_keep_tmr_b/state_q[1]$_DFF_PN0_  (.Q(\u_unit.state_b[1] ), .CLK(\u_unit.u_keep_tmr_b/bank_clk[1] ), .D(\u_unit.vote[1] ), .RESET_B(rst_n), .SCD(\u_unit.state_b[0] ), .SCE(net1));

 // COPY C, ONE GATE PER BANK
 sg13g2_xor2_1 \u_unit.u_keep_tmr_c/_5_  (.A(\u_unit.vote[0] ), .B(\u_unit.state_c[0] ), .X(\u_unit.u_keep_tmr_c/_1_ ));
 sg13g2_xor2_1 \u_unit.u_keep_tmr_c/_6_  (.A(\u_unit.vote[1] ), .B(\u_unit.state_c[1] ), .X(\u_unit.u_keep_tmr_c/_2_ ));
 sg13g2_slgcp_1 \u_unit.u_keep_tmr_c/g_bank[0].u_bank_gate.u_cell  (.GATE(\u_unit.u_keep_tmr_c/_1_ ), .SCE(net1), .CLK(clknet_1_1__leaf_clk), .GCLK(\u_unit.u_keep_tmr_c/bank_clk[0] ));
 sg13g2_slgcp_1 \u_unit.u_keep_tmr_c/g_bank[1].u_bank_gate.u_cell  (.GATE(\u_unit.u_keep_tmr_c/_2_ ), .SCE(net1), .CLK(clknet_1_1__leaf_clk), .GCLK(\u_unit.u_keep_tmr_c/bank_clk[1] ));
 sg13g2_sdfrbpq_1 \u_unit.u_keep_tmr_c/state_q[0]$_DFF_PN0_  (.Q(\u_unit.state_c[0] ), .CLK(\clknet_0__u_unit.u_keep_tmr_c/bank_clk[0] ), .D(\u_unit.vote[0] ), .RESET_B(rst_n), .SCD(\u_unit.state_b[1] ), .SCE(net1));
 sg13g2_sdfrbpq_1 \u_unit.u_keep_tmr_c/state_q[1]$_DFF_PN0_  (.Q(\u_unit.state_c[1] ), .CLK(\u_unit.u_keep_tmr_c/bank_clk[1] ), .D(\u_unit.vote[1] ), .RESET_B(rst_n), .SCD(\u_unit.state_c[0] ), .SCE(net1));

 // UNIT
 sg13g2_slgcp_1 \u_unit_gate.u_cell  (.GATE(start), .SCE(net1), .CLK(clknet_1_1__leaf_clk), .GCLK(_01_));
 sg13g2_slgcp_1 clockgate$_1 (.GATE(load), .SCE(net1), .CLK(clknet_0__01_), .GCLK(_02_));
 sg13g2_sdfrbpq_1 \u_unit.busy$_DFF_PN0_  (.Q(_00_), .CLK(clknet_0__01_), .D(start), .RESET_B(rst_n), .SCD(\u_unit.state_c[1] ), .SCE(net1));
 sg13g2_sdfrbpq_1 \u_unit.count[0]$_DFFE_PN0P_  (.Q(q[0]), .CLK(_02_), .D(d[0]), .RESET_B(rst_n), .SCD(_00_), .SCE(net1));
 sg13g2_sdfrbpq_1 \u_unit.count[1]$_DFFE_PN0P_  (.Q(q[1]), .CLK(_02_), .D(d[1]), .RESET_B(rst_n), .SCD(q[0]), .SCE(net1));
endmodule
