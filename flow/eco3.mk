# ----------------------------------------------------------------------------
# eco3.mk : ECO 3, metal-only change on the 1.3 database
# ----------------------------------------------------------------------------

# ECO 3's patches lie in a folder of their own, which the builds of ECO 1 and
# ECO 2 do not read. The copy takes ECO 1's patches, then ECO 2's, then ECO 3's.
ECO3_SRC         := build/eco3
ECO3_BUILD       := build/$(DESIGN)_eco3
ECO3_PATCHES     := $(sort $(wildcard eco/eco3/*.patch))
ECO3_CONNECTIONS := eco/eco3/connections.tsv
ECO3_SHUT_PINS   := eco/eco3/shut_pins.tsv
ECO3_RTL          = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO3_SRC)/design.json"))["files"]))')

.PHONY: eco3-source eco3-synth

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------
STAMP_eco3_source := $(ECO_PATCHES) $(ECO2_PATCHES) $(ECO3_PATCHES) $(ECO_COPIED)

eco3-source: $(ECO3_SRC)/design.json
$(ECO3_SRC)/design.json: $(BUILD)/eco3_source.stamp
	rm -rf $(ECO3_SRC)
	mkdir -p $(ECO3_SRC)
	cp --parents $(ECO_COPIED) $(ECO3_SRC)/
	for patch in $(ECO_PATCHES) $(ECO2_PATCHES) $(ECO3_PATCHES); do \
	    patch -p1 --quiet --no-backup-if-mismatch -d $(ECO3_SRC) < $$patch || exit 1; \
	done
	python3 -c 'import json, sys; \
	    root = sys.argv[1]; path = root + "/design.json"; design = json.load(open(path)); \
	    design["files"] = [root + "/" + name for name in design["files"]]; \
	    design["bench"]["files"] = [root + "/" + name for name in design["bench"]["files"]]; \
	    design["bench"]["data"] = [root + "/" + name for name in design["bench"]["data"]]; \
	    json.dump(design, open(path, "w"), indent=2); open(path, "a").write("\n")' $(ECO3_SRC)

# The frozen synthesis settings on the thrice-patched copy, for the sign-off's
# equivalence of the final netlist
eco3-synth: $(ECO3_SRC)/design.json
	$(MAKE) --no-print-directory $(ECO3_BUILD)/synth.v BUILD=$(ECO3_BUILD) RTL_FILES="$(ECO3_RTL)" \
	    FUNC_SDC=$(ECO3_SRC)/constraints/func.sdc

# ----------------------------------------------------------------------------
# Layout of the stage
# ----------------------------------------------------------------------------
ifneq ($(BUILD),$(ECO3_BUILD))

# The 1.3 database goes by its absolute path, which no rule has as its
# target, so no ECO 3 step can remake it.
ECO3_START  := $(abspath $(ECO2_BUILD))/6_final
ECO3_LAYOUT := $(ECO3_BUILD)/6_final.def
ECO3_SDC    := $(ECO3_SRC)/constraints/func.sdc
ECO3_ENV    := ECO_NAME=eco3 ECO_START_LABEL="release 1.3"

STAMP_eco3_edit   := $(ECO3_START).odb $(ECO3_CONNECTIONS) $(ECO3_SHUT_PINS) $(LAYOUT_COMMON) flow/metal_eco_edit.tcl
STAMP_eco3_route  := $(ECO3_BUILD)/9_1_edit.def $(ECO3_BUILD)/9_1_edit.routes $(LAYOUT_COMMON) flow/metal_eco_route.tcl
STAMP_eco3_splice := $(ECO3_BUILD)/9_1_edit.def $(ECO3_BUILD)/9_2_scratch.def scripts/splice_wiring.py flow/eco3.mk
STAMP_eco3_final  := $(ECO3_BUILD)/9_3_splice.def $(LAYOUT_COMMON) $(ECO3_SDC) flow/eco1_constraints.tcl \
                     flow/metal_eco_final.tcl

$(ECO3_BUILD)/%.stamp: $$(STAMP_$$*) FORCE
	@mkdir -p $(@D)
	@sha256sum $(STAMP_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: eco3 eco3-edit eco3-route eco3-splice eco3-final eco3-timing

eco3: $(ECO3_BUILD)/6_final.gds

$(ECO3_BUILD)/9_1_edit.def $(ECO3_BUILD)/9_2_scratch.def $(ECO3_LAYOUT): BUILD := $(ECO3_BUILD)
$(ECO3_LAYOUT): export FLOW_FUNC_SDC := $(ECO3_SDC)

eco3-edit: $(ECO3_BUILD)/9_1_edit.def
$(ECO3_BUILD)/9_1_edit.routes: $(ECO3_BUILD)/9_1_edit.def
$(ECO3_BUILD)/9_1_edit.def: $(ECO3_BUILD)/eco3_edit.stamp
	FLOW_START=$(ECO3_START) ECO_CONNECTIONS=$(ECO3_CONNECTIONS) ECO_SHUT_PINS=$(ECO3_SHUT_PINS) \
	    $(ECO3_ENV) $(PNR) flow/metal_eco_edit.tcl \
	    > $(ECO3_BUILD)/eco3_edit.log 2>&1 || (tail -20 $(ECO3_BUILD)/eco3_edit.log; exit 1)

eco3-route: $(ECO3_BUILD)/9_2_scratch.def
$(ECO3_BUILD)/9_2_scratch.def: $(ECO3_BUILD)/eco3_route.stamp
	$(ECO3_ENV) $(PNR) flow/metal_eco_route.tcl > $(ECO3_BUILD)/eco3_route.log 2>&1 \
	    || (tail -20 $(ECO3_BUILD)/eco3_route.log; exit 1)

eco3-splice: $(ECO3_BUILD)/9_3_splice.def
$(ECO3_BUILD)/9_3_splice.def: $(ECO3_BUILD)/eco3_splice.stamp
	python3 scripts/splice_wiring.py --edit $(ECO3_BUILD)/9_1_edit.def --scratch $(ECO3_BUILD)/9_2_scratch.def \
	    --routes $(ECO3_BUILD)/9_1_edit.routes --eco eco3 --layers M1 M2 M3 VIA12 VIA23 --out $@ \
	    > $(ECO3_BUILD)/eco3_splice.log 2>&1 \
	    || (cat $(ECO3_BUILD)/eco3_splice.log; exit 1)

eco3-final: $(ECO3_LAYOUT)
$(ECO3_LAYOUT): $(ECO3_BUILD)/eco3_final.stamp
	$(ECO3_ENV) $(PNR) flow/metal_eco_final.tcl > $(ECO3_BUILD)/eco3_final.log 2>&1 || (tail -20 $(ECO3_BUILD)/eco3_final.log; exit 1)

# Slack, slew and load on every pin of the changed nets, on release 1.3 and
# on ECO 3, for the plan's timing table
ECO3_TIMED_NETS = $(ECO3_BUILD)/reports/eco3_nets.txt
ECO3_TIMING     = FLOW_LABEL="release $(1)" FLOW_DATABASE=$(2)/6_final FLOW_FUNC_SDC=$(3)/constraints/func.sdc \
                  FLOW_NETS=$(ECO3_TIMED_NETS) FLOW_REPORT=$(ECO3_BUILD)/reports/eco3_nets_$(1).tsv \
                  $(ECO3_ENV) $(PNR) flow/metal_eco_timing.tcl > $(ECO3_BUILD)/eco3_timing_$(1).log 2>&1 \
                  || (tail -20 $(ECO3_BUILD)/eco3_timing_$(1).log; exit 1)

eco3-timing: $(ECO3_LAYOUT)
	grep -v '^#' $(ECO3_BUILD)/9_1_edit.routes | cut -f1 > $(ECO3_TIMED_NETS)
	$(call ECO3_TIMING,1.3,$(ECO2_BUILD),$(ECO2_SRC))
	$(call ECO3_TIMING,1.4,$(ECO3_BUILD),$(ECO3_SRC))

$(ECO3_BUILD)/6_final.gds: $(ECO3_LAYOUT)
	$(MAKE) --no-print-directory $@ BUILD=$(ECO3_BUILD) -o $(ECO3_LAYOUT)

endif
