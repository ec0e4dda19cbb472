source $::env(FLOW_DIR)/port_buffers.tcl

# TRIPLICATION REGIONS
# Buffers of the repair at global route join their copy's region, and the cells
# that move are routed again.
source $::env(FLOW_DIR)/tmr_regions.tcl
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_regions.rpt
source $::env(FLOW_DIR)/checks.tcl
check_regions
