# POWER ESTIMATE AND BREAKDOWN
# Both scripts read a routed netlist with the per-instance power and the
# workload activity of its sign-off run. Release 2.0's estimate is made from
# release 1.3, whose layout and sign-off are built already and are only read
# (at commit c5e1df1, where the release 1.3 layout is built).
R13 ?= build/release-1.3
R20 ?= build/release-2.0
POWER_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
R13_POWER_NETLIST = $(R13)/flow/results/ihp-sg13g2/ranging_modem/metal/6_final.v
R13_POWER_SIGNOFF = $(R13)/signoff
R13_POWER_INPUTS = --netlist $(R13_POWER_NETLIST) --activity $(R13_POWER_SIGNOFF)/activity/activity.tcl \
	--instances $(R13_POWER_SIGNOFF)/power/instances.tsv --liberty $(POWER_LIBERTY)
R20_ESTIMATE = $(R20)/estimate
R20_LIMITS = signoff/ranging_modem_low_power.limits.toml

.PHONY: release20-estimate release13-power-breakdown power-estimate-cases power-breakdown-cases

release20-estimate:
	@mkdir -p $(R20_ESTIMATE)
	python3 scripts/power_estimate.py $(R13_POWER_INPUTS) --limits $(R20_LIMITS) --text $(R20_ESTIMATE)/estimate.txt \
		--csv $(R20_ESTIMATE)/estimate.csv --registers $(R20_ESTIMATE)/registers.csv
	@sed -n '/^SUMMARY/,$$p' $(R20_ESTIMATE)/estimate.txt

release13-power-breakdown:
	python3 scripts/power_breakdown.py $(R13_POWER_INPUTS) --out $(R13)/power_breakdown.txt
	@sed -n '/^GROUPS/,/^total/p' $(R13)/power_breakdown.txt

# SMALL CASES
# One small netlist serves both scripts: an enable bank that saves, one near
# full duty that does not, a bank below a unit gate, a triplicated copy, a plain
# register and an SRAM. Each bad input is the good one with a line taken out or
# put in, and must fail with its own message.
POWER_CASES_BUILD ?= build/power-cases
POWER_CASE = tests/cases/power_estimate
POWER_CASE_INPUTS = --netlist $(POWER_CASE)/netlist.v --activity $(POWER_CASE)/activity.tcl \
	--instances $(POWER_CASE)/instances.tsv --liberty $(POWER_LIBERTY)
POWER_ESTIMATE_CASE = python3 scripts/power_estimate.py --goal-mw 0.1
POWER_BREAKDOWN_CASE = python3 scripts/power_breakdown.py

# Arguments: case folder, name, command, message
define expect_power_failure
	@if $(3) > $(1)/$(2).log 2>&1; then echo "FAIL: $(2) passed"; exit 1; fi
	@grep -qF '$(4)' $(1)/$(2).log || { echo "FAIL: $(2) failed without its message"; cat $(1)/$(2).log; exit 1; }
	@echo "ok: $(2) rejected: $$(cat $(1)/$(2).log)"
endef

power-estimate-cases: POWER_CASE_OUT = $(POWER_CASES_BUILD)/estimate
power-estimate-cases:
	@rm -rf $(POWER_CASE_OUT) && mkdir -p $(POWER_CASE_OUT)
	$(POWER_ESTIMATE_CASE) $(POWER_CASE_INPUTS) --text $(POWER_CASE_OUT)/good.txt --csv $(POWER_CASE_OUT)/good.csv
	@tail -n +2 $(POWER_CASE)/expected.csv | diff - $(POWER_CASE_OUT)/good.csv || { echo "FAIL: the banks differ from expected.csv"; exit 1; }
	@echo "ok: three gated banks and one left ungated, as expected: $$(tail -1 $(POWER_CASE_OUT)/good.txt)"

	@grep -vF '(load_a)' $(POWER_CASE)/activity.tcl > $(POWER_CASE_OUT)/no_enable.tcl
	$(call expect_power_failure,$(POWER_CASE_OUT),no_enable,$(POWER_ESTIMATE_CASE) $(POWER_CASE_INPUTS) \
		--activity $(POWER_CASE_OUT)/no_enable.tcl --text $(POWER_CASE_OUT)/bad.txt --csv $(POWER_CASE_OUT)/bad.csv,no activity for load_a (enable))
	@sed '1i set load_a 1' $(POWER_CASE)/activity.tcl > $(POWER_CASE_OUT)/unread.tcl
	$(call expect_power_failure,$(POWER_CASE_OUT),unread_line,$(POWER_ESTIMATE_CASE) $(POWER_CASE_INPUTS) \
		--activity $(POWER_CASE_OUT)/unread.tcl --text $(POWER_CASE_OUT)/bad.txt --csv $(POWER_CASE_OUT)/bad.csv,unread.tcl:1: cannot read the line)
	@grep -vF 'u_a.word_reg[2]' $(POWER_CASE)/instances.tsv > $(POWER_CASE_OUT)/no_register.tsv
	$(call expect_power_failure,$(POWER_CASE_OUT),missing_power,$(POWER_ESTIMATE_CASE) $(POWER_CASE_INPUTS) \
		--instances $(POWER_CASE_OUT)/no_register.tsv --text $(POWER_CASE_OUT)/bad.txt --csv $(POWER_CASE_OUT)/bad.csv,no power for 1 instances)
	@grep -v '^endmodule' $(POWER_CASE)/netlist.v > $(POWER_CASE_OUT)/cut.v
	$(call expect_power_failure,$(POWER_CASE_OUT),cut_netlist,$(POWER_ESTIMATE_CASE) $(POWER_CASE_INPUTS) \
		--netlist $(POWER_CASE_OUT)/cut.v --text $(POWER_CASE_OUT)/bad.txt --csv $(POWER_CASE_OUT)/bad.csv,0 modules)
	$(call expect_power_failure,$(POWER_CASE_OUT),no_activity,$(POWER_ESTIMATE_CASE) $(POWER_CASE_INPUTS) \
		--activity $(POWER_CASE_OUT)/absent.tcl --text $(POWER_CASE_OUT)/bad.txt --csv $(POWER_CASE_OUT)/bad.csv,cannot read the activity file)

