export FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))
FLOW_BUILD ?= $(PROJECT_DIR)/build/flow
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

# DESIGN
export DESIGN_NAME = ranging_modem
export DESIGN_NICKNAME = ranging_modem
export PLATFORM = ihp-sg13g2
export WORK_HOME = $(FLOW_BUILD)
export VERILOG_FILES = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base/1_2_yosys.v
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export FLOW_SDC = $(SDC_FILE)

# LIBRARIES
# The SRAM views come from the kit, which has all three macros; the macros' Liberty
# files go last so that the standard cells set the units.
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export CORNERS = slow fast
export DONT_USE_CELLS = sg13g2_IOPad* sg13g2_sighold

# FLOORPLAN
include $(FLOW_BUILD)/plan/plan.mk
export FLOORPLAN_PLAN = $(FLOW_BUILD)/plan/plan.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/routing_layers.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/tmr_regions.tcl
# The frame registers are placed once the rows are cut around the SRAMs: a row that
# holds a placed cell is not cut, and its rail would cross the SRAM
export POST_TAPCELL_TCL = $(FLOW_DIR)/frame_regions.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/check_floorplan.tcl

# PLACEMENT
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Placement and repair add buffers on the copies' nets, so the regions are drawn again
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/tmr_regions.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/check_placed.tcl

# CLOCK TREE AND REPAIR
# The cells' fanout limit of 8 binds the clock tree too. The tree is built from
# buf_4, buf_8 and buf_16 only, and without a distance between buffers, which
# the tree builder rounds up to 40 rows and then repeats along every branch.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
# Hold into the SRAMs needs the wider margin: at 0.1 the sign-off's extraction read
# 0.02 ns at an SRAM data pin at the fast corner
export HOLD_SLACK_MARGIN = 0.15
# The flow's parasitics read setup up to 0.15 ns better than sign-off's, whose
# extraction at the slow corner has 12% more wire capacitance, so the repairs aim
# 0.3 ns past zero
export SETUP_SLACK_MARGIN = 0.3
export TNS_END_PERCENT = 100

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
# Repair at global route adds buffers, so the triplication regions are drawn again after it
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_global_route.tcl
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

export NUM_CORES = 8
export SKIP_REPORT_METRICS ?= 0
