# RELEASE 3.1: RELEASE 3.0 WITH EACH DOMAIN SEEING THE OTHER'S RESET ON ITS OWN CLOCK
# The sources are release 3.0's with the patches in eco/release-3.1. The layout
# is built again from synthesis with release 3.0's constraints and settings on
# the release 3.0 outline and pins, and signed off with release 3.0's limits.
R31 ?= build/release-3.1
R31_SRC = $(R31)/src
R31_PATCHES = $(R30_PATCHES) $(sort $(wildcard eco/release-3.1/*.patch))
R31_CONFIG = signoff/ranging_modem_resets.toml
R31_RTL = $(addprefix $(R31_SRC)/,$(RTL_FILES))
R31_DESIGN = $(R31)/design.json

R31_FLOW = $(R31)/flow
R31_RESULTS = $(R31_FLOW)/results/ihp-sg13g2/ranging_modem
R31_FINAL = $(R31_RESULTS)/eco
R31_NETLIST = $(R31)/synth/ranging_modem.v
R31_SIGNOFF = $(R31)/signoff
R31_REPORTS = $(R31)/reports

# The draw on the release 3.1 sources leaves release 3.0's seven survivors
R31_SURVIVORS = tests/cases/mutant_proofs/survivors_release30.toml

R31_OWN_CHECKS = release20-listed-checks release20-routed-gates release20-floorplan-check release20-chain-order \
	release31-clock-compare release20-gating-checks release31-sram-reads release31-reset-paths

R31_MAKE = $(MAKE) --no-print-directory R20=$(R31) R20_MAKEFILES="flow/release20.mk flow/release30.mk flow/release31.mk" \
	R20_PATCHES="$(R31_PATCHES)" R20_CONFIG=$(R31_CONFIG) \
	R20_SYNTH_SDC=constraints/func_fast.sdc R20_FUNC_SDC=constraints/func_fast.sdc R20_FLOW_CONFIG=$(R30_FLOW_CONFIG) \
	R20_CONSTRAINTS="$(R30_CONSTRAINTS)" R20_SDC_SUFFIX=fast R20_COVERAGE_KEY=spare_coverage_fast \
	R20_OWN_CHECKS="$(R31_OWN_CHECKS)" R20_SURVIVORS=$(R31_SURVIVORS) \
	R20_TMR_FILL=$(R30_TMR_FILL) R20_PLACE_SETTINGS="$(R30_PLACE_SETTINGS)" R20_RELEASE_NAME=release-3.1 \
	R20_HANDOFF_MODES="func_fast shift_fast" R20_RECORD=runs/release-3.1.sha256 \
	R20_DESIGN_ARGS="--flow-config flow/config_fast.mk --flow-sdc constraints/func_fast.sdc"

R31_STAGES = src model bench synth synth-equiv gate-check floorplan place cts grt route final layout \
	own-checks mutant-proofs signoff views handoff map check record

.PHONY: $(addprefix release31-,$(R31_STAGES)) release31-early

# Inside the release 2.0 rules the release 3.1 folder is theirs
ifneq ($(R20),$(R31))
$(R31)/src.done: FORCE
	$(R31_MAKE) $@

release31-src: $(R31)/src.done

release31-model: $(R31)/src.done
	cd $(R31_SRC) && python3 -m pytest -q -p no:cacheprovider model

release31-bench: $(R31)/src.done
	signoff run $(R31_CONFIG) --only lock,design,bench --out $(R31)/signoff-bench

$(addprefix release31-,$(filter-out src model bench,$(R31_STAGES))):
	$(R31_MAKE) $(patsubst release31-%,release20-%,$@)

# The [frozen] table and the clock comparison read the routed release 3.0 layout
release31-signoff release31-own-checks: release30-layout

# EARLY CHECK
release31-early: release31-synth
	signoff run $(R31_CONFIG) --early $(R31_NETLIST) --out $(R31)/signoff-early
endif

# CLOCK ARRIVAL AGAINST RELEASE 3.0
# Each release with its own sign-off extraction at the slow corner. Release
# 3.0's comes from the command's parasitics check alone.
R30_PARASITICS = $(R30)/signoff-parasitics
R30_PARASITICS_SPEF = $(R30_PARASITICS)/parasitics/slow_1p08V_125C.spef

$(R30_PARASITICS_SPEF): $(R30_FINAL)/6_final.def $(R30_CONFIG)
	signoff run $(R30_CONFIG) --only parasitics --out $(R30_PARASITICS) > $(R30)/signoff-parasitics.log 2>&1 \
		|| { tail -5 $(R30)/signoff-parasitics.log; exit 1; }
	@grep -q "^SIGNOFF PARTIAL" $(R30)/signoff-parasitics.log || { echo "release 3.0 parasitics: no verdict"; exit 1; }
	@test -s $@ || { echo "release 3.0 parasitics: no $@"; exit 1; }

.PHONY: release31-clock-compare release31-sram-reads
release31-clock-compare: CLOCK_COMPARE = $(R31)/checks/clock_compare
release31-clock-compare: $(R30_PARASITICS_SPEF)
	@mkdir -p $(CLOCK_COMPARE) $(R31_REPORTS)
	@for file in $(R30_FINAL)/6_final.def $(R30_PARASITICS_SPEF) $(R31_FINAL)/6_final.def; do \
		test -s $$file || { echo "clock_compare: missing $$file"; exit 1; }; done
	@test $(R31_SIGNOFF)/parasitics/slow_1p08V_125C.spef -nt $(R31_FINAL)/6_final.def \
		|| { echo "clock_compare: no sign-off extraction of release 3.1 newer than its routed DEF"; exit 1; }
	$(call clock_session,release30,$(R30_FINAL)/6_final.def,$(R30_PARASITICS_SPEF),constraints/func_fast.sdc)
	$(call clock_session,release31,$(R31_FINAL)/6_final.def,$(R31_SIGNOFF)/parasitics/slow_1p08V_125C.spef,constraints/func_fast.sdc)
	$(call compare_arrival,$(CLOCK_COMPARE)/release30.txt,$(CLOCK_COMPARE)/release31.txt,$(R31_REPORTS)/clock_compare.txt)

# SRAM READ PATHS
release31-sram-reads:
	$(call sram_reads,$(R31_FINAL)/6_final.odb,$(R31_SIGNOFF)/parasitics/slow_1p08V_125C.spef,constraints/func_fast.sdc,$(R31_REPORTS)/sram_reads.txt)

# PATH CLASSES AND PICTURE
# Every endpoint of the routed release 3.1 layout under 7 ns of slack in its
# class, with the sign-off extraction, and the worst path of each class drawn on
# the die as for release 3.0
R31_PICTURE = $(R31)/picture

.PHONY: release31-classes
release31-classes: SLACK_BELOW = 7.0
release31-classes:
	$(call path_classes,$(R31_FINAL)/6_final.odb,$(R31_SIGNOFF)/parasitics/slow_1p08V_125C.spef,$(R31_PICTURE))

$(R31_PICTURE)/points.txt: release31-classes flow/report_class_paths.tcl scripts/path_picture.py
	$(KLAYOUT_PYTHON) scripts/path_picture.py --paths $(R31_PICTURE)/paths.txt --write-worst $(R31_PICTURE)/worst.txt
	CORNER=slow DB=$(R31_FINAL)/6_final.odb SPEF=$(R31_SIGNOFF)/parasitics/slow_1p08V_125C.spef SDC=$(PATH_CLASSES_SDC) \
		WORST=$(R31_PICTURE)/worst.txt REPORT=$@.new $(PNR_VIEWS_RUN) flow/report_class_paths.tcl > $(R31_PICTURE)/points.log 2>&1 \
		|| { tail -5 $(R31_PICTURE)/points.log; exit 1; }
	@grep -h '^class_paths:' $(R31_PICTURE)/points.log
	mv $@.new $@

runs/014-release-3.1.png: $(R31_PICTURE)/points.txt $(R31_FINAL)/6_final.def scripts/path_picture.py scripts/layout_picture.py
	$(KLAYOUT_PYTHON) scripts/path_picture.py --paths $(R31_PICTURE)/paths.txt --points $< --def $(R31_FINAL)/6_final.def \
		$(foreach l,$(FLOORPLAN_LEFS),--lef $(l)) --title 'Release 3.1' --out $@ --width 720

# THE RESET PART BEFORE AND AFTER THE PATCH
# Release 3.1's bench on release 3.0's RTL must lose the write whose last word
# reaches the parser at the first core edge after the fabric reset falls, and on
# release 3.1's RTL must pass. The part alone runs in about a minute.
R31_RESET_CASE = $(R31)/reset-edges-case
R31_RESET_MESSAGE = DETECT reads 00000000 after the fabric reset, expected 00000016

# Arguments: source folder, output folder
define reset_edges_run
	@mkdir -p $(2)
	@printf '%s\n' $(KIT_MODELS)/sg13g2_udp.v $(KIT_MODELS)/sg13g2_stdcell.v $(addprefix $(1)/,$(RTL_FILES)) \
		$(foreach m,$(SRAMS),tb/models/$(m).v) $(1)/tb/ranging_modem_tb_pkg.sv $(1)/tb/ranging_modem_tb.sv > $(2)/files.f
	$(SIM_RUN) ranging_modem_tb $(2)/files.f +test=reset_edges > $(2)/sim.log 2>&1; \
		grep -h '^BENCH' $(2)/sim.log || { echo "reset edges: no verdict in $(2)/sim.log"; tail -5 $(2)/sim.log; exit 1; }
endef

.PHONY: release31-reset-edges-case
release31-reset-edges-case: $(R31)/src.done
	@rm -rf $(R31_RESET_CASE) && mkdir -p $(R31_RESET_CASE)/before
	cp -r $(R31_SRC)/rtl $(R31_SRC)/tb $(R31_RESET_CASE)/before/
	patch -p1 -R -s -d $(R31_RESET_CASE)/before --no-backup-if-mismatch < eco/release-3.1/rtl.patch
	$(call reset_edges_run,$(R31_RESET_CASE)/before,$(R31_RESET_CASE)/before-run)
	@grep -q '^BENCH FAIL' $(R31_RESET_CASE)/before-run/sim.log || { echo "FAIL: release 3.0's RTL passed the reset part"; exit 1; }
	@grep -q '$(R31_RESET_MESSAGE)' $(R31_RESET_CASE)/before-run/sim.log \
		|| { echo "FAIL: release 3.0's RTL failed the reset part without the lost write"; exit 1; }
	@echo "ok: release 3.0's RTL rejected: $$(grep -h -m1 '$(R31_RESET_MESSAGE)' $(R31_RESET_CASE)/before-run/sim.log)"
	$(call reset_edges_run,$(R31_SRC),$(R31_RESET_CASE)/after-run)
	@grep -q '^BENCH PASS' $(R31_RESET_CASE)/after-run/sim.log || { echo "FAIL: release 3.1's RTL failed the reset part"; exit 1; }

# PATHS FROM THE FAR-RESET SYNCHRONIZERS
# The worst setup and hold path from each synchronizer that gives one domain
# the other's reset, through the clear pins as well, with the sign-off
# extraction, at the slow and fast corners
# Arguments: database, sign-off folder, constraints, output folder, corners
define reset_paths
	@mkdir -p $(4)
	@for corner in $(5); do \
		case $$corner in slow) name=slow_1p08V_125C;; fast) name=fast_1p32V_m40C;; esac; \
		CORNER=$$corner DB=$(1) SPEF=$(2)/parasitics/$$name.spef SDC=$(3) REPORT=$(4)/reset_paths_$$corner.txt \
			$(PNR_VIEWS_RUN) flow/report_reset_paths.tcl > $(4)/reset_paths_$$corner.log 2>&1; status=$$?; \
		grep -h '^u_link\|^reset_paths:' $(4)/reset_paths_$$corner.log; \
		grep -q '^reset_paths:' $(4)/reset_paths_$$corner.log || { echo "reset_paths: no verdict"; tail -3 $(4)/reset_paths_$$corner.log; exit 1; }; \
		test $$status -eq 0 || exit 1; \
	done
endef

.PHONY: release31-reset-paths release31-reset-paths-cases
release31-reset-paths:
	$(call reset_paths,$(R31_FINAL)/6_final.odb,$(R31_SIGNOFF),constraints/func_fast.sdc,$(R31_REPORTS),slow fast)

# Release 3.0's layout has no such synchronizers, and release 3.1's cannot meet
# a core period of 5.5 ns
R31_RESET_PATH_CASES = $(R31)/reset-paths-cases

define expect_reset_paths_failure
	@if $(MAKE) --no-print-directory release31-reset-paths-run RESET_PATHS_ARGS="$(2)" > $(R31_RESET_PATH_CASES)/$(1).log 2>&1; then \
		echo "FAIL: $(1) passed"; exit 1; fi
	@grep -q "$(3)" $(R31_RESET_PATH_CASES)/$(1).log || { echo "FAIL: $(1) failed without its message"; tail -3 $(R31_RESET_PATH_CASES)/$(1).log; exit 1; }
	@echo "ok: $(1) rejected: $$(grep -h -m1 "$(3)" $(R31_RESET_PATH_CASES)/$(1).log)"
endef

release31-reset-paths-cases:
	@rm -rf $(R31_RESET_PATH_CASES) && mkdir -p $(R31_RESET_PATH_CASES)
	$(call expect_reset_paths_failure,release30,$(R30_FINAL)/6_final.odb $(R30_PARASITICS) constraints/func_fast.sdc $(R31_RESET_PATH_CASES)/release30 slow,registers named u_link.u_core_up_seen_sync.q)
	$(call expect_reset_paths_failure,short_period,$(R31_FINAL)/6_final.odb $(R31_SIGNOFF) tests/cases/reset_paths/func_short.sdc $(R31_RESET_PATH_CASES)/short_period slow,reset_paths: FAIL$(comma) [0-9]* paths with negative slack)

.PHONY: release31-reset-paths-run
release31-reset-paths-run:
	$(call reset_paths,$(word 1,$(RESET_PATHS_ARGS)),$(word 2,$(RESET_PATHS_ARGS)),$(word 3,$(RESET_PATHS_ARGS)),$(word 4,$(RESET_PATHS_ARGS)),$(word 5,$(RESET_PATHS_ARGS)))
