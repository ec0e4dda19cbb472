# Tool commands for the flow's make rules (flow/flow.mk)

SYNTH = gatesyn
PNR = laypnr
EQUIV = eqcheck
PNR_EXE := $(shell command -v $(PNR))

# Synthesis: netlist, stages folder, constraints, then the sources
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# Place and route: a script, in batch
PNR_RUN = $(PNR) -threads 8 -exit

# The stock layout flow, driven by the place-and-route tool
ORFS_TOOLS = OPENROAD_EXE=$(PNR_EXE)

# EQUIVALENCE
# The reference is written from the RTL as it was synthesized, and the job runs in a
# real folder with its inputs one folder below.
EQUIV_DIR ?= build/equiv
EQUIV_TOP = ranging_modem
EQUIV_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach m,RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)

.PHONY: equiv
# The netlist is the placed one by default, scan chains included; EQUIV_DB names
# another stage's database.
EQUIV_DB ?= $(ORFS_RESULTS)/3_place.odb

equiv: place
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	DB=$(EQUIV_DB) OUT=$(EQUIV_DIR)/in/net.v $(PNR_RUN) flow/write_equiv_netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1 \
		|| (tail -20 $(EQUIV_DIR)/netlist.log; exit 1)
	cp -r $(SYNTH_STAGES) $(EQUIV_DIR)/in/stages
	$(SYNTH) ref --top $(EQUIV_TOP) $(foreach l,$(EQUIV_LIBS),--lib $(l)) --remove-port scan_out \
		--findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES)
	printf '%s\n' \
		"input_paths:" \
		"  - ['in/ref.v', 'in/ref.v.boxes']" \
		"  - ['in/net.v', 'in/ref.v.boxes']" \
		"verilog_design1_top: '$(EQUIV_TOP)'" \
		"verilog_design2_top: '$(EQUIV_TOP)'" \
		"liberty_files: [$(subst $(space),$(comma)$(space),$(foreach l,$(EQUIV_LIBS),'$(l)'))]" \
		"mode: replace" \
		"golden_x: free" \
		"coarse_cells: true" \
		"clock: ['clk_core', 'clk_fabric']" \
		"control_rule: off" \
		"constants: {scan_en: 0}" \
		"hints: ['in/stages']" \
		"budget_wall_s: 1800" \
		"threads: 8" \
		> $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV) --config job.yaml > equiv.log 2>&1; status=$$?; \
		tail -20 equiv.log; test $$status -eq 0

empty :=
space := $(empty) $(empty)
comma := ,
