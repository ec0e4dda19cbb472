include tools/sim.mk

CHECKS_BUILD ?= build/checks
REPORTS ?= build/reports
OPENROAD ?= openroad
ROUTED_NETLIST = $(FINAL_RESULTS)/6_final.v
ROUTED_DEF = $(FINAL_RESULTS)/6_final.def
KIT_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
CELL_MODELS = --cells $(KIT_MODELS)/sg13g2_stdcell.v --primitives $(KIT_MODELS)/sg13g2_udp.v
SRAM_MODELS = $(foreach m,$(SRAMS),--model tb/models/$(m).v)
CHECK_LEFS = $(foreach l,$(FLOORPLAN_LEFS),--lef $(l))
CHECK_DESIGN ?= design.json
SPACING_NETLIST ?= $(SYNTH_NETLIST)

.PHONY: own-checks own-check-cases scan-shift four-state triplet-spacing utilization clock-report

# OWN CHECKS ON THE ROUTED DESIGN
# Every check runs, and the target fails if any of them fails. The routed design
# is taken as it stands; `make final` builds it.
OWN_CHECKS = scan-shift four-state triplet-spacing utilization clock-report

own-checks:
	@status=0; for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || { echo "own check failed: $$check"; status=1; }; \
	done; exit $$status

scan-shift:
	@mkdir -p $(REPORTS)
	python3 scripts/scan_shift.py --netlist $(ROUTED_NETLIST) $(CHECK_LEFS) $(CELL_MODELS) $(SRAM_MODELS) \
		$(if $(SCAN_SPARES),--spare '$(SCAN_SPARES)') --bench tb/scan_shift_tb.sv --simulator "$(SIM_RUN)" --work $(CHECKS_BUILD)/scan_shift \
		> $(REPORTS)/scan_shift.txt 2>&1; status=$$?; cat $(REPORTS)/scan_shift.txt; exit $$status

four-state:
	@mkdir -p $(REPORTS)
	python3 scripts/four_state.py --design $(CHECK_DESIGN) --bench tb/four_state_tb.sv $(CELL_MODELS) $(SRAM_MODELS) \
		--simulator "$(SIM_RUN)" --work $(CHECKS_BUILD)/four_state \
		> $(REPORTS)/four_state.txt 2>&1; status=$$?; cat $(REPORTS)/four_state.txt; exit $$status

triplet-spacing:
	python3 scripts/triplet_spacing.py --def $(ROUTED_DEF) --netlist $(SPACING_NETLIST) --final $(ROUTED_NETLIST) \
		$(CHECK_LEFS) --report $(REPORTS)/triplet_spacing.txt

utilization:
	@mkdir -p $(REPORTS)
	python3 scripts/utilization.py --def $(ROUTED_DEF) $(CHECK_LEFS) \
		> $(REPORTS)/utilization.txt 2>&1; status=$$?; cat $(REPORTS)/utilization.txt; exit $$status

# CLOCK REPORT
# One session per corner. OpenROAD reads a flat name with a '/' in it (the
# triplication copies' cells) as a hierarchical path when it annotates parasitics,
# so run-time copies of the DEF and SPEF spell '/' as '__' in names. The sign-off
# command's own extraction is used when it is newer than the routed DEF.
CLOCK_BUILD = $(CHECKS_BUILD)/clock
SIGNOFF_OUT ?= build/signoff
SIGNOFF_SPEF_slow = $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef
SIGNOFF_SPEF_fast = $(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef

clock-report:
	@mkdir -p $(CLOCK_BUILD) $(REPORTS)
	@test -f $(ROUTED_DEF) || { echo "clock_report: missing $(ROUTED_DEF)"; exit 1; }
	sed '/^DIVIDERCHAR/!s#/#__#g' $(ROUTED_DEF) > $(CLOCK_BUILD)/routed.def
	@for corner in slow fast; do \
		case $$corner in slow) extracted=$(SIGNOFF_SPEF_slow);; fast) extracted=$(SIGNOFF_SPEF_fast);; esac; \
		if [ -f $$extracted ] && [ $$extracted -nt $(ROUTED_DEF) ]; then source=$$extracted; \
		elif [ -f $(FINAL_RESULTS)/6_final.spef ]; then source=$(FINAL_RESULTS)/6_final.spef; else source=""; fi; \
		spef=""; \
		if [ -n "$$source" ]; then spef=$(CLOCK_BUILD)/$$corner.spef; sed '/^\*DIVIDER/!s#/#__#g' $$source > $$spef; fi; \
		echo "clock report, $$corner corner, parasitics $${source:-estimated}"; \
		CORNER=$$corner DEF=$(CLOCK_BUILD)/routed.def SDC=constraints/func.sdc SPEF=$$spef REPORT=$(CLOCK_BUILD)/$$corner.txt \
			CLOCK_GROUPS="$(CLOCK_GROUPS)" \
			$(OPENROAD) -no_init -exit scripts/clock_report.tcl > $(CLOCK_BUILD)/$$corner.log 2>&1 \
			|| { tail -5 $(CLOCK_BUILD)/$$corner.log; exit 1; }; \
		if grep -E 'STA-16(48|50)|^\[ERROR' $(CLOCK_BUILD)/$$corner.log | head -3 | grep .; then \
			echo "clock_report: the parasitics do not fit the design"; exit 1; fi; \
	done
	cat $(CLOCK_BUILD)/slow.txt $(CLOCK_BUILD)/fast.txt > $(REPORTS)/clock_report.txt
	@cat $(REPORTS)/clock_report.txt

