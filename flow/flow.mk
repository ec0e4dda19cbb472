FLOW_BUILD ?= build/flow
SYNTH_BUILD ?= build/synth
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CONSTRAINTS = constraints/func.sdc constraints/shift.sdc constraints/common.tcl
SYNTH_NETLIST = $(SYNTH_BUILD)/ranging_modem.v
SYNTH_STAGES = $(SYNTH_BUILD)/stages
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

ORFS_RESULTS = $(FLOW_BUILD)/results/ihp-sg13g2/ranging_modem/base
# The routed design after the ECO stage, which sign-off and the hand-off views take
FINAL_RESULTS = $(FLOW_BUILD)/results/ihp-sg13g2/ranging_modem/eco
ORFS_LOGS = $(FLOW_BUILD)/logs/ihp-sg13g2/ranging_modem/base
ORFS_REPORTS = $(FLOW_BUILD)/reports/ihp-sg13g2/ranging_modem/base
ORFS = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) FLOW_BUILD=$(abspath $(FLOW_BUILD)) $(ORFS_TOOLS) \
	-o $(abspath $(ORFS_RESULTS))/1_1_yosys_canonicalize.rtlil

# A stage runs again only when the content of its inputs changes: each stage
# depends on a digest file that is rewritten only when the digest differs.
define digest
	@mkdir -p $(dir $(1))
	@sha256sum $(2) > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "inputs changed: $(1)"; fi
endef

.PHONY: FORCE synth floorplan place cts grt route final picture stage-timing signoff placed-def placed-timing flow-early flow-checks flow-check-cases
FORCE:

