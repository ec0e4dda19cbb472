# Release 3.1's functional constraints with clk_core at 5.5 ns, which the
# synchronizer paths through the FIFO controls' clears cannot meet
source constraints/func_fast.sdc
create_clock -name clk_core -period 5.5 [get_ports clk_core]
set_propagated_clock [get_clocks clk_core]
