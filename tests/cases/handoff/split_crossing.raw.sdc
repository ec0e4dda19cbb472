create_clock -name clk_core -period 7.5200 [get_ports {clk_core}]
create_clock -name clk_fabric -period 20.0000 [get_ports {clk_fabric}]
set_max_delay -ignore_clock_latency\
    -from [get_clocks {clk_fabric}]\
    -to [list [get_pins {u_sync.stage1/D}]\
           [get_pins {u_sync.stage2/D}]] 7.5200
set_max_delay -ignore_clock_latency\
    -from [get_clocks {clk_fabric}]\
    -to [get_pins {u_fifo.read_word[3]/D}] 7.5200
