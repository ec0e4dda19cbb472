# RELEASE 2.0 CLOCK GATE CHECKS
# Every clock gate against the triplicated copies, with a report of the gates.
# The netlist is taken as it stands; `make release20-synth` builds the default
# one, and GATE_NETLIST names the routed one.
GATE_NETLIST ?= $(R20_NETLIST)
GATE_REPORT ?= $(R20)/reports/gates.txt
GATE_TRIPLETS = 4

.PHONY: release20-gate-check gate-check-cases scan-gate-cases

release20-gate-check:
	python3 scripts/check_copy_gates.py --netlist $(GATE_NETLIST) $(foreach l,$(FLOORPLAN_LEFS),--lef $(l)) \
		--triplets $(GATE_TRIPLETS) --report $(GATE_REPORT)

# BAD INPUTS
# One triplet in each case. The good netlists, one with the copies as kept
# modules and one flat with a clock tree, must pass; each bad one must fail with
# its own message.
GATE_CASES = tests/cases/copy_gates
GATE_CASES_BUILD = $(R20)/gate-cases
GATE_CASE = python3 scripts/check_copy_gates.py --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef --triplets 1

define expect_gate_failure
	@if $(GATE_CASE) --netlist $(GATE_CASES)/$(1).v --report $(GATE_CASES_BUILD)/$(1).txt > $(GATE_CASES_BUILD)/$(1).log 2>&1; then \
		echo "FAIL: $(1) passed"; exit 1; fi
	@grep -q "$(2)" $(GATE_CASES_BUILD)/$(1).log || { echo "FAIL: $(1) failed without its message"; tail -5 $(GATE_CASES_BUILD)/$(1).log; exit 1; }
	@echo "ok: $(1) rejected: $$(grep -h "$(2)" $(GATE_CASES_BUILD)/$(1).log | head -1)"
endef

