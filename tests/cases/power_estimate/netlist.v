module tiny_modem (clk,
    run,
    load_a,
    load_b_n,
    load_c,
    data,
    state_in,
    result);
 input clk;
 input run;
 input load_a;
 input load_b_n;
 input load_c;
 input [3:0] data;
 input [2:0] state_in;
 output result;

 wire clk_leaf_0;
 wire clk_leaf_1;
 wire gated_c;
 wire tie_low;
 wire tie_high;
 wire load_b;
 wire _20_;
 wire _21_;
 wire _22_;
 wire _23_;
 wire _24_;
 wire _25_;
 wire _26_;
 wire _27_;
 wire _30_;
 wire _31_;

 sg13g2_tielo tie_0 (.L_LO(tie_low));
 sg13g2_tiehi tie_1 (.L_HI(tie_high));
 sg13g2_buf_4 clkbuf_leaf_0_clk (.A(clk),
    .X(clk_leaf_0));
 sg13g2_slgcp_1 \u_c_gate.u_cell  (.GATE(run),
    .SCE(tie_low),
    .CLK(clk),
    .GCLK(gated_c));
 sg13g2_buf_4 clkbuf_leaf_1_gated (.A(gated_c),
    .X(clk_leaf_1));
 sg13g2_mux2_1 _10_ (.A0(\u_a.word[0] ),
    .A1(data[0]),
    .S(load_a),
    .X(_20_));
 sg13g2_sdfrbpq_1 \u_a.word_reg[0]  (.Q(\u_a.word[0] ),
    .CLK(clk_leaf_0),
    .RESET_B(tie_high),
    .SCD(tie_low),
    .D(_20_),
    .SCE(tie_low));
 sg13g2_mux2_1 _11_ (.A0(\u_a.word[1] ),
    .A1(data[1]),
    .S(load_a),
    .X(_21_));
 sg13g2_sdfrbpq_1 \u_a.word_reg[1]  (.Q(\u_a.word[1] ),
    .CLK(clk_leaf_0),
    .RESET_B(tie_high),
    .SCD(tie_low),
    .D(_21_),
    .SCE(tie_low));
 sg13g2_mux2_1 _12_ (.A0(\u_a.word[2] ),
    .A1(data[2]),
    .S(load_a),
    .X(_22_));
 sg13g2_sdfrbpq_1 \u_a.word_reg[2]  (.Q(\u_a.word[2] ),
    .CLK(clk_leaf_0),
    .RESET_B(tie_high),
    .SCD(tie_low),
    .D(_22_),
    .SCE(tie_low));
 sg13g2_mux2_1 _13_ (.A0(\u_a.word[3] ),
    .A1(data[3]),
    .S(load_a),
    .X(_23_));
 sg13g2_sdfrbpq_1 \u_a.word_reg[3]  (.Q(\u_a.word[3] ),
    .CLK(clk_leaf_0),
    .RESET_B(tie_high),
    .SCD(tie_low),
    .D(_23_),
    .SCE(tie_low));
 sg13g2_inv_1 _14_ (.A(load_b_n),
    .Y(load_b));
 sg13g2_mux2_1 _15_ (.A0(\u_a.count[0] ),
    .A1(data[0]),
    .S(load_b),
    .X(_24_));
 sg13g2_sdfrbpq_1 \u_a.count_reg[0]  (.Q(\u_a.count[0] ),
    .CLK(clk_leaf_0),
    .RESET_B(tie_high),
    .SCD(tie_low),
    .D(_24_),
    .SCE(tie_low));
 sg13g2_mux2_1 _16_ (.A0(\u_a.count[1] ),
    .A1(data[1]),
    .S(load_b),
    .X(_25_));
 sg13g2_sdfrbpq_1 \u_a.count_reg[1]  (.Q(\u_a.count[1] ),
    .CLK(clk_leaf_0),
    .RESET_B(tie_high),
    .SCD(tie_low),
    .D(_25_),
    .SCE(tie_low));
 sg13g2_mux2_1 _17_ (.A0(\u_c.acc[0] ),
    .A1(data[2]),
    .S(load_c),
    .X(_26_));
 sg13g2_sdfrbpq_1 \u_c.acc_reg[0]  (.Q(\u_c.acc[0] ),
    .CLK(clk_leaf_1),
    .RESET_B(tie_high),
    .SCD(tie_low),
    .D(_26_),
    .SCE(tie_low));
 sg13g2_mux2_1 _18_ (.A0(\u_c.acc[1] ),
    .A1(data[3]),
    .S(load_c),
    .X(_27_));
 sg13g2_sdfrbpq_1 \u_c.acc_reg[1]  (.Q(\u_c.acc[1] ),
    .CLK(clk_leaf_1),
    .RESET_B(tie_high),
    .SCD(tie_low),
    .D(_27_),
    .SCE(tie_low));
 sg13g2_sdfrbpq_1 \u_b.u_state_tmr_a/state_q_reg[0]  (.Q(\u_b.u_state_tmr_a/state_q[0] ),
    .CLK(clk_leaf_0),
    .RESET_B(tie_high),
    .SCD(tie_low),
    .D(state_in[0]),
    .SCE(tie_low));
 sg13g2_sdfrbpq_1 \u_b.u_state_tmr_a/state_q_reg[1]  (.Q(\u_b.u_state_tmr_a/state_q[1] ),
    .CLK(clk_leaf_0),
    .RESET_B(tie_high),
    .SCD(tie_low),
    .D(state_in[1]),
    .SCE(tie_low));
 sg13g2_sdfrbpq_1 \u_b.u_state_tmr_a/state_q_reg[2]  (.Q(\u_b.u_state_tmr_a/state_q[2] ),
    .CLK(clk_leaf_0),
    .RESET_B(tie_high),
    .SCD(tie_low),
    .D(state_in[2]),
    .SCE(tie_low));
 sg13g2_sdfrbpq_1 \u_b.pipe_reg  (.Q(\u_b.pipe ),
    .CLK(clk_leaf_0),
    .RESET_B(tie_high),
    .SCD(tie_low),
    .D(data[3]),
    .SCE(tie_low));
 sg13g2_buf_1 output1 (.A(\u_b.pipe ),
    .X(result));
 RM_IHPSG13_1P_256x32_c2_bm_bist \u_s.u_sram  (.A_CLK(clk_leaf_0),
    .A_DOUT({_31_,
    _30_}));
endmodule
