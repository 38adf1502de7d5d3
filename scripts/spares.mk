# ----------------------------------------------------------------------------
# spares.mk : ECO 2 spare cells and revision bits check
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The final database of ECO 2 against its plan; the start DEF is release 1.2,
# whose nets the read path must keep.
SPARES_PLAN  ?= eco/eco2/spare_plan.tsv
SPARES_DEF   ?= build/$(DESIGN)_eco2/6_final.def
SPARES_START ?= build/$(DESIGN)_eco1/6_final.def
SPARES_OUT   ?= $(CHECK_OUT)/spares.txt
SPARES_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
SPARES_LEFS    := $(foreach flavour,R L SL,--lef $(SPARES_LEF_DIR)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
                  --lef $(SPARES_LEF_DIR)/fakeram_256x128.lef

.PHONY: check-spares test-check-spares

# ----------------------------------------------------------------------------
# Spare clusters, connections, revision and reach
# ----------------------------------------------------------------------------
check-spares:
	python3 scripts/check_spares.py --plan $(SPARES_PLAN) --def $(SPARES_DEF) --start $(SPARES_START) \
	    $(SPARES_LEFS) --out $(SPARES_OUT)

# ----------------------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------------------
# One gate 30 um from its cluster and one SLVT, a spare flop without clock,
# revision bit 1 tied by its low twin, bit 0 also reaching a status register,
# the select on the wrong old net, a row far from every cluster and an
# inverter in a channel. The report must name each of them and nothing else.
SPARES_PLANTED := "eco2_spare_c01_ao210 stands 30.00 um from the centre of c01" \
                  "eco2_spare_c01_and20 is SLVT" \
                  "eco2_spare_c01_flop0/CLK is on no net" \
                  "eco2_revision_bit1 is driven by eco2_revision_low1/L, planned eco2_revision_high1/H" \
                  "the tie cells read 0x00, planned 0x02" \
                  "eco2_revision_bit0 also reaches u_apb_regs.status[0]" \
                  "eco2_revision_select/B is on _000101_, not on _000100_" \
                  "outside the channels is 196.89 um" \
                  "eco2_spare_c01_inv0 stands in a channel or mouth"

test-check-spares:
	$(call expect_failure,spares,python3 scripts/check_spares.py --plan tests/cases/bad_spares_plan.tsv \
	    --def tests/cases/bad_spares.def --start tests/cases/bad_spares_start.def $(SPARES_LEFS) \
	    --out $(BAD_OUT)/spares.txt)
	@for miss in $(SPARES_PLANTED); do \
	    grep -qF "$$miss" $(BAD_OUT)/spares.txt || { echo "spares did not report: $$miss"; exit 1; }; \
	done
	@grep -qx "SPARES FAIL: 15 misses" $(BAD_OUT)/spares.txt \
	    || { echo "spares reported other misses than the planted ones"; exit 1; }
	@echo "spares reported every planted miss"
