# Port budgets count from the mean clock arrival, which exists only once the tree
# is built, so the constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# SRAM CLOCKS
# The tree builder takes the SRAMs' clock pins as sinks with their own insertion
# delay and clocks them up to 0.6 ns ahead of the registers. Each SRAM clock is
# delayed by buffers at its pin until it lies within 0.25 ns of the registers' mean
# arrival, so that its address and write data keep the budget of a register.
proc clock_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF"} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return $arrival
}

estimate_parasitics -placement
set arrivals {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  if {![string match */A_CLK [get_full_name $pin]]} {
    lappend arrivals [clock_arrival $pin]
  }
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach pin [get_pins -hierarchical */A_CLK] {
  set name [get_full_name $pin]
  set inst [$block findInst [get_full_name [$pin instance]]]
  set terminal [$inst findITerm A_CLK]
  lassign [$terminal getAvgXY] found x y
  set added 0
  while {[clock_arrival $pin] < $mean - 0.25 && $added < 8} {
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pin -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu - 3.0}]] \
      -buffer_name sram_clock_delay -net_name sram_clock_delay
    estimate_parasitics -placement
    incr added
  }
  puts [format "sram clock %s: %d buffers, arrival %.3f ns against the mean %.3f ns" $name $added [clock_arrival $pin] $mean]
}

# TRIPLICATION REGIONS
source $::env(FLOW_DIR)/tmr_regions.tcl

# SETUP AND HOLD REPAIR
estimate_parasitics -placement
repair_timing_helper
source $::env(FLOW_DIR)/tmr_regions.tcl

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
source $::env(FLOW_DIR)/checks.tcl
check_regions
