create_clock -name clk -period 10 [get_ports clk]
set_input_delay -clock clk 1.0 [get_ports {d rst_n}]
set_output_delay -clock clk 1.0 [get_ports q]
