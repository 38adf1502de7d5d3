# ----------------------------------------------------------------------------
# masks.mk : mask list of a metal-only ECO
# ----------------------------------------------------------------------------
# Read after scripts/checks.mk, whose thread count and bad-input helper it
# uses.

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# Release 1.3 against ECO 3's layout, which must change metal and vias
# alone, and only the masks of the plan (specification, section 10.3). Both
# GDS are read as they stand; the target never builds them.
ECO3_BUILD   ?= build/$(DESIGN)_eco3
MASKS_START  ?= $(ECO2_BUILD)/6_final.gds
MASKS_NEW    ?= $(ECO3_BUILD)/6_final.gds
MASKS_OUT    ?= $(ECO3_BUILD)/masks
MASKS_TECH   := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
MASKS_CASES  := $(BAD_OUT)/masks
MASKS_ALLOWED ?= M1 V1 M2 V2 M3
MASKS_UPPER   ?= M4
MASKS_LIST    = python3 scripts/mask_list.py --start $(MASKS_START) --tech $(MASKS_TECH) --threads $(CHECK_THREADS) \
                --allowed $(MASKS_ALLOWED)

.PHONY: mask-list test-mask-list

# ----------------------------------------------------------------------------
# Cells and placement held, masks by layer
# ----------------------------------------------------------------------------
mask-list:
	@mkdir -p $(MASKS_OUT)
	@$(MASKS_LIST) --new $(MASKS_NEW) --out $(MASKS_OUT)/mask_list.tsv > $(MASKS_OUT)/mask_list.txt 2>&1; \
	status=$$?; cat $(MASKS_OUT)/mask_list.txt; exit $$status

# ----------------------------------------------------------------------------
# Bad inputs and a metal-only copy
# ----------------------------------------------------------------------------
# The copies are made from the start GDS at each run: one scan flop moved
# four sites east, a wire on an upper layer that the plan does not allow
# (MASKS_UPPER), a gate stripe drawn in the top, and an M2 wire with a V1
# cut added and another M2 wire moved one track. The first three must fail
# on their own change, the last must pass with V1 and M2 alone and give the
# added cut's own box.
test-mask-list:
	python3 tests/cases/mask_list_cases.py --start $(MASKS_START) --out $(MASKS_CASES) --upper $(MASKS_UPPER)
	$(call expect_failure,masks_move_cell,$(MASKS_LIST) --new $(MASKS_CASES)/move_cell.gds \
	    --out $(BAD_OUT)/masks_move_cell.tsv)
	@grep -qF "miss placement: instance $$(cat $(MASKS_CASES)/move_cell.instance) " $(BAD_OUT)/masks_move_cell.log \
	    || { echo "masks did not report the moved flop"; exit 1; }
	@grep -qx "MASKS FAIL: 1 difference outside the metal and via masks" $(BAD_OUT)/masks_move_cell.log \
	    || { echo "masks reported more than the moved flop"; exit 1; }
	$(call expect_failure,masks_upper_metal,$(MASKS_LIST) --new $(MASKS_CASES)/upper_metal.gds \
	    --out $(BAD_OUT)/masks_upper_metal.tsv)
	@grep -q "^miss masks: $(MASKS_UPPER) is not a mask that the plan allows" $(BAD_OUT)/masks_upper_metal.log \
	    || { echo "masks did not report the $(MASKS_UPPER) wire"; exit 1; }
	$(call expect_failure,masks_base_layer,$(MASKS_LIST) --new $(MASKS_CASES)/base_layer.gds \
	    --out $(BAD_OUT)/masks_base_layer.tsv)
	@grep -q "^miss layers: 7/0 Gate drawing is below M1" $(BAD_OUT)/masks_base_layer.log \
	    || { echo "masks did not report the gate stripe"; exit 1; }
	@grep -qx "MASKS FAIL: 1 difference outside the metal and via masks" $(BAD_OUT)/masks_base_layer.log \
	    || { echo "masks reported more than the gate stripe"; exit 1; }
	@$(MASKS_LIST) --new $(MASKS_CASES)/metal_only.gds --out $(BAD_OUT)/masks_metal_only.tsv --boxes \
	    > $(BAD_OUT)/masks_metal_only.log 2>&1 \
	    || { cat $(BAD_OUT)/masks_metal_only.log; echo "masks failed the metal-only copy"; exit 1; }
	@cat $(BAD_OUT)/masks_metal_only.log
	@grep -qx "masks *V1 M2" $(BAD_OUT)/masks_metal_only.log \
	    || { echo "masks listed other masks than V1 and M2 for the metal-only copy"; exit 1; }
	@grep -qP "^20\t0\tM2\t.*[\t ]10,12@100,120( |$$)" $(BAD_OUT)/masks_metal_only.tsv \
	    || { echo "masks did not place the new M2 wire in window 10,12"; exit 1; }
	@grep -A2 "^21/0 " $(BAD_OUT)/masks_metal_only.log | grep -qx " *box 101,120 101.018,120.018 um" \
	    || { echo "masks did not give the box of the new V1 cut"; exit 1; }
	@echo "masks listed V1 and M2 for the metal-only copy, as expected"
