create_clock -name clk_core -period 7.52 [get_ports clk]
set_input_delay 0.0 -clock clk_core [get_ports {d rst_n scan_en}]
set_output_delay 0.0 -clock clk_core [get_ports q]
