# RELEASE 3.2: RELEASE 3.1 WITH THE CORE HALVES OF THE LINK WAITING FOR THE FABRIC
# HALF TO SEE A CORE RESET, AND THE CLOCK TREE'S LEAVES BALANCED ON THE ROUTED DESIGN
# The sources are release 3.1's with the patches in eco/release-3.2. The layout
# is built again from synthesis with release 3.1's constraints and settings on
# the release 3.1 outline and pins. The ECO stage then balances the core clock's
# leaves (flow/clock_balance.tcl) before its repair, and the result is signed off
# with release 3.0's limits.
R32 ?= build/release-3.2
R32_SRC = $(R32)/src
R32_PATCHES = $(R31_PATCHES) $(sort $(wildcard eco/release-3.2/*.patch))
R32_CONFIG = signoff/ranging_modem_short_resets.toml
R32_RTL = $(addprefix $(R32_SRC)/,$(RTL_FILES))
R32_DESIGN = $(R32)/design.json

R32_FLOW = $(R32)/flow
R32_RESULTS = $(R32_FLOW)/results/ihp-sg13g2/ranging_modem
R32_FINAL = $(R32_RESULTS)/eco
R32_NETLIST = $(R32)/synth/ranging_modem.v
R32_SIGNOFF = $(R32)/signoff
R32_REPORTS = $(R32)/reports

# The draw on the release 3.2 sources leaves release 3.0's seven survivors
R32_SURVIVORS = tests/cases/mutant_proofs/survivors_release30.toml

R32_OWN_CHECKS = release20-listed-checks release20-routed-gates release20-floorplan-check release20-chain-order \
	release32-clock-compare release20-gating-checks release32-sram-reads release32-reset-paths

R32_MAKE = $(MAKE) --no-print-directory R20=$(R32) \
	R20_MAKEFILES="flow/release20.mk flow/release30.mk flow/release31.mk flow/release32.mk" \
	R20_PATCHES="$(R32_PATCHES)" R20_CONFIG=$(R32_CONFIG) \
	R20_SYNTH_SDC=constraints/func_fast.sdc R20_FUNC_SDC=constraints/func_fast.sdc R20_FLOW_CONFIG=$(R30_FLOW_CONFIG) \
	R20_CONSTRAINTS="$(R30_CONSTRAINTS)" R20_SDC_SUFFIX=fast R20_COVERAGE_KEY=spare_coverage_fast \
	R20_OWN_CHECKS="$(R32_OWN_CHECKS)" R20_SURVIVORS=$(R32_SURVIVORS) \
	R20_TMR_FILL=$(R30_TMR_FILL) R20_PLACE_SETTINGS="$(R30_PLACE_SETTINGS)" R20_RELEASE_NAME=release-3.2 \
	R20_HANDOFF_MODES="func_fast shift_fast" R20_RECORD=runs/release-3.2.sha256 \
	R20_DESIGN_ARGS="--flow-config flow/config_fast.mk --flow-sdc constraints/func_fast.sdc"

R32_STAGES = src model bench synth synth-equiv gate-check floorplan place cts grt route final layout \
	own-checks mutant-proofs signoff views handoff map check record

.PHONY: $(addprefix release32-,$(R32_STAGES)) release32-early

# Inside the release 2.0 rules the release 3.2 folder is theirs
ifneq ($(R20),$(R32))
$(R32)/src.done: FORCE
	$(R32_MAKE) $@

release32-src: $(R32)/src.done

release32-model: $(R32)/src.done
	cd $(R32_SRC) && python3 -m pytest -q -p no:cacheprovider model

release32-bench: $(R32)/src.done
	signoff run $(R32_CONFIG) --only lock,design,bench --out $(R32)/signoff-bench

$(addprefix release32-,$(filter-out src model bench,$(R32_STAGES))):
	$(R32_MAKE) $(patsubst release32-%,release20-%,$@)

# The [frozen] table and the clock comparison read the routed release 3.1 layout
release32-signoff release32-own-checks: release31-layout

# EARLY CHECK
release32-early: release32-synth
	signoff run $(R32_CONFIG) --early $(R32_NETLIST) --out $(R32)/signoff-early
endif

# LEAF BALANCE
# Inside the release 2.0 rules on the release 3.2 folder, the ECO stage runs the
# balance in its first round, and the stage is built again when the script changes.
ifeq ($(R20),$(R32))
ECO_SETTINGS += flow/clock_balance.tcl
export ECO_EDITS = $(abspath flow/clock_balance.tcl)
endif

# CLOCK ARRIVAL AGAINST RELEASE 3.1
# Each release with its own sign-off extraction at the slow corner. Release
# 3.1's comes from the command's parasitics check alone.
R31_PARASITICS = $(R31)/signoff-parasitics
R31_PARASITICS_SPEF = $(R31_PARASITICS)/parasitics/slow_1p08V_125C.spef

$(R31_PARASITICS_SPEF): $(R31_FINAL)/6_final.def $(R31_CONFIG)
	signoff run $(R31_CONFIG) --only parasitics --out $(R31_PARASITICS) > $(R31)/signoff-parasitics.log 2>&1 \
		|| { tail -5 $(R31)/signoff-parasitics.log; exit 1; }
	@grep -q "^SIGNOFF PARTIAL" $(R31)/signoff-parasitics.log || { echo "release 3.1 parasitics: no verdict"; exit 1; }
	@test -s $@ || { echo "release 3.1 parasitics: no $@"; exit 1; }

.PHONY: release32-clock-compare release32-sram-reads release32-reset-paths
release32-clock-compare: CLOCK_COMPARE = $(R32)/checks/clock_compare
release32-clock-compare: $(R31_PARASITICS_SPEF)
	@mkdir -p $(CLOCK_COMPARE) $(R32_REPORTS)
	@for file in $(R31_FINAL)/6_final.def $(R31_PARASITICS_SPEF) $(R32_FINAL)/6_final.def; do \
		test -s $$file || { echo "clock_compare: missing $$file"; exit 1; }; done
	@test $(R32_SIGNOFF)/parasitics/slow_1p08V_125C.spef -nt $(R32_FINAL)/6_final.def \
		|| { echo "clock_compare: no sign-off extraction of release 3.2 newer than its routed DEF"; exit 1; }
	$(call clock_session,release31,$(R31_FINAL)/6_final.def,$(R31_PARASITICS_SPEF),constraints/func_fast.sdc)
	$(call clock_session,release32,$(R32_FINAL)/6_final.def,$(R32_SIGNOFF)/parasitics/slow_1p08V_125C.spef,constraints/func_fast.sdc)
	$(call compare_arrival,$(CLOCK_COMPARE)/release31.txt,$(CLOCK_COMPARE)/release32.txt,$(R32_REPORTS)/clock_compare.txt)

# SRAM READ PATHS
release32-sram-reads:
	$(call sram_reads,$(R32_FINAL)/6_final.odb,$(R32_SIGNOFF)/parasitics/slow_1p08V_125C.spef,constraints/func_fast.sdc,$(R32_REPORTS)/sram_reads.txt)

# PATHS FROM THE FAR-RESET SYNCHRONIZERS
# Release 3.1's two synchronizers, and the register that holds the core halves
# until the fabric half has seen a core reset. That register is set on a clock
# edge and cleared only by the core reset, so only its rise is clocked.
R32_RESET_OUTPUTS = u_link.u_fabric_up_sync.q u_link.u_core_up_seen_sync.q u_link.core_reset_echoed:rise

release32-reset-paths: export RESET_PATH_OUTPUTS = $(R32_RESET_OUTPUTS)
release32-reset-paths:
	$(call reset_paths,$(R32_FINAL)/6_final.odb,$(R32_SIGNOFF),constraints/func_fast.sdc,$(R32_REPORTS),slow fast)

# PATH CLASSES AND PICTURE
# Every endpoint of the routed release 3.2 layout under 7 ns of slack in its
# class, with the sign-off extraction, and the worst path of each class drawn on
# the die as for release 3.1
R32_PICTURE = $(R32)/picture

.PHONY: release32-classes
release32-classes: SLACK_BELOW = 7.0
release32-classes:
	$(call path_classes,$(R32_FINAL)/6_final.odb,$(R32_SIGNOFF)/parasitics/slow_1p08V_125C.spef,$(R32_PICTURE))

$(R32_PICTURE)/points.txt: release32-classes flow/report_class_paths.tcl scripts/path_picture.py
	$(KLAYOUT_PYTHON) scripts/path_picture.py --paths $(R32_PICTURE)/paths.txt --write-worst $(R32_PICTURE)/worst.txt
	CORNER=slow DB=$(R32_FINAL)/6_final.odb SPEF=$(R32_SIGNOFF)/parasitics/slow_1p08V_125C.spef SDC=$(PATH_CLASSES_SDC) \
		WORST=$(R32_PICTURE)/worst.txt REPORT=$@.new $(PNR_VIEWS_RUN) flow/report_class_paths.tcl > $(R32_PICTURE)/points.log 2>&1 \
		|| { tail -5 $(R32_PICTURE)/points.log; exit 1; }
	@grep -h '^class_paths:' $(R32_PICTURE)/points.log
	mv $@.new $@

runs/016-release-3.2.png: $(R32_PICTURE)/points.txt $(R32_FINAL)/6_final.def scripts/path_picture.py scripts/layout_picture.py
	$(KLAYOUT_PYTHON) scripts/path_picture.py --paths $(R32_PICTURE)/paths.txt --points $< --def $(R32_FINAL)/6_final.def \
		$(foreach l,$(FLOORPLAN_LEFS),--lef $(l)) --title 'Release 3.2' --out $@ --width 720

# Release 3.1's layout has no such register, and release 3.2's timed from the
# register's fall as well must fail on the fall through the FIFO controls' clears
R32_RESET_PATH_CASES = $(R32)/reset-paths-cases

.PHONY: release32-reset-paths-cases
release32-reset-paths-cases: $(R31_PARASITICS_SPEF)
	@rm -rf $(R32_RESET_PATH_CASES) && mkdir -p $(R32_RESET_PATH_CASES)
	@if RESET_PATH_OUTPUTS="$(R32_RESET_OUTPUTS)" $(MAKE) --no-print-directory release31-reset-paths-run \
		RESET_PATHS_ARGS="$(R31_FINAL)/6_final.odb $(R31_PARASITICS) constraints/func_fast.sdc $(R32_RESET_PATH_CASES)/release31 slow" \
		> $(R32_RESET_PATH_CASES)/release31.log 2>&1; then echo "FAIL: release 3.1's layout passed"; exit 1; fi
	@grep -q "registers named u_link.core_reset_echoed" $(R32_RESET_PATH_CASES)/release31.log \
		|| { echo "FAIL: release 3.1's layout failed without its message"; tail -3 $(R32_RESET_PATH_CASES)/release31.log; exit 1; }
	@echo "ok: release31 rejected: $$(grep -h -m1 'registers named' $(R32_RESET_PATH_CASES)/release31.log)"
	@if RESET_PATH_OUTPUTS="u_link.core_reset_echoed" $(MAKE) --no-print-directory release31-reset-paths-run \
		RESET_PATHS_ARGS="$(R32_FINAL)/6_final.odb $(R32_SIGNOFF) constraints/func_fast.sdc $(R32_RESET_PATH_CASES)/both_edges slow" \
		> $(R32_RESET_PATH_CASES)/both_edges.log 2>&1; then echo "FAIL: both edges passed"; exit 1; fi
	@grep -q "reset_paths: FAIL" $(R32_RESET_PATH_CASES)/both_edges.log \
		|| { echo "FAIL: both edges failed without its verdict"; tail -3 $(R32_RESET_PATH_CASES)/both_edges.log; exit 1; }
	@echo "ok: both edges rejected: $$(grep -h '^u_link.core_reset_echoed' $(R32_RESET_PATH_CASES)/both_edges.log)"
