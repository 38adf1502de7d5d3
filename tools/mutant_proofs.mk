# ----------------------------------------------------------------------------
# mutant_proofs.mk : tool command of the mutant proofs
# ----------------------------------------------------------------------------

# Equivalence: eqcheck proves a unit against one of its mutants
MUTANT_EQUIV = tools/eqcheck/prove_mutant.sh
