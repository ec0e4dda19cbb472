# RELEASE 2.0 SIGN-OFF
# The checks of release 1.3 that carry over to a new implementation, on the
# routed release 2.0 layout. Release 1.3's ECO targets (cells added, moved and
# resized, the frozen base layers and clock tree, slack within 0.02 ns of the
# release before, the mask list) belong to a fix on a routed database and are
# not run.
R20_SIGNOFF ?= $(R20)/signoff
R20_REPORTS = $(R20)/reports
R20_CHECKS_BUILD = $(R20)/checks
R20_CHECKS = FINAL_RESULTS=$(R20_FINAL) REPORTS=$(R20_REPORTS) CHECKS_BUILD=$(R20_CHECKS_BUILD) \
	SPACING_NETLIST=$(R20_NETLIST) CHECK_DESIGN=$(R20_DESIGN) SIGNOFF_OUT=$(R20_SIGNOFF) SCAN_SPARES='spare_*'
R20_OWN_CHECKS = release20-listed-checks release20-routed-gates release20-floorplan-check release20-chain-order \
	release20-clock-compare release20-gating-checks

.PHONY: release20-own-checks release20-listed-checks release20-routed-coverage release20-routed-gates \
	release20-floorplan-check release20-chain-order release20-clock-compare release20-gating-checks \
	release20-mutant-proofs release20-signoff release20-own-check-cases release20-mutant-proof-cases \
	release20-chain-case release20-compare-case

