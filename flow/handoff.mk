# ----------------------------------------------------------------------------
# handoff.mk : hand-off folder, its reports, checks and manifest
# ----------------------------------------------------------------------------
HANDOFF        := build/handoff
HANDOFF_RUN    ?= unrecorded
HANDOFF_CHECKS := build/checks
HANDOFF_REPORT := build/signoff/$(DESIGN)/report.json
POWER_FILES    := idle partial workload
REPORT_RUN      = FLOW_CORNER=$(1) FLOW_VIEW=reports FLOW_MODE=$(2) VIEWS_DIR=$(VIEWS) REPORTS_DIR=$(HANDOFF)/timing \
                  FLOW_SDC_DIR=$(SDC_DIR) \
                  $(PNR) flow/views.tcl > $(HANDOFF)/logs/reports_$(2)_$(1).log 2>&1

.PHONY: handoff handoff-reports check-handoff-sdc check-liberty test-check-handoff-sdc test-check-liberty

# The power runs and the clock check come from the own checks on the final
# database, and the slack to match from the sign-off run, so both go first.
handoff: views
	@test -s $(HANDOFF_CHECKS)/power.txt -a -s $(HANDOFF_CHECKS)/clock_tree.txt || \
	    { echo "handoff: no own-check results; run make checks CHECK_STAGE=6_final first"; exit 1; }
	@test -s $(HANDOFF_REPORT) || { echo "handoff: no sign-off report at $(HANDOFF_REPORT)"; exit 1; }
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/timing $(HANDOFF)/power $(HANDOFF)/checks $(HANDOFF)/logs
	cp $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN)_ss.lib $(VIEWS)/$(DESIGN)_ff.lib \
	    $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_SS.spef $(VIEWS)/$(DESIGN)_FF.spef \
	    $(VIEWS)/$(DESIGN)_func.sdc $(VIEWS)/$(DESIGN)_shift.sdc $(HANDOFF)/
	$(MAKE) --no-print-directory handoff-reports
	cp $(HANDOFF_CHECKS)/clock_tree.txt $(HANDOFF_CHECKS)/work/clock_tree/clock_tree_*.rpt $(HANDOFF)/timing/
	cp $(HANDOFF_CHECKS)/power.txt $(HANDOFF)/power/
	for run in $(POWER_FILES); do \
	    cp $(HANDOFF_CHECKS)/work/power/$$run.rpt.json $(HANDOFF)/power/$$run.json && \
	    cp $(HANDOFF_CHECKS)/work/power/$${run}_window.log $(HANDOFF)/power/$${run}_window.txt && \
	    cp $(HANDOFF_CHECKS)/work/power/$$run.saif $(HANDOFF)/power/$$run.saif || exit 1; \
	done
	@status=0; \
	for step in check-handoff-sdc test-check-handoff-sdc check-liberty test-check-liberty; do \
	    $(MAKE) --no-print-directory $$step || { status=1; echo "handoff: $$step failed"; }; \
	done; \
	python3 scripts/manifest.py $(HANDOFF) --run $(HANDOFF_RUN) || status=1; \
	if [ $$status -eq 0 ]; then echo "handoff passed: $(HANDOFF)"; else echo "handoff FAILED"; fi; \
	exit $$status

# Worst paths, port budgets and clocks of each mode at SS and FF, four
# sessions side by side
handoff-reports: THREADS = 2
handoff-reports:
	@mkdir -p $(HANDOFF)/timing $(HANDOFF)/logs
	@status=0; pids=""; \
	for corner in slow fast; do for mode in func shift; do \
	    ( $(call REPORT_RUN,$${corner},$${mode}) || { tail -20 $(HANDOFF)/logs/reports_$${mode}_$${corner}.log; exit 1; } ) & \
	    pids="$$pids $$!"; \
	done; done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	if [ $$status -ne 0 ]; then echo "handoff-reports: a report session failed"; exit 1; fi; \
	for mode in func shift; do for tag in SS FF; do for kind in timing ports clocks; do \
	    test -s $(HANDOFF)/timing/$${kind}_$${mode}_$$tag.rpt || { echo "handoff-reports: no $${kind}_$${mode}_$$tag.rpt"; exit 1; }; \
	done; done; done; \
	echo "handoff-reports: 12 reports in $(HANDOFF)/timing"

