# ----------------------------------------------------------------------------
# ci.mk : the checks of every landing
# ----------------------------------------------------------------------------

# Steps in order; each is a make target and fails on its own. The mutant
# proofs run beside the others at their own four jobs, from the patched
# copies made once ahead of both lanes, so that no lane remakes them under the
# other. The RTL and layout gates run on the 1,228.8 MHz grade, whose sources
# change. Release 1.5 keeps its bench (ECO 4's copy holds the patches of ECO 1
# to ECO 3 too). The frozen design's own RTL and placement gates left CI for
# the grade's, since its sources no longer change and the release run
# rebuilds releases 1.1 to 1.4 to their hashes before it applies ECO 4.
CI_STEPS       := model-test cases-current grade-check-bench grade-test-check-bench grade-bench-signoff \
                  eco4-cases-current eco4-bench grade-powerup grade-test-powerup grade-engine-bench \
                  grade-test-engine-bench grade-place grade-check-place grade-test-check-place \
                  grade-check-bump-sources test-check-bump-sources grade-check-floorplan test-check-floorplan \
                  grade-test-check-lef grade-equivalence grade-early
CI_PROOF_STEPS := mutant-proofs test-mutant-proofs

.PHONY: ci eco4-cases-current eco4-bench model-test cases-current bench-signoff check-place test-check-place

# One lane of steps; the summary line goes to the file given
define ci_lane
passed=0; failed=0; failures=""; \
for step in $(1); do \
    echo "==== $$step"; \
    start=$$(date +%s); \
    if $(MAKE) --no-print-directory $$step $(2); then \
        passed=$$((passed + 1)); result=passed; \
    else \
        failed=$$((failed + 1)); result=FAILED; failures="$$failures $$step"; \
    fi; \
    echo "==== $$step $$result in $$(( $$(date +%s) - start )) s"; \
done; \
echo "$$passed $$failed$$failures" > $(3)
endef

ci:
	@mkdir -p $(BUILD)
	@rm -f $(BUILD)/ci_main.result $(BUILD)/ci_proofs.result $(BUILD)/ci_proofs.log
	@$(MAKE) --no-print-directory eco1-source eco2-source eco3-source eco4-source > /dev/null || echo "0 1 eco-sources" > $(BUILD)/ci_proofs.result
	@if [ ! -f $(BUILD)/ci_proofs.result ]; then \
	    ( $(call ci_lane,$(CI_PROOF_STEPS),-o $(ECO_SRC)/design.json -o $(ECO2_SRC)/design.json -o $(ECO3_SRC)/design.json -o $(ECO4_SRC)/design.json,$(BUILD)/ci_proofs.result) ) \
	        > $(BUILD)/ci_proofs.log 2>&1 & \
	fi; \
	$(call ci_lane,$(CI_STEPS),,$(BUILD)/ci_main.result); \
	wait; \
	echo "==== lane of the mutant proofs"; \
	cat $(BUILD)/ci_proofs.log 2>/dev/null; \
	set -- $$(cat $(BUILD)/ci_main.result) ; main_passed=$$1; main_failed=$$2; shift 2; failures="$$*"; \
	if [ -f $(BUILD)/ci_proofs.result ]; then \
	    set -- $$(cat $(BUILD)/ci_proofs.result); proof_passed=$$1; proof_failed=$$2; shift 2; failures="$$failures $$*"; \
	else \
	    proof_passed=0; proof_failed=1; failures="$$failures mutant-proof-lane"; \
	fi; \
	passed=$$((main_passed + proof_passed)); failed=$$((main_failed + proof_failed)); \
	if [ $$failed -gt 0 ]; then echo "failed steps:$$failures"; fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Model and cases
# ----------------------------------------------------------------------------
model-test:
	python3 model/test_harq_model.py

# The committed case files are what the generator writes now
cases-current:
	rm -rf $(BUILD)/cases
	python3 model/generate_cases.py $(BUILD)/cases > /dev/null
	@for file in tests/cases/*.mem; do \
	    cmp -s $$file $(BUILD)/cases/$$(basename $$file) || { echo "$$file is not what the generator writes"; exit 1; }; \
	done
	@echo "every case file is current"

# ----------------------------------------------------------------------------
# Sign-off groups that need only the sources
# ----------------------------------------------------------------------------
bench-signoff:
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --only lock,design,bench,coverage,mutants \
	    --out build/signoff/$(DESIGN).bench

# ----------------------------------------------------------------------------
# ECO 4 on its patched copy
# ----------------------------------------------------------------------------
# The copy's case files are what its generator writes, and its bench passes
# on the four times patched RTL. The groups of the earlier ECOs left CI for
# these.
eco4-cases-current: eco4-source
	rm -rf $(BUILD)/eco4_cases
	python3 $(ECO4_SRC)/model/generate_cases.py $(BUILD)/eco4_cases > /dev/null
	@for file in $(ECO4_SRC)/tests/cases/*.mem; do \
	    cmp -s $$file $(BUILD)/eco4_cases/$$(basename $$file) || { echo "$$file is not what the generator writes"; exit 1; }; \
	done
	@echo "every case file of the patched copy is current"

eco4-bench: eco4-source
	signoff run $(ECO4_CONFIG) -j $(THREADS) --only design,bench --out $(ECO4_SIGNOFF).bench

# ----------------------------------------------------------------------------
# Placement gate
# ----------------------------------------------------------------------------
check-place: $(BUILD)/3_place.def
	CHECK_MODE=func $(PNR) flow/check_place.tcl > $(BUILD)/check_place_func.log 2>&1 || (tail -20 $(BUILD)/check_place_func.log; exit 1)
	CHECK_MODE=shift $(PNR) flow/check_place.tcl > $(BUILD)/check_place_shift.log 2>&1 || (tail -20 $(BUILD)/check_place_shift.log; exit 1)
	@grep -h "PLACE GATE" $(BUILD)/check_place_func.log $(BUILD)/check_place_shift.log

# The gate must refuse constraints that match nothing, a missing clock, an
# overlapping SRAM and cells off the supply net.
test-check-place: $(BUILD)/3_place.def
	@if CHECK_SDC=tests/cases/bad_constraints.sdc $(PNR) flow/check_place.tcl > $(BUILD)/bad_constraints.log 2>&1; then \
	    echo "the placement gate passed bad constraints"; exit 1; \
	fi
	@grep "^FAIL" $(BUILD)/bad_constraints.log
	python3 scripts/make_bad_place.py $(BUILD)/3_place.def $(BUILD)/bad_place.def
	@if CHECK_DEF=$(BUILD)/bad_place.def $(PNR) flow/check_place.tcl > $(BUILD)/bad_place.log 2>&1; then \
	    echo "the placement gate passed a bad placement"; exit 1; \
	fi
	@grep "^FAIL" $(BUILD)/bad_place.log
	@echo "the placement gate refused both bad inputs, as expected"
