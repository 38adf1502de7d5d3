# ----------------------------------------------------------------------------
# checks.mk : the project's own checks beside the sign-off command
# ----------------------------------------------------------------------------
include tools/checks.mk

DESIGN        ?= harq_combiner
BUILD         ?= build/$(DESIGN)
# The design description whose RTL and bench models the RTL checks read. An
# ECO names its patched copy's; it is read when a check runs, since the copy
# may not exist yet when a calling recipe is expanded.
CHECK_DESIGN_JSON ?= design.json
CHECK_RTL      = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(CHECK_DESIGN_JSON)"))["files"]))')
BENCH_MODELS   = $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("$(CHECK_DESIGN_JSON)"))["bench"]["files"] if not f.endswith("_tb.sv")))')
CHECK_THREADS := 4
CHECK_OUT     ?= build/checks
CHECK_WORK    := $(CHECK_OUT)/work
VERILATOR     ?= verilator
CELL_MODELS   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The placed design until the final database exists. CHECK_STAGE=6_final
# switches every check to the final files; each path can also be given alone.
# The checks read the layout as it stands and never start the flow, so a
# missing file fails its check.
CHECK_STAGE ?= 3_place
CHECK_DB    ?= $(BUILD)/$(CHECK_STAGE).odb
CHECK_DEF   ?= $(BUILD)/$(CHECK_STAGE).def
ifeq ($(CHECK_STAGE),6_final)
CHECK_NETLIST ?= $(BUILD)/6_final.v
CHECK_SPEF    ?= $(or $(VIEWS),build/views)/$(DESIGN)_SS.spef
CHECK_SPEF_ff ?= $(or $(VIEWS),build/views)/$(DESIGN)_FF.spef
else
CHECK_NETLIST ?= $(CHECK_OUT)/$(CHECK_STAGE).v
endif

# Extracted parasitics by corner; the kit has one RC set, so the SS file
# serves the typical corner too. Without them the placement's estimates are
# used.
CHECK_SPEF_ss ?= $(CHECK_SPEF)
CHECK_SPEF_tt ?= $(CHECK_SPEF)
CHECK_SPEF_ff ?= $(CHECK_SPEF)
CHECK_SPEFS    = $(foreach corner,ss tt ff,$(if $(CHECK_SPEF_$(corner)),--spef $(corner)=$(CHECK_SPEF_$(corner))))
POWER_CORNER  ?= tt
POWER_PERIOD_NS ?= 0.904

# The bench, the sign-off configuration and the floorplan that the checks
# read; an ECO names its patched bench and its own configuration.
CHECK_BENCH     ?= tb/harq_combiner_tb.sv
FUNC_SDC        ?= constraints/func.sdc
CHECK_CONFIG    ?= signoff/$(DESIGN).toml
FLOORPLAN_BUILD ?= $(BUILD)
SIGNOFF_POWER   ?= build/signoff/$(DESIGN)/power/instances.tsv

# Power is taken with ideal clocks until the final database has a clock tree.
ifeq ($(CHECK_STAGE),6_final)
POWER_IDEAL_CLOCK_PS ?=
else
POWER_IDEAL_CLOCK_PS ?= 30
endif

CHECK_SIM_NETLIST := $(CHECK_WORK)/$(CHECK_STAGE)_sim.v
KIT_CELL_FILES     = $(sort $(wildcard $(CELL_MODELS)/asap7sc7p5t_*_RVT_TT_*.v)) $(CELL_MODELS)/empty.v

CHECK_TARGETS := check-scan check-reset-x-rtl check-reset-x-netlist check-clock-tree check-cells check-power \
                 check-floorplan-figures check-bump-sources
BAD_TARGETS   := test-check-scan test-check-reset-x test-check-clock-tree test-check-cells test-check-power \
                 test-check-bump-sources

.PHONY: checks test-checks power-breakdown logic-power clock-groups ir-phases $(CHECK_TARGETS) $(BAD_TARGETS)