# BAD INPUTS
# Each check is run on a bad input and must fail with its own message.
CASES_BUILD = $(CHECKS_BUILD)/cases

define expect_failure
	@if $(2) > $(CASES_BUILD)/$(1).log 2>&1; then echo "FAIL: $(1) passed"; exit 1; fi
	@grep -q "$(3)" $(CASES_BUILD)/$(1).log || { echo "FAIL: $(1) failed without its message"; tail -5 $(CASES_BUILD)/$(1).log; exit 1; }
	@echo "ok: $(1) rejected: $$(grep -h "$(3)" $(CASES_BUILD)/$(1).log | head -1)"
endef

SPACING_CASES = tests/cases/triplet_spacing
SPACING_CASE = python3 scripts/triplet_spacing.py --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	--def $(SPACING_CASES)

SCAN_CASE = python3 scripts/scan_shift.py $(CELL_MODELS) --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	--bench tb/scan_shift_tb.sv --simulator "$(SIM_RUN)"

own-check-cases:
	@rm -rf $(CASES_BUILD) && mkdir -p $(CASES_BUILD)

	@# a scan link cut in chain 3, and a flip-flop of chain 5 whose scan enable is tied low
	sed '/ c3_f1 /s/SCD(c3_q0)/SCD(c3_open)/' tests/cases/scan_shift/chains.v > $(CASES_BUILD)/broken_link.v
	sed '/ c5_f1 /s/SCE(scan_enable)/SCE(zero)/' tests/cases/scan_shift/chains.v > $(CASES_BUILD)/scan_enable_tied.v
	$(call expect_failure,scan_broken_link,$(SCAN_CASE) --netlist $(CASES_BUILD)/broken_link.v --work $(CASES_BUILD)/broken_link,chain 3 broken)
	$(call expect_failure,scan_enable_tied,$(SCAN_CASE) --netlist $(CASES_BUILD)/scan_enable_tied.v --work $(CASES_BUILD)/scan_enable_tied,chain 5: FAIL)

	@# a scan link gated while scan_en is low, as a metal-only fix gates a register's scan
	@# input: through a MUX2 selected by scan_en, and through a NAND2 on scan_en and a
	@# NAND2 with joined inputs as inverter, the chain goes on; through a MUX2 whose
	@# select is tied low it is broken
	sed -e '/ c3_f1 /s/SCD(c3_q0)/SCD(c3_g0)/' \
		-e 's|^ // CHAIN 3$$| // CHAIN 3\n wire c3_g0;\n sg13g2_mux2_1 c3_gate (.A0(zero), .A1(c3_q0), .S(scan_enable), .X(c3_g0));|' \
		-e '/ c4_f2 /s/SCD(c4_q1)/SCD(c4_g1)/' \
		-e 's|^ // CHAIN 4$$| // CHAIN 4\n wire c4_n1;\n wire c4_g1;\n sg13g2_nand2_1 c4_nand (.A(c4_q1), .B(scan_enable), .Y(c4_n1));\n sg13g2_nand2_1 c4_inv (.A(c4_n1), .B(c4_n1), .Y(c4_g1));|' \
		tests/cases/scan_shift/chains.v > $(CASES_BUILD)/gated_links.v
	sed 's/\.S(scan_enable), \.X(c3_g0)/.S(zero), .X(c3_g0)/' $(CASES_BUILD)/gated_links.v > $(CASES_BUILD)/gated_link_off.v
	$(SCAN_CASE) --netlist $(CASES_BUILD)/gated_links.v --work $(CASES_BUILD)/gated_links > $(CASES_BUILD)/gated_links.log 2>&1 \
		|| { echo "FAIL: scan_gated_links failed"; tail -5 $(CASES_BUILD)/gated_links.log; exit 1; }
	@grep -q "^chain 3: 3 flip-flops" $(CASES_BUILD)/gated_links.log && grep -q "^chain 4: 3 flip-flops" $(CASES_BUILD)/gated_links.log \
		|| { echo "FAIL: the gated links were not traced"; exit 1; }
	@echo "ok: scan_gated_links passes: $$(grep -h '^chain [34]:' $(CASES_BUILD)/gated_links.log | tr '\n' ' ')"
	$(call expect_failure,scan_gated_link_off,$(SCAN_CASE) --netlist $(CASES_BUILD)/gated_link_off.v --work $(CASES_BUILD)/gated_link_off,chain 3 broken)

	@# a spare flip-flop with its clock tied is left out by name, and one with a clock is not
	sed 's|^ // CHAIN 0$$| sg13g2_sdfrbpq_1 spare_i001_dff0 (.CLK(zero), .D(zero), .RESET_B(scan_enable), .SCD(zero), .SCE(zero));\n // CHAIN 0|' \
		tests/cases/scan_shift/chains.v > $(CASES_BUILD)/spare_tied.v
	sed 's|^ // CHAIN 0$$| sg13g2_sdfrbpq_1 spare_i001_dff0 (.CLK(core_leaf), .D(zero), .RESET_B(scan_enable), .SCD(zero), .SCE(zero));\n // CHAIN 0|' \
		tests/cases/scan_shift/chains.v > $(CASES_BUILD)/spare_clocked.v
	$(SCAN_CASE) --spare 'spare_*' --netlist $(CASES_BUILD)/spare_tied.v --work $(CASES_BUILD)/spare_tied > $(CASES_BUILD)/spare_tied.log
	@grep -q "1 unused spare flip-flops" $(CASES_BUILD)/spare_tied.log || { echo "FAIL: the tied spare was not left out"; exit 1; }
	@echo "ok: spare_tied passes: $$(grep unused $(CASES_BUILD)/spare_tied.log)"
	$(call expect_failure,scan_spare_clocked,$(SCAN_CASE) --spare 'spare_*' --netlist $(CASES_BUILD)/spare_clocked.v --work $(CASES_BUILD)/spare_clocked,1 scan flip-flops are on no chain)

	@# the reset taken off the flip-flop behind link_out_valid
	mkdir -p $(CASES_BUILD)/four_state_rtl
	cp -r rtl design.json $(CASES_BUILD)/four_state_rtl/
	patch -s -p1 -d $(CASES_BUILD)/four_state_rtl < tests/cases/four_state/output_valid_without_reset.patch
	$(call expect_failure,four_state_no_reset,python3 scripts/four_state.py --design design.json \
		--root $(CASES_BUILD)/four_state_rtl --bench tb/four_state_tb.sv $(CELL_MODELS) $(SRAM_MODELS) \
		--simulator "$(SIM_RUN)" --work $(CASES_BUILD)/four_state,a control output is unknown)

	@# two copies of one triplet 5 um apart
	$(call expect_failure,triplet_spacing_close,$(SPACING_CASE)/close.def --netlist $(SPACING_CASES)/close.v \
		--final $(SPACING_CASES)/close_final.v --report $(CASES_BUILD)/triplet_spacing.txt,TOO CLOSE)

	@# a buffer in one copy's cone that also drives shared logic, placed against another copy
	$(call expect_failure,triplet_spacing_shared_buffer,$(SPACING_CASE)/shared_buffer.def \
		--netlist $(SPACING_CASES)/shared_buffer.v --final $(SPACING_CASES)/shared_buffer_final.v \
		--report $(CASES_BUILD)/triplet_spacing_shared_buffer.txt,tmr_a/fanout9.*TOO CLOSE)

	@# a buffer that carries one copy's next state into another copy
	$(call expect_failure,triplet_spacing_joined,$(SPACING_CASE)/joined.def \
		--netlist $(SPACING_CASES)/joined.v --final $(SPACING_CASES)/joined_final.v \
		--report $(CASES_BUILD)/triplet_spacing_joined.txt,carries the logic of u_unit.u_keep_tmr_a into)

	@# a DEF cut short inside its components
	$(call expect_failure,utilization_truncated,python3 scripts/utilization.py \
		--def tests/cases/utilization/truncated.def --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef,cut short)

	@# a clock without registers
	$(call expect_failure,clock_report_no_registers,env CORNER=slow DEF=tests/cases/clock_report/no_fabric_registers.def \
		SDC=tests/cases/clock_report/clocks.sdc SPEF= REPORT=$(CASES_BUILD)/clock_report.txt \
		$(OPENROAD) -no_init -exit scripts/clock_report.tcl,clk_fabric has no registers)

