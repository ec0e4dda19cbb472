module ranging_modem (clk_core, clk_fabric, epoch_strobe, link_in_first, link_in_ready,
    link_in_valid, link_out_first, link_out_ready, link_out_valid, rst_core_n, rst_fabric_n,
    sample_valid, scan_en, test_mode, frame_in, frame_out, link_in_data, link_out_data,
    sample_data, scan_in, scan_out);
 input clk_core;
 input clk_fabric;
 input epoch_strobe;
 input link_in_first;
 output link_in_ready;
 input link_in_valid;
 output link_out_first;
 input link_out_ready;
 output link_out_valid;
 input rst_core_n;
 input rst_fabric_n;
 input sample_valid;
 input scan_en;
 input test_mode;
 input [136:0] frame_in;
 output [136:0] frame_out;
 input [31:0] link_in_data;
 output [31:0] link_out_data;
 input [15:0] sample_data;
 input [7:0] scan_in;
 output [7:0] scan_out;

 wire core_leaf;
 wire fabric_leaf;
 wire zero;
 wire scan_enable;
 wire unit_clock;
 wire c3_clock;
 wire c4_clock;
 wire c4_leaf;
 wire c5_clock;

 sg13g2_buf_2 core_clock (.A(clk_core), .X(core_leaf));
 sg13g2_buf_2 fabric_clock (.A(clk_fabric), .X(fabric_leaf));
 sg13g2_buf_1 scan_enable_buffer (.A(scan_en), .X(scan_enable));
 sg13g2_tielo tie (.L_LO(zero));

 // CLOCK GATES
 // Every functional enable is low, so only the test enable opens a gate. The
 // test enable of c5_gate is tied low, so chain 5 cannot shift.
 sg13g2_slgcp_1 \u_unit_gate.u_cell  (.CLK(core_leaf), .GATE(zero), .SCE(scan_enable), .GCLK(unit_clock));
 sg13g2_slgcp_1 c3_gate (.CLK(core_leaf), .GATE(zero), .SCE(scan_enable), .GCLK(c3_clock));
 sg13g2_slgcp_1 c4_gate (.CLK(core_leaf), .GATE(zero), .SCE(scan_enable), .GCLK(c4_clock));
 sg13g2_buf_2 c4_clock_buffer (.A(c4_clock), .X(c4_leaf));
 sg13g2_slgcp_1 c5_gate (.CLK(unit_clock), .GATE(zero), .SCE(zero), .GCLK(c5_clock));
 sg13g2_buf_1 ready_buffer (.A(zero), .X(link_in_ready));
 sg13g2_buf_1 valid_buffer (.A(zero), .X(link_out_valid));
 sg13g2_buf_1 first_buffer (.A(zero), .X(link_out_first));

 // CHAIN 0
 sg13g2_sdfrbpq_1 c0_f0 (.CLK(core_leaf), .RESET_B(rst_core_n), .D(zero), .SCE(scan_enable), .SCD(scan_in[0]), .Q(c0_q0));
 sg13g2_sdfrbpq_1 c0_f1 (.CLK(core_leaf), .RESET_B(rst_core_n), .D(zero), .SCE(scan_enable), .SCD(c0_q0), .Q(c0_q1));
 sg13g2_sdfrbpq_1 c0_f2 (.CLK(core_leaf), .RESET_B(rst_core_n), .D(c0_q0), .SCE(scan_enable), .SCD(c0_q1), .Q(c0_q2));
 sg13g2_and2_1 scan_out_gate_0 (.A(c0_q2), .B(scan_enable), .X(c0_out));
 sg13g2_buf_2 scan_out_buffer_0 (.A(c0_out), .X(scan_out[0]));

 // CHAIN 1
 sg13g2_sdfrbpq_1 c1_f0 (.CLK(core_leaf), .RESET_B(rst_core_n), .D(zero), .SCE(scan_enable), .SCD(scan_in[1]), .Q(c1_q0));
 sg13g2_buf_1 c1_link (.A(c1_q0), .X(c1_l0));
 sg13g2_sdfrbpq_1 c1_f1 (.CLK(core_leaf), .RESET_B(rst_core_n), .D(zero), .SCE(scan_enable), .SCD(c1_l0), .Q(c1_q1));
 sg13g2_sdfrbpq_1 c1_f2 (.CLK(core_leaf), .RESET_B(rst_core_n), .D(zero), .SCE(scan_enable), .SCD(c1_q1), .Q(c1_q2));
 sg13g2_and2_1 scan_out_gate_1 (.A(c1_q2), .B(scan_enable), .X(c1_out));
 sg13g2_buf_2 scan_out_buffer_1 (.A(c1_out), .X(scan_out[1]));

 // CHAIN 2
 sg13g2_sdfrbpq_1 c2_f0 (.CLK(core_leaf), .RESET_B(rst_core_n), .D(zero), .SCE(scan_enable), .SCD(scan_in[2]), .Q(c2_q0));
 sg13g2_inv_1 c2_link0 (.A(c2_q0), .Y(c2_n0));
 sg13g2_inv_1 c2_link1 (.A(c2_n0), .Y(c2_l0));
 sg13g2_sdfrbpq_1 c2_f1 (.CLK(core_leaf), .RESET_B(rst_core_n), .D(zero), .SCE(scan_enable), .SCD(c2_l0), .Q(c2_q1));
 sg13g2_sdfrbpq_1 c2_f2 (.CLK(core_leaf), .RESET_B(rst_core_n), .D(zero), .SCE(scan_enable), .SCD(c2_q1), .Q(c2_q2));
 sg13g2_and2_1 scan_out_gate_2 (.A(c2_q2), .B(scan_enable), .X(c2_out));
 sg13g2_buf_2 scan_out_buffer_2 (.A(c2_out), .X(scan_out[2]));

 // CHAIN 3
 sg13g2_sdfrbpq_1 c3_f0 (.CLK(core_leaf), .RESET_B(rst_core_n), .D(zero), .SCE(scan_enable), .SCD(scan_in[3]), .Q(c3_q0));
 sg13g2_sdfrbpq_1 c3_f1 (.CLK(c3_clock), .RESET_B(rst_core_n), .D(zero), .SCE(scan_enable), .SCD(c3_q0), .Q(c3_q1));
 sg13g2_sdfrbpq_1 c3_f2 (.CLK(core_leaf), .RESET_B(rst_core_n), .D(zero), .SCE(scan_enable), .SCD(c3_q1), .Q(c3_q2));
 sg13g2_and2_1 scan_out_gate_3 (.A(c3_q2), .B(scan_enable), .X(c3_out));
 sg13g2_buf_2 scan_out_buffer_3 (.A(c3_out), .X(scan_out[3]));

 // CHAIN 4
 sg13g2_sdfrbpq_1 c4_f0 (.CLK(c4_leaf), .RESET_B(rst_core_n), .D(zero), .SCE(scan_enable), .SCD(scan_in[4]), .Q(c4_q0));
 sg13g2_sdfrbpq_1 c4_f1 (.CLK(c4_leaf), .RESET_B(rst_core_n), .D(zero), .SCE(scan_enable), .SCD(c4_q0), .Q(c4_q1));
 sg13g2_sdfrbpq_1 c4_f2 (.CLK(c4_leaf), .RESET_B(rst_core_n), .D(zero), .SCE(scan_enable), .SCD(c4_q1), .Q(c4_q2));
 sg13g2_and2_1 scan_out_gate_4 (.A(c4_q2), .B(scan_enable), .X(c4_out));
 sg13g2_buf_2 scan_out_buffer_4 (.A(c4_out), .X(scan_out[4]));

 // CHAIN 5
 sg13g2_sdfrbpq_1 c5_f0 (.CLK(unit_clock), .RESET_B(rst_core_n), .D(zero), .SCE(scan_enable), .SCD(scan_in[5]), .Q(c5_q0));
 sg13g2_sdfrbpq_1 c5_f1 (.CLK(c5_clock), .RESET_B(rst_core_n), .D(zero), .SCE(scan_enable), .SCD(c5_q0), .Q(c5_q1));
 sg13g2_sdfrbpq_1 c5_f2 (.CLK(c5_clock), .RESET_B(rst_core_n), .D(zero), .SCE(scan_enable), .SCD(c5_q1), .Q(c5_q2));
 sg13g2_and2_1 scan_out_gate_5 (.A(c5_q2), .B(scan_enable), .X(c5_out));
 sg13g2_buf_2 scan_out_buffer_5 (.A(c5_out), .X(scan_out[5]));

 // CHAIN 6
 sg13g2_sdfrbpq_1 c6_f0 (.CLK(core_leaf), .RESET_B(rst_core_n), .D(zero), .SCE(scan_enable), .SCD(scan_in[6]), .Q(c6_q0));
 sg13g2_sdfrbpq_1 c6_f1 (.CLK(core_leaf), .RESET_B(rst_core_n), .D(zero), .SCE(scan_enable), .SCD(c6_q0), .Q(c6_q1));
 sg13g2_sdfrbpq_1 c6_f2 (.CLK(core_leaf), .RESET_B(rst_core_n), .D(zero), .SCE(scan_enable), .SCD(c6_q1), .Q(c6_q2));
 sg13g2_and2_1 scan_out_gate_6 (.A(c6_q2), .B(scan_enable), .X(c6_out));
 sg13g2_buf_2 scan_out_buffer_6 (.A(c6_out), .X(scan_out[6]));

 // CHAIN 7
 sg13g2_sdfrbpq_1 c7_f0 (.CLK(fabric_leaf), .RESET_B(rst_fabric_n), .D(zero), .SCE(scan_enable), .SCD(scan_in[7]), .Q(c7_q0));
 sg13g2_sdfrbpq_1 c7_f1 (.CLK(fabric_leaf), .RESET_B(rst_fabric_n), .D(zero), .SCE(scan_enable), .SCD(c7_q0), .Q(c7_q1));
 sg13g2_and2_1 scan_out_gate_7 (.A(c7_q1), .B(scan_enable), .X(c7_out));
 sg13g2_buf_2 scan_out_buffer_7 (.A(c7_out), .X(scan_out[7]));
endmodule
