# ----------------------------------------------------------------------------
# eco2.mk : ECO 2, spare cells and revision bits, on the 1.2 database
# ----------------------------------------------------------------------------

# ECO 2's patches lie in a folder of their own, which ECO 1's build does not
# read. The copy takes ECO 1's patches first, then ECO 2's.
ECO2_SRC     := build/eco2
ECO2_BUILD   := build/$(DESIGN)_eco2
ECO2_PATCHES := $(sort $(wildcard eco/eco2/*.patch))
ECO2_PLAN    := eco/eco2/spare_plan.tsv
ECO2_RTL      = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO2_SRC)/design.json"))["files"]))')

.PHONY: eco2-source eco2-synth eco2-plan eco2-plan-current

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------
STAMP_eco2_source := $(ECO_PATCHES) $(ECO2_PATCHES) $(ECO_COPIED)

eco2-source: $(ECO2_SRC)/design.json
$(ECO2_SRC)/design.json: $(BUILD)/eco2_source.stamp
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp --parents $(ECO_COPIED) $(ECO2_SRC)/
	for patch in $(ECO_PATCHES) $(ECO2_PATCHES); do \
	    patch -p1 --quiet --no-backup-if-mismatch -d $(ECO2_SRC) < $$patch || exit 1; \
	done
	python3 -c 'import json, sys; \
	    root = sys.argv[1]; path = root + "/design.json"; design = json.load(open(path)); \
	    design["files"] = [root + "/" + name for name in design["files"]]; \
	    design["bench"]["files"] = [root + "/" + name for name in design["bench"]["files"]]; \
	    design["bench"]["data"] = [root + "/" + name for name in design["bench"]["data"]]; \
	    json.dump(design, open(path, "w"), indent=2); open(path, "a").write("\n")' $(ECO2_SRC)

# The frozen synthesis settings on the twice-patched copy, for the sign-off's
# equivalence of the final netlist
eco2-synth: $(ECO2_SRC)/design.json
	$(MAKE) --no-print-directory $(ECO2_BUILD)/synth.v BUILD=$(ECO2_BUILD) RTL_FILES="$(ECO2_RTL)" \
	    FUNC_SDC=$(ECO2_SRC)/constraints/func.sdc

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------
# The plan is generated from the 1.2 database and committed; the stage reads
# the committed file, and eco2-plan-current holds it to what the generator
# writes from the rebuilt database.
ECO2_PLAN_ARGS = --def $(ECO_BUILD)/6_final.def --netlist $(ECO_BUILD)/6_final.v \
                 --lef $(PLATFORM)/lef/fakeram_256x128.lef --cell-lef $(PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                 --start-hash $$(sha256sum $(ECO_BUILD)/6_final.def | cut -c1-16)

eco2-plan:
	python3 scripts/spare_plan.py $(ECO2_PLAN_ARGS) --out $(ECO2_PLAN)

eco2-plan-current:
	@mkdir -p $(ECO2_BUILD)
	python3 scripts/spare_plan.py $(ECO2_PLAN_ARGS) --out $(ECO2_BUILD)/spare_plan.tsv
	@cmp -s $(ECO2_PLAN) $(ECO2_BUILD)/spare_plan.tsv \
	    || { diff $(ECO2_PLAN) $(ECO2_BUILD)/spare_plan.tsv | head -20; echo "$(ECO2_PLAN) is not what the generator writes"; exit 1; }
	@echo "$(ECO2_PLAN) is what the generator writes from the 1.2 database"

# ----------------------------------------------------------------------------
# Layout of the stage
# ----------------------------------------------------------------------------
ifneq ($(BUILD),$(ECO2_BUILD))

# The 1.2 database goes by its absolute path, which no rule has as its
# target, so no ECO 2 step can remake it.
ECO2_START  := $(abspath $(ECO_BUILD))/6_final
ECO2_STEPS  := revision spares route repair final
ECO2_LAYOUT := $(ECO2_BUILD)/6_final.def
ECO2_SDC    := $(ECO2_SRC)/constraints/func.sdc
ECO2_TIMED  := $(LAYOUT_COMMON) $(ECO2_SDC) flow/eco1_constraints.tcl

STAMP_eco2_revision := $(ECO2_START).odb $(ECO2_PLAN) $(LAYOUT_COMMON) flow/eco2_common.tcl flow/eco2_revision.tcl
STAMP_eco2_spares   := $(ECO2_BUILD)/8_1_revision.def $(ECO2_PLAN) $(LAYOUT_COMMON) flow/eco2_common.tcl \
                       flow/eco2_spares.tcl flow/scan.tcl
STAMP_eco2_route    := $(ECO2_BUILD)/8_2_spares.def $(ECO2_TIMED) flow/eco2_route.tcl
STAMP_eco2_repair   := $(ECO2_BUILD)/8_3_route.def $(ECO2_TIMED) flow/eco2_repair.tcl
STAMP_eco2_final    := $(ECO2_BUILD)/8_4_repair.def $(ECO2_TIMED) flow/eco2_final.tcl

$(ECO2_BUILD)/%.stamp: $$(STAMP_$$*) FORCE
	@mkdir -p $(@D)
	@sha256sum $(STAMP_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: eco2 $(addprefix eco2-,$(ECO2_STEPS))

eco2: $(ECO2_BUILD)/6_final.gds

$(ECO2_BUILD)/8_1_revision.def $(ECO2_BUILD)/8_2_spares.def $(ECO2_BUILD)/8_3_route.def $(ECO2_BUILD)/8_4_repair.def \
$(ECO2_LAYOUT): BUILD := $(ECO2_BUILD)
$(ECO2_BUILD)/8_1_revision.def $(ECO2_BUILD)/8_2_spares.def: export ECO2_PLAN := $(ECO2_PLAN)
$(ECO2_BUILD)/8_3_route.def $(ECO2_BUILD)/8_4_repair.def $(ECO2_LAYOUT): export FLOW_FUNC_SDC := $(ECO2_SDC)

eco2-revision: $(ECO2_BUILD)/8_1_revision.def
$(ECO2_BUILD)/8_1_revision.def: $(ECO2_BUILD)/eco2_revision.stamp
	FLOW_START=$(ECO2_START) $(PNR) flow/eco2_revision.tcl > $(ECO2_BUILD)/eco2_revision.log 2>&1 \
	    || (tail -20 $(ECO2_BUILD)/eco2_revision.log; exit 1)

eco2-spares: $(ECO2_BUILD)/8_2_spares.def
$(ECO2_BUILD)/8_2_spares.def: $(ECO2_BUILD)/eco2_spares.stamp
	$(PNR) flow/eco2_spares.tcl > $(ECO2_BUILD)/eco2_spares.log 2>&1 || (tail -20 $(ECO2_BUILD)/eco2_spares.log; exit 1)

eco2-route: $(ECO2_BUILD)/8_3_route.def
$(ECO2_BUILD)/8_3_route.def: $(ECO2_BUILD)/eco2_route.stamp
	$(PNR) flow/eco2_route.tcl > $(ECO2_BUILD)/eco2_route.log 2>&1 || (tail -20 $(ECO2_BUILD)/eco2_route.log; exit 1)

eco2-repair: $(ECO2_BUILD)/8_4_repair.def
$(ECO2_BUILD)/8_4_repair.def: $(ECO2_BUILD)/eco2_repair.stamp
	$(PNR) flow/eco2_repair.tcl > $(ECO2_BUILD)/eco2_repair.log 2>&1 || (tail -20 $(ECO2_BUILD)/eco2_repair.log; exit 1)

eco2-final: $(ECO2_LAYOUT)
$(ECO2_LAYOUT): $(ECO2_BUILD)/eco2_final.stamp
	$(PNR) flow/eco2_final.tcl > $(ECO2_BUILD)/eco2_final.log 2>&1 || (tail -20 $(ECO2_BUILD)/eco2_final.log; exit 1)

$(ECO2_BUILD)/6_final.gds: $(ECO2_LAYOUT)
	$(MAKE) --no-print-directory $@ BUILD=$(ECO2_BUILD) -o $(ECO2_LAYOUT)

endif
