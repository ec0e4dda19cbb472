# Ranging modem: model, bench, synthesis, layout and sign-off.

SIGNOFF_CONFIG = signoff/ranging_modem.toml

include tools/flow.mk
include flow/flow.mk
include flow/checks.mk

.PHONY: all ci model-check bench early

all: place

# MODEL
model-check:
	python3 -m pytest -q -p no:cacheprovider model

# FUNCTION
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff-bench

# CONTINUOUS INTEGRATION
ci: model-check bench place flow-checks flow-check-cases equiv flow-early
