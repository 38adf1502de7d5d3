# ----------------------------------------------------------------------------
# benches.mk : power-up and combine engine benches of the grade
# ----------------------------------------------------------------------------

# The power-up bench runs the grade's top, and the engine bench one combine
# engine with the bank ports of its two banks. Each has a bad input that it
# must fail: the RTL of release 1.4 at the grade's clock, whose capture arms
# before the latest APB reset has acted, and an engine without forwarding.
BENCH_OUT      := build/grade_benches
BENCH_PERIOD    = $(shell python3 -c 'import json; print(json.load(open("$(GRADE_DIR)/design.json"))["clocks"][0]["period_ns"])')
GRADE_BENCH_MODELS = tb/fakeram_256x128.v $(wildcard tb/cells/*.v) \
                  $(ECO3_SRC)/tb/cells/TIEHIx1_ASAP7_75t_R.v $(ECO3_SRC)/tb/cells/TIELOx1_ASAP7_75t_R.v
ENGINE_PORTS    = $(GRADE_DIR)/rtl/bank_port.v $(GRADE_DIR)/rtl/sram_bank.v $(GRADE_DIR)/rtl/clock_gate.v \
                  tb/fakeram_256x128.v tb/cells/ICGx1_ASAP7_75t_R.v
ENGINE_BAD     := $(BENCH_OUT)/engine_no_forward

.PHONY: grade-powerup grade-test-powerup grade-engine-bench grade-test-engine-bench

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------
# A run passes only with exit 0 and the bench's own BENCH PASS line. A bad
# input must end in the bench's BENCH FAIL line, so a run that does not
# compile or stops early is never taken as the expected failure.
define bench_pass
	@mkdir -p $(BENCH_OUT)
	@if $(CHECK_SIM_X) $(2) > $(BENCH_OUT)/$(1).log 2>&1 && grep -q '^BENCH PASS' $(BENCH_OUT)/$(1).log; then \
	    grep -v '^ERROR' $(BENCH_OUT)/$(1).log; \
	else \
	    grep -m 20 '^ERROR' $(BENCH_OUT)/$(1).log; tail -5 $(BENCH_OUT)/$(1).log; \
	    echo "$(1) failed, see $(BENCH_OUT)/$(1).log"; exit 1; \
	fi
endef

define bench_fail
	@mkdir -p $(BENCH_OUT)
	@if $(CHECK_SIM_X) $(2) > $(BENCH_OUT)/$(1).log 2>&1; then \
	    tail -5 $(BENCH_OUT)/$(1).log; echo "$(1) passed a bad input"; exit 1; \
	elif ! grep -q '^BENCH FAIL' $(BENCH_OUT)/$(1).log; then \
	    tail -20 $(BENCH_OUT)/$(1).log; echo "$(1) could not run on the bad input"; exit 1; \
	else \
	    grep -m 12 '^ERROR' $(BENCH_OUT)/$(1).log; grep -E 'trials failed|^BENCH' $(BENCH_OUT)/$(1).log; \
	    echo "$(1) failed the bad input, as expected"; \
	fi
endef

# ----------------------------------------------------------------------------
# Power-up order
# ----------------------------------------------------------------------------
grade-powerup: eco3-source
	$(call bench_pass,powerup,powerup_tb $(GRADE_RTL) $(GRADE_BENCH_MODELS) tests/powerup_tb.sv +period_ns=$(BENCH_PERIOD))

grade-test-powerup: eco3-source
	$(call bench_fail,powerup_release_1.4,powerup_tb $(ECO3_RTL) $(GRADE_BENCH_MODELS) tests/powerup_tb.sv \
	    +period_ns=$(BENCH_PERIOD))

# ----------------------------------------------------------------------------
# Combine engine forwarding
# ----------------------------------------------------------------------------
grade-engine-bench:
	$(call bench_pass,engine_forward,engine_forward_tb $(GRADE_DIR)/rtl/combine_engine.v $(ENGINE_PORTS) \
	    tests/engine_forward_tb.sv +period_ns=$(BENCH_PERIOD))

grade-test-engine-bench:
	@rm -rf $(ENGINE_BAD) && mkdir -p $(ENGINE_BAD)
	cp $(GRADE_DIR)/rtl/combine_engine.v $(ENGINE_BAD)/
	patch --quiet --no-backup-if-mismatch $(ENGINE_BAD)/combine_engine.v < tests/cases/engine_no_forward.patch
	$(call bench_fail,engine_no_forward,engine_forward_tb $(ENGINE_BAD)/combine_engine.v $(ENGINE_PORTS) \
	    tests/engine_forward_tb.sv +period_ns=$(BENCH_PERIOD))
