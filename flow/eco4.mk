# ----------------------------------------------------------------------------
# eco4.mk : ECO 4, metal-only change on the 1.4 database
# ----------------------------------------------------------------------------

# The copy takes the patches of ECO 1 to ECO 4 in order.
ECO4_SRC         := build/eco4
ECO4_BUILD       := build/$(DESIGN)_eco4
ECO4_PATCHES     := $(sort $(wildcard eco/eco4/*.patch))
ECO4_CONNECTIONS := eco/eco4/connections.tsv
ECO4_SHUT_PINS   := eco/eco4/shut_pins.tsv
ECO4_RTL          = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO4_SRC)/design.json"))["files"]))')

.PHONY: eco4-source eco4-synth

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------
STAMP_eco4_source := $(ECO_PATCHES) $(ECO2_PATCHES) $(ECO3_PATCHES) $(ECO4_PATCHES) $(ECO_COPIED)

eco4-source: $(ECO4_SRC)/design.json
$(ECO4_SRC)/design.json: $(BUILD)/eco4_source.stamp
	rm -rf $(ECO4_SRC)
	mkdir -p $(ECO4_SRC)
	cp --parents $(ECO_COPIED) $(ECO4_SRC)/
	for patch in $(ECO_PATCHES) $(ECO2_PATCHES) $(ECO3_PATCHES) $(ECO4_PATCHES); do \
	    patch -p1 --quiet --no-backup-if-mismatch -d $(ECO4_SRC) < $$patch || exit 1; \
	done
	python3 -c 'import json, sys; \
	    root = sys.argv[1]; path = root + "/design.json"; design = json.load(open(path)); \
	    design["files"] = [root + "/" + name for name in design["files"]]; \
	    design["bench"]["files"] = [root + "/" + name for name in design["bench"]["files"]]; \
	    design["bench"]["data"] = [root + "/" + name for name in design["bench"]["data"]]; \
	    json.dump(design, open(path, "w"), indent=2); open(path, "a").write("\n")' $(ECO4_SRC)

# The frozen synthesis settings on the patched copy, for the sign-off's
# equivalence of the final netlist
eco4-synth: $(ECO4_SRC)/design.json
	$(MAKE) --no-print-directory $(ECO4_BUILD)/synth.v BUILD=$(ECO4_BUILD) RTL_FILES="$(ECO4_RTL)" \
	    FUNC_SDC=$(ECO4_SRC)/constraints/func.sdc

# ----------------------------------------------------------------------------
# Layout of the stage
# ----------------------------------------------------------------------------
ifneq ($(BUILD),$(ECO4_BUILD))

# The 1.4 database goes by its absolute path, which no rule has as its
# target, so no ECO 4 step can remake it.
ECO4_START  := $(abspath $(ECO3_BUILD))/6_final
ECO4_LAYOUT := $(ECO4_BUILD)/6_final.def
ECO4_SDC    := $(ECO4_SRC)/constraints/func.sdc
ECO4_ENV    := ECO_NAME=eco4 ECO_START_LABEL="release 1.4"

STAMP_eco4_edit   := $(ECO4_START).odb $(ECO4_CONNECTIONS) $(ECO4_SHUT_PINS) $(LAYOUT_COMMON) flow/metal_eco_edit.tcl
STAMP_eco4_route  := $(ECO4_BUILD)/9_1_edit.def $(ECO4_BUILD)/9_1_edit.routes $(LAYOUT_COMMON) flow/metal_eco_route.tcl
STAMP_eco4_splice := $(ECO4_BUILD)/9_1_edit.def $(ECO4_BUILD)/9_2_scratch.def scripts/splice_wiring.py flow/eco4.mk
STAMP_eco4_final  := $(ECO4_BUILD)/9_3_splice.def $(LAYOUT_COMMON) $(ECO4_SDC) flow/eco1_constraints.tcl \
                     flow/metal_eco_final.tcl

$(ECO4_BUILD)/%.stamp: $$(STAMP_$$*) FORCE
	@mkdir -p $(@D)
	@sha256sum $(STAMP_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: eco4 eco4-edit eco4-route eco4-splice eco4-final eco4-timing

eco4: $(ECO4_BUILD)/6_final.gds

$(ECO4_BUILD)/9_1_edit.def $(ECO4_BUILD)/9_2_scratch.def $(ECO4_LAYOUT): BUILD := $(ECO4_BUILD)
$(ECO4_LAYOUT): export FLOW_FUNC_SDC := $(ECO4_SDC)

eco4-edit: $(ECO4_BUILD)/9_1_edit.def
$(ECO4_BUILD)/9_1_edit.routes: $(ECO4_BUILD)/9_1_edit.def
$(ECO4_BUILD)/9_1_edit.def: $(ECO4_BUILD)/eco4_edit.stamp
	FLOW_START=$(ECO4_START) ECO_CONNECTIONS=$(ECO4_CONNECTIONS) ECO_SHUT_PINS=$(ECO4_SHUT_PINS) \
	    $(ECO4_ENV) $(PNR) flow/metal_eco_edit.tcl \
	    > $(ECO4_BUILD)/eco4_edit.log 2>&1 || (tail -20 $(ECO4_BUILD)/eco4_edit.log; exit 1)

eco4-route: $(ECO4_BUILD)/9_2_scratch.def
$(ECO4_BUILD)/9_2_scratch.def: $(ECO4_BUILD)/eco4_route.stamp
	$(ECO4_ENV) $(PNR) flow/metal_eco_route.tcl > $(ECO4_BUILD)/eco4_route.log 2>&1 \
	    || (tail -20 $(ECO4_BUILD)/eco4_route.log; exit 1)

eco4-splice: $(ECO4_BUILD)/9_3_splice.def
$(ECO4_BUILD)/9_3_splice.def: $(ECO4_BUILD)/eco4_splice.stamp
	python3 scripts/splice_wiring.py --edit $(ECO4_BUILD)/9_1_edit.def --scratch $(ECO4_BUILD)/9_2_scratch.def \
	    --routes $(ECO4_BUILD)/9_1_edit.routes --eco eco4 --layers M1 M2 M3 VIA12 VIA23 --out $@ \
	    > $(ECO4_BUILD)/eco4_splice.log 2>&1 \
	    || (cat $(ECO4_BUILD)/eco4_splice.log; exit 1)

eco4-final: $(ECO4_LAYOUT)
$(ECO4_LAYOUT): $(ECO4_BUILD)/eco4_final.stamp
	$(ECO4_ENV) $(PNR) flow/metal_eco_final.tcl > $(ECO4_BUILD)/eco4_final.log 2>&1 \
	    || (tail -20 $(ECO4_BUILD)/eco4_final.log; exit 1)

# Slack, slew and load on every pin of the changed nets, on release 1.4 and
# on ECO 4, for the plan's timing table
ECO4_TIMED_NETS = $(ECO4_BUILD)/reports/eco4_nets.txt
ECO4_TIMING     = FLOW_LABEL="release $(1)" FLOW_DATABASE=$(2)/6_final FLOW_FUNC_SDC=$(3)/constraints/func.sdc \
                  FLOW_NETS=$(ECO4_TIMED_NETS) FLOW_REPORT=$(ECO4_BUILD)/reports/eco4_nets_$(1).tsv \
                  $(ECO4_ENV) $(PNR) flow/metal_eco_timing.tcl > $(ECO4_BUILD)/eco4_timing_$(1).log 2>&1 \
                  || (tail -20 $(ECO4_BUILD)/eco4_timing_$(1).log; exit 1)

eco4-timing: $(ECO4_LAYOUT)
	grep -v '^#' $(ECO4_BUILD)/9_1_edit.routes | cut -f1 > $(ECO4_TIMED_NETS)
	$(call ECO4_TIMING,1.4,$(ECO3_BUILD),$(ECO3_SRC))
	$(call ECO4_TIMING,1.5,$(ECO4_BUILD),$(ECO4_SRC))

$(ECO4_BUILD)/6_final.gds: $(ECO4_LAYOUT)
	$(MAKE) --no-print-directory $@ BUILD=$(ECO4_BUILD) -o $(ECO4_LAYOUT)

endif
