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

.PHONY: release20-src release20-model release20-bench release20-synth

$(R20)/src.sha256: FORCE $(R13)/src.done
	$(call digest,$@,$(R20_PATCHES) $(R13)/src.sha256 scripts/patched_design.py flow/release20.mk)

$(R20)/src.done: $(R20)/src.sha256
	rm -rf $(R20_SRC) && mkdir -p $(R20_SRC)
	cp -r $(R13_SRC)/. $(R20_SRC)/
	@for p in $(R20_PATCHES); do echo "applying $$p"; \
		patch -p1 -s -d $(R20_SRC) --no-backup-if-mismatch < $$p || exit 1; done
	python3 scripts/patched_design.py design.json $(R20_SRC) \
		$(foreach run,$(R11_BENCH_RUNS) $(R13_BENCH_RUNS),--plusarg $(run)) > $(R20_DESIGN).new && mv $(R20_DESIGN).new $(R20_DESIGN)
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
	$(call digest,$@,$(R20_RTL) $(CONSTRAINTS) tools/synth_low_power.tcl flow/release20.mk)

$(R20_NETLIST): $(R20_SYNTH)/inputs.sha256
	@mkdir -p $(R20_SYNTH)
	rm -rf $(R20_HINTS)
	$(SYNTH_LOW_POWER_RUN) $@ $(R20_HINTS) $(R20_GATE_MIN_BITS) constraints/func.sdc $(R20_RTL) > $(R20_SYNTH)/synth.log 2>&1 \
		|| (tail -30 $(R20_SYNTH)/synth.log; exit 1)
	@grep -h "SEQ-011\|FLOW-040" $(R20_SYNTH)/synth.log

release20-synth: $(R20_NETLIST)
