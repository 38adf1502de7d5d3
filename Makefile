# ----------------------------------------------------------------------------
# Makefile : harq_combiner build entry points
# ----------------------------------------------------------------------------
.DEFAULT_GOAL := groute

include flow/flow.mk

include grade_1229/grade.mk

include ci.mk

include scripts/mutant_proofs.mk

# The project's own sign-off checks; without them the step fails
ifneq ($(wildcard scripts/checks.mk),)
include scripts/checks.mk
include scripts/spares.mk
include scripts/masks.mk
include scripts/revision.mk
else
.PHONY: checks
checks:
	@echo "checks: scripts/checks.mk is missing, so the project's own checks did not run"
	@exit 1
endif
