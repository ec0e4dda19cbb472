# The abstract views as the chip reads them: one instance, every port wired out
source [file dirname [info script]]/views_port_slacks.tcl

read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(LEF)
read_liberty $::env(LIB)
read_verilog $::env(WRAPPER)
link_design $::env(TOP)

set instance [[ord::get_db_block] findInst $::env(INSTANCE)]
if {$instance eq "NULL" || ![[$instance getMaster] isBlock]} {
  error "$::env(INSTANCE) is not an instance of a LEF block"
}

# Every port of the top reaches a pin of the instance, in the LEF and in the Liberty
# cell: a connection to a pin that either lacks is only a warning at the link.
set lef_pins {}
foreach iterm [$instance getITerms] {
  if {[$iterm getNet] ne "NULL"} {
    dict set lef_pins [[$iterm getMTerm] getName] 1
  }
}
set liberty_pins {}
foreach pin [get_lib_pins -of_objects [get_lib_cells */[[$instance getMaster] getName]]] {
  dict set liberty_pins [get_name $pin] 1
}
set missing {}
foreach port [get_ports *] {
  set name [get_name $port]
  if {![dict exists $lef_pins $name]} {
    lappend missing "$name (LEF)"
  }
  if {![dict exists $liberty_pins $name]} {
    lappend missing "$name (Liberty)"
  }
}
if {[llength $missing]} {
  error "[llength $missing] ports reach no pin of $::env(INSTANCE): [lrange $missing 0 9]"
}
puts "readback: [llength [get_ports *]] ports, each wired to a pin of $::env(INSTANCE)"

read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The crossing bounds of the constraints are meant for the block's own registers.
# Here every data pin of the instance counts as a register of both clocks, so the
# bounds would replace the clocked checks at its inputs: take them back.
foreach ends {into_core into_fabric} {
  if {[info exists $ends] && [llength [set $ends]]} {
    unset_path_exceptions -to [set $ends]
  }
}

write_port_slacks $::env(REPORT)
report_checks -from [all_inputs -no_clocks] -path_delay min_max -format full_clock_expanded -digits 4 > $::env(REPORT).inputs
report_checks -to [all_outputs] -path_delay min_max -format full_clock_expanded -digits 4 > $::env(REPORT).outputs
write_reset_slacks $::env(REPORT) $::env(RESETS)
