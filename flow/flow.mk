# ----------------------------------------------------------------------------
# flow.mk : synthesis and layout stages with content stamps
# ----------------------------------------------------------------------------
DESIGN    := harq_combiner
BUILD     := build/$(DESIGN)
THREADS   := 8
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

include tools/tools.mk

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------
# A stamp holds the hashes of its stage's inputs and is rewritten only when
# they change, so a stage reruns on new content, never on a new date.
LAYOUT_COMMON   := flow/setup.tcl constraints/func.sdc
STAMP_synth     := design.json $(RTL_FILES) tools/synth.tcl constraints/func.sdc
STAMP_floorplan := $(BUILD)/synth.v $(LAYOUT_COMMON) flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl
STAMP_place     := $(BUILD)/2_floorplan.def $(LAYOUT_COMMON) flow/place.tcl flow/scan.tcl
STAMP_groute    := $(BUILD)/3_place.def $(LAYOUT_COMMON) flow/groute.tcl
STAMP_image     := $(BUILD)/3_place.def flow/image.tcl
STAMP_eqcheck   := $(BUILD)/3_place.def design.json $(RTL_FILES) tools/eqcheck/run.sh tools/eqcheck/job.yaml

# The stamp's inputs are prerequisites too, so earlier stages are built first.
.SECONDEXPANSION:
$(BUILD)/%.stamp: $$(STAMP_$$*) FORCE
	@mkdir -p $(@D)
	@sha256sum $(STAMP_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
.PHONY: synth floorplan place groute image eqcheck early check-floorplan test-check-floorplan FORCE

synth: $(BUILD)/synth.v
$(BUILD)/synth.v: $(BUILD)/synth.stamp
	$(SYNTH) > $(BUILD)/synth.log 2>&1 || (tail -20 $(BUILD)/synth.log; exit 1)

floorplan: $(BUILD)/2_floorplan.def
$(BUILD)/2_floorplan.def: $(BUILD)/floorplan.stamp
	$(PNR) flow/floorplan.tcl > $(BUILD)/floorplan.log 2>&1 || (tail -20 $(BUILD)/floorplan.log; exit 1)

place: $(BUILD)/3_place.def
$(BUILD)/3_place.def: $(BUILD)/place.stamp
	$(PNR) flow/place.tcl > $(BUILD)/place.log 2>&1 || (tail -20 $(BUILD)/place.log; exit 1)

groute: $(BUILD)/4_groute.def
$(BUILD)/4_groute.def: $(BUILD)/groute.stamp
	$(PNR) flow/groute.tcl > $(BUILD)/groute.log 2>&1 || (tail -20 $(BUILD)/groute.log; exit 1)

image: $(BUILD)/$(DESIGN)_place.png
$(BUILD)/$(DESIGN)_place.png: $(BUILD)/image.stamp
	IMAGE_DEF=$(BUILD)/3_place.def IMAGE_PNG=$@ $(IMAGE) flow/image.tcl > $(BUILD)/image.log 2>&1 || (tail -20 $(BUILD)/image.log; exit 1)
	@test -s $@

eqcheck: $(BUILD)/eqcheck.pass
$(BUILD)/eqcheck.pass: $(BUILD)/eqcheck.stamp
	rm -f $@
	BUILD=$(BUILD) DESIGN=$(DESIGN) RTL_FILES="$(RTL_FILES)" THREADS=$(THREADS) $(EQUIV)
	touch $@

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
early: $(BUILD)/3_place.def
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --out build/signoff/$(DESIGN).early --early $(BUILD)/3_place.def

check-floorplan: $(BUILD)/3_place.def
	python3 scripts/check_floorplan.py --floorplan $(BUILD)/2_floorplan.def --placed $(BUILD)/3_place.def

# The bad case must fail: SRAMs turned the wrong way and a cell in a halo.
test-check-floorplan:
	@if python3 scripts/check_floorplan.py --placed tests/cases/bad_floorplan.def > $(BUILD)/bad_floorplan.log 2>&1; then \
	    cat $(BUILD)/bad_floorplan.log; echo "check_floorplan passed a bad floorplan"; exit 1; \
	else \
	    cat $(BUILD)/bad_floorplan.log; echo "check_floorplan failed the bad floorplan, as expected"; \
	fi
