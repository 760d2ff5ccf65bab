# Proofs for the surviving control mutants, run in CI (make ci)
# Each case in tests/cases/mutant_proofs is proved on its own, on one core.

BUILD ?= build
MUTANT_PROOF_BUILD ?= $(BUILD)/mutant_proofs
MUTANT_PROOFS = splitter_pasid_valid retirement_cpl_gate intake_command_offered
MUTANT_PROOF_SELFTEST = intake_offer_no_rule

.PHONY: mutant-proofs mutant-proofs-selftest $(addprefix mutant-proof-,$(MUTANT_PROOFS))

# Every proof runs, so that one failure does not hide another.
mutant-proofs:
	@failed=""; \
	for proof in $(MUTANT_PROOFS); do \
	  python3 scripts/mutant_proof.py $$proof --out $(MUTANT_PROOF_BUILD)/$$proof || failed="$$failed $$proof"; \
	done; \
	if [ -n "$$failed" ]; then echo "mutant proofs failed:$$failed"; exit 1; fi; echo "mutant proofs passed"

$(addprefix mutant-proof-,$(MUTANT_PROOFS)): mutant-proof-%:
	python3 scripts/mutant_proof.py $* --out $(MUTANT_PROOF_BUILD)/$*

# The intake check without the port rule must end in a counterexample.
mutant-proofs-selftest:
	python3 scripts/mutant_proof.py $(MUTANT_PROOF_SELFTEST) --out $(MUTANT_PROOF_BUILD)/selftest --expect fail
