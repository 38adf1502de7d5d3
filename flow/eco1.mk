# ----------------------------------------------------------------------------
# eco1.mk : ECO 1, the read-out latency register, on the 1.1 database
# ----------------------------------------------------------------------------

# The frozen design keeps its sources and its build folder. The patches in
# eco/ are applied to a copy of the sources, and the ECO's stages write to
# a build folder of their own.
ECO_SRC     := build/eco1
ECO_BUILD   := build/$(DESIGN)_eco1
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED  := design.json $(RTL_FILES) $(wildcard tb/*.sv tb/*.v tb/cells/*.v tests/*.sv tests/cases/*.mem) \
               $(wildcard model/*.py) constraints/func.sdc constraints/shift.sdc
ECO_RTL      = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))')

.PHONY: eco1-source eco1-synth

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------
# Paths in the copy's design.json are rewritten to point into the copy, so
# the sign-off and the own checks read the patched sources from the root.
STAMP_eco1_source := $(ECO_PATCHES) $(ECO_COPIED)

eco1-source: $(ECO_SRC)/design.json
$(ECO_SRC)/design.json: $(BUILD)/eco1_source.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp --parents $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    patch -p1 --quiet --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	python3 -c 'import json, sys; \
	    root = sys.argv[1]; path = root + "/design.json"; design = json.load(open(path)); \
	    design["files"] = [root + "/" + name for name in design["files"]]; \
	    design["bench"]["files"] = [root + "/" + name for name in design["bench"]["files"]]; \
	    design["bench"]["data"] = [root + "/" + name for name in design["bench"]["data"]]; \
	    json.dump(design, open(path, "w"), indent=2); open(path, "a").write("\n")' $(ECO_SRC)

# ----------------------------------------------------------------------------
# Synthesis of the patched copy
# ----------------------------------------------------------------------------
# The frozen settings: the same synthesis script and threads. The sources
# and the functional constraints are the patched copy's.
eco1-synth: $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory $(ECO_BUILD)/synth.v BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL)" \
	    FUNC_SDC=$(ECO_SRC)/constraints/func.sdc

# ----------------------------------------------------------------------------
# Layout of the patch
# ----------------------------------------------------------------------------
# Each step of the ECO writes its database and DEF into the ECO's build
# folder, from the release database, which it only reads. The rules are
# left out of the make call that builds the GDS there, which has a BUILD of
# that folder and would else take them for the frozen flow's stages.
ifneq ($(BUILD),$(ECO_BUILD))

# The release's files go by their absolute path, which no rule of the frozen
# flow has as its target, so no ECO step can remake them.
ECO_RELEASE := $(abspath $(BUILD))
ECO_START   := $(ECO_RELEASE)/6_final
ECO_STEPS   := netlist place route repair final
ECO_LAYOUT  := $(ECO_BUILD)/6_final.def
ECO_SDC     := $(ECO_SRC)/constraints/func.sdc
ECO_TIMED   := $(LAYOUT_COMMON) $(ECO_SDC) flow/eco1_constraints.tcl

STAMP_eco1_patch   := $(ECO_RELEASE)/synth.v $(ECO_BUILD)/synth.v $(ECO_START).v scripts/eco_patch.py scripts/netlist.py
STAMP_eco1_netlist := $(ECO_START).def $(ECO_START).odb $(ECO_BUILD)/eco1_edits.tcl $(LAYOUT_COMMON) flow/eco1_netlist.tcl
STAMP_eco1_place   := $(ECO_BUILD)/7_1_netlist.def $(ECO_BUILD)/eco1_edits.tcl $(LAYOUT_COMMON) flow/eco1_place.tcl flow/scan.tcl
STAMP_eco1_route   := $(ECO_BUILD)/7_2_place.def $(ECO_TIMED) flow/eco1_route.tcl
STAMP_eco1_repair  := $(ECO_BUILD)/7_3_route.def $(ECO_BUILD)/eco1_edits.tcl $(ECO_TIMED) flow/eco1_repair.tcl
STAMP_eco1_final   := $(ECO_BUILD)/7_4_repair.def $(ECO_TIMED) flow/eco1_final.tcl

$(ECO_BUILD)/%.stamp: $$(STAMP_$$*) FORCE
	@mkdir -p $(@D)
	@sha256sum $(STAMP_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The patched synthesis comes from eco1-synth.
$(ECO_BUILD)/synth.v:
	@echo "$@ is missing: run make eco1-source eco1-synth"; exit 1

.PHONY: eco1 eco1-patch $(addprefix eco1-,$(ECO_STEPS))

eco1: $(ECO_BUILD)/6_final.gds

# Edit file: the new and changed cones of the patched synthesis
eco1-patch: $(ECO_BUILD)/eco1_edits.tcl
$(ECO_BUILD)/eco1_edits.tcl: $(ECO_BUILD)/eco1_patch.stamp
	python3 scripts/eco_patch.py --old $(ECO_RELEASE)/synth.v --new $(ECO_BUILD)/synth.v --layout $(ECO_START).v \
	    --liberty $(PLATFORM)/lib/NLDM --tcl $@ --report $(ECO_BUILD)/eco1_patch.rpt > $(ECO_BUILD)/eco1_patch.log 2>&1 \
	    || (tail -20 $(ECO_BUILD)/eco1_patch.log; exit 1)

# Each step runs the layout on the ECO's build folder, and those that time
# read the patched constraints.
$(ECO_BUILD)/7_1_netlist.def $(ECO_BUILD)/7_2_place.def $(ECO_BUILD)/7_3_route.def $(ECO_BUILD)/7_4_repair.def \
$(ECO_LAYOUT): BUILD := $(ECO_BUILD)
$(ECO_BUILD)/7_3_route.def $(ECO_BUILD)/7_4_repair.def $(ECO_LAYOUT): export FLOW_FUNC_SDC := $(ECO_SDC)

eco1-netlist: $(ECO_BUILD)/7_1_netlist.def
$(ECO_BUILD)/7_1_netlist.def: $(ECO_BUILD)/eco1_netlist.stamp
	FLOW_START=$(ECO_START) $(PNR) flow/eco1_netlist.tcl > $(ECO_BUILD)/eco1_netlist.log 2>&1 \
	    || (tail -20 $(ECO_BUILD)/eco1_netlist.log; exit 1)

eco1-place: $(ECO_BUILD)/7_2_place.def
$(ECO_BUILD)/7_2_place.def: $(ECO_BUILD)/eco1_place.stamp
	$(PNR) flow/eco1_place.tcl > $(ECO_BUILD)/eco1_place.log 2>&1 || (tail -20 $(ECO_BUILD)/eco1_place.log; exit 1)

eco1-route: $(ECO_BUILD)/7_3_route.def
$(ECO_BUILD)/7_3_route.def: $(ECO_BUILD)/eco1_route.stamp
	$(PNR) flow/eco1_route.tcl > $(ECO_BUILD)/eco1_route.log 2>&1 || (tail -20 $(ECO_BUILD)/eco1_route.log; exit 1)

eco1-repair: $(ECO_BUILD)/7_4_repair.def
$(ECO_BUILD)/7_4_repair.def: $(ECO_BUILD)/eco1_repair.stamp
	$(PNR) flow/eco1_repair.tcl > $(ECO_BUILD)/eco1_repair.log 2>&1 || (tail -20 $(ECO_BUILD)/eco1_repair.log; exit 1)

eco1-final: $(ECO_LAYOUT)
$(ECO_LAYOUT): $(ECO_BUILD)/eco1_final.stamp
	$(PNR) flow/eco1_final.tcl > $(ECO_BUILD)/eco1_final.log 2>&1 || (tail -20 $(ECO_BUILD)/eco1_final.log; exit 1)

# The GDS by the frozen flow's rule in a make call on the ECO's folder. Its
# DEF is given as old (-o), so that call builds no stage before it.
$(ECO_BUILD)/6_final.gds: $(ECO_LAYOUT)
	$(MAKE) --no-print-directory $@ BUILD=$(ECO_BUILD) -o $(ECO_LAYOUT)

endif
