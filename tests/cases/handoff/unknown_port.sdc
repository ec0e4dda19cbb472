create_clock -name clk_core -period 7.5200 [get_ports {clk_core}]
set_input_delay 3.0000 -clock [get_clocks {clk_core}] -max [get_ports {sample_valid}]
set_input_delay 3.0000 -clock [get_clocks {clk_core}] -max [get_ports {sample_data[0]}]
