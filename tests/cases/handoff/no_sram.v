module ranging_modem (clk_core);
 input clk_core;

 sg13g2_inv_1 u_inverter (.A(clk_core));
 RM_IHPSG13_1P_256x32_c2_bm_bist u_bank (.A_CLK(clk_core));
endmodule