# Every check runs, and the first failure does not stop the others.
checks:
	@failed=""; \
	for check in $(CHECK_TARGETS); do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi; \
	echo "checks passed"

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
$(CHECK_OUT)/%.v: $(BUILD)/%.odb scripts/write_netlist.tcl
	@mkdir -p $(@D)
	CHECK_DB=$< CHECK_NETLIST=$@ $(CHECK_LAYOUT) scripts/write_netlist.tcl > $(CHECK_OUT)/$*_netlist.log 2>&1 \
	    || (tail -20 $(CHECK_OUT)/$*_netlist.log; exit 1)

$(CHECK_SIM_NETLIST): $(CHECK_NETLIST) scripts/sim_netlist.py
	@mkdir -p $(@D)
	python3 scripts/sim_netlist.py $< $@

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------
check-scan: $(CHECK_NETLIST)
	python3 scripts/check_scan_shift.py --netlist $(CHECK_NETLIST) --cells $(CELL_MODELS) \
	    --sequential-cells tests/asap7_sequential_cells.v --sram-model tb/fakeram_256x128.v \
	    --harness tests/scan_shift_tb.sv --verilator $(VERILATOR) --threads $(CHECK_THREADS) \
	    --work $(CHECK_WORK)/scan --out $(CHECK_OUT)/scan_shift.txt

# ----------------------------------------------------------------------------
# Control outputs after reset, four-state
# ----------------------------------------------------------------------------
# Half the core period of the grade under check
RESET_X_HALF_NS ?= 0.452

check-reset-x-rtl:
	python3 scripts/check_reset_x.py --simulator "$(CHECK_SIM_X)" --harness tests/reset_x_tb.sv --label rtl \
	    --plusarg +core_half_ns=$(RESET_X_HALF_NS) \
	    --log $(CHECK_WORK)/reset_x_rtl.log --out $(CHECK_OUT)/reset_x_rtl.txt \
	    $(CHECK_RTL) $(BENCH_MODELS)

check-reset-x-netlist: $(CHECK_SIM_NETLIST)
	python3 scripts/check_reset_x.py --simulator "$(CHECK_SIM_X)" --harness tests/reset_x_tb.sv --label netlist \
	    --plusarg +core_half_ns=$(RESET_X_HALF_NS) \
	    --log $(CHECK_WORK)/reset_x_netlist.log --out $(CHECK_OUT)/reset_x_netlist.txt \
	    $(CHECK_SIM_NETLIST) $(KIT_CELL_FILES) tb/fakeram_256x128.v

# ----------------------------------------------------------------------------
# Core clock insertion delay and skew
# ----------------------------------------------------------------------------
check-clock-tree:
	python3 scripts/check_clock_tree.py --layout-tool "$(CHECK_LAYOUT)" --def $(CHECK_DEF) \
	    --sdc $(FUNC_SDC) --corners ss,tt,ff $(CHECK_SPEFS) --threads $(CHECK_THREADS) \
	    --work $(CHECK_WORK)/clock_tree --out $(CHECK_OUT)/clock_tree.txt

# ----------------------------------------------------------------------------
# SLVT share and clock-gated flops
# ----------------------------------------------------------------------------
check-cells: $(CHECK_NETLIST)
	python3 scripts/check_cells.py --netlist $(CHECK_NETLIST) --out $(CHECK_OUT)/cells.txt

