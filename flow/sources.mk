# SOURCES OF RELEASES 1.1 AND 1.3
# Releases 1.1 and 1.3 changed the RTL, bench and model of release 1.0 through the
# patches in eco/ and eco/release-1.3, and every later release's sources are
# built on theirs. Their layouts were ECOs on the routed release 1.0 database: a
# functional patch (release 1.1), spare-cell islands (release 1.2) and a metal-only
# fix (release 1.3). Those layouts' make files (flow/release11.mk,
# flow/release12.mk, flow/release13.mk and flow/release13_patch.mk) and the
# scripts that only they run stay in the tree outside the build and CI. They run
# at commit c5e1df1, as the README says.
R11 ?= build/release-1.1
R11_SRC = $(R11)/src
R11_PATCHES = $(sort $(wildcard eco/*.patch))
R11_DESIGN = $(R11)/design.json
R11_SOURCES = $(shell find rtl tb model tests/cases -type f -not -path '*/__pycache__/*' | sort)
# Runs that the patched bench adds to those of release 1.0
R11_BENCH_RUNS = +test=phase_jump +test=tag_loss +test=threshold_zero

$(R11)/src.sha256: FORCE
	$(call digest,$@,$(R11_PATCHES) $(R11_SOURCES) design.json scripts/patched_design.py flow/sources.mk)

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

R13 ?= build/release-1.3
R13_SRC = $(R13)/src
R13_PATCHES = $(sort $(wildcard eco/release-1.3/*.patch))
R13_DESIGN = $(R13)/design.json
# Sign-off takes at most twelve runs, which release 1.1 has. The patched bench runs its
# strobe_width test at the end of the epoch run and status_clear at the end of packets.
R13_BENCH_RUNS =

$(R13)/src.sha256: FORCE $(R11)/src.done
	$(call digest,$@,$(R13_PATCHES) $(R11)/src.sha256 scripts/patched_design.py flow/sources.mk)

$(R13)/src.done: $(R13)/src.sha256
	rm -rf $(R13_SRC) && mkdir -p $(R13_SRC)
	cp -r $(R11_SRC)/. $(R13_SRC)/
	@for p in $(R13_PATCHES); do echo "applying $$p"; \
		patch -p1 -s -d $(R13_SRC) --no-backup-if-mismatch < $$p || exit 1; done
	python3 scripts/patched_design.py design.json $(R13_SRC) \
		$(foreach run,$(R11_BENCH_RUNS) $(R13_BENCH_RUNS),--plusarg $(run)) > $(R13_DESIGN).new && mv $(R13_DESIGN).new $(R13_DESIGN)
	touch $@

.PHONY: release11-src release13-src
release11-src: $(R11)/src.done
release13-src: $(R13)/src.done
