# Release 2.0: the settings of release 1.0, with the changes below
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# FLOORPLAN
# Every clock gate takes scan_en as its test enable once the flip-flops are swapped
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap_gates.tcl

# The frame registers, then the spare islands fixed in the rows that they leave
export POST_TAPCELL_TCL = $(FLOW_DIR)/post_tapcell_low_power.tcl
export SPARE_FLOORPLAN_DATA = $(FLOW_BUILD)/plan/spares.tcl

# The clock gates' enables that a FIFO word reaches are crossing ends
export SDC_FILE = $(PROJECT_DIR)/constraints/func_low_power.sdc
export FLOW_SDC = $(SDC_FILE)

# CLOCK TREE
export POST_CTS_TCL = $(FLOW_DIR)/post_cts_low_power.tcl

# PLACEMENT
# Every pin where release 1.3 has it
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins_release13.tcl

# The spare flip-flops stay off the chains and out of the constraint check
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch_low_power.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch_low_power.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/check_placed_low_power.tcl
