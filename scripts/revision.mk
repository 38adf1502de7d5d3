# ----------------------------------------------------------------------------
# revision.mk : revision bits read from the netlist
# ----------------------------------------------------------------------------
# Read after scripts/checks.mk, whose inputs, simulator and bad-input helper
# it uses.

REVISION_NETLIST  ?= $(CHECK_NETLIST)
REVISION_EXPECT   ?= 0x48510102
REVISION_FLIP     ?= 0,1,2,3,4,5,6,7
REVISION_JOBS     := $(CHECK_THREADS)
REVISION_MODELS    = $(KIT_CELL_FILES) tb/fakeram_256x128.v

# The bad input holds the netlist to the ID of the release before. A source
# given holds the expected ID to its REVISION parameter.
REVISION_PREVIOUS ?= 0x48510101
REVISION_SOURCE   ?=

.PHONY: check-revision test-check-revision

# The runs go side by side with one simulator thread each, so together they
# keep to the thread count of the checks. The setting is private so that a
# netlist written as a prerequisite still gets every thread.
check-revision test-check-revision: private CHECK_THREADS = 1

# ----------------------------------------------------------------------------
# ID read as built and with each bit moved to its other tie cell
# ----------------------------------------------------------------------------
check-revision: $(REVISION_NETLIST)
	python3 scripts/check_revision.py --simulator "$(CHECK_SIM_X)" --harness tests/revision_tb.sv \
	    --netlist $(REVISION_NETLIST) --expect $(REVISION_EXPECT) --flip $(REVISION_FLIP) --jobs $(REVISION_JOBS) \
	    $(if $(REVISION_SOURCE),--source $(REVISION_SOURCE)) \
	    --work $(CHECK_WORK)/revision --out $(CHECK_OUT)/revision.txt $(REVISION_MODELS)

# ----------------------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------------------
# The same netlist held to the revision of the release before, so that the
# read as built and the read with bit 1 moved both miss their expected values,
# and so does the source when one is given.
test-check-revision: $(REVISION_NETLIST)
	$(call expect_failure,revision,python3 scripts/check_revision.py --simulator "$(CHECK_SIM_X)" \
	    --harness tests/revision_tb.sv --netlist $(REVISION_NETLIST) --expect $(REVISION_PREVIOUS) --flip 1 \
	    $(if $(REVISION_SOURCE),--source $(REVISION_SOURCE)) \
	    --jobs $(REVISION_JOBS) --work $(BAD_OUT)/revision --out $(BAD_OUT)/revision.txt $(REVISION_MODELS))
	@grep -q "^bit1 moved .* expected $$(printf '0x%08x' $$(( $(REVISION_PREVIOUS) ^ 2 ))) FAIL" $(BAD_OUT)/revision.log \
	    || (echo "test-check-revision: no miss of bit 1 in the report"; exit 1)
	$(if $(REVISION_SOURCE),@grep -q "^source: .* FAIL" $(BAD_OUT)/revision.log \
	    || (echo "test-check-revision: no miss of the source in the report"; exit 1))
