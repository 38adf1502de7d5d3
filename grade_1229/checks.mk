# ----------------------------------------------------------------------------
# checks.mk : spare and revision checks of the grade
# ----------------------------------------------------------------------------

# The release checks run here with the grade's names. The spares carry the
# prefix spare_ and are planned from the clock tree database, and the bit
# cells are the RTL's own pairs, so the plan holds no revision rows. Every
# target reads the grade's build as it stands and never starts the flow, so
# a missing file fails its check.
GRADE_SPARE_CHECKS     ?= build/checks_1229_spares
GRADE_SPARES_PLAN      ?= $(GRADE_BUILD)/spare_plan.tsv
GRADE_SPARES_DEF       ?= $(GRADE_BUILD)/6_final.def
GRADE_SPARES_START     ?= $(GRADE_BUILD)/4_cts.def
GRADE_REVISION_NETLIST ?= $(GRADE_BUILD)/6_final.v
GRADE_REVISION_SOURCE  ?= $(GRADE_DIR)/rtl/revision_id.v
GRADE_ID               ?= 0x48510200
GRADE_BIT_CELLS        := u_apb_regs.u_revision.g_bit[{bit}].u_{level}
GRADE_SPARE_NAMES       = --spare-prefix spare_ --revision-cells '$(GRADE_BIT_CELLS)' \
                          --revision $(GRADE_REVISION_SOURCE) --start-label "the clock tree database"
GRADE_REVISION_NAMES    = --cells '$(GRADE_BIT_CELLS)' --bit-net '' --source $(GRADE_REVISION_SOURCE)
GRADE_SPARE_BAD         = $(GRADE_SPARE_CHECKS)/work/bad

.PHONY: grade-check-spares grade-test-check-spares grade-check-revision grade-test-check-revision

# One simulator thread a run, with the runs side by side, as in the
# release's revision check
grade-check-revision grade-test-check-revision: private CHECK_THREADS = 1

# ----------------------------------------------------------------------------
# Spare clusters and revision bits of the final database
# ----------------------------------------------------------------------------
grade-check-spares:
	python3 scripts/check_spares.py --plan $(GRADE_SPARES_PLAN) --def $(GRADE_SPARES_DEF) \
	    --start $(GRADE_SPARES_START) $(SPARES_LEFS) $(GRADE_SPARE_NAMES) --out $(GRADE_SPARE_CHECKS)/spares.txt

# ----------------------------------------------------------------------------
# ID read from the final netlist, as built and with each bit moved
# ----------------------------------------------------------------------------
grade-check-revision:
	python3 scripts/check_revision.py --simulator "$(CHECK_SIM_X)" --harness tests/revision_tb.sv \
	    --netlist $(GRADE_REVISION_NETLIST) --expect $(GRADE_ID) --flip $(REVISION_FLIP) --jobs $(REVISION_JOBS) \
	    $(GRADE_REVISION_NAMES) --work $(GRADE_SPARE_CHECKS)/work/revision \
	    --out $(GRADE_SPARE_CHECKS)/revision.txt $(REVISION_MODELS)

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# The bad case is written from the build at run time. Its base is the spare
# stage's own DEF, a sixth of the final one's size, whose spares and bit
# cells are fixed from then on. The base is checked as well, because the
# planted misses must be the only ones that the copy adds to whatever the
# build already shows: an unused gate input on the shift enable net of its
# cluster instead of its tie net, revision bit 3 moved to its tie-high twin,
# and bit 5's tie-high cell one site away from its twin.
GRADE_SPARES_BASE ?= $(GRADE_BUILD)/4_1_spares.def

