module ranging_modem (clk_core, clk_fabric, rst_fabric_n, frame_in, frame_out, link_in_ready);
 input clk_core;
 input clk_fabric;
 input rst_fabric_n;
 input [1:0] frame_in;
 output [1:0] frame_out;
 output link_in_ready;
endmodule
