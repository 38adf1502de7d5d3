# ----------------------------------------------------------------------------
# mutant_proofs.mk : formal proofs for the bench's surviving mutants
# ----------------------------------------------------------------------------
-include tools/mutant_proofs.mk

MUTANT_PROOF_OUT  ?= build/mutant_proofs
MUTANT_PROOF_JOBS := 4
MUTANT_PROOF_RUN   = python3 scripts/prove_mutants.py --equivalence "$(MUTANT_EQUIV)" --jobs $(MUTANT_PROOF_JOBS)

.PHONY: mutant-proofs test-mutant-proofs

# Every proof must pass; an undecided, timed-out or broken one fails.
# The proofs of ECO 1 to ECO 4 read their patched copies.
mutant-proofs: eco1-source eco2-source eco3-source eco4-source
	$(MUTANT_PROOF_RUN) tests/mutant_proofs --out $(MUTANT_PROOF_OUT)/proofs

# Mutants that change an output must each end in a difference
test-mutant-proofs: eco1-source eco2-source eco3-source eco4-source eco4-source
	$(MUTANT_PROOF_RUN) tests/cases/mutant_proof_bad --out $(MUTANT_PROOF_OUT)/bad --expect fail