gate-check-cases:
	@rm -rf $(GATE_CASES_BUILD) && mkdir -p $(GATE_CASES_BUILD)

	@# a unit gate with an inferred gate below it, and in each copy one gate or one
	@# per bank
	@for good in good good_final; do \
		$(GATE_CASE) --netlist $(GATE_CASES)/$$good.v --report $(GATE_CASES_BUILD)/$$good.txt > $(GATE_CASES_BUILD)/$$good.log 2>&1 \
			|| { echo "FAIL: $$good failed"; tail -5 $(GATE_CASES_BUILD)/$$good.log; exit 1; }; \
		awk '$$1 == "clockgate$$_1" && $$2 == "inferred" && $$3 == 2 && $$6 == "u_unit_gate.u_cell" { found = 1 } \
			$$2 == "copy" { copies++ } END { exit !(found && copies >= 3) }' $(GATE_CASES_BUILD)/$$good.txt \
			|| { echo "FAIL: $$good: the gate report lacks the copy gates or the inferred gate below the unit gate"; exit 1; }; \
		echo "ok: $$good passes: $$(head -1 $(GATE_CASES_BUILD)/$$good.txt)"; \
	done

	@# an inferred gate inside copy b
	$(call expect_gate_failure,inferred_in_copy,inferred clock gate u_unit.u_keep_tmr_b/clockgate.*lies inside copy u_unit.u_keep_tmr_b)

	@# a register of copy b on the clock tree of copy a's gate
	$(call expect_gate_failure,crossed_clock,of copy u_unit.u_keep_tmr_b clocked from copy u_unit.u_keep_tmr_a's gate)

	@# a gate of copy b enabled from copy a's comparator
	$(call expect_gate_failure,shared_enable,enable net net2 of copy u_unit.u_keep_tmr_a's gate .* is shared with u_unit.u_keep_tmr_b)

# SCAN THROUGH THE GATES
# The shift check and the chain order on small chains with registers behind
# gates, one of them below another; every gate is closed but for its test
# enable. A gate whose test enable is tied low must fail both, also when its
# functional enable is tied high and the chain would shift in simulation.
SCAN_GATE_CASES = tests/cases/scan_shift
SCAN_GATE_BUILD = $(R20)/scan-gate-cases
SCAN_GATE_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
SCAN_GATE_SHIFT = python3 scripts/scan_shift.py $(CELL_MODELS) --lef $(SCAN_GATE_LEF) \
	--bench tb/scan_shift_tb.sv --simulator "$(SIM_RUN)"
SCAN_GATE_ORDER = python3 scripts/scan_order.py --lef $(SCAN_GATE_LEF)

define scan_gate_layout
	TECH_LEF=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef CELL_LEF=$(SCAN_GATE_LEF) NETLIST=$(1) DEF=$(2) \
		$(PNR_VIEWS_RUN) $(SCAN_GATE_CASES)/case_layout.tcl > $(2).log 2>&1 || { tail -5 $(2).log; exit 1; }
endef

define expect_scan_gate_failure
	@if $(2) > $(SCAN_GATE_BUILD)/$(1).log 2>&1; then echo "FAIL: $(1) passed"; exit 1; fi
	@grep -q "$(3)" $(SCAN_GATE_BUILD)/$(1).log || { echo "FAIL: $(1) failed without its message"; tail -5 $(SCAN_GATE_BUILD)/$(1).log; exit 1; }
	@echo "ok: $(1) rejected: $$(grep -h "$(3)" $(SCAN_GATE_BUILD)/$(1).log | head -1)"
endef

scan-gate-cases:
	@rm -rf $(SCAN_GATE_BUILD) && mkdir -p $(SCAN_GATE_BUILD)
	sed -e 's/c5_gate (.CLK(unit_clock), .GATE(zero)/c5_gate (.CLK(unit_clock), .GATE(one)/' \
		-e 's|^ sg13g2_tielo tie (.L_LO(zero));$$| sg13g2_tielo tie (.L_LO(zero));\n sg13g2_tiehi tie_high (.L_HI(one));|' \
		$(SCAN_GATE_CASES)/gate_test_enable_low.v > $(SCAN_GATE_BUILD)/gate_enable_high.v
	@grep -q "c5_gate (.CLK(unit_clock), .GATE(one), .SCE(zero)" $(SCAN_GATE_BUILD)/gate_enable_high.v \
		|| { echo "FAIL: the functional enable of c5_gate was not tied high"; exit 1; }
	$(call scan_gate_layout,$(SCAN_GATE_CASES)/gated_chains.v,$(SCAN_GATE_BUILD)/gated_chains.def)
	$(call scan_gate_layout,$(SCAN_GATE_CASES)/gate_test_enable_low.v,$(SCAN_GATE_BUILD)/gate_test_enable_low.def)

	@# chains through the gates
	$(SCAN_GATE_SHIFT) --netlist $(SCAN_GATE_CASES)/gated_chains.v --work $(SCAN_GATE_BUILD)/gated_chains \
		> $(SCAN_GATE_BUILD)/gated_chains.log 2>&1 || { echo "FAIL: gated_chains failed"; tail -5 $(SCAN_GATE_BUILD)/gated_chains.log; exit 1; }
	@grep -q "^4 clock gates on the clocks of the chains, 4 opened by scan_en" $(SCAN_GATE_BUILD)/gated_chains.log \
		&& grep -q "^scan_shift: all 8 chains shift" $(SCAN_GATE_BUILD)/gated_chains.log \
		|| { echo "FAIL: gated_chains: the gates were not found or the chains did not shift"; exit 1; }
	@echo "ok: gated_chains shift: $$(grep -h '^4 clock gates' $(SCAN_GATE_BUILD)/gated_chains.log)"
	$(SCAN_GATE_ORDER) --def $(SCAN_GATE_BUILD)/gated_chains.def --out $(SCAN_GATE_BUILD)/gated_chains_order.txt \
		> $(SCAN_GATE_BUILD)/gated_chains_order.log 2>&1 || { echo "FAIL: gated_chains order failed"; tail -5 $(SCAN_GATE_BUILD)/gated_chains_order.log; exit 1; }
	@grep -q "^chain 5: 3 flip-flops on clk_core" $(SCAN_GATE_BUILD)/gated_chains_order.log \
		|| { echo "FAIL: gated_chains: chain 5 not traced to clk_core through its gates"; exit 1; }
	@echo "ok: gated_chains order: $$(grep -h '^chain 5:' $(SCAN_GATE_BUILD)/gated_chains_order.log)"

	@# the second gate of chain 5 with its test enable tied low, its functional enable low and high
	$(call expect_scan_gate_failure,gate_test_enable_low,$(SCAN_GATE_SHIFT) --netlist $(SCAN_GATE_CASES)/gate_test_enable_low.v \
		--work $(SCAN_GATE_BUILD)/gate_test_enable_low,clock gate c5_gate: test enable tied low)
	$(call expect_scan_gate_failure,gate_enable_high,$(SCAN_GATE_SHIFT) --netlist $(SCAN_GATE_BUILD)/gate_enable_high.v \
		--work $(SCAN_GATE_BUILD)/gate_enable_high,clock gate c5_gate: test enable tied low)
	@grep -q "^scan_shift: all 8 chains shift\|^chain 5: pattern out after exactly 3 cycles" $(SCAN_GATE_BUILD)/gate_enable_high.log \
		|| { echo "FAIL: gate_enable_high: chain 5 did not shift in simulation, so the case does not show the structural check"; exit 1; }
	$(call expect_scan_gate_failure,gate_test_enable_low_order,$(SCAN_GATE_ORDER) --def $(SCAN_GATE_BUILD)/gate_test_enable_low.def \
		--out $(SCAN_GATE_BUILD)/gate_test_enable_low_order.txt,clock gate c5_gate above c5_f1 does not open while shifting)
