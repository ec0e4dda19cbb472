# Ranging modem: model, bench, synthesis, layout and sign-off.

SIGNOFF_CONFIG = signoff/ranging_modem.toml

include tools/flow.mk
include flow/flow.mk
include flow/checks.mk
include flow/eco.mk
include flow/views.mk
include flow/handoff.mk
include flow/mutant_proofs.mk

.PHONY: all ci ci-checks model-check bench function

all: place

# MODEL
model-check:
	python3 -m pytest -q -p no:cacheprovider model

# FUNCTION
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff-bench

# The bench with coverage and the mutants that it must catch
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-function

# CONTINUOUS INTEGRATION
# The two bench runs take most of the time and write only their own folders, so
# they run side by side first. The other checks follow one at a time.
CI_BENCHES = function release32-bench

# Release 3.2's sources are made by a make of their own, so they are made first and
# taken as they stand by the runs side by side.
ci:
	$(MAKE) --no-print-directory release32-src
	$(MAKE) --no-print-directory --output-sync=target -j2 -o $(R32)/src.done $(CI_BENCHES)
	$(MAKE) --no-print-directory -j1 ci-checks

ci-checks: model-check mutant-proofs mutant-proof-cases views-abstract-cases place flow-checks flow-check-cases equiv flow-early \
	layout-digest-cases spare-check-cases own-check-cases listed-check-cases \
	release20-model release20-synth release20-synth-equiv release20-gate-check release20-copy-proofs copy-proof-cases gate-check-cases \
	scan-gate-cases power-estimate-cases power-breakdown-cases spare-floorplan-cases start-utilization-cases release20-own-check-cases \
	release20-mutant-proof-cases release20-sdc-cases \
	release32-synth release32-synth-equiv release32-early release30-copy-proofs release30-unit-proofs unit-proof-cases \
	release30-forced-upset forced-upset-cases path-classes-cases release30-estimate-cases tracking-figures-cases \
	release31-reset-edges-case release32-short-resets-case

# Releases 1.1 to 1.3 were ECOs on the routed release 1.0 database. The sources
# of 1.1 and 1.3 carry on in every later release, and their layouts' make files
# (flow/release11.mk, release12.mk, release13.mk, release13_patch.mk) stay in the
# tree outside the build.
include flow/sources.mk
include flow/spare_checks.mk
include flow/release20.mk
include flow/release20_proofs.mk
include flow/release20_checks.mk
include flow/power.mk
include flow/release20_spares.mk
include flow/release20_handoff.mk
include flow/release20_signoff.mk
include flow/release20_docs.mk
include flow/release30.mk
include flow/release30_classes.mk
include flow/release30_upset.mk
include flow/release30_power.mk
include flow/release30_proofs.mk
include flow/release30_docs.mk
include flow/release31.mk
include flow/release32.mk
include flow/release32_bench.mk
include flow/tracking_figures.mk
