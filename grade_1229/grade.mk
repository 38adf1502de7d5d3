# ----------------------------------------------------------------------------
# grade.mk : the 1,228.8 MHz grade, built with the frozen flow
# ----------------------------------------------------------------------------

# The grade has its own RTL, constraints and flow settings in grade_1229/.
# Its layout runs the frozen stage scripts from an assembled tree in
# build/grade_1229, where the grade's constraints and its own stage scripts
# stand in place of the first grade's, so flow/ and constraints/ stay as
# they are. The same tree holds the grade's bench, which is the testbench of
# release 1.5 as ECO 4's copy has it with the grade's ID patch on top, and
# release 1.4's abstract, whose pins the grade's floorplan copies, and the
# bad constraints of the placement gate's test.
GRADE_DIR    := grade_1229
GRADE_TREE   := build/grade_1229
GRADE_BUILD  := $(CURDIR)/build/harq_combiner_1229
GRADE_CONFIG := signoff/harq_combiner_1229.toml
GRADE_RTL    := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(GRADE_DIR)/design.json"))["files"]))')
GRADE_SDC    := $(GRADE_DIR)/constraints/func.sdc $(GRADE_DIR)/constraints/shift.sdc $(GRADE_DIR)/constraints/flow.sdc
GRADE_FLOW   := $(sort $(wildcard $(GRADE_DIR)/flow/*.tcl))
GRADE_STAGES := $(filter-out $(GRADE_DIR)/flow/endpoints.tcl,$(GRADE_FLOW))
GRADE_PATCH  := $(GRADE_DIR)/id_bench.patch
GRADE_PINS   := views/eco3/harq_combiner.lef

# The frozen flow's rules, with the grade's sources, build folder and tree.
# Every stage's stamp takes the grade's constraints and stage scripts too,
# though not its report scripts. The layout tool reads the constraints of
# the tree (SDC_DIR), which are the grade's. The route starts from the spare
# stage (spares.mk) rather than from the clock tree.
GRADE_MAKE    = $(MAKE) --no-print-directory -f Makefile BUILD=$(GRADE_BUILD) RTL_FILES="$(GRADE_RTL)" \
                FUNC_SDC=$(GRADE_DIR)/constraints/func.sdc SDC_DIR=constraints PNR_DIR=$(GRADE_TREE) \
                LAYOUT_COMMON="flow/setup.tcl tools/layout.tcl $(GRADE_SDC) $(GRADE_STAGES) $(GRADE_PINS)" \
                STAMP_route='$$(BUILD)/4_1_spares.def $$(LAYOUT_COMMON) flow/route.tcl'

.PHONY: grade-source grade-check-start grade-check-bench grade-test-check-bench grade-early grade-views grade-checks \
        grade-bench-signoff grade-check-floorplan grade-check-bump-sources \
        grade-test-checks grade-check-lef grade-test-check-lef grade-ir-phases releases-rebuilt

# ----------------------------------------------------------------------------
# Assembled tree
# ----------------------------------------------------------------------------
# Rebuilt only when an input's content changes, so a sign-off run reading
# the bench is never left without it.
GRADE_TREE_INPUTS = $(wildcard flow/*.tcl) tools/layout.tcl $(GRADE_SDC) $(GRADE_FLOW) $(GRADE_PATCH) $(GRADE_PINS) \
                    tests/cases/bad_constraints.sdc \
                    $(ECO4_SRC)/design.json $(wildcard $(ECO4_SRC)/tb/*.sv $(ECO4_SRC)/tb/*.v $(ECO4_SRC)/tb/cells/*.v)

grade-source:
	$(MAKE) --no-print-directory eco1-source eco4-source
	@mkdir -p $(GRADE_TREE)
	@sha256sum $(GRADE_TREE_INPUTS) > $(GRADE_TREE).inputs.new
	@if cmp -s $(GRADE_TREE).inputs.new $(GRADE_TREE).inputs && test -f $(GRADE_TREE)/tb/harq_combiner_tb.sv; then \
	    rm $(GRADE_TREE).inputs.new; \
	else \
	    rm -rf $(GRADE_TREE) && mkdir -p $(GRADE_TREE)/flow $(GRADE_TREE)/tools $(GRADE_TREE)/constraints && \
	    cp flow/*.tcl $(GRADE_TREE)/flow/ && \
	    if [ -n "$(GRADE_FLOW)" ]; then cp $(GRADE_FLOW) $(GRADE_TREE)/flow/; fi && \
	    cp tools/layout.tcl $(GRADE_TREE)/tools/ && \
	    mkdir -p $(GRADE_TREE)/$(dir $(GRADE_PINS)) && cp $(GRADE_PINS) $(GRADE_TREE)/$(GRADE_PINS) && \
	    mkdir -p $(GRADE_TREE)/tests/cases && cp tests/cases/bad_constraints.sdc $(GRADE_TREE)/tests/cases/ && \
	    cp $(GRADE_SDC) $(GRADE_TREE)/constraints/ && \
	    cp -r $(ECO4_SRC)/tb $(GRADE_TREE)/tb && \
	    patch -p1 --quiet --no-backup-if-mismatch -d $(GRADE_TREE) < $(GRADE_PATCH) && \
	    mv $(GRADE_TREE).inputs.new $(GRADE_TREE).inputs && echo "grade tree assembled in $(GRADE_TREE)"; \
	fi

# Any target of the frozen flow, for the grade: make grade-place, grade-final
grade-%: grade-source
	$(GRADE_MAKE) $*

# ----------------------------------------------------------------------------
# Checks of the grade's sources
# ----------------------------------------------------------------------------
# The grade's RTL started as an exact copy of ECO 3's thrice-patched RTL, in
# the commit that added the folder.
GRADE_START := 42dcd5d

grade-check-start: eco3-source
	rm -rf $(GRADE_TREE).start && mkdir -p $(GRADE_TREE).start
	git archive $(GRADE_START) $(GRADE_DIR)/rtl | tar -x -C $(GRADE_TREE).start
	diff -r $(ECO3_SRC)/rtl $(GRADE_TREE).start/$(GRADE_DIR)/rtl
	@echo "grade RTL at $(GRADE_START) equals the thrice-patched RTL of $(ECO3_SRC)"

# The grade's bench patch changes the expected ID and nothing else.
grade-check-bench:
	python3 scripts/check_id_patch.py $(GRADE_PATCH)

grade-test-check-bench:
	@if python3 scripts/check_id_patch.py tests/cases/bad_id_bench.patch; then \
	    echo "check_id_patch passed a patch that changes more than the ID"; exit 1; \
	else \
	    echo "check_id_patch failed the bad patch, as expected"; \
	fi

# ----------------------------------------------------------------------------
# Gates of every landing
# ----------------------------------------------------------------------------
# The sign-off groups that need only the sources, on the grade's RTL and
# bench. The mutant group takes about 17 minutes, most of the time CI aims
# at, so it runs in the grade's whole sign-off and not here.
grade-bench-signoff: grade-source
	signoff run $(GRADE_CONFIG) -j $(THREADS) --only lock,design,bench,coverage \
	    --out build/signoff/harq_combiner_1229.bench

# Constraints and taps of the grade's placement
grade-early: grade-place
	signoff run $(GRADE_CONFIG) -j $(THREADS) --out build/signoff/harq_combiner_1229.early --early $(GRADE_BUILD)/3_place.def

# Floorplan and scan targets, with the grade's floorplan settings
grade-check-floorplan: grade-place
	python3 scripts/check_floorplan.py --floorplan $(GRADE_BUILD)/2_floorplan.def --placed $(GRADE_BUILD)/3_place.def \
	    --settings $(GRADE_DIR)/flow/floorplan.tcl

# The [power] table of the grade's configuration against its straps
grade-check-bump-sources: grade-place
	python3 signoff/bump_sources.py --check $(GRADE_CONFIG) $(GRADE_BUILD)/3_place.def

# ----------------------------------------------------------------------------
# Views and own checks of the grade's final database
# ----------------------------------------------------------------------------
GRADE_VIEWS  := $(CURDIR)/build/views_1229
GRADE_CHECKS := build/checks_1229
GRADE_SIGNOFF := build/signoff/harq_combiner_1229
GRADE_ON_FINAL = CHECK_STAGE=6_final VIEWS=$(GRADE_VIEWS) CHECK_OUT=$(GRADE_CHECKS) \
                 CHECK_DESIGN_JSON=$(GRADE_DIR)/design.json CHECK_BENCH=$(GRADE_TREE)/tb/harq_combiner_tb.sv \
                 CHECK_CONFIG=$(GRADE_CONFIG) IR_LIMITS=signoff/harq_combiner_1229.limits.toml \
                 SIGNOFF_POWER=$(GRADE_SIGNOFF)/power/instances.tsv \
                 RESET_X_HALF_NS=0.4069 POWER_PERIOD_NS=0.8138

grade-views: grade-source
	$(GRADE_MAKE) views VIEWS=$(GRADE_VIEWS)

grade-checks: grade-source
	$(GRADE_MAKE) checks $(GRADE_ON_FINAL)

grade-test-checks:
	$(GRADE_MAKE) test-checks $(GRADE_ON_FINAL)

grade-ir-phases:
	$(GRADE_MAKE) ir-phases $(GRADE_ON_FINAL)

# The grade's abstract keeps release 1.4's pins on their edges, in order.
grade-check-lef:
	python3 scripts/check_lef_ports.py --reference $(GRADE_PINS) $(GRADE_VIEWS)/harq_combiner.lef

# Two pins swapped and one moved to another edge
grade-test-check-lef:
	@if python3 scripts/check_lef_ports.py --reference $(GRADE_PINS) tests/cases/bad_lef_ports.lef; then \
	    echo "check_lef_ports passed a bad abstract"; exit 1; \
	else \
	    echo "check_lef_ports failed the bad abstract, as expected"; \
	fi

# Hazard benches of the grade: power-up order and engine forwarding
include $(GRADE_DIR)/benches.mk

# Spare clusters and revision bits between the clock tree and the route
include $(GRADE_DIR)/spares.mk

# ----------------------------------------------------------------------------
# Releases 1.1 to 1.4
# ----------------------------------------------------------------------------
# The frozen design and its first three ECOs, rebuilt from this commit and
# held to the DEF hashes of their releases. Run from a clean clone at the
# frozen thread count (8), since the layouts repeat only at a fixed count.

releases-rebuilt:
	$(MAKE) --no-print-directory final eco1-source eco2-source eco3-source
	$(MAKE) --no-print-directory eco1-synth eco2-synth eco3-synth
	$(MAKE) --no-print-directory eco1
	$(call RELEASE_HASH,$(BUILD)/6_final.def)
	$(call RELEASE_HASH,$(ECO_BUILD)/6_final.def)
	$(MAKE) --no-print-directory eco2
	$(call RELEASE_HASH,$(ECO2_BUILD)/6_final.def)
	$(MAKE) --no-print-directory eco3
	$(call RELEASE_HASH,$(ECO3_BUILD)/6_final.def)
	@echo "releases 1.1 to 1.4 rebuilt to their hashes"

# Spare and revision checks with the grade's names
include $(GRADE_DIR)/checks.mk