grade-test-check-spares: BAD_OUT := $(GRADE_SPARE_BAD)
grade-test-check-spares:
	@mkdir -p $(GRADE_SPARE_BAD)
	python3 tests/cases/pin_damage.py $(GRADE_SPARES_BASE) $(GRADE_SPARE_BAD)/spares_1229.def \
	    --move spare_c05_ao210/A2 spare_c05_flop0/SE \
	    --move 'u_apb_regs.u_revision.g_bit[3].u_high/H' 'u_apb_regs.u_revision.g_bit[3].u_low/L' \
	    --free 'u_apb_regs.u_revision.g_bit[3].u_low/L' \
	    --shift 'u_apb_regs.u_revision.g_bit[5].u_high' -54
	python3 scripts/check_spares.py --plan $(GRADE_SPARES_PLAN) --def $(GRADE_SPARES_BASE) \
	    --start $(GRADE_SPARES_START) $(SPARES_LEFS) $(GRADE_SPARE_NAMES) \
	    --out $(GRADE_SPARE_BAD)/spares_1229_base.txt > $(GRADE_SPARE_BAD)/spares_1229_base.log 2>&1 || true
	@grep -qE "^SPARES (PASS|FAIL: [0-9]+ misses)$$" $(GRADE_SPARE_BAD)/spares_1229_base.txt \
	    || { cat $(GRADE_SPARE_BAD)/spares_1229_base.txt; echo "spares could not run on the base of the bad case"; exit 1; }
	$(call expect_failure,spares_1229,python3 scripts/check_spares.py --plan $(GRADE_SPARES_PLAN) \
	    --def $(GRADE_SPARE_BAD)/spares_1229.def --start $(GRADE_SPARES_START) $(SPARES_LEFS) $(GRADE_SPARE_NAMES) \
	    --out $(GRADE_SPARE_BAD)/spares_1229.txt)
	@grep -qE "^miss pins: spare_c05_ao210/A2 is on [^ ]+, planned on spare_c05_tie[01]_net$$" \
	    $(GRADE_SPARE_BAD)/spares_1229.txt || { echo "spares did not report the moved spare input"; exit 1; }
	@grep -qF "is driven by u_apb_regs.u_revision.g_bit[3].u_high/H, planned u_apb_regs.u_revision.g_bit[3].u_low/L" \
	    $(GRADE_SPARE_BAD)/spares_1229.txt || { echo "spares did not report bit 3 on its twin"; exit 1; }
	@grep -qF "the tie cells read 0x08, planned 0x00" $(GRADE_SPARE_BAD)/spares_1229.txt \
	    || { echo "spares did not read bit 3 as flipped"; exit 1; }
	@grep -qE "^miss revision: bit 5: .* do not abut in one row$$" $(GRADE_SPARE_BAD)/spares_1229.txt \
	    || { echo "spares did not report the split pair of bit 5"; exit 1; }
	@grep "^miss " $(GRADE_SPARE_BAD)/spares_1229_base.txt | sort > $(GRADE_SPARE_BAD)/spares_1229_base.misses || true
	@grep "^miss " $(GRADE_SPARE_BAD)/spares_1229.txt | sort > $(GRADE_SPARE_BAD)/spares_1229.misses
	@test -z "$$(comm -23 $(GRADE_SPARE_BAD)/spares_1229_base.misses $(GRADE_SPARE_BAD)/spares_1229.misses)" \
	    && test "$$(comm -13 $(GRADE_SPARE_BAD)/spares_1229_base.misses $(GRADE_SPARE_BAD)/spares_1229.misses | wc -l)" -eq 4 \
	    || { echo "spares reported other misses than the planted ones"; exit 1; }
	@echo "spares reported every planted miss of the grade, and $$(wc -l < $(GRADE_SPARE_BAD)/spares_1229_base.misses) of the base"

# The final netlist with bit 3 moved to its tie-high twin, held to the
# grade's ID, so that the read as built and the read with bit 3 moved back
# both miss their expected values.
grade-test-check-revision: BAD_OUT := $(GRADE_SPARE_BAD)
grade-test-check-revision:
	@mkdir -p $(GRADE_SPARE_BAD)
	python3 tests/cases/pin_damage.py $(GRADE_REVISION_NETLIST) $(GRADE_SPARE_BAD)/revision_1229.v \
	    --move 'u_apb_regs.u_revision.g_bit[3].u_high/H' 'u_apb_regs.u_revision.g_bit[3].u_low/L' \
	    --free 'u_apb_regs.u_revision.g_bit[3].u_low/L'
	$(call expect_failure,revision_1229,python3 scripts/check_revision.py --simulator "$(CHECK_SIM_X)" \
	    --harness tests/revision_tb.sv --netlist $(GRADE_SPARE_BAD)/revision_1229.v --expect $(GRADE_ID) --flip 3 \
	    $(GRADE_REVISION_NAMES) --jobs $(REVISION_JOBS) --work $(GRADE_SPARE_BAD)/revision \
	    --out $(GRADE_SPARE_BAD)/revision_1229.txt $(REVISION_MODELS))
	@grep -q "^as_is: read $$(printf '0x%08x' $$(( $(GRADE_ID) ^ 8 ))) expected $(GRADE_ID) FAIL" \
	    $(GRADE_SPARE_BAD)/revision_1229.txt || { echo "revision did not read bit 3 as flipped"; exit 1; }
	@grep -q "^bit3 moved .*u_high.H to .*u_low.L: read $(GRADE_ID) expected $$(printf '0x%08x' $$(( $(GRADE_ID) ^ 8 ))) FAIL" \
	    $(GRADE_SPARE_BAD)/revision_1229.txt \
	    || { echo "revision did not report bit 3 moved back"; exit 1; }
	@echo "revision read the moved bit 3 of the grade"
