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
               $(wildcard model/*.py)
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
# The frozen settings: the same synthesis script, constraints and threads,
# only the sources differ.
eco1-synth: $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory $(ECO_BUILD)/synth.v BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL)"