# OWN CHECKS
# Every check runs, and the target fails if any of them fails. The layout is
# taken as it stands; `make release20-layout` builds it.
release20-own-checks:
	@status=0; \
	$(MAKE) --no-print-directory own-checks $(R20_CHECKS) || status=1; \
	for check in $(R20_OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check || { echo "own check failed: $$check"; status=1; }; \
	done; exit $$status

# The pending row spare_coverage holds release 1.2's far registers, which stay in
# releases 1.2 and 1.3, so release 2.0's coverage is listed under a key of its own.
R20_COVERAGE_KEY ?= spare_coverage_low_power
release20-listed-checks:
	$(call listed_check,$(R20_COVERAGE_KEY),release20-routed-coverage,spare_coverage: FAIL$(comma) [0-9]+ fault)

# SPARE COVERAGE ON THE ROUTED DEF
# Every register against the nearest island, a copy's register against the
# islands of its own copy, with the eleven copy registers that release 1.2 left
# beyond 100 um
release20-routed-coverage:
	@mkdir -p $(R20_REPORTS) $(R20_CHECKS_BUILD)
	@set -f; python3 scripts/spare_coverage.py --def $(R20_FINAL)/6_final.def $(SPARE_LEFS) --worst 100000 \
		--report $(R20_REPORTS)/spare_coverage.txt > $(R20_CHECKS_BUILD)/spare_coverage.log 2>&1; status=$$?; \
	if [ ! -s $(R20_REPORTS)/spare_coverage.txt ]; then cat $(R20_CHECKS_BUILD)/spare_coverage.log; exit 1; fi; \
	sed '/^Worst/,/^$$/d' $(R20_REPORTS)/spare_coverage.txt; \
	echo "copy registers beyond 100 um in release 1.2:"; \
	for name in $(R12_FAR_REGISTERS); do \
		found=$$(grep -F " $$name\$$" $(R20_REPORTS)/spare_coverage.txt | tail -1); \
		if [ -z "$$found" ]; then echo "  $$name is not in the DEF"; status=1; else echo "$$found"; fi; \
	done; exit $$status

# GATES IN THE ROUTED NETLIST
release20-routed-gates:
	$(MAKE) --no-print-directory release20-gate-check GATE_NETLIST=$(R20_FINAL)/6_final.v GATE_REPORT=$(R20_REPORTS)/gates_routed.txt

# FLOORPLAN CHECK
# The check of the CI flow on the placed release 2.0 design. The placed DEF is
# written from the placed database when it is older, without building the
# layout again.
release20-floorplan-check:
	@mkdir -p $(R20_REPORTS)
	@test -s $(R20_BASE)/3_place.odb || { echo "floorplan check: no placed database $(R20_BASE)/3_place.odb"; exit 1; }
	@if [ $(R20_PLACED_DEF) -ot $(R20_BASE)/3_place.odb ]; then rm -f $(R20_PLACED_DEF); fi
	@$(MAKE) --no-print-directory -o $(R20_FLOW)/place.done PNR_RUN="$(PNR_VIEWS_RUN)" $(R20_PLACED_DEF)
	python3 scripts/check_floorplan.py --def $(R20_PLACED_DEF) --plan $(R20_FLOW)/plan/plan.tcl \
		--config $(R20_FLOW_CONFIG) --pdn flow/pdn.tcl $(SPARE_LEFS) \
		> $(R20_REPORTS)/floorplan_check.txt 2>&1; status=$$?; cat $(R20_REPORTS)/floorplan_check.txt; exit $$status

# CHAIN ORDER
# The chains traced through the routed DEF, clock gates included, must be the
# chains that the shift simulation found on the routed netlist.
# Arguments: chain lengths of the two traces, one "chain N: M flip-flops" a line
define same_chains
	@test $$(wc -l < $(1)) -eq 8 && test $$(wc -l < $(2)) -eq 8 \
		|| { echo "FAIL: chains: $(1) and $(2) do not both hold eight chains"; exit 1; }
	@diff $(1) $(2) > /dev/null || { echo "FAIL: chains: the shift and the chain order differ"; diff $(1) $(2); exit 1; }
	@echo "ok: the shift and the chain order give the same eight chains: $$(sed 's/ flip-flops//' $(1) | tr '\n' ' ')"
endef

release20-chain-order:
	@mkdir -p $(R20_REPORTS) $(R20_CHECKS_BUILD)
	python3 scripts/scan_order.py --def $(R20_FINAL)/6_final.def $(SPARE_LEFS) --spare 'spare_*' \
		--out $(R20_REPORTS)/scan_chains.txt > $(R20_REPORTS)/scan_order.txt 2>&1; status=$$?; \
		cat $(R20_REPORTS)/scan_order.txt; exit $$status
	@test -s $(R20_REPORTS)/scan_shift.txt || { echo "FAIL: chains: no shift report $(R20_REPORTS)/scan_shift.txt"; exit 1; }
	@grep '^chain [0-9]*: [0-9]* flip-flops' $(R20_REPORTS)/scan_shift.txt | cut -d, -f1 > $(R20_CHECKS_BUILD)/chains_shift.txt
	@grep '^chain [0-9]*: [0-9]* flip-flops' $(R20_REPORTS)/scan_order.txt | sed 's/ on .*//' > $(R20_CHECKS_BUILD)/chains_order.txt
	$(call same_chains,$(R20_CHECKS_BUILD)/chains_shift.txt,$(R20_CHECKS_BUILD)/chains_order.txt)

# CLOCK ARRIVAL AGAINST RELEASE 1.3
# Both releases at the slow corner, each with its own sign-off extraction: the
# flow's extraction uses other resistances and capacitances, which alone move
# the arrival by about 0.1 ns. The chip's boundary timing was closed against
# release 1.3, so the mean arrival at the registers on the data ports must stay
# within 0.1 ns of it.
CLOCK_PORTS = sample_* epoch_strobe frame_* link_*
CLOCK_LIMIT_NS = 0.1
CLOCK_COMPARE = $(R20_CHECKS_BUILD)/clock_compare
# Release 1.3's sign-off extraction, from the command's parasitics check alone in
# a folder of its own, so that the comparison needs no whole run of release 1.3.
# Release 1.3's layout is built at commit c5e1df1 (flow/sources.mk), so this
# comparison, like the [frozen] table of release 2.0's sign-off, runs there.
R13_PARASITICS = $(R13)/signoff-parasitics
R13_SLOW_SPEF = $(R13_PARASITICS)/parasitics/slow_1p08V_125C.spef
R20_SLOW_SPEF = $(R20_SIGNOFF)/parasitics/slow_1p08V_125C.spef

# Arguments: name, routed DEF, SPEF, constraints
define clock_session
	sed '/^DIVIDERCHAR/!s#/#__#g' $(2) > $(CLOCK_COMPARE)/$(1).def
	sed '/^\*DIVIDER/!s#/#__#g' $(3) > $(CLOCK_COMPARE)/$(1).spef
	CORNER=slow DEF=$(CLOCK_COMPARE)/$(1).def SDC=$(4) SPEF=$(CLOCK_COMPARE)/$(1).spef REPORT=$(CLOCK_COMPARE)/$(1).txt \
		PORT_REGISTERS="$(CLOCK_PORTS)" $(OPENROAD) -no_init -exit scripts/clock_report.tcl > $(CLOCK_COMPARE)/$(1).log 2>&1 \
		|| { tail -5 $(CLOCK_COMPARE)/$(1).log; exit 1; }
	@if grep -E 'STA-16(48|50)|^\[ERROR' $(CLOCK_COMPARE)/$(1).log | head -3 | grep .; then \
		echo "clock_compare: the parasitics of $(1) do not fit its DEF"; exit 1; fi
endef

# Arguments: clock report before, clock report after, comparison
define compare_arrival
	@awk -v limit=$(CLOCK_LIMIT_NS) ' \
		function after(word) { for (i = 1; i < NF; i++) if ($$i == word) return $$(i + 1); return "" } \
		FNR == 1 { side++ } \
		$$1 ~ /^clk_/ && $$2 == "registers" { if (!($$1 in known)) { known[$$1] = 1; clocks[++clock_count] = $$1 } group = "all" } \
		$$1 ~ /^clk_/ && $$2 == "port" && $$3 == "registers" { group = "ports" } \
		$$1 ~ /^clk_/ && ($$2 == "registers" || $$3 == "registers") { \
			key = side SUBSEP $$1 SUBSEP group; count[key] = (group == "all" ? $$3 : $$4); \
			mean[key] = after("mean"); spread[key] = after("spread") } \
		END { \
			printf "Clock arrival at the slow corner without derates, %s against %s\n\n", ARGV[1], ARGV[2]; \
			printf "%-11s %-10s %11s %9s %9s %8s %11s %11s\n", "clock", "registers", "count", "mean", "mean", "change", "spread", "spread"; \
			printf "%-11s %-10s %11s %9s %9s %8s %11s %11s\n", "", "", "before/after", "before", "after", "", "before", "after"; \
			faults = 0; found = 0; summary = ""; \
			for (c = 1; c <= clock_count; c++) for (g = 1; g <= 2; g++) { \
				clock = clocks[c]; group = (g == 1 ? "ports" : "all"); before = 1 SUBSEP clock SUBSEP group; later = 2 SUBSEP clock SUBSEP group; \
				if (!(before in mean) || !(later in mean) || mean[before] == "" || mean[later] == "") { \
					printf "%-11s %-10s missing in %s\n", clock, group, (before in mean ? ARGV[2] : ARGV[1]); faults++; continue } \
				change = mean[later] - mean[before]; \
				printf "%-11s %-10s %5d/%-5d %9.3f %9.3f %+8.3f %11.3f %11.3f\n", clock, group, count[before], count[later], \
					mean[before], mean[later], change, spread[before], spread[later]; \
				if (group == "ports") { found++; summary = summary sprintf(" %s %+.3f", clock, change); \
					if (change > limit + 1e-9 || -change > limit + 1e-9) { \
						failed = failed sprintf(" %s %+.3f ns", clock, change); faults++ } } } \
			printf "\n"; \
			if (!found) { print "clock_compare: FAIL, no port registers read"; exit 1 } \
			if (faults) { printf "clock_compare: FAIL, mean arrival at the port registers more than %.3f ns from the release before:%s\n", \
				limit, (failed == "" ? " a clock is missing" : failed); exit 1 } \
			printf "clock_compare: mean arrival at the port registers within %.3f ns of the release before (%s)\n", limit, substr(summary, 2) }' \
		$(1) $(2) > $(3); status=$$?; cat $(3); exit $$status
endef

$(R13_SLOW_SPEF): $(R13)/layout.done $(R13_CONFIG)
	signoff run $(R13_CONFIG) --only parasitics --out $(R13_PARASITICS) > $(R13)/signoff-parasitics.log 2>&1 \
		|| { tail -5 $(R13)/signoff-parasitics.log; exit 1; }
	@grep -q "^SIGNOFF PARTIAL" $(R13)/signoff-parasitics.log || { echo "release 1.3 parasitics: no verdict"; exit 1; }
	@test -s $@ || { echo "release 1.3 parasitics: no $@"; exit 1; }

release20-clock-compare: $(R13_SLOW_SPEF)
	@mkdir -p $(CLOCK_COMPARE) $(R20_REPORTS)
	@for file in $(R13_FINAL)/6_final.def $(R13_SLOW_SPEF) $(R20_FINAL)/6_final.def; do \
		test -s $$file || { echo "clock_compare: missing $$file"; exit 1; }; done
	@test $(R20_SLOW_SPEF) -nt $(R20_FINAL)/6_final.def \
		|| { echo "clock_compare: no sign-off extraction $(R20_SLOW_SPEF) newer than the routed DEF"; exit 1; }
	$(call clock_session,release13,$(R13_FINAL)/6_final.def,$(R13_SLOW_SPEF),constraints/func.sdc)
	$(call clock_session,release20,$(R20_FINAL)/6_final.def,$(R20_SLOW_SPEF),constraints/func_low_power.sdc)
	$(call compare_arrival,$(CLOCK_COMPARE)/release13.txt,$(CLOCK_COMPARE)/release20.txt,$(R20_REPORTS)/clock_compare.txt)

# CLOCK GATE ENABLES
# The worst setup and hold check at the gates' enable pins in each mode and
# corner, one session each, with the sign-off extraction where it is newer than
# the routed DEF and the flow's otherwise
GATING_MODES = func shift
R20_SDC_SUFFIX ?= low_power
GATING_CORNERS = slow typ fast
GATING_BUILD = $(R20_CHECKS_BUILD)/gating
GATING_REPORT = $(R20_REPORTS)/gating_checks.txt

release20-gating-checks:
	@mkdir -p $(GATING_BUILD) $(R20_REPORTS)
	@test -s $(R20_FINAL)/6_final.odb || { echo "gating_checks: missing $(R20_FINAL)/6_final.odb"; exit 1; }
	@status=0; rm -f $(GATING_BUILD)/*.txt; \
	for corner in $(GATING_CORNERS); do \
		case $$corner in slow) name=slow_1p08V_125C;; typ) name=typ_1p20V_25C;; fast) name=fast_1p32V_m40C;; esac; \
		spef=$(R20_SIGNOFF)/parasitics/$$name.spef; \
		if [ ! $$spef -nt $(R20_FINAL)/6_final.def ]; then spef=$(R20_FINAL)/6_final.spef; fi; \
		for mode in $(GATING_MODES); do \
			CORNER=$$corner MODE=$$mode DB=$(R20_FINAL)/6_final.odb SPEF=$$spef SDC=constraints/$${mode}_$(R20_SDC_SUFFIX).sdc \
				REPORT=$(GATING_BUILD)/$${mode}_$$corner.txt $(PNR_VIEWS_RUN) flow/report_gating.tcl \
				> $(GATING_BUILD)/$${mode}_$$corner.log 2>&1 || status=1; \
			grep -h '^gating_checks:' $(GATING_BUILD)/$${mode}_$$corner.log \
				|| { echo "gating_checks: $$mode $$corner gave no verdict"; tail -3 $(GATING_BUILD)/$${mode}_$$corner.log; status=1; }; \
		done; \
	done; \
	{ echo "Clock gate enable checks of $(R20_FINAL)/6_final.odb, worst over the GATE pins of every sg13g2_slgcp_1"; echo; \
	  printf '%-6s %-6s %9s %9s %6s  %s\n' mode corner "setup ns" "hold ns" gates parasitics; \
	  for corner in $(GATING_CORNERS); do for mode in $(GATING_MODES); do \
		file=$(GATING_BUILD)/$${mode}_$$corner.txt; \
		if [ -s $$file ]; then awk -v mode=$$mode -v corner=$$corner \
			'/^Mode/ { source = $$NF } /clock gates/ { gates = $$1 } $$1 == "setup" { setup = $$3 } $$1 == "hold" { hold = $$3 } \
			END { printf "%-6s %-6s %9s %9s %6s  %s\n", mode, corner, setup, hold, gates, source }' $$file; \
		else printf '%-6s %-6s  no report\n' $$mode $$corner; fi; \
	  done; done; echo; \
	  for corner in $(GATING_CORNERS); do for mode in $(GATING_MODES); do \
		cat $(GATING_BUILD)/$${mode}_$$corner.txt $(GATING_BUILD)/$${mode}_$$corner.txt.paths 2>/dev/null; echo; \
	  done; done; } > $(GATING_REPORT); \
	awk 'NF == 0 { blank++ } blank < 2' $(GATING_REPORT); \
	exit $$status

# MUTANT PROOFS
# The survivors of release 2.0's draw, proved masked on the patched sources
R20_SURVIVORS ?= tests/cases/mutant_proofs/survivors_release20.toml
release20-mutant-proofs: $(R20)/src.done
	$(MUTANT_PROOF) --manifest $(R20_SURVIVORS) --root $(R20_SRC) --work $(R20)/mutant_proofs

# SIGN-OFF
release20-signoff: $(R20_FLOW)/eco.done $(R20_NETLIST)
	signoff run $(R20_CONFIG) $(SIGNOFF_ARGS) --out $(R20_SIGNOFF); status=$$?; \
		$(MAKE) --no-print-directory release20-own-checks || status=1; \
		$(MAKE) --no-print-directory release20-mutant-proofs || status=1; \
		exit $$status

# BAD INPUTS
# A triplet with a clock gate in each copy: copy a's compare or gated clock
# buffer beside copy b, and copy b's register on copy a's gated clock. Chain
# lengths that differ by one flip-flop. Release 2.0 later than release 1.3 by
# more than the limit, and a report without port registers. A gate enable that
# misses its setup check at a short clock period. Layer settings that come from
# an included file.
R20_CASES = $(R20)/own-check-cases
SPACING_RUN = python3 scripts/triplet_spacing.py --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
GATING_CASES = tests/cases/gating
CLOCK_CASES = tests/cases/clock_report
CHAIN_CASES = tests/cases/chain_lengths
FLOORPLAN_CASE = python3 scripts/check_floorplan.py --def $(SPARE_FLOORPLAN_CASES)/hook.def \
	--plan $(SPARE_FLOORPLAN_CASES)/plan.tcl --pdn flow/pdn.tcl $(SPARE_CELL_LEF)

define expect_r20_failure
	@if $(2) > $(R20_CASES)/$(1).log 2>&1; then echo "FAIL: $(1) passed"; exit 1; fi
	@grep -q "$(strip $(3))" $(R20_CASES)/$(1).log || { echo "FAIL: $(1) failed without its message"; tail -5 $(R20_CASES)/$(1).log; exit 1; }
	@echo "ok: $(1) rejected: $$(grep -h "$(strip $(3))" $(R20_CASES)/$(1).log | head -1)"
endef

release20-own-check-cases:
	@rm -rf $(R20_CASES) && mkdir -p $(R20_CASES)

	@# spacing with the copies' gates in their cones
	$(SPACING_RUN) --def $(SPACING_CASES)/gated.def --netlist $(SPACING_CASES)/gated.v --final $(SPACING_CASES)/gated_final.v \
		--report $(R20_CASES)/spacing_gated.txt > $(R20_CASES)/spacing_gated.log
	@test $$(grep -cE '^u_unit.u_keep_tmr_[abc] +1 +1 +1$$' $(R20_CASES)/spacing_gated.txt) -eq 3 \
		|| { echo "FAIL: spacing_gated: the gates, compares and gated clock buffers are not in the cones"; exit 1; }
	@echo "ok: spacing_gated passes: $$(tail -1 $(R20_CASES)/spacing_gated.txt)"
	sed '/u_keep_tmr_a\/_2_ /s/( 12000 7560 )/( 12000 26460 )/' $(SPACING_CASES)/gated.def > $(R20_CASES)/compare_close.def
	sed '/clkbuf_0_u_unit_u_keep_tmr_a_gated /s/( 24960 7560 )/( 24960 34020 )/' $(SPACING_CASES)/gated.def > $(R20_CASES)/clock_close.def
	sed '/u_keep_tmr_b\/q\$$_DFF_PN0_ /s/\.CLK(clknet_b)/.CLK(clknet_a)/' $(SPACING_CASES)/gated_final.v > $(R20_CASES)/crossed_final.v
	$(call expect_r20_failure,spacing_compare_close,$(SPACING_RUN) --def $(R20_CASES)/compare_close.def \
		--netlist $(SPACING_CASES)/gated.v --final $(SPACING_CASES)/gated_final.v --report $(R20_CASES)/compare_close.txt,\
		u_keep_tmr_a/_2_.*TOO CLOSE)
	$(call expect_r20_failure,spacing_clock_close,$(SPACING_RUN) --def $(R20_CASES)/clock_close.def \
		--netlist $(SPACING_CASES)/gated.v --final $(SPACING_CASES)/gated_final.v --report $(R20_CASES)/clock_close.txt,\
		clkbuf_0_u_unit_u_keep_tmr_a_gated.*TOO CLOSE)
	$(call expect_r20_failure,spacing_crossed_clock,$(SPACING_RUN) --def $(SPACING_CASES)/gated.def --netlist $(SPACING_CASES)/gated.v \
		--final $(R20_CASES)/crossed_final.v --report $(R20_CASES)/crossed.txt,\
		carries the gated clock of u_unit.u_keep_tmr_a into u_unit.u_keep_tmr_b)

	@# chain order against the shift
	$(call same_chains,$(CHAIN_CASES)/before.txt,$(CHAIN_CASES)/before.txt)
	$(call expect_r20_failure,chains_one_longer,$(MAKE) --no-print-directory -s release20-chain-case \
		CHAIN_AFTER=$(CHAIN_CASES)/one_longer.txt,FAIL: chains: the shift and the chain order differ)

	@# clock arrival against release 1.3
	sed '/^clk_core   port registers/s/mean 1.496/mean 1.620/' $(CLOCK_CASES)/release13_slow.txt > $(R20_CASES)/clock_late.txt
	grep -v 'port registers' $(CLOCK_CASES)/release13_slow.txt > $(R20_CASES)/clock_no_ports.txt
	sed '/^clk_core   port registers/s/mean 1.496/mean 1.580/' $(CLOCK_CASES)/release13_slow.txt > $(R20_CASES)/clock_near.txt
	$(call compare_arrival,$(CLOCK_CASES)/release13_slow.txt,$(R20_CASES)/clock_near.txt,$(R20_CASES)/clock_near.log)
	@echo "ok: clock_near passes: $$(tail -1 $(R20_CASES)/clock_near.log)"
	$(call expect_r20_failure,clock_late,$(MAKE) --no-print-directory -s release20-compare-case CLOCK_AFTER=$(R20_CASES)/clock_late.txt,\
		clock_compare: FAIL.*clk_core +0.124 ns)
	$(call expect_r20_failure,clock_no_ports,$(MAKE) --no-print-directory -s release20-compare-case \
		CLOCK_AFTER=$(R20_CASES)/clock_no_ports.txt,clock_compare: FAIL)

	@# gate enables on a small placed design
	NETLIST=$(GATING_CASES)/gated.v DB=$(R20_CASES)/gated.odb SPEF=$(R20_CASES)/gated.spef \
		$(PNR_VIEWS_RUN) $(GATING_CASES)/case_layout.tcl > $(R20_CASES)/gated_layout.log 2>&1 \
		|| { tail -5 $(R20_CASES)/gated_layout.log; exit 1; }
	sed 's/-period 7.52/-period 0.5/' $(GATING_CASES)/gated.sdc > $(R20_CASES)/gated_fast.sdc
	CORNER=slow MODE=func DB=$(R20_CASES)/gated.odb SPEF=$(R20_CASES)/gated.spef SDC=$(GATING_CASES)/gated.sdc \
		REPORT=$(R20_CASES)/gating_good.txt $(PNR_VIEWS_RUN) flow/report_gating.tcl > $(R20_CASES)/gating_good.log 2>&1 \
		|| { tail -5 $(R20_CASES)/gating_good.log; exit 1; }
	@echo "ok: gating_good passes: $$(grep '^setup' $(R20_CASES)/gating_good.txt)"
	$(call expect_r20_failure,gating_setup_missed,env CORNER=slow MODE=func DB=$(R20_CASES)/gated.odb \
		SPEF=$(R20_CASES)/gated.spef SDC=$(R20_CASES)/gated_fast.sdc REPORT=$(R20_CASES)/gating_fast.txt \
		$(PNR_VIEWS_RUN) flow/report_gating.tcl,gating_checks: func slow FAIL)
	@grep -q "^setup worst  -[0-9.]* ns at u_gate/GATE, 1 gates below zero" $(R20_CASES)/gating_fast.txt \
		|| { echo "FAIL: gating_setup_missed: no negative setup in the report"; exit 1; }

	@# the floorplan check's settings read through the file that they include:
	@# release 2.0's give Metal2 to Metal5, and a sibling file with TopMetal1 fails
	printf '%s\n' 'include $$(dir $$(lastword $$(MAKEFILE_LIST)))layers.mk' > $(R20_CASES)/settings.mk
	printf '%s\n' 'export MIN_ROUTING_LAYER = Metal2' 'export MAX_ROUTING_LAYER = TopMetal1' > $(R20_CASES)/layers.mk
	$(FLOORPLAN_CASE) --config flow/config_low_power.mk > $(R20_CASES)/settings_good.log 2>&1 || true
	@grep -q '^core ' $(R20_CASES)/settings_good.log && ! grep -q 'FAIL signal layers' $(R20_CASES)/settings_good.log \
		|| { echo "FAIL: settings_good: the layers of flow/config.mk were not read"; exit 1; }
	@echo "ok: settings_good passes: no layer fault with flow/config_low_power.mk"
	$(call expect_r20_failure,settings_included_layers,$(FLOORPLAN_CASE) --config $(R20_CASES)/settings.mk,\
		FAIL signal layers Metal2 to TopMetal1)

release20-chain-case:
	$(call same_chains,$(CHAIN_CASES)/before.txt,$(CHAIN_AFTER))

release20-compare-case:
	$(call compare_arrival,$(CLOCK_CASES)/release13_slow.txt,$(CLOCK_AFTER),$(R20_CASES)/compare_case.txt)

# The compare of the run bit's bank broken in all three configuration copies,
# which no voter masks, must be found with the gates taken as enables
release20-mutant-proof-cases: $(R20)/src.done
	@mkdir -p $(R20_CASES)
	$(call expect_r20_failure,mutant_all_config_copies,$(MUTANT_PROOF) --manifest tests/cases/mutant_proofs/unmasked_release20.toml \
		--root $(R20_SRC) --work $(R20)/mutant_proofs/cases,config_bank_compare_all_copies on reset_sequencer: NOT MASKED)

# Where each gate sits against the registers below it; a report, not a check
.PHONY: release20-gate-centres
release20-gate-centres:
	@mkdir -p $(R20_REPORTS)
	python3 scripts/gate_centres.py --netlist $(R20_FINAL)/6_final.v --def $(R20_FINAL)/6_final.def \
		--report $(R20_REPORTS)/gate_centres.txt
