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

# The tool's own commands that the layout scripts call through procedures
PNR_HOOKS = $(abspath tools/pnr_hooks.tcl)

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
	$(call equiv_job,$(EQUIV_DB),$(EQUIV_DIR),$(RTL_FILES),$(SYNTH_STAGES))

# Arguments: database, folder, RTL files, synthesis stages
define equiv_job
	rm -rf $(2) && mkdir -p $(2)/in
	DB=$(1) OUT=$(2)/in/net.v $(PNR_RUN) flow/write_equiv_netlist.tcl > $(2)/netlist.log 2>&1 \
		|| (tail -20 $(2)/netlist.log; exit 1)
	cp -r $(4) $(2)/in/stages
	$(SYNTH) ref --top $(EQUIV_TOP) $(foreach l,$(EQUIV_LIBS),--lib $(l)) --remove-port scan_out \
		--findings $(2)/in/ref.findings -o $(2)/in/ref.v $(3)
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
		> $(2)/job.yaml
	cd $$(realpath $(2)) && $(EQUIV) --config job.yaml > equiv.log 2>&1; status=$$?; \
		tail -20 equiv.log; test $$status -eq 0
endef

empty :=
space := $(empty) $(empty)
comma := ,

# ECO
# Hold repair in the ECO pads only the ends under the margin, not those near it.
ECO_HOLD_ARGS = -hold_missed_only

# HAND-OFF VIEWS
# Writers of the hand-off views run with at most four threads.
PNR_VIEWS_RUN = $(PNR) -threads 4 -exit

# The hand-off netlist against the RTL, with the job of `equiv`: the scan outputs are
# made internal in a copy of the netlist and taken off the reference, and scan_en is
# held at 0. Only a proof passes.
VIEWS_EQUIV_NETLIST ?= build/views/ranging_modem.v
VIEWS_EQUIV_DIR ?= build/handoff-work/equiv
VIEWS_RTL ?= $(RTL_FILES)
VIEWS_STAGES ?= $(SYNTH_STAGES)

.PHONY: views-equiv
views-equiv:
	@test -f $(VIEWS_EQUIV_NETLIST) || { echo "views-equiv: missing $(VIEWS_EQUIV_NETLIST)"; exit 1; }
	rm -rf $(VIEWS_EQUIV_DIR) && mkdir -p $(VIEWS_EQUIV_DIR)/in
	python3 scripts/remove_ports.py --top $(EQUIV_TOP) --port scan_out $(VIEWS_EQUIV_NETLIST) $(VIEWS_EQUIV_DIR)/in/net.v
	cp -r $(VIEWS_STAGES) $(VIEWS_EQUIV_DIR)/in/stages
	$(SYNTH) ref --top $(EQUIV_TOP) $(foreach l,$(EQUIV_LIBS),--lib $(l)) --remove-port scan_out \
		--findings $(VIEWS_EQUIV_DIR)/in/ref.findings -o $(VIEWS_EQUIV_DIR)/in/ref.v $(VIEWS_RTL) \
		> $(VIEWS_EQUIV_DIR)/ref.log 2>&1 || (tail -20 $(VIEWS_EQUIV_DIR)/ref.log; exit 1)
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
		"threads: 4" \
		> $(VIEWS_EQUIV_DIR)/job.yaml
	@cd $$(realpath $(VIEWS_EQUIV_DIR)) && $(EQUIV) --config job.yaml > equiv.log 2>&1; status=$$?; \
		grep -h "Verdict" equiv.log; \
		if [ $$status -eq 0 ]; then echo "views-equiv: $(VIEWS_EQUIV_NETLIST) is equivalent to the RTL"; \
		elif grep -q "NOT-EQUIVALENT" equiv.log; then echo "views-equiv: $(VIEWS_EQUIV_NETLIST) is not equivalent to the RTL"; \
		else echo "views-equiv: no proof for $(VIEWS_EQUIV_NETLIST) (exit $$status, see $(VIEWS_EQUIV_DIR)/equiv.log)"; fi; \
		test $$status -eq 0

# RELEASE 2.0
# Synthesis with clock gates inferred from the registers' enables
SYNTH_LOW_POWER_RUN = $(SYNTH) tools/synth_low_power.tcl