# CHECKS LISTED AS OPEN
# A check listed in signoff/pending under its own key is open: its miss is
# printed and does not fail the target, and its row must go once it passes. The
# miss must be the check's own verdict (its third argument, a pattern of the
# output): a check that stops before one, on a missing input or a crash, fails.
define listed_check
	@mkdir -p build/listed
	@$(MAKE) --no-print-directory $(2) > build/listed/$(1).log 2>&1; status=$$?; cat build/listed/$(1).log; \
	if [ $$status -eq 0 ]; then \
		if grep -q '^$(1) ' signoff/pending; then echo "FAIL: $(1) passes and must leave signoff/pending"; exit 1; fi; \
	elif ! grep -q '^$(1) ' signoff/pending; then echo "own check failed: $(1)"; exit 1; \
	elif ! grep -qE '$(3)' build/listed/$(1).log; then echo "own check failed: $(1) stopped before its verdict"; exit 1; \
	else echo "open: $(1), listed in signoff/pending"; fi
endef

# A listed check that stops before its verdict (here a target that does not
# exist) must fail, and not pass as open
.PHONY: listed-check-cases listed-check-case-stopped
listed-check-case-stopped:
	$(call listed_check,spare_coverage,no-such-check,spare_coverage: FAIL$(comma) [0-9]+ fault)