# ----------------------------------------------------------------------------
# Idle and partial-load power
# ----------------------------------------------------------------------------
check-power: $(CHECK_NETLIST)
	python3 scripts/check_power.py --netlist $(CHECK_NETLIST) --bench $(CHECK_BENCH) \
	    --harness tests/power_trace_tb.sv --cells $(CELL_MODELS) --sequential-cells tests/asap7_sequential_cells.v \
	    --sram-model tb/fakeram_256x128.v --verilator $(VERILATOR) --layout-tool "$(CHECK_LAYOUT)" \
	    --def $(CHECK_DEF) --sdc $(FUNC_SDC) --corner $(POWER_CORNER) --period-ns $(POWER_PERIOD_NS) \
	    $(if $(CHECK_SPEF_$(POWER_CORNER)),--spef $(CHECK_SPEF_$(POWER_CORNER))) \
	    $(if $(POWER_IDEAL_CLOCK_PS),--ideal-clock-ps $(POWER_IDEAL_CLOCK_PS)) \
	    --threads $(CHECK_THREADS) --work $(CHECK_WORK)/power --out $(CHECK_OUT)/power.txt

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------
check-floorplan-figures:
	@mkdir -p $(CHECK_OUT)
	@python3 scripts/check_floorplan.py --floorplan $(FLOORPLAN_BUILD)/2_floorplan.def --placed $(FLOORPLAN_BUILD)/3_place.def \
	    > $(CHECK_OUT)/floorplan.txt 2>&1; \
	status=$$?; cat $(CHECK_OUT)/floorplan.txt; exit $$status

# ----------------------------------------------------------------------------
# Power sources of the sign-off configuration
# ----------------------------------------------------------------------------
# The [power] table that feeds IR drop from the bumps is generated from the
# M9 straps; it must match the straps of the layout being signed off.
check-bump-sources:
	python3 signoff/bump_sources.py --check $(CHECK_CONFIG) $(CHECK_DEF)

# ----------------------------------------------------------------------------
# Bad inputs, each of which must fail its check
# ----------------------------------------------------------------------------
# A check that passes its bad input, or fails it only because it could not
# run, fails here. The figures go to $(CHECK_WORK)/bad so that they never
# replace the design's own.
BAD_OUT := $(CHECK_WORK)/bad

define expect_failure
	@mkdir -p $(BAD_OUT)
	@if $(2) > $(BAD_OUT)/$(1).log 2>&1; then \
	    cat $(BAD_OUT)/$(1).log; echo "$(1) passed a bad input"; exit 1; \
	elif grep -q "could not run" $(BAD_OUT)/$(1).log; then \
	    cat $(BAD_OUT)/$(1).log; echo "$(1) could not run on the bad input"; exit 1; \
	else \
	    cat $(BAD_OUT)/$(1).log; echo "$(1) failed the bad input, as expected"; \
	fi
endef

test-checks:
	@failed=""; \
	for check in $(BAD_TARGETS); do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "bad-input tests failed:$$failed"; exit 1; fi

# Chain 2 has a flop whose shift enable is tied low.
test-check-scan:
	$(call expect_failure,scan,python3 scripts/check_scan_shift.py --netlist tests/cases/bad_scan_chain.v \
	    --cells $(CELL_MODELS) --sequential-cells tests/asap7_sequential_cells.v --sram-model tb/fakeram_256x128.v \
	    --harness tests/scan_shift_tb.sv --verilator $(VERILATOR) --threads $(CHECK_THREADS) \
	    --work $(BAD_OUT)/scan --out $(BAD_OUT)/scan_shift.txt)

# llr_tready comes from a flop without reset.
test-check-reset-x:
	$(call expect_failure,reset_x,python3 scripts/check_reset_x.py --simulator "$(CHECK_SIM_X)" \
	    --harness tests/reset_x_tb.sv --label bad --log $(BAD_OUT)/reset_x_sim.log --out $(BAD_OUT)/reset_x.txt \
	    tests/cases/bad_reset_x.v)

# One flop behind a chain of twenty buffers, one on the port.
test-check-clock-tree:
	$(call expect_failure,clock_tree,python3 scripts/check_clock_tree.py --layout-tool "$(CHECK_LAYOUT)" \
	    --netlist tests/cases/bad_clock_tree.v --top bad_clock_tree --sdc tests/cases/bad_clock_tree.sdc \
	    --corners ss --srams 0 --threads $(CHECK_THREADS) --work $(BAD_OUT)/clock_tree --out $(BAD_OUT)/clock_tree.txt)