power-breakdown-cases: POWER_CASE_OUT = $(POWER_CASES_BUILD)/breakdown
power-breakdown-cases:
	@rm -rf $(POWER_CASE_OUT) && mkdir -p $(POWER_CASE_OUT)
	$(POWER_ESTIMATE_CASE) $(POWER_CASE_INPUTS) --text $(POWER_CASE_OUT)/estimate.txt --csv $(POWER_CASE_OUT)/estimate.csv \
		--registers $(POWER_CASE_OUT)/registers.csv
	$(POWER_BREAKDOWN_CASE) $(POWER_CASE_INPUTS) --estimate $(POWER_CASE_OUT)/estimate.csv \
		--estimate-registers $(POWER_CASE_OUT)/registers.csv --out $(POWER_CASE_OUT)/good.txt
	@tail -n +2 tests/cases/power_breakdown/expected.txt > $(POWER_CASE_OUT)/expected.txt
	@sed -n '/^GROUPS/,$$p' $(POWER_CASE_OUT)/good.txt | diff $(POWER_CASE_OUT)/expected.txt - \
		|| { echo "FAIL: the breakdown differs from expected.txt"; exit 1; }
	@echo "ok: groups and units as expected, gate and bank: $$(tail -1 $(POWER_CASE_OUT)/good.txt | awk '{print $$1, $$(NF-1), $$NF}')"

	@printf 'ghost_1\tsg13g2_inv_1\t1e-07\t0.0\t1e-10\t1.001e-07\n' | cat $(POWER_CASE)/instances.tsv - > $(POWER_CASE_OUT)/ghost.tsv
	$(call expect_power_failure,$(POWER_CASE_OUT),foreign_instance,$(POWER_BREAKDOWN_CASE) $(POWER_CASE_INPUTS) \
		--instances $(POWER_CASE_OUT)/ghost.tsv --out $(POWER_CASE_OUT)/bad.txt,no instance ghost_1 (sg13g2_inv_1))
	@sed '1s/total_w/total/' $(POWER_CASE)/instances.tsv > $(POWER_CASE_OUT)/header.tsv
	$(call expect_power_failure,$(POWER_CASE_OUT),bad_header,$(POWER_BREAKDOWN_CASE) $(POWER_CASE_INPUTS) \
		--instances $(POWER_CASE_OUT)/header.tsv --out $(POWER_CASE_OUT)/bad.txt,the header is not)
	@grep -vF 'u_c_gate.u_cell.GATE' $(POWER_CASE)/activity.tcl > $(POWER_CASE_OUT)/no_gate.tcl
	$(call expect_power_failure,$(POWER_CASE_OUT),no_gate_activity,$(POWER_BREAKDOWN_CASE) $(POWER_CASE_INPUTS) \
		--activity $(POWER_CASE_OUT)/no_gate.tcl --out $(POWER_CASE_OUT)/bad.txt,no activity for u_c_gate.u_cell.GATE)
	$(call expect_power_failure,$(POWER_CASE_OUT),lone_estimate,$(POWER_BREAKDOWN_CASE) $(POWER_CASE_INPUTS) \
		--estimate $(POWER_CASE_OUT)/estimate.csv --out $(POWER_CASE_OUT)/bad.txt,go together)
