# ----------------------------------------------------------------------------
# spares.mk : spare cells and revision bits check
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
# A metal-only change names its pin moves, and its start DEF is then the
# database it changes. The revision is a value or a source holding the
# REVISION parameter, and the plan's when empty.
SPARES_CONNECTIONS ?=
SPARES_REVISION    ?=
SPARES_CHANGE       = $(if $(SPARES_CONNECTIONS),--connections $(SPARES_CONNECTIONS)) \
                      $(if $(SPARES_REVISION),--revision $(SPARES_REVISION))
SPARES_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
SPARES_LEFS    := $(foreach flavour,R L SL,--lef $(SPARES_LEF_DIR)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
                  --lef $(SPARES_LEF_DIR)/fakeram_256x128.lef

.PHONY: check-spares test-check-spares test-check-spares-eco3 test-check-spares-moved

# ----------------------------------------------------------------------------
# Spare clusters, connections, revision and reach
# ----------------------------------------------------------------------------
check-spares:
	python3 scripts/check_spares.py --plan $(SPARES_PLAN) --def $(SPARES_DEF) --start $(SPARES_START) \
	    $(SPARES_LEFS) $(SPARES_CHANGE) --out $(SPARES_OUT)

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
	$(if $(SPARES_CONNECTIONS),@$(MAKE) --no-print-directory test-check-spares-eco3)
	$(call expect_failure,spares,python3 scripts/check_spares.py --plan tests/cases/bad_spares_plan.tsv \
	    --def tests/cases/bad_spares.def --start tests/cases/bad_spares_start.def $(SPARES_LEFS) \
	    --out $(BAD_OUT)/spares.txt)
	@for miss in $(SPARES_PLANTED); do \
	    grep -qF "$$miss" $(BAD_OUT)/spares.txt || { echo "spares did not report: $$miss"; exit 1; }; \
	done
	@grep -qx "SPARES FAIL: 15 misses" $(BAD_OUT)/spares.txt \
	    || { echo "spares reported other misses than the planted ones"; exit 1; }
	@echo "spares reported every planted miss"

# ----------------------------------------------------------------------------
# Bad input of a metal-only change
# ----------------------------------------------------------------------------
# The small design after a change that leaves a used spare input floating,
# the flop D on its old net, revision bit 0 on its low twin, an unused spare
# moved without a listing, a spare flop shifted and a new net not listed. Its
# list also names a wrong start net. The report must name each of them.
SPARES_ECO3_PLANTED := "eco2_spare_c01_ao210/B floats (no net)" \
                       "eco2_spare_c01_ao210/B is on no net, planned on _000101_" \
                       "_SDFF_PP0_/D is on _000102_, listed to eco3_fix_next" \
                       "ao210/A2 is on eco2_spare_c01_tie_net in the start database, listed from _000101_" \
                       "eco2_spare_c01_flop0 is SDFHx1_ASAP7_75t_R at (19541 29865) N" \
                       "eco2_spare_c01_inv1/A is on _000100_, on eco2_spare_c01_tie_net before and not listed" \
                       "net eco3_stray is new and not listed" \
                       "bit 0: eco2_revision_bit0 is driven by eco2_revision_low0/L, planned eco2_revision_high0/H" \
                       "the tie cells read 0x02, planned 0x03"

test-check-spares-eco3:
	$(call expect_failure,spares_eco3,python3 scripts/check_spares.py --plan tests/cases/bad_spares_eco3_plan.tsv \
	    --def tests/cases/bad_spares_eco3.def --start tests/cases/bad_spares_eco3_start.def $(SPARES_LEFS) \
	    --connections tests/cases/bad_spares_eco3_connections.tsv --revision 0x03 --out $(BAD_OUT)/spares_eco3.txt)
	@for miss in $(SPARES_ECO3_PLANTED); do \
	    grep -qF "$$miss" $(BAD_OUT)/spares_eco3.txt || { echo "spares did not report: $$miss"; exit 1; }; \
	done
	@grep -qx "SPARES FAIL: 14 misses" $(BAD_OUT)/spares_eco3.txt \
	    || { echo "spares reported other misses than the planted ones"; exit 1; }
	@echo "spares reported every planted miss of the change"
	$(if $(SPARES_CONNECTIONS),@$(MAKE) --no-print-directory test-check-spares-moved)

# The change's own list with one pin sent to another listed net, against the
# real database. Where several changes are given, the last one is damaged.
SPARES_LAST    = $(lastword $(SPARES_CONNECTIONS))
SPARES_EARLIER = $(filter-out $(SPARES_LAST),$(SPARES_CONNECTIONS))

test-check-spares-moved:
	@test -n "$(SPARES_CONNECTIONS)" || { echo "test-check-spares-moved needs SPARES_CONNECTIONS"; exit 1; }
	@mkdir -p $(BAD_OUT)
	python3 tests/cases/connections_damage.py $(SPARES_LAST) $(BAD_OUT)/spares_moved.tsv \
	    > $(BAD_OUT)/spares_moved_pin.txt
	$(call expect_failure,spares_moved,python3 scripts/check_spares.py --plan $(SPARES_PLAN) --def $(SPARES_DEF) \
	    --start $(SPARES_START) $(SPARES_LEFS) --connections $(SPARES_EARLIER) $(BAD_OUT)/spares_moved.tsv \
	    $(if $(SPARES_REVISION),--revision $(SPARES_REVISION)) --out $(BAD_OUT)/spares_moved.txt)
	@grep -qF "$$(cat $(BAD_OUT)/spares_moved_pin.txt) is on" $(BAD_OUT)/spares_moved.txt \
	    && grep -qx "SPARES FAIL: 1 misses" $(BAD_OUT)/spares_moved.txt \
	    || { echo "spares did not report the one misrouted pin alone"; exit 1; }
	@echo "spares reported the misrouted pin of $(SPARES_DEF)"