# Half the cells SLVT and half the flops on the bare clock.
test-check-cells:
	$(call expect_failure,cells,python3 scripts/check_cells.py --netlist tests/cases/bad_cells.v \
	    --out $(BAD_OUT)/cells.txt)

# Power reports in which idle and partial load cost as much as the workload.
test-check-power:
	$(call expect_failure,power,python3 scripts/check_power.py --reports tests/cases/bad_power \
	    --work $(BAD_OUT)/power --out $(BAD_OUT)/power.txt)

# A table written for VDD straps 2 um west of where the layout has them.
test-check-bump-sources:
	$(call expect_failure,bump_sources,python3 signoff/bump_sources.py --check tests/cases/bad_bump_sources.toml \
	    tests/cases/bump_straps.def)

# ----------------------------------------------------------------------------
# Power by part: an analysis of check-power's activity files, not a check
# ----------------------------------------------------------------------------
POWER_RUNS := idle partial workload

power-breakdown: $(foreach run,$(POWER_RUNS),$(CHECK_WORK)/power/$(run).instances)
	python3 scripts/power_breakdown.py $(foreach run,$(POWER_RUNS),--$(run) $(CHECK_WORK)/power/$(run).instances) \
	    --out $(CHECK_OUT)/power_breakdown.txt

$(CHECK_WORK)/power/%.instances: $(CHECK_WORK)/power/%.saif scripts/power_breakdown.tcl
	CHECK_CORNER=$(POWER_CORNER) CHECK_THREADS=$(CHECK_THREADS) CHECK_SDC=$(FUNC_SDC) \
	    CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$(CHECK_SPEF_$(POWER_CORNER)) CHECK_SCOPE=power_trace_tb/bench/dut \
	    CHECK_ACTIVITY=$< CHECK_REPORT=$@ $(CHECK_LAYOUT) scripts/power_breakdown.tcl > $(CHECK_WORK)/power/$*_breakdown.log 2>&1 \
	    || (tail -20 $(CHECK_WORK)/power/$*_breakdown.log; exit 1)

# Logic power by the units of the registers it feeds, and the sinks of the
# raw-clock branch, from the same files
logic-power: $(CHECK_NETLIST) $(foreach run,$(POWER_RUNS),$(CHECK_WORK)/power/$(run).instances)
	python3 scripts/logic_power.py --netlist $(CHECK_NETLIST) \
	    $(foreach run,$(POWER_RUNS),--$(run) $(CHECK_WORK)/power/$(run).instances) --out $(CHECK_OUT)/logic_power.txt

# Clock tree power by the gate that heads each branch, from the same files
clock-groups: $(CHECK_NETLIST) $(foreach run,$(POWER_RUNS),$(CHECK_WORK)/power/$(run).instances)
	python3 scripts/clock_groups.py --netlist $(CHECK_NETLIST) \
	    $(foreach run,$(POWER_RUNS),--$(run) $(CHECK_WORK)/power/$(run).instances) --out $(CHECK_OUT)/clock_groups.txt

# ----------------------------------------------------------------------------
# IR drop at every phase of the bump array: an analysis, not a check
# ----------------------------------------------------------------------------
# Reads the routed DEF and the instance power of the last sign-off run, so
# that its phase reproduces the sign-off figure.
IR_LIMITS ?= signoff/$(DESIGN).limits.toml

ir-phases:
	python3 scripts/ir_phases.py --def $(BUILD)/6_final.def --power $(SIGNOFF_POWER) \
	    --limits $(IR_LIMITS) --jobs $(CHECK_THREADS) --work $(CHECK_WORK)/ir_phases \
	    --out $(CHECK_OUT)/ir_phases.txt
