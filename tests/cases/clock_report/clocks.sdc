create_clock -name clk_core -period 7.52 [get_ports clk_core]
create_clock -name clk_fabric -period 20.0 [get_ports clk_fabric]
