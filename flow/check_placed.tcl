source $::env(FLOW_DIR)/checks.tcl
check_macros
check_supplies
check_regions
check_constraints $::env(REPORTS_DIR)/3_check_setup.txt
