# The checks of release 1.0, with the spare flip-flops' tied clocks out of the
# constraint check
source [file join $::env(FLOW_DIR) spare_flops.tcl]
set spare_flops [set_spare_flops_aside]
source [file join $::env(FLOW_DIR) check_placed.tcl]
restore_spare_flops $spare_flops
