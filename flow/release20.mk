# RELEASE 2.0: REGISTER CLOCK GATING FOR POWER, A NEW IMPLEMENTATION OF THE
# RELEASE 1.3 FUNCTION ON ITS OUTLINE
# The sources are those of release 1.3 with the patch in eco/release-2.0, which
# gives each triplicated copy its own clock gate. Synthesis infers the other
# gates from the registers' enables.

R20 ?= build/release-2.0
R20_SRC = $(R20)/src
R20_PATCHES = $(sort $(wildcard eco/release-2.0/*.patch))
R20_DESIGN = $(R20)/design.json
R20_CONFIG = signoff/ranging_modem_low_power.toml

# Release 3.0 runs these rules on its own folder with its own constraints and
# settings (flow/release30.mk)
R20_SYNTH_SDC ?= constraints/func.sdc
R20_FUNC_SDC ?= constraints/func_low_power.sdc
R20_FLOW_CONFIG ?= flow/config_low_power.mk
R20_DESIGN_ARGS ?=
R20_MAKEFILES ?= flow/release20.mk
R20_PLACE_SETTINGS ?=

.PHONY: release20-src release20-model release20-bench release20-synth

$(R20)/src.sha256: FORCE $(R13)/src.done
	$(call digest,$@,$(R20_PATCHES) $(R13)/src.sha256 scripts/patched_design.py $(R20_MAKEFILES))

$(R20)/src.done: $(R20)/src.sha256
	rm -rf $(R20_SRC) && mkdir -p $(R20_SRC)
	cp -r $(R13_SRC)/. $(R20_SRC)/
	@for p in $(R20_PATCHES); do echo "applying $$p"; \
		patch -p1 -s -d $(R20_SRC) --no-backup-if-mismatch < $$p || exit 1; done
	python3 scripts/patched_design.py design.json $(R20_SRC) \
		$(foreach run,$(R11_BENCH_RUNS) $(R13_BENCH_RUNS),--plusarg $(run)) $(R20_DESIGN_ARGS) > $(R20_DESIGN).new && mv $(R20_DESIGN).new $(R20_DESIGN)
	touch $@

release20-src: $(R20)/src.done

# The model and bench are those of release 1.3, run on the patched sources
release20-model: $(R20)/src.done
	cd $(R20_SRC) && python3 -m pytest -q -p no:cacheprovider model

release20-bench: $(R20)/src.done
	signoff run $(R20_CONFIG) --only lock,design,bench --out $(R20)/signoff-bench

# SYNTHESIS
# The smallest bank of registers that gets a gate follows from the power
# estimate (runs/012-release-2.0).
R20_SYNTH = $(R20)/synth
R20_NETLIST = $(R20_SYNTH)/ranging_modem.v
R20_HINTS = $(R20_SYNTH)/hints
R20_RTL = $(addprefix $(R20_SRC)/,$(RTL_FILES))
R20_GATE_MIN_BITS = 1

$(R20_SYNTH)/inputs.sha256: FORCE $(R20)/src.done
	$(call digest,$@,$(R20_RTL) $(CONSTRAINTS) $(R20_CONSTRAINTS) tools/synth_low_power.tcl $(R20_MAKEFILES))

$(R20_NETLIST): $(R20_SYNTH)/inputs.sha256
	@mkdir -p $(R20_SYNTH)
	rm -rf $(R20_HINTS)
	$(SYNTH_LOW_POWER_RUN) $@.new $(R20_HINTS) $(R20_GATE_MIN_BITS) $(R20_SYNTH_SDC) $(R20_RTL) > $(R20_SYNTH)/synth.log 2>&1 \
		|| (tail -30 $(R20_SYNTH)/synth.log; exit 1)
	@grep -h "SEQ-011\|FLOW-040" $(R20_SYNTH)/synth.log
	@# A gate that synthesis puts inside a triplicated copy stops the build
	python3 scripts/check_copy_gates.py --netlist $@.new $(foreach l,$(FLOORPLAN_LEFS),--lef $(l)) --triplets 4 \
		--report $(R20_SYNTH)/gates.txt
	mv $@.new $@

release20-synth: $(R20_NETLIST)

# FLOORPLAN PLAN
# The outline is release 1.3's, so the core keeps release 1.0's size. The loop
# copies' comparators make them 15% larger, and the copies may take 53% of their
# bands in place of 50%, which keeps the west zone in its 21 periods.
R20_FLOW = $(R20)/flow
R20_CORE = 1799.04 1542.24
R20_TMR_FILL = 0.53

# Synthesized cells, spare islands and SRAMs over the core: 51.2% in the
# specification's derivation (section Floorplan), held to within a point
R20_START_UTILIZATION = 0.505 0.52

$(R20_FLOW)/plan/plan.tcl: $(R20_NETLIST) flow/floorplan.py $(R20_MAKEFILES)
	@mkdir -p $(dir $@)
	python3 flow/floorplan.py --netlist $(R20_NETLIST) $(foreach l,$(FLOORPLAN_LEFS),--lef $(l)) \
		--core $(R20_CORE) --tmr-fill $(R20_TMR_FILL) \
		--tcl $@ --make $(R20_FLOW)/plan/plan.mk > $(R20_FLOW)/plan/plan.txt; status=$$?; \
		cat $(R20_FLOW)/plan/plan.txt; test $$status -eq 0 || { rm -f $@; exit 1; }

# PINS
# The chip floorplan takes the block unchanged, so every pin is placed where the
# routed release 1.3 DEF has it. The committed placement was written from that
# DEF by scripts/pin_places.py (target release20-pins at commit c5e1df1).

# LAYOUT
# The stock flow with the settings of flow/config_low_power.mk, stage by stage
R20_RESULTS = $(R20_FLOW)/results/ihp-sg13g2/ranging_modem
R20_BASE = $(R20_RESULTS)/base
R20_LOGS = $(R20_FLOW)/logs/ihp-sg13g2/ranging_modem/base
R20_REPORTS = $(R20_FLOW)/reports/ihp-sg13g2/ranging_modem/base
ORFS20 = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(R20_FLOW_CONFIG)) FLOW_BUILD=$(abspath $(R20_FLOW)) $(ORFS_TOOLS) \
	-o $(abspath $(R20_BASE))/1_1_yosys_canonicalize.rtlil

R20_FLOORPLAN_SETTINGS = $(FLOORPLAN_SETTINGS) $(R20_FLOW_CONFIG) flow/scan_swap_gates.tcl

$(R20_BASE)/1_2_yosys.v: $(R20_NETLIST)
	@mkdir -p $(dir $@)
	cmp -s $< $@ || cp $< $@

R20_CONSTRAINTS ?= $(CONSTRAINTS) constraints/gates.tcl constraints/func_low_power.sdc constraints/shift_low_power.sdc

$(R20_BASE)/1_2_yosys.sdc: $(R20_CONSTRAINTS)
	@mkdir -p $(dir $@)
	@printf '%s\n' "# $$(cat $(R20_CONSTRAINTS) | sha256sum | cut -c1-16)" "source $(abspath $(R20_FUNC_SDC))" > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(R20_FLOW)/floorplan.sha256: FORCE $(R20_FLOW)/plan/plan.tcl
	$(call digest,$@,$(filter-out $(FLOW_BUILD)/plan/plan.tcl,$(R20_FLOORPLAN_SETTINGS)) $(R20_FLOW)/plan/plan.tcl)

$(R20_FLOW)/place.sha256: FORCE
	$(call digest,$@,$(PLACE_SETTINGS) flow/pins_release13.tcl $(R20_PLACE_SETTINGS))

$(R20_FLOW)/cts.sha256: FORCE
	$(call digest,$@,$(CTS_SETTINGS) flow/post_cts_low_power.tcl $(R20_FLOW_CONFIG))

$(R20_FLOW)/route.sha256: FORCE
	$(call digest,$@,$(ROUTE_SETTINGS))

$(R20_FLOW)/floorplan.done: $(R20_BASE)/1_2_yosys.v $(R20_BASE)/1_2_yosys.sdc $(R20_FLOW)/floorplan.sha256
	python3 scripts/start_utilization.py --plan $(R20_FLOW)/plan/plan.txt --islands $(R20_SPARE_OUT)/islands.txt \
		--window $(R20_START_UTILIZATION)
	$(ORFS20) clean_floorplan clean_place
	$(ORFS20) synth
	$(ORFS20) floorplan
	@if grep -E '^\[WARNING STA-[0-9]+\].*(not found|does nothing)' $(R20_LOGS)/2_1_floorplan.log; then \
		echo "constraints name objects that do not exist after the scan swap"; exit 1; fi
	touch $@

$(R20_FLOW)/place.done: $(R20_FLOW)/floorplan.done $(R20_FLOW)/place.sha256
	$(ORFS20) clean_place
	$(ORFS20) place
	touch $@

$(R20_FLOW)/cts.done: $(R20_FLOW)/place.done $(R20_FLOW)/cts.sha256
	$(ORFS20) clean_cts
	$(ORFS20) cts
	touch $@

$(R20_FLOW)/grt.done: $(R20_FLOW)/cts.done $(R20_FLOW)/route.sha256
	$(ORFS20) clean_route
	rm -f $(R20_REPORTS)/congestion*.rpt
	$(ORFS20) grt
	touch $@

$(R20_FLOW)/route.done: $(R20_FLOW)/grt.done
	$(ORFS20) route
	touch $@

$(R20_FLOW)/final.done: $(R20_FLOW)/route.done
	$(ORFS20) finish
	touch $@

.PHONY: release20-floorplan release20-place release20-cts release20-grt release20-route release20-final
release20-floorplan: $(R20_FLOW)/floorplan.done
release20-place: $(R20_FLOW)/place.done
release20-cts: $(R20_FLOW)/cts.done
release20-grt: $(R20_FLOW)/grt.done
release20-route: $(R20_FLOW)/route.done
release20-final: $(R20_FLOW)/final.done

# ECO STAGE
# The routed database is repaired as release 1.0's is, with release 2.0's settings
R20_ECO_ORFS = $(ORFS20) FLOW_VARIANT=eco $(if $(NUM_CORES),NUM_CORES=$(NUM_CORES))
R20_FINAL = $(R20_RESULTS)/eco

$(R20_FLOW)/eco.sha256: FORCE
	$(call digest,$@,$(ECO_SETTINGS))

$(R20_FLOW)/eco.done: $(R20_FLOW)/final.done $(R20_FLOW)/eco.sha256
	@rm -rf $(R20_FINAL) $(R20_FLOW)/logs/ihp-sg13g2/ranging_modem/eco $(R20_FLOW)/reports/ihp-sg13g2/ranging_modem/eco \
		$(R20_FLOW)/objects/ihp-sg13g2/ranging_modem/eco
	ECO_INPUT=$(abspath $(R20_BASE))/6_final.odb ECO_ROUNDS=$(ECO_ROUNDS) ECO_HOLD_ARGS="$(ECO_HOLD_ARGS)" $(R20_ECO_ORFS) \
		SETUP_SLACK_MARGIN=$(ECO_SETUP_MARGIN) RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco run
	cp $(R20_FINAL)/6_1_fill.sdc $(R20_FINAL)/6_final.sdc
	$(R20_ECO_ORFS) do-6_report do-gds
	@for view in odb def gds v spef sdc; do test -s $(R20_FINAL)/6_final.$$view \
		|| { echo "eco: no 6_final.$$view"; exit 1; }; done
	touch $@

.PHONY: release20-layout
release20-layout: $(R20_FLOW)/eco.done

# The starting utilization within its window passes; outside it, and a plan
# report cut short, must fail
START_UTILIZATION_CASES = tests/cases/start_utilization
START_UTILIZATION_RUN = python3 scripts/start_utilization.py --islands $(START_UTILIZATION_CASES)/islands.txt

.PHONY: start-utilization-cases
start-utilization-cases:
	@mkdir -p build/start-utilization-cases
	$(START_UTILIZATION_RUN) --plan $(START_UTILIZATION_CASES)/plan.txt --window 0.50 0.52
	@for bad in "plan.txt 0.47 0.49:outside 47.0 to 49.0%" "plan_cut.txt 0.50 0.52:has no line matching"; do \
		set -- $${bad%%:*}; message=$${bad#*:}; \
		if $(START_UTILIZATION_RUN) --plan $(START_UTILIZATION_CASES)/$$1 --window $$2 $$3 > build/start-utilization-cases/$$1.log 2>&1; then \
			echo "FAIL: $$1 in $$2 to $$3 passed"; exit 1; fi; \
		grep -q "$$message" build/start-utilization-cases/$$1.log || { echo "FAIL: $$1: no message"; exit 1; }; \
		echo "ok: $$1 in $$2 to $$3 rejected: $$(cat build/start-utilization-cases/$$1.log)"; done

# EQUIVALENCE OF THE SYNTHESIS
# The synthesized netlist, its gates included, against the patched RTL, with the
# hints of the same run
.PHONY: release20-synth-equiv
release20-synth-equiv: $(R20_NETLIST)
	$(MAKE) --no-print-directory views-equiv VIEWS_EQUIV_NETLIST=$(R20_NETLIST) VIEWS_EQUIV_DIR=$(R20)/synth-equiv \
		VIEWS_RTL="$(R20_RTL)" VIEWS_STAGES=$(R20_HINTS)

# The final views are the ECO stage's, and the hints come with the netlist
$(R20_FINAL)/6_final.%: $(R20_FLOW)/eco.done ;
$(R20_HINTS)/hints.lec: $(R20_NETLIST) ;
