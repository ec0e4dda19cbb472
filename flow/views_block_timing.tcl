source [file dirname [info script]]/views_load.tcl
source [file dirname [info script]]/views_port_slacks.tcl

write_port_slacks $::env(REPORT)
report_checks -from [all_inputs -no_clocks] -path_delay min_max -format full_clock_expanded -digits 4 > $::env(REPORT).inputs
report_checks -to [all_outputs] -path_delay min_max -format full_clock_expanded -digits 4 > $::env(REPORT).outputs
write_reset_slacks $::env(REPORT) $::env(RESETS)