listed-check-cases:
	@mkdir -p build
	@if $(MAKE) --no-print-directory listed-check-case-stopped > build/listed-check-case.log 2>&1; then \
		echo "FAIL: a listed check that stopped before its verdict passed"; exit 1; fi
	@grep -q "own check failed: spare_coverage stopped before its verdict" build/listed-check-case.log \
		|| { echo "FAIL: no message"; tail -3 build/listed-check-case.log; exit 1; }
	@echo "ok: a listed check that stopped before its verdict fails"

# RELEASE 1.0 CHECKSUMS
# Release 1.0 keeps building from its own sources. Its routed DEF and GDS are
# compared with the digests recorded from a clean build; the GDS digest leaves
# out the stream's write dates.
R10_RECORD = runs/release-1.0.sha256

.PHONY: release10-check release10-record layout-digest-cases

release10-check: $(FLOW_BUILD)/eco.done
	python3 scripts/layout_digest.py --def $(FINAL_RESULTS)/6_final.def --gds $(FINAL_RESULTS)/6_final.gds --check $(R10_RECORD)

release10-record: $(FLOW_BUILD)/eco.done
	python3 scripts/layout_digest.py --def $(FINAL_RESULTS)/6_final.def --gds $(FINAL_RESULTS)/6_final.gds \
		--write $(R10_RECORD) --note "$(RECORD_NOTE)"

# A stream written anew matches its record; a record with another DEF digest,
# and a stream cut short, must each fail.
LAYOUT_DIGEST_CASES = build/digest-cases

layout-digest-cases:
	@rm -rf $(LAYOUT_DIGEST_CASES) && mkdir -p $(LAYOUT_DIGEST_CASES)
	python3 tests/cases/layout_digest/make_block.py $(LAYOUT_DIGEST_CASES)/block.gds
	python3 scripts/layout_digest.py --def tests/cases/layout_digest/block.def --gds $(LAYOUT_DIGEST_CASES)/block.gds \
		--check tests/cases/layout_digest/right.sha256
	$(call expect_digest_failure,wrong_record,--def tests/cases/layout_digest/block.def \
		--gds $(LAYOUT_DIGEST_CASES)/block.gds --check tests/cases/layout_digest/wrong.sha256,def differ)
	head -c 100 $(LAYOUT_DIGEST_CASES)/block.gds > $(LAYOUT_DIGEST_CASES)/cut.gds
	$(call expect_digest_failure,cut_stream,--def tests/cases/layout_digest/block.def \
		--gds $(LAYOUT_DIGEST_CASES)/cut.gds,cut short)

define expect_digest_failure
	@if python3 scripts/layout_digest.py $(2) > $(LAYOUT_DIGEST_CASES)/$(1).log 2>&1; then echo "FAIL: $(1) passed"; exit 1; fi
	@grep -q "$(3)" $(LAYOUT_DIGEST_CASES)/$(1).log || { echo "FAIL: $(1) failed without its message"; exit 1; }
	@echo "ok: $(1) rejected: $$(grep -h "$(3)" $(LAYOUT_DIGEST_CASES)/$(1).log | head -1)"
endef
