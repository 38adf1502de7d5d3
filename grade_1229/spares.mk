# ----------------------------------------------------------------------------
# spares.mk : spare clusters and revision bits of the grade
# ----------------------------------------------------------------------------

# The stage runs between the clock tree and the route, in the grade's build
# only. Its plan is generated into the build folder from the clock tree
# database and a netlist written from it. The gate mix is taken from the
# plan of release 1.3, so that both grades carry the same clusters.
ifeq ($(BUILD),$(GRADE_BUILD))

GRADE_SPARE_ARGS = --def $(BUILD)/4_cts.def --netlist $(BUILD)/4_cts.v \
                   --lef $(PLATFORM)/lef/fakeram_256x128.lef --cell-lef $(PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                   --start-hash $$(sha256sum $(BUILD)/4_cts.def | cut -c1-16) \
                   --start-label "the clock tree database of the 1,228.8 MHz grade" \
                   --title "spare clusters of the 1,228.8 MHz grade" \
                   --spare-prefix spare_ --mix-from $(ECO2_PLAN) --revision-in-netlist
STAMP_spares    := $(BUILD)/4_cts.def $(ECO2_PLAN) $(LAYOUT_COMMON) flow/eco2_common.tcl flow/scan.tcl \
                   scripts/spare_plan.py scripts/netlist.py scripts/write_netlist.tcl

.PHONY: spares

spares: $(BUILD)/4_1_spares.def
$(BUILD)/4_1_spares.def: $(BUILD)/spares.stamp
	CHECK_DB=$(BUILD)/4_cts.odb CHECK_NETLIST=$(BUILD)/4_cts.v $(CHECK_LAYOUT) scripts/write_netlist.tcl \
	    > $(BUILD)/spares_netlist.log 2>&1 || (tail -20 $(BUILD)/spares_netlist.log; exit 1)
	python3 scripts/spare_plan.py $(GRADE_SPARE_ARGS) --out $(BUILD)/spare_plan.tsv
	$(PNR) flow/spares.tcl > $(BUILD)/spares.log 2>&1 || (tail -20 $(BUILD)/spares.log; exit 1)

endif