# ----------------------------------------------------------------------------
# Liberty views against the timer on the final database
# ----------------------------------------------------------------------------
check-liberty:
	@mkdir -p $(HANDOFF)/checks
	python3 scripts/check_liberty.py --layout-tool "$(CHECK_LAYOUT)" --db $(BUILD)/6_final.odb \
	    --lib SS=$(VIEWS)/$(DESIGN)_ss.lib --lib FF=$(VIEWS)/$(DESIGN)_ff.lib \
	    --spef SS=$(VIEWS)/$(DESIGN)_SS.spef --spef FF=$(VIEWS)/$(DESIGN)_FF.spef \
	    --sdc $(FUNC_SDC) --threads $(CHECK_THREADS) \
	    --work $(CHECK_WORK)/liberty --out $(HANDOFF)/checks/liberty.txt

# desc_valid's setup against clk, scaled by 1.1 in a copy of the SS model
test-check-liberty:
	@mkdir -p $(BAD_OUT)/liberty
	python3 tests/cases/liberty_scaled_arc.py --lib $(VIEWS)/$(DESIGN)_ss.lib \
	    --out $(BAD_OUT)/liberty/$(DESIGN)_ss_scaled.lib
	$(call expect_failure,liberty,python3 scripts/check_liberty.py --layout-tool "$(CHECK_LAYOUT)" \
	    --db $(BUILD)/6_final.odb --lib SS=$(BAD_OUT)/liberty/$(DESIGN)_ss_scaled.lib \
	    --spef SS=$(VIEWS)/$(DESIGN)_SS.spef --sdc $(FUNC_SDC) --threads $(CHECK_THREADS) \
	    --work $(BAD_OUT)/liberty --out $(BAD_OUT)/liberty.txt)
	@grep -Eq '^SS +desc_valid +setup rise .* FAIL$$' $(BAD_OUT)/liberty.txt \
	    || (echo "liberty did not fail on the scaled arc"; exit 1)

# ----------------------------------------------------------------------------
# Hand-off SDC timed alone against the sign-off
# ----------------------------------------------------------------------------
HANDOFF_SDC = python3 scripts/check_handoff_sdc.py --netlist $(HANDOFF)/$(DESIGN).v --spef $(HANDOFF)/$(DESIGN)_SS.spef \
              --corner SS --threads $(CHECK_THREADS) --timeout 900

check-handoff-sdc:
	@mkdir -p $(HANDOFF)/checks
	$(HANDOFF_SDC) --sdc func=$(HANDOFF)/$(DESIGN)_func.sdc --sdc shift=$(HANDOFF)/$(DESIGN)_shift.sdc \
	    --report $(HANDOFF_REPORT) --work $(CHECK_WORK)/handoff_sdc --out $(HANDOFF)/checks/handoff_sdc.txt

# A line that sources a file, and the core clock cut to 894 ps. The cut copy
# is held to the uncut copy's own session, so that the cut alone makes the
# difference.
test-check-handoff-sdc:
	@mkdir -p $(BAD_OUT)/handoff_sdc
	python3 tests/cases/handoff_sdc_damage.py source $(HANDOFF)/$(DESIGN)_func.sdc $(BAD_OUT)/handoff_sdc/func_source.sdc
	$(call expect_failure,handoff_sdc_source,$(HANDOFF_SDC) --sdc func=$(BAD_OUT)/handoff_sdc/func_source.sdc \
	    --modes func --report $(HANDOFF_REPORT) --work $(BAD_OUT)/handoff_sdc/source --out $(BAD_OUT)/handoff_sdc_source.txt)
	@grep -q '^func: forbidden line .*source /opt/' $(BAD_OUT)/handoff_sdc_source.txt \
	    || (echo "handoff_sdc did not fail on the source line"; exit 1)
	python3 tests/cases/handoff_sdc_damage.py period $(HANDOFF)/$(DESIGN)_func.sdc $(BAD_OUT)/handoff_sdc/func_period.sdc
	-$(HANDOFF_SDC) --sdc func=$(HANDOFF)/$(DESIGN)_func.sdc --modes func --report $(HANDOFF_REPORT) \
	    --work $(BAD_OUT)/handoff_sdc/base --out $(BAD_OUT)/handoff_sdc_base.txt --figures-out $(BAD_OUT)/handoff_sdc/base.json
	$(call expect_failure,handoff_sdc_period,$(HANDOFF_SDC) --sdc func=$(BAD_OUT)/handoff_sdc/func_period.sdc \
	    --modes func --report $(BAD_OUT)/handoff_sdc/base.json --work $(BAD_OUT)/handoff_sdc/period \
	    --out $(BAD_OUT)/handoff_sdc_period.txt)
	@grep -Eq '^func +setup .* -(9|10)\.[0-9]+ +FAIL$$' $(BAD_OUT)/handoff_sdc_period.txt \
	    && grep -Eq '^func +hold .* pass$$' $(BAD_OUT)/handoff_sdc_period.txt \
	    || (echo "handoff_sdc did not fail on the shorter period"; exit 1)