# SYNTHESIS
$(SYNTH_BUILD)/inputs.sha256: FORCE
	$(call digest,$@,$(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl)

$(SYNTH_NETLIST): $(SYNTH_BUILD)/inputs.sha256
	@mkdir -p $(SYNTH_BUILD)
	rm -rf $(SYNTH_STAGES)
	$(SYNTH_RUN) $@ $(SYNTH_STAGES) constraints/func.sdc $(RTL_FILES) > $(SYNTH_BUILD)/synth.log 2>&1 \
		|| (tail -30 $(SYNTH_BUILD)/synth.log; exit 1)
	@printf '%s\t%s\t%s\n' "$$(date -u +%FT%TZ)" \
		"$$(awk '/^cells /{print $$2}' $(SYNTH_BUILD)/synth_results.txt)" \
		"$$(awk '/^area /{print $$2}' $(SYNTH_BUILD)/synth_results.txt)" >> $(SYNTH_BUILD)/history.tsv
	@grep -h "FLOW-040" $(SYNTH_BUILD)/synth.log || true

synth: $(SYNTH_NETLIST)

# FLOORPLAN PLAN
FLOORPLAN_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(foreach m,$(SRAMS),$(SRAM_VIEWS)/lef/$(m).lef)

$(FLOW_BUILD)/plan/plan.tcl: $(SYNTH_NETLIST) flow/floorplan.py
	@mkdir -p $(dir $@)
	python3 flow/floorplan.py --netlist $(SYNTH_NETLIST) $(foreach l,$(FLOORPLAN_LEFS),--lef $(l)) \
		--tcl $@ --make $(FLOW_BUILD)/plan/plan.mk | tee $(FLOW_BUILD)/plan/plan.txt

# FLOW INPUTS
# The netlist and a constraints file that sources the committed ones are handed
# to the flow as its synthesis results, copied only when they change.
$(ORFS_RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST)
	@mkdir -p $(dir $@)
	cmp -s $< $@ || cp $< $@

$(ORFS_RESULTS)/1_2_yosys.sdc: $(CONSTRAINTS)
	@mkdir -p $(dir $@)
	@printf '%s\n' "# $$(cat $(CONSTRAINTS) | sha256sum | cut -c1-16)" "source $(abspath constraints/func.sdc)" > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

FLOORPLAN_SETTINGS = flow/config.mk flow/tracks.tcl flow/routing_layers.tcl flow/scan_swap.tcl flow/macros.tcl flow/frame_regions.tcl \
	flow/tmr_regions.tcl flow/pdn.tcl flow/checks.tcl flow/check_floorplan.tcl $(FLOW_BUILD)/plan/plan.tcl
PLACE_SETTINGS = flow/pins.tcl flow/scan_stitch.tcl flow/check_placed.tcl flow/tmr_regions.tcl

$(FLOW_BUILD)/floorplan.sha256: FORCE $(FLOW_BUILD)/plan/plan.tcl
	$(call digest,$@,$(FLOORPLAN_SETTINGS))

$(FLOW_BUILD)/place.sha256: FORCE
	$(call digest,$@,$(PLACE_SETTINGS))

# The flow's own rules follow file times; a changed setting clears its stages.
$(FLOW_BUILD)/floorplan.done: $(ORFS_RESULTS)/1_2_yosys.v $(ORFS_RESULTS)/1_2_yosys.sdc $(FLOW_BUILD)/floorplan.sha256
	$(ORFS) clean_floorplan clean_place
	$(ORFS) synth
	@if grep -E '^\[WARNING STA-[0-9]+\].*(not found|does nothing)' $(ORFS_LOGS)/1_synth.log; then \
		echo "constraints name objects that do not exist"; exit 1; fi
	$(ORFS) floorplan
	@if grep -E '^\[WARNING STA-[0-9]+\].*(not found|does nothing)' $(ORFS_LOGS)/2_1_floorplan.log; then \
		echo "constraints name objects that do not exist after the scan swap"; exit 1; fi
	touch $@

$(FLOW_BUILD)/place.done: $(FLOW_BUILD)/floorplan.done $(FLOW_BUILD)/place.sha256
	$(ORFS) clean_place
	$(ORFS) place
	touch $@

CTS_SETTINGS = flow/post_cts.tcl flow/tmr_regions.tcl flow/checks.tcl
ROUTE_SETTINGS = flow/global_route.tcl flow/post_global_route.tcl flow/port_buffers.tcl

$(FLOW_BUILD)/cts.sha256: FORCE
	$(call digest,$@,$(CTS_SETTINGS))

$(FLOW_BUILD)/route.sha256: FORCE
	$(call digest,$@,$(ROUTE_SETTINGS))

$(FLOW_BUILD)/cts.done: $(FLOW_BUILD)/place.done $(FLOW_BUILD)/cts.sha256
	$(ORFS) clean_cts
	$(ORFS) cts
	touch $@

# CLOCK TREE, ROUTING AND FINISHING
# Each stage keeps its database, so a changed setting restarts from its own stage.
$(FLOW_BUILD)/grt.done: $(FLOW_BUILD)/cts.done $(FLOW_BUILD)/route.sha256
	$(ORFS) clean_route
	@# the router writes a congestion report only where routes overflow
	rm -f $(ORFS_REPORTS)/congestion*.rpt
	$(ORFS) grt
	touch $@

$(FLOW_BUILD)/route.done: $(FLOW_BUILD)/grt.done
	$(ORFS) route
	touch $@

$(FLOW_BUILD)/final.done: $(FLOW_BUILD)/route.done
	$(ORFS) finish
	touch $@

floorplan: $(FLOW_BUILD)/floorplan.done
place: $(FLOW_BUILD)/place.done
cts: $(FLOW_BUILD)/cts.done
grt: $(FLOW_BUILD)/grt.done
route: $(FLOW_BUILD)/route.done
final: $(FLOW_BUILD)/final.done

# PLACED VIEWS AND TIMING
$(FLOW_BUILD)/placed.def: $(FLOW_BUILD)/place.done flow/write_placed.tcl
	RESULTS=$(ORFS_RESULTS) OUT=$@ $(PNR_RUN) flow/write_placed.tcl > $(FLOW_BUILD)/placed_def.log 2>&1 \
		|| (tail -20 $(FLOW_BUILD)/placed_def.log; exit 1)

$(FLOW_BUILD)/placed_timing.txt: $(FLOW_BUILD)/place.done flow/report_placed.tcl constraints/func.sdc constraints/common.tcl
	RESULTS=$(ORFS_RESULTS) REPORT=$@ $(PNR_RUN) flow/report_placed.tcl > $(FLOW_BUILD)/placed_timing.log 2>&1 \
		|| (tail -20 $(FLOW_BUILD)/placed_timing.log; exit 1)
	@cat $@

placed-def: $(FLOW_BUILD)/placed.def
placed-timing: $(FLOW_BUILD)/placed_timing.txt

flow-early: $(FLOW_BUILD)/placed.def
	signoff run signoff/ranging_modem.toml --early $< --out build/signoff-early

# CI CHECKS ON THE PLACED DESIGN
CHECK_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach m,$(SRAMS),$(SRAM_VIEWS)/lib/$(m)_slow_1p08V_125C.lib)

