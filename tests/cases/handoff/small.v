module ranging_modem (clk_core,
    rst_core_n,
    sample_valid,
    link_out_valid);
 input clk_core;
 input rst_core_n;
 input sample_valid;
 output link_out_valid;

 wire \u_unit/next ;
 wire \u_unit/state ;

 sg13g2_inv_1 \u_unit/_1_  (.A(sample_valid),
    .Y(\u_unit/next ));
 sg13g2_dfrbpq_1 \u_unit/state_q  (.CLK(clk_core),
    .D(\u_unit/next ),
    .RESET_B(rst_core_n),
    .Q(\u_unit/state ));
 sg13g2_buf_1 output_buffer (.A(\u_unit/state ),
    .X(link_out_valid));
endmodule
