# Chains as in release 1.0, without the spare flip-flops
source [file join $::env(FLOW_DIR) spare_flops.tcl]
set spare_flops [set_spare_flops_aside]
source [file join $::env(FLOW_DIR) scan_stitch.tcl]
restore_spare_flops $spare_flops
