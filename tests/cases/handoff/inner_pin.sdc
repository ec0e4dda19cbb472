create_clock -name clk_core -period 7.52 [get_ports {clk_core}]
source common.tcl
set_false_path -hold -to [get_pins {u_unit/state_q/D}]
