# RELEASE 1.1: THE LOSS-OF-LOCK FLAG, A FUNCTIONAL ECO ON THE RELEASE 1.0 LAYOUT
# The RTL, bench and model of release 1.0 stay as they are. The patches in eco/
# are applied to a copy under build/, which the synthesis, the layout patch and
# the sign-off configuration of release 1.1 take as their design.

R11 ?= build/release-1.1
R11_SRC = $(R11)/src
R11_PATCHES = $(sort $(wildcard eco/*.patch))
R11_DESIGN = $(R11)/design.json
R11_CONFIG = signoff/ranging_modem_eco.toml
R11_SOURCES = $(shell find rtl tb model tests/cases -type f -not -path '*/__pycache__/*' | sort)
# Runs that the patched bench adds to those of release 1.0
R11_BENCH_RUNS = +test=phase_jump +test=tag_loss +test=threshold_zero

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
LAYOUT_DIGEST_CASES = $(R11)/digest-cases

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

.PHONY: release11-src release11-bench release11-model release11-synth release11-patch release11-layout release11-equiv release11-own-checks release11-signoff release11-views release11-handoff functional-patch-cases release11-mutant-proofs release11-patch-paths

$(R11)/src.sha256: FORCE
	$(call digest,$@,$(R11_PATCHES) $(R11_SOURCES) design.json scripts/patched_design.py flow/release11.mk)

$(R11)/src.done: $(R11)/src.sha256
	rm -rf $(R11_SRC) && mkdir -p $(R11_SRC)/tests
	cp -r rtl tb model $(R11_SRC)/
	cp -r tests/cases $(R11_SRC)/tests/
	find $(R11_SRC) -name __pycache__ -prune -exec rm -rf {} +
	@for p in $(R11_PATCHES); do echo "applying $$p"; \
		patch -p1 -s -d $(R11_SRC) --no-backup-if-mismatch < $$p || exit 1; done
	python3 scripts/patched_design.py design.json $(R11_SRC) $(foreach run,$(R11_BENCH_RUNS),--plusarg $(run)) \
		> $(R11_DESIGN).new && mv $(R11_DESIGN).new $(R11_DESIGN)
	touch $@

release11-src: $(R11)/src.done

# The patched model's tests
release11-model: $(R11)/src.done
	cd $(R11_SRC) && python3 -m pytest -q -p no:cacheprovider model

# The patched bench, with the lock and the design description
release11-bench: $(R11)/src.done
	signoff run $(R11_CONFIG) -D release=$(R11) --only lock,design,bench --out $(R11)/signoff-bench

# SYNTHESIS OF THE PATCHED RTL
# The same script and constraints as release 1.0; its netlist is the reference of
# the layout patch and of the equivalence check.
R11_SYNTH = $(R11)/synth
R11_NETLIST = $(R11_SYNTH)/ranging_modem.v
R11_RTL = $(addprefix $(R11_SRC)/,$(RTL_FILES))

$(R11_SYNTH)/inputs.sha256: FORCE $(R11)/src.done
	$(call digest,$@,$(R11_RTL) $(CONSTRAINTS) tools/synth.tcl)

$(R11_NETLIST): $(R11_SYNTH)/inputs.sha256
	@mkdir -p $(R11_SYNTH)
	rm -rf $(R11_SYNTH)/stages
	$(SYNTH_RUN) $@ $(R11_SYNTH)/stages constraints/func.sdc $(R11_RTL) > $(R11_SYNTH)/synth.log 2>&1 \
		|| (tail -30 $(R11_SYNTH)/synth.log; exit 1)

release11-synth: $(R11_NETLIST)

# FUNCTIONAL PATCH
# Worked out against the routed release 1.0 layout: the tag history and entry
# bits go beside the time tagger, the header bit term and the lost-tag flag
# beside the outbound arbiter's registers.
R11_FLOW = $(R11)/flow
R11_PATCH = $(R11)/patch
R11_PATCH_SITES = tagger=u_tagger.entry_tracking* arbiter=u_sequencer.u_outbound.word_index*
R11_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach m,$(SRAMS),$(SRAM_VIEWS)/lib/$(m)_slow_1p08V_125C.lib)
R11_RESULTS = $(R11_FLOW)/results/ihp-sg13g2/ranging_modem

# The data file is written again only when its content changes, and the stamp
# records the run.
$(R11_PATCH)/patch.stamp: $(R11_NETLIST) $(FLOW_BUILD)/eco.done scripts/functional_patch.py
	@mkdir -p $(R11_PATCH)
	python3 scripts/functional_patch.py --def $(FINAL_RESULTS)/6_final.def --netlist $(R11_NETLIST) \
		$(foreach l,$(R11_LIBS),--lib $(l)) --inserted 'scan_out*' $(foreach s,$(R11_PATCH_SITES),--site '$(s)') \
		--tcl $(R11_PATCH)/patch.tcl.new --report $(R11_PATCH)/patch.txt
	cmp -s $(R11_PATCH)/patch.tcl.new $(R11_PATCH)/patch.tcl && rm $(R11_PATCH)/patch.tcl.new \
		|| mv $(R11_PATCH)/patch.tcl.new $(R11_PATCH)/patch.tcl
	touch $@

$(R11_PATCH)/patch.tcl: $(R11_PATCH)/patch.stamp ;

# The patch is the edit of an ECO round without timing repair: new cells are
# legalized with every release 1.0 cell locked, and only touched nets are
# routed again. The timing ECO stage of release 1.0 follows.
$(R11)/patch.sha256: FORCE $(R11_PATCH)/patch.stamp
	$(call digest,$@,$(R11_PATCH)/patch.tcl $(FINAL_RESULTS)/6_final.odb flow/functional_patch.tcl $(ECO_SETTINGS))

$(R11)/patch.done: $(R11)/patch.sha256
	rm -rf $(R11_FLOW) && mkdir -p $(R11_FLOW)
	cp -r $(FLOW_BUILD)/plan $(R11_FLOW)/
	ECO_INPUT=$(abspath $(FINAL_RESULTS))/6_final.odb ECO_EDITS=$(abspath flow/functional_patch.tcl) \
		PATCH_DATA=$(abspath $(R11_PATCH))/patch.tcl ECO_REPAIR=0 \
		$(ORFS) FLOW_BUILD=$(abspath $(R11_FLOW)) FLOW_VARIANT=patch $(if $(NUM_CORES),NUM_CORES=$(NUM_CORES)) \
		RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=6_0_patch run
	cp $(R11_RESULTS)/patch/6_1_fill.sdc $(R11_RESULTS)/patch/6_final.sdc
	$(ORFS) FLOW_BUILD=$(abspath $(R11_FLOW)) FLOW_VARIANT=patch do-6_report do-gds
	touch $@

$(R11)/eco.done: $(R11)/patch.done
	$(call eco_stage,$(R11_FLOW),$(R11_RESULTS)/patch/6_1_fill.odb)
	touch $@

release11-patch: $(R11)/patch.done
release11-layout: $(R11)/eco.done

# EQUIVALENCE
# The routed netlist of release 1.1 against the patched RTL, with the job of
# release 1.0.
release11-equiv: $(R11)/eco.done
	$(call equiv_job,$(R11_RESULTS)/eco/6_final.odb,$(R11)/equiv,$(R11_RTL),$(R11_SYNTH)/stages)

# SIGN-OFF
# The configuration of release 1.1, then the project's own checks on its layout
# and the stand-in proofs of the mutants that no port can see.
R11_CHECKS = FINAL_RESULTS=$(R11_RESULTS)/eco REPORTS=$(R11)/reports CHECKS_BUILD=$(R11)/checks \
	SPACING_NETLIST=$(R11_NETLIST) CHECK_DESIGN=$(R11_DESIGN) SIGNOFF_OUT=$(R11)/signoff

release11-own-checks: $(R11)/eco.done
	$(MAKE) --no-print-directory own-checks $(R11_CHECKS)

release11-signoff: $(R11)/eco.done
	signoff run $(R11_CONFIG) $(SIGNOFF_ARGS) --out $(R11)/signoff; status=$$?; \
		$(MAKE) --no-print-directory own-checks $(R11_CHECKS) || status=1; \
		$(MAKE) --no-print-directory release11-mutant-proofs || status=1; \
		exit $$status

# The same survivors as release 1.0, proved on the patched copy
release11-mutant-proofs: $(R11)/src.done
	$(MUTANT_PROOF) --manifest tests/cases/mutant_proofs/survivors.toml --root $(R11_SRC) --work $(R11)/mutant_proofs

# HAND-OFF VIEWS
# The views and read-back checks of release 1.0, taken from the layout of
# release 1.1. The sub-make treats the release 1.0 layout as built, so that
# nothing of release 1.0 is remade with the release's sources.
R11_RUN_NAME = release-1.1-$(shell date -u -r $(R11_RESULTS)/eco/6_final.odb +%Y-%m-%dT%H:%MZ 2>/dev/null || echo undated)
R11_HANDOFF = -o $(FLOW_BUILD)/eco.done FINAL_RESULTS=$(R11_RESULTS)/eco HANDOFF_RESULTS=$(R11_RESULTS)/eco \
	VIEWS_DIR=$(R11)/views VIEWS_WORK=$(R11)/views-abstract HANDOFF_VIEWS=$(R11)/views \
	HANDOFF_WORK=$(R11)/handoff-work HANDOFF_DIR=$(R11)/handoff RUN_NAME=$(R11_RUN_NAME) \
	VIEWS_RTL="$(R11_RTL)" VIEWS_STAGES=$(R11_SYNTH)/stages HANDOFF_DESIGN=$(R11_DESIGN) \
	HANDOFF_PACKAGE=$(R11_SRC)/rtl/ranging_modem_pkg.sv HANDOFF_MODEL_SOURCE=$(R11_SRC)/model

release11-views: $(R11)/eco.done
	$(MAKE) --no-print-directory views $(R11_HANDOFF)

release11-handoff: $(R11)/eco.done
	$(MAKE) --no-print-directory handoff $(R11_HANDOFF)

# PATCH SCRIPT ON SMALL CASES
# Two registers and a gate: the new netlist adds a register and changes the
# other's next state, which the script must patch with one gate removed and the
# new register clocked and on the scan chain. A netlist that changes an output
# port must be refused.
PATCH_CASES = tests/cases/functional_patch
PATCH_CASE = python3 scripts/functional_patch.py --top top --clock clk --def $(PATCH_CASES)/old.def \
	--lib $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib --site 'west=r_a*' --site 'east=r_b*'

functional-patch-cases:
	@rm -rf $(R11)/patch-cases && mkdir -p $(R11)/patch-cases
	$(PATCH_CASE) --netlist $(PATCH_CASES)/new.v --tcl $(R11)/patch-cases/new.tcl --report $(R11)/patch-cases/new.txt
	@for line in "registers: 1 new, 1 pins changed" "remove g_1 " "rewire r_b/D" "scan: scan_in -> r_c -> r_a" \
		"clock leaf eco_clock_leaf_8 (sg13g2_buf_4)"; do \
		grep -qF "$$line" $(R11)/patch-cases/new.txt || { echo "FAIL: the patch lacks '$$line'"; exit 1; }; done
	@echo "ok: the small patch adds the register, rewires the changed one and removes the dead gate"
	@if $(PATCH_CASE) --netlist $(PATCH_CASES)/output_changed.v --tcl $(R11)/patch-cases/bad.tcl \
		--report $(R11)/patch-cases/bad.txt > $(R11)/patch-cases/bad.log 2>&1; then echo "FAIL: output_changed passed"; exit 1; fi
	@grep -q "output out_y changes" $(R11)/patch-cases/bad.log || { echo "FAIL: output_changed failed without its message"; exit 1; }
	@echo "ok: output_changed rejected: $$(cat $(R11)/patch-cases/bad.log)"

# PICTURE OF THE PATCH
runs/009-patch-sites.png: $(R11)/eco.done scripts/patch_picture.py scripts/layout_picture.py
	$(KLAYOUT_PYTHON) scripts/patch_picture.py --def $(R11_RESULTS)/eco/6_final.def $(foreach l,$(FLOORPLAN_LEFS),--lef $(l)) \
		--patch $(R11_PATCH)/patch.tcl --report $(R11_PATCH)/patch.txt --out $@

# WORST PATHS OF THE PATCH
# Into the changed FIFO bits in both releases, and through the patch's cells in
# release 1.1
R11_PATCH_CELLS = eco_* u_tagger.lock_history* u_tagger.entry_lock_lost* u_sequencer.u_outbound.tag_lost*

release11-patch-paths: $(R11)/eco.done
	DB=$(FINAL_RESULTS)/6_final.odb SPEF=$(FINAL_RESULTS)/6_final.spef PATCH_CELLS="" REPORT=$(R11)/patch_paths_1.0.txt \
		$(PNR_RUN) flow/report_patch_paths.tcl > $(R11)/patch_paths_1.0.log 2>&1 || (tail -20 $(R11)/patch_paths_1.0.log; exit 1)
	DB=$(R11_RESULTS)/eco/6_final.odb SPEF=$(R11_RESULTS)/eco/6_final.spef PATCH_CELLS="$(R11_PATCH_CELLS)" \
		REPORT=$(R11)/patch_paths_1.1.txt $(PNR_RUN) flow/report_patch_paths.tcl > $(R11)/patch_paths_1.1.log 2>&1 \
		|| (tail -20 $(R11)/patch_paths_1.1.log; exit 1)
	@echo "== release 1.0"; cat $(R11)/patch_paths_1.0.txt
	@echo "== release 1.1"; head -5 $(R11)/patch_paths_1.1.txt