flow-checks: $(FLOW_BUILD)/placed.def
	python3 scripts/check_floorplan.py --def $(FLOW_BUILD)/placed.def --plan $(FLOW_BUILD)/plan/plan.tcl \
		--config flow/config.mk --pdn flow/pdn.tcl $(foreach l,$(FLOORPLAN_LEFS),--lef $(l))
	python3 scripts/check_tmr_cones.py --netlist $(SYNTH_NETLIST) $(foreach l,$(CHECK_LIBERTY),--liberty $(l))

# Each check is run on a bad input and must fail with its own message.
CHECK_CASES = unconstrained unmatched_sdc bad_macro floating_supply
flow-check-cases:
	@mkdir -p $(FLOW_BUILD)
	@for case in $(CHECK_CASES); do \
		log=$(FLOW_BUILD)/case_$$case.log; \
		CASE=tests/cases/flow_checks/$$case $(PNR_RUN) flow/check_case.tcl > $$log 2>&1; status=$$?; \
		if grep -qE '^\[WARNING STA-[0-9]+\].*(not found|does nothing)' $$log; then status=1; fi; \
		if [ $$status -eq 0 ]; then echo "FAIL: $$case passed"; exit 1; fi; \
		if ! grep -qE "$$(cat tests/cases/flow_checks/$$case/expect)" $$log; then \
			echo "FAIL: $$case failed without its message"; tail -5 $$log; exit 1; fi; \
		echo "ok: $$case rejected: $$(grep -hE "$$(cat tests/cases/flow_checks/$$case/expect)" $$log | head -1)"; \
	done
	@if python3 scripts/check_tmr_cones.py --netlist tests/cases/tmr_merged.v \
		$(foreach l,$(CHECK_LIBERTY),--liberty $(l)) > $(FLOW_BUILD)/case_tmr_merged.log 2>&1; then \
		echo "FAIL: tmr_merged passed"; exit 1; fi
	@grep -q "in the cones of" $(FLOW_BUILD)/case_tmr_merged.log || (echo "FAIL: tmr_merged failed without its message"; exit 1)
	@echo "ok: tmr_merged rejected: $$(grep -h 'in the cones of' $(FLOW_BUILD)/case_tmr_merged.log | head -1)"

# TIMING AFTER THE TREE, AT GLOBAL ROUTE AND FINAL
# Both corners with propagated clocks; the final stage reads its extracted parasitics.
stage-timing: $(FLOW_BUILD)/final.done flow/report_stage.tcl
	for stage in 4_cts 5_1_grt; do \
		DB=$(ORFS_RESULTS)/$$stage.odb PARASITICS=placement REPORT=$(FLOW_BUILD)/$${stage}_timing.txt \
			$(PNR_RUN) flow/report_stage.tcl > $(FLOW_BUILD)/$${stage}_timing.log 2>&1 || exit 1; \
	done
	DB=$(ORFS_RESULTS)/6_final.odb PARASITICS=spef SPEF=$(ORFS_RESULTS)/6_final.spef REPORT=$(FLOW_BUILD)/6_final_timing.txt \
		$(PNR_RUN) flow/report_stage.tcl > $(FLOW_BUILD)/6_final_timing.log 2>&1
	@for stage in 4_cts 5_1_grt 6_final; do echo "== $$stage"; cat $(FLOW_BUILD)/$${stage}_timing.txt; done

# PICTURE OF THE ROUTED LAYOUT
doc/layout.png: $(FLOW_BUILD)/eco.done scripts/layout_picture.py
	python3 scripts/layout_picture.py --def $(FINAL_RESULTS)/6_final.def $(foreach l,$(FLOORPLAN_LEFS),--lef $(l)) --out $@ --width 720

# The placed design is drawn by OpenROAD, which reads the DEF (not the database)
doc/placement.png: $(FLOW_BUILD)/placed.def flow/placed_picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< OUT=$(abspath $@) WIDTH=520 openroad -no_init -exit flow/placed_picture.tcl \
		> $(FLOW_BUILD)/placed_picture.log 2>&1 || (tail -20 $(FLOW_BUILD)/placed_picture.log; exit 1)

picture: doc/layout.png doc/placement.png

# SIGN-OFF
# The layout is built to GDS first. The project's own checks in SIGNOFF_CHECKS run
# even when sign-off fails, and any failure fails the target.
SIGNOFF_CHECKS ?= flow-checks own-checks mutant-proofs
# SIGNOFF_ARGS=--record renews runs/signoff.csv

signoff: eco
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) --out build/signoff; status=$$?; \
		for check in $(SIGNOFF_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
		exit $$status
