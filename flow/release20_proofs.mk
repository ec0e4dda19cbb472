# RELEASE 2.0 COPY PROOFS
# Each patched copy module against release 1.3's, with its clock gates taken as
# enables: same inputs and state give the same state and outputs every cycle.
R20_COPY_PROOFS = $(R20)/copy-proofs
R20_COPY_MODULES = config_copy parser_copy sequencer_state_copy track_loop_copy
COPY_PROOF_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
COPY_PROOF = python3 scripts/copy_gate_proof.py --gold $(R13_SRC) --gate $(R20_SRC) --liberty $(COPY_PROOF_LIBERTY)

.PHONY: release20-copy-proofs copy-proof-cases

release20-copy-proofs: $(R20)/src.done
	$(COPY_PROOF) --work $(R20_COPY_PROOFS)/patched $(R20_COPY_MODULES)

# BAD INPUTS
# The loop copy's bank compares without their top bits, so a change of only that
# bit of a bank is never loaded
COPY_PROOF_CASE = $(R20_COPY_PROOFS)/cases/top_bit_dropped

copy-proof-cases: $(R20)/src.done
	@rm -rf $(COPY_PROOF_CASE) && mkdir -p $(COPY_PROOF_CASE)
	@if $(COPY_PROOF) --work $(COPY_PROOF_CASE) --patch tests/cases/copy_gate/bad.patch track_loop_copy \
		> $(COPY_PROOF_CASE).log 2>&1; then echo "FAIL: top_bit_dropped passed"; exit 1; fi
	@grep -q "^track_loop_copy: FAIL, counterexample in cycle" $(COPY_PROOF_CASE).log \
		|| { echo "FAIL: top_bit_dropped failed without a counterexample"; tail -5 $(COPY_PROOF_CASE).log; exit 1; }
	@echo "ok: top_bit_dropped rejected: $$(grep -h '^track_loop_copy: FAIL' $(COPY_PROOF_CASE).log)"
