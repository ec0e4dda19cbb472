source $::env(FLOORPLAN_PLAN)
lassign $plan_die die_x0 die_y0 die_x1 die_y1

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_name $port]
  }
  return $names
}

# WEST: SAMPLE STREAM, STROBE, CORE CLOCK AND RESET
set_io_pin_constraint -region left:* -pin_names [port_names {sample_data[*] sample_valid epoch_strobe rst_core_n}]

# The core clock enters at the middle of the west edge, which keeps the tree's
# longest branch, to the east corners, short.
set clock_middle [expr {($die_y0 + $die_y1) / 2.0}]
set_io_pin_constraint -region [format "left:%.2f-%.2f" [expr {$clock_middle - 10.0}] [expr {$clock_middle + 10.0}]] \
  -pin_names [port_names {clk_core}]

# EAST: PACKET LINKS, FABRIC CLOCK AND RESET
set_io_pin_constraint -region right:* -pin_names [port_names {link_* clk_fabric rst_fabric_n}]

# NORTH TO SOUTH: FRAME BUS IN THE EAST CORRIDOR
set corridor [format "%.2f-%.2f" [expr {$die_x1 - $plan_corridor_top}] [expr {$die_x1 - 20.0}]]
set_io_pin_constraint -region top:$corridor -pin_names [port_names {frame_in[*]}]
set_io_pin_constraint -region bottom:$corridor -pin_names [port_names {frame_out[*]}]

# SOUTH: TEST PORTS
set test_span [format "%.2f-%.2f" [expr {$die_x0 + 20.0}] [expr {$die_x1 - $plan_corridor_top - 10.0}]]
set_io_pin_constraint -region bottom:$test_span -pin_names [port_names {scan_* test_mode}]
