# MUTANT PROOFS
# Survivors of the sign-off's mutant draw whose own proof stops at its time limit
# are proved masked here, each on the smallest unit that holds it.
MUTANT_PROOFS_BUILD ?= build/mutant_proofs
MUTANT_PROOF_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MUTANT_PROOF = python3 scripts/mutant_proof.py --liberty $(MUTANT_PROOF_LIBERTY) --jobs 4

.PHONY: mutant-proofs mutant-proof-cases

mutant-proofs:
	$(MUTANT_PROOF) --manifest tests/cases/mutant_proofs/survivors.toml --work $(MUTANT_PROOFS_BUILD)/survivors

# BAD INPUTS
mutant-proof-cases:
	@mkdir -p $(CASES_BUILD)

	@# the code step update lost in all three loop copies, where no voter masks it
	$(call expect_failure,mutant_all_loop_copies,$(MUTANT_PROOF) --manifest tests/cases/mutant_proofs/unmasked.toml \
		--only loop_code_update_all_copies --work $(MUTANT_PROOFS_BUILD)/cases,loop_code_update_all_copies on reset_loop: NOT MASKED)

	@# a patch that changes no logic of its unit
	$(call expect_failure,mutant_unchanged_unit,$(MUTANT_PROOF) --manifest tests/cases/mutant_proofs/unmasked.toml \
		--only loop_a_unused_parameter --work $(MUTANT_PROOFS_BUILD)/cases,leaves reset_loop unchanged)

	@# a masked mutant whose proof is given one second
	$(call expect_failure,mutant_proof_time_limit,$(MUTANT_PROOF) --manifest tests/cases/mutant_proofs/unmasked.toml \
		--only mixer_q_low_bound_one_second --work $(MUTANT_PROOFS_BUILD)/cases,mixer_q_low_bound_one_second on phasor_mixer: UNDECIDED)
