# ----------------------------------------------------------------------------
# flow.mk : synthesis and layout stages with content stamps
# ----------------------------------------------------------------------------
DESIGN    := harq_combiner
BUILD     := build/$(DESIGN)
THREADS   := 8
FUNC_SDC  := constraints/func.sdc
SDC_DIR    = $(patsubst %/,%,$(dir $(FUNC_SDC)))
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

include tools/tools.mk

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------
# A stamp holds the hashes of its stage's inputs and is rewritten only when
# they change, so a stage reruns on new content, never on a new date.
LAYOUT_COMMON   := flow/setup.tcl tools/layout.tcl constraints/func.sdc constraints/flow.sdc
STAMP_synth     := design.json $(RTL_FILES) tools/synth.tcl $(FUNC_SDC)
STAMP_floorplan := $(BUILD)/synth.v $(LAYOUT_COMMON) flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl
STAMP_place     := $(BUILD)/2_floorplan.def $(LAYOUT_COMMON) flow/place.tcl flow/scan.tcl flow/regions.tcl
STAMP_groute    := $(BUILD)/3_place.def $(LAYOUT_COMMON) flow/groute.tcl
STAMP_cts       := $(BUILD)/3_place.def $(LAYOUT_COMMON) flow/cts.tcl
STAMP_route     := $(BUILD)/4_cts.def $(LAYOUT_COMMON) flow/route.tcl
STAMP_eco       := $(BUILD)/5_1_route.def $(LAYOUT_COMMON) flow/eco.tcl
STAMP_vt        := $(BUILD)/5_2_eco.def $(LAYOUT_COMMON) flow/vt_recovery.tcl
STAMP_final     := $(BUILD)/5_3_vt.def $(LAYOUT_COMMON) flow/final.tcl
STAMP_gds       := $(BUILD)/6_final.def flow/gds.py
STAMP_views      = $(BUILD)/6_final.def $(BUILD)/6_final.gds $(LAYOUT_COMMON) $(FUNC_SDC) $(SDC_DIR)/shift.sdc flow/views.tcl \
                   flow/extract.tcl tools/restamp.py
STAMP_image     := $(BUILD)/3_place.def flow/image.tcl
STAMP_image_final := $(BUILD)/6_final.def flow/image.tcl
STAMP_equivalence := $(BUILD)/3_place.def design.json $(RTL_FILES) $(EQUIV_INPUTS)

# The stamp's inputs are prerequisites too, so earlier stages are built first.
.SECONDEXPANSION:
$(BUILD)/%.stamp: $$(STAMP_$$*) FORCE
	@mkdir -p $(@D)
	@sha256sum $(STAMP_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# Each layout stage writes its database and DEF, and the next one starts
# from them, so make restarts from the stage whose inputs changed.
.PHONY: synth floorplan place groute cts route eco vt final gds image image-final images views update-views \
        signoff signoff-frozen equivalence eco1-equivalence eco1-image early check-floorplan test-check-floorplan FORCE

synth: $(BUILD)/synth.v
$(BUILD)/synth.v: $(BUILD)/synth.stamp
	$(SYNTH) > $(BUILD)/synth.log 2>&1 || (tail -20 $(BUILD)/synth.log; exit 1)

floorplan: $(BUILD)/2_floorplan.def
$(BUILD)/2_floorplan.def: $(BUILD)/floorplan.stamp
	$(PNR) flow/floorplan.tcl > $(BUILD)/floorplan.log 2>&1 || (tail -20 $(BUILD)/floorplan.log; exit 1)

place: $(BUILD)/3_place.def
$(BUILD)/3_place.def: $(BUILD)/place.stamp
	$(PNR) flow/place.tcl > $(BUILD)/place.log 2>&1 || (tail -20 $(BUILD)/place.log; exit 1)

# Trial global route of the placement, for judging the floorplan
groute: $(BUILD)/4_groute.def
$(BUILD)/4_groute.def: $(BUILD)/groute.stamp
	$(PNR) flow/groute.tcl > $(BUILD)/groute.log 2>&1 || (tail -20 $(BUILD)/groute.log; exit 1)

cts: $(BUILD)/4_cts.def
$(BUILD)/4_cts.def: $(BUILD)/cts.stamp
	$(PNR) flow/cts.tcl > $(BUILD)/cts.log 2>&1 || (tail -20 $(BUILD)/cts.log; exit 1)

route: $(BUILD)/5_1_route.def
$(BUILD)/5_1_route.def: $(BUILD)/route.stamp
	$(PNR) flow/route.tcl > $(BUILD)/route.log 2>&1 || (tail -20 $(BUILD)/route.log; exit 1)

eco: $(BUILD)/5_2_eco.def
$(BUILD)/5_2_eco.def: $(BUILD)/eco.stamp
	$(PNR) flow/eco.tcl > $(BUILD)/eco.log 2>&1 || (tail -20 $(BUILD)/eco.log; exit 1)

vt: $(BUILD)/5_3_vt.def
$(BUILD)/5_3_vt.def: $(BUILD)/vt.stamp
	$(PNR) flow/vt_recovery.tcl > $(BUILD)/vt.log 2>&1 || (tail -20 $(BUILD)/vt.log; exit 1)

final: $(BUILD)/6_final.def
$(BUILD)/6_final.def: $(BUILD)/final.stamp
	$(PNR) flow/final.tcl > $(BUILD)/final.log 2>&1 || (tail -20 $(BUILD)/final.log; exit 1)

# GDS merged by KLayout from the kit's cell layouts at run time
PLATFORM   := $(FLOW_HOME)/platforms/asap7
LEF_FILES  := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach flavour,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
              $(PLATFORM)/lef/fakeram_256x128.lef
CELL_GDS   := $(foreach flavour,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

gds: $(BUILD)/6_final.gds
$(BUILD)/6_final.gds: $(BUILD)/gds.stamp
	klayout -zz -r flow/gds.py -rd def=$(BUILD)/6_final.def -rd out=$@ -rd top=$(DESIGN) \
	    -rd tech=$(PLATFORM)/KLayout/asap7.lyt -rd lefs="$(LEF_FILES)" -rd cells="$(CELL_GDS)" \
	    -rd empty='^fakeram_256x128$$' > $(BUILD)/gds.log 2>&1 || (tail -20 $(BUILD)/gds.log; exit 1)

# Pictures of the placed and the routed block
images: image image-final

image: $(BUILD)/$(DESIGN)_place.png
$(BUILD)/$(DESIGN)_place.png: $(BUILD)/image.stamp
	IMAGE_DEF=$(BUILD)/3_place.def IMAGE_PNG=$@ $(IMAGE) flow/image.tcl > $(BUILD)/image.log 2>&1 || (tail -20 $(BUILD)/image.log; exit 1)
	@test -s $@

image-final: $(BUILD)/$(DESIGN)_final.png
$(BUILD)/$(DESIGN)_final.png: $(BUILD)/image_final.stamp
	IMAGE_DEF=$(BUILD)/6_final.def IMAGE_PNG=$@ IMAGE_ROUTED=1 $(IMAGE) flow/image.tcl > $(BUILD)/image_final.log 2>&1 || (tail -20 $(BUILD)/image_final.log; exit 1)
	@test -s $@

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# The parasitics are extracted as the sign-off extracts them, by OpenROAD
# from the DEF, because the layout tool's own extraction gives 7.7% more wire
# capacitance and the hand-off timing would then miss the sign-off's slack
# by 5 ps on the database of run s08. Each Liberty view is written in a session that holds its corner
# alone, and each mode's SDC in a session of its own constraints.
VIEWS      := build/views
VIEW_SHOWN := $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN)_ss.lib $(VIEWS)/$(DESIGN)_ff.lib \
              $(VIEWS)/$(DESIGN)_func.sdc $(VIEWS)/$(DESIGN)_shift.sdc
VIEW_RUN    = FLOW_CORNER=$(1) FLOW_VIEW=$(2) FLOW_MODE=$(3) VIEWS_DIR=$(VIEWS) FLOW_SDC_DIR=$(SDC_DIR) $(PNR) flow/views.tcl \
              > $(BUILD)/views_$(2)_$(1)_$(3).log 2>&1 || (tail -20 $(BUILD)/views_$(2)_$(1)_$(3).log; exit 1)

views: $(VIEWS)/$(DESIGN).gds
$(VIEWS)/$(DESIGN).gds: $(BUILD)/views.stamp
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)
	EXTRACT_DEF=$(BUILD)/6_final.def EXTRACT_SPEF="$(VIEWS)/$(DESIGN)_SS.spef $(VIEWS)/$(DESIGN)_FF.spef" \
	    $(EXTRACT) flow/extract.tcl > $(BUILD)/views_extract.log 2>&1 || (tail -20 $(BUILD)/views_extract.log; exit 1)
	sed -i '/^\*DATE /s/.*/*DATE ""/' $(VIEWS)/$(DESIGN)_SS.spef $(VIEWS)/$(DESIGN)_FF.spef
	$(call VIEW_RUN,slow,model,func)
	$(call VIEW_RUN,fast,model,func)
	$(call VIEW_RUN,slow,sdc,func)
	$(call VIEW_RUN,slow,sdc,shift)
	$(RESTAMP) $(VIEW_SHOWN)
	cp $(BUILD)/6_final.gds $@

# The committed copies in views/, which the sign-off holds equal to these
update-views: views
	cp $(VIEW_SHOWN) views/

include flow/handoff.mk

include flow/eco1.mk

include flow/eco2.mk

include flow/eco3.mk

include flow/eco4.mk

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# The release is ECO 4's database. Every stage of the frozen design is
# rebuilt from an empty build folder, ECO 1 is applied to its final database,
# ECO 2 to ECO 1's, ECO 3 to ECO 2's and ECO 4 to ECO 3's, and each earlier
# layout is held to the hash of its release once its own build has run. The
# sign-off command then runs on ECO 4's configuration, the project's own
# checks run on its final database with the four times patched bench, each
# check is shown to fail on its bad input, the masks of the change are listed
# against release 1.4, and the hand-off is built from it. The committed views
# of releases 1.1 to 1.4 are held by their own configurations' rebuilt checks.
SIGNOFF_ARGS ?=
SIGNOFF_RUN  ?= unrecorded
ECO_CONFIG   := signoff/$(DESIGN)_eco1.toml
ECO_VIEWS    := build/views_eco1
ECO_SIGNOFF  := build/signoff/$(DESIGN)_eco1
ECO2_CONFIG  := signoff/$(DESIGN)_eco2.toml
ECO2_VIEWS   := build/views_eco2
ECO2_CHECKS  := build/checks_eco2
ECO2_SIGNOFF := build/signoff/$(DESIGN)_eco2
ECO3_CONFIG  := signoff/$(DESIGN)_eco3.toml
ECO3_VIEWS   := build/views_eco3
ECO3_CHECKS  := build/checks_eco3
ECO3_SIGNOFF := build/signoff/$(DESIGN)_eco3
ECO4_CONFIG  := signoff/$(DESIGN)_eco4.toml
ECO4_VIEWS   := build/views_eco4
ECO4_CHECKS  := build/checks_eco4
ECO4_SIGNOFF := build/signoff/$(DESIGN)_eco4
# A make call on an ECO's folder takes its final DEF and GDS as they are,
# since the frozen flow's rules would otherwise rebuild them there.
ECO_AS_BUILD  = BUILD=$(ECO_BUILD) -o $(ECO_BUILD)/6_final.def -o $(ECO_BUILD)/6_final.gds \
                FUNC_SDC=$(ECO_SRC)/constraints/func.sdc
ECO2_AS_BUILD = BUILD=$(ECO2_BUILD) -o $(ECO2_BUILD)/6_final.def -o $(ECO2_BUILD)/6_final.gds \
                FUNC_SDC=$(ECO2_SRC)/constraints/func.sdc
ECO3_AS_BUILD = BUILD=$(ECO3_BUILD) -o $(ECO3_BUILD)/6_final.def -o $(ECO3_BUILD)/6_final.gds \
                FUNC_SDC=$(ECO3_SRC)/constraints/func.sdc
ECO4_AS_BUILD = BUILD=$(ECO4_BUILD) -o $(ECO4_BUILD)/6_final.def -o $(ECO4_BUILD)/6_final.gds \
                FUNC_SDC=$(ECO4_SRC)/constraints/func.sdc
ECO4_ON_FINAL = CHECK_STAGE=6_final $(ECO4_AS_BUILD) VIEWS=$(ECO4_VIEWS) CHECK_OUT=$(ECO4_CHECKS) \
                CHECK_DESIGN_JSON=$(ECO4_SRC)/design.json CHECK_BENCH=$(ECO4_SRC)/tb/harq_combiner_tb.sv \
                CHECK_CONFIG=$(ECO4_CONFIG) FLOORPLAN_BUILD=$(BUILD) SIGNOFF_POWER=$(ECO4_SIGNOFF)/power/instances.tsv \
                HANDOFF_CHECKS=$(ECO4_CHECKS) HANDOFF_REPORT=$(ECO4_SIGNOFF)/report.json \
                SPARES_DEF=$(ECO4_BUILD)/6_final.def SPARES_START=$(ECO3_BUILD)/6_final.def \
                SPARES_CONNECTIONS="$(ECO3_CONNECTIONS) $(ECO4_CONNECTIONS)" SPARES_REVISION=$(ECO4_SRC)/rtl/revision_id.v \
                REVISION_EXPECT=0x4851010b REVISION_PREVIOUS=0x48510103 REVISION_SOURCE=$(ECO4_SRC)/rtl/revision_id.v \
                MASKS_START=$(ECO3_BUILD)/6_final.gds MASKS_NEW=$(ECO4_BUILD)/6_final.gds MASKS_OUT=$(ECO4_BUILD)/masks \
                MASKS_ALLOWED="M1 V1 M2 V2 M3 V3 M4 V4 M5" MASKS_UPPER=M6
ECO4_OWN      = checks test-checks check-spares test-check-spares check-revision test-check-revision \
                mask-list test-mask-list
RELEASE_HASH  = grep ' $(1)$$' eco/releases.sha256 | sha256sum -c

signoff:
	rm -rf $(BUILD) $(VIEWS) $(HANDOFF) build/checks $(ECO_SRC) $(ECO_BUILD) $(ECO_VIEWS) $(ECO2_SRC) $(ECO2_BUILD) \
	    $(ECO2_VIEWS) $(ECO2_CHECKS) $(ECO3_SRC) $(ECO3_BUILD) $(ECO3_VIEWS) $(ECO3_CHECKS) $(ECO4_SRC) $(ECO4_BUILD) \
	    $(ECO4_VIEWS) $(ECO4_CHECKS)
	$(MAKE) --no-print-directory final eco1-source eco2-source eco3-source eco4-source
	$(MAKE) --no-print-directory eco1-synth eco2-synth eco3-synth eco4-synth
	$(MAKE) --no-print-directory eco1
	@status=0; \
	$(call RELEASE_HASH,$(BUILD)/6_final.def) > $(BUILD)/releases.log 2>&1 || status=1; \
	$(call RELEASE_HASH,$(ECO_BUILD)/6_final.def) >> $(BUILD)/releases.log 2>&1 || status=1; \
	cat $(BUILD)/releases.log; \
	$(MAKE) --no-print-directory eco2-plan-current > $(BUILD)/eco2_plan.log 2>&1 || status=1; \
	tail -1 $(BUILD)/eco2_plan.log; \
	exit $$status
	$(MAKE) --no-print-directory eco2
	@$(call RELEASE_HASH,$(ECO2_BUILD)/6_final.def) >> $(BUILD)/releases.log 2>&1; status=$$?; \
	tail -1 $(BUILD)/releases.log; exit $$status
	$(MAKE) --no-print-directory eco3
	@$(call RELEASE_HASH,$(ECO3_BUILD)/6_final.def) >> $(BUILD)/releases.log 2>&1; status=$$?; \
	tail -1 $(BUILD)/releases.log; exit $$status
	$(MAKE) --no-print-directory eco4 eco4-image
	$(MAKE) --no-print-directory views image-final $(ECO4_AS_BUILD) VIEWS=$(ECO4_VIEWS)
	@status=0; \
	signoff run $(ECO4_CONFIG) -j $(THREADS) --out $(ECO4_SIGNOFF) $(SIGNOFF_ARGS) > $(ECO4_BUILD)/signoff.log 2>&1 || status=1; \
	tail -1 $(ECO4_BUILD)/signoff.log; \
	for step in $(ECO4_OWN); do \
	    $(MAKE) --no-print-directory $$step $(ECO4_ON_FINAL) > $(ECO4_BUILD)/$$step.log 2>&1 || status=1; \
	    echo "$$step: $$(tail -1 $(ECO4_BUILD)/$$step.log)"; \
	done; \
	$(MAKE) --no-print-directory eco4-equivalence > $(ECO4_BUILD)/equivalence.log 2>&1 || status=1; \
	tail -1 $(ECO4_BUILD)/equivalence.log; \
	$(MAKE) --no-print-directory handoff $(ECO4_ON_FINAL) HANDOFF_RUN=$(SIGNOFF_RUN) > $(ECO4_BUILD)/handoff.log 2>&1 || status=1; \
	tail -1 $(ECO4_BUILD)/handoff.log; \
	$(MAKE) --no-print-directory views VIEWS=$(VIEWS) > $(BUILD)/views_rebuilt.log 2>&1 || status=1; \
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --only rebuilt --out $(SIGNOFF_OUT).rebuilt > $(BUILD)/rebuilt.log 2>&1 || status=1; \
	echo "release 1.1 views: $$(tail -1 $(BUILD)/rebuilt.log)"; \
	$(MAKE) --no-print-directory views $(ECO_AS_BUILD) VIEWS=$(ECO_VIEWS) > $(ECO_BUILD)/views_rebuilt.log 2>&1 || status=1; \
	signoff run $(ECO_CONFIG) -j $(THREADS) --only rebuilt --out $(ECO_SIGNOFF).rebuilt > $(ECO_BUILD)/rebuilt.log 2>&1 || status=1; \
	echo "release 1.2 views: $$(tail -1 $(ECO_BUILD)/rebuilt.log)"; \
	$(MAKE) --no-print-directory views $(ECO2_AS_BUILD) VIEWS=$(ECO2_VIEWS) > $(ECO2_BUILD)/views_rebuilt.log 2>&1 || status=1; \
	signoff run $(ECO2_CONFIG) -j $(THREADS) --only rebuilt --out $(ECO2_SIGNOFF).rebuilt > $(ECO2_BUILD)/rebuilt.log 2>&1 || status=1; \
	echo "release 1.3 views: $$(tail -1 $(ECO2_BUILD)/rebuilt.log)"; \
	$(MAKE) --no-print-directory views $(ECO3_AS_BUILD) VIEWS=$(ECO3_VIEWS) > $(ECO3_BUILD)/views_rebuilt.log 2>&1 || status=1; \
	signoff run $(ECO3_CONFIG) -j $(THREADS) --only rebuilt --out $(ECO3_SIGNOFF).rebuilt > $(ECO3_BUILD)/rebuilt.log 2>&1 || status=1; \
	echo "release 1.4 views: $$(tail -1 $(ECO3_BUILD)/rebuilt.log)"; \
	echo "release 1.1 layout: $(BUILD)/6_final.def; release 1.2: $(ECO_BUILD)/6_final.def; release 1.3: $(ECO2_BUILD)/6_final.def; release 1.4: $(ECO3_BUILD)/6_final.def"; \
	echo "ECO 4 layout:  $(ECO4_BUILD)/6_final.def, $(ECO4_BUILD)/6_final.odb, $(ECO4_BUILD)/6_final.gds"; \
	echo "reports:       $(ECO4_BUILD)/reports/"; \
	echo "views:         $(ECO4_VIEWS)/"; \
	echo "sign-off:      $(ECO4_SIGNOFF)/report.json (log $(ECO4_BUILD)/signoff.log)"; \
	echo "own checks:    $(ECO4_BUILD)/<check>.log, figures in $(ECO4_CHECKS)/, masks in $(ECO4_BUILD)/masks/"; \
	echo "hand-off:      $(HANDOFF)/, manifest $(HANDOFF)/MANIFEST.tsv (log $(ECO4_BUILD)/handoff.log)"; \
	exit $$status

# The frozen design alone, as release 1.1 was signed off
SIGNOFF_OUT := build/signoff/$(DESIGN)

signoff-frozen:
	rm -rf $(BUILD) $(VIEWS) build/checks
	$(MAKE) --no-print-directory views images
	@status=0; \
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --out $(SIGNOFF_OUT) > $(BUILD)/signoff.log 2>&1 || status=1; \
	tail -1 $(BUILD)/signoff.log; \
	$(MAKE) --no-print-directory checks CHECK_STAGE=6_final > $(BUILD)/checks.log 2>&1 || status=1; \
	tail -1 $(BUILD)/checks.log; \
	exit $$status

equivalence: $(BUILD)/equivalence.pass
$(BUILD)/equivalence.pass: $(BUILD)/equivalence.stamp
	rm -f $@
	BUILD=$(BUILD) DESIGN=$(DESIGN) RTL_FILES="$(RTL_FILES)" THREADS=$(THREADS) $(EQUIV)
	touch $@

# The new cells of the ECO against their fan-in and fan-out
eco1-image: $(ECO_BUILD)/$(DESIGN)_eco1_cells.png
$(ECO_BUILD)/$(DESIGN)_eco1_cells.png: $(ECO_BUILD)/6_final.def $(BUILD)/6_final.def scripts/eco_picture.py
	python3 -c 'import re, sys; \
	    cells = lambda path: dict(re.findall(r"^\s*-\s+(\S+)\s+(\S+)", open(path).read().split("END COMPONENTS")[0], re.M)); \
	    eco, start = cells(sys.argv[1]), cells(sys.argv[2]); \
	    new = sorted(name for name in eco if name not in start and not re.match("(FILLER|TAPCELL|DECAP)", eco[name])); \
	    open(sys.argv[3], "w").write("".join(name + "\n" for name in new))' \
	    $(ECO_BUILD)/6_final.def $(BUILD)/6_final.def $(ECO_BUILD)/eco1_new_cells.txt
	python3 scripts/eco_picture.py --def $(ECO_BUILD)/6_final.def --new $(ECO_BUILD)/eco1_new_cells.txt --out $@

# The new cells of ECO 2, spares and revision, over its layout
eco2-image: $(ECO2_BUILD)/$(DESIGN)_eco2_cells.png
$(ECO2_BUILD)/$(DESIGN)_eco2_cells.png: $(ECO2_BUILD)/6_final.def scripts/eco_picture.py
	sed -n '/^COMPONENTS/,/^END COMPONENTS/p' $(ECO2_BUILD)/6_final.def | grep -o '^ *- eco2_[^ ]*' | sed 's/^ *- //' \
	    | sort > $(ECO2_BUILD)/eco2_new_cells.txt
	python3 scripts/eco_picture.py --def $(ECO2_BUILD)/6_final.def --new $(ECO2_BUILD)/eco2_new_cells.txt --out $@

# ECO 2's final netlist against the twice-patched RTL
eco2-equivalence:
	BUILD=$(ECO2_BUILD) DESIGN=$(DESIGN) RTL_FILES="$(ECO2_RTL)" THREADS=$(THREADS) EQUIV_DB=$(ECO2_BUILD)/6_final.odb $(EQUIV)

# The wiring that ECO 3 changed, over its cells
eco3-image: $(ECO3_BUILD)/$(DESIGN)_eco3_wiring.png
$(ECO3_BUILD)/$(DESIGN)_eco3_wiring.png: $(ECO3_BUILD)/6_final.def scripts/eco_wiring_picture.py
	python3 scripts/eco_wiring_picture.py --start $(ECO2_BUILD)/6_final.def --final $(ECO3_BUILD)/6_final.def --out $@ \
	    --lef $(PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	        $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# The wiring that ECO 4 changed, over its cells
eco4-image: $(ECO4_BUILD)/$(DESIGN)_eco4_wiring.png
$(ECO4_BUILD)/$(DESIGN)_eco4_wiring.png: $(ECO4_BUILD)/6_final.def scripts/eco_wiring_picture.py
	python3 scripts/eco_wiring_picture.py --start $(ECO3_BUILD)/6_final.def --final $(ECO4_BUILD)/6_final.def --out $@ \
	    --lef $(PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	        $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# ECO 4's final netlist against the four times patched RTL
eco4-equivalence:
	BUILD=$(ECO4_BUILD) DESIGN=$(DESIGN) RTL_FILES="$(ECO4_RTL)" THREADS=$(THREADS) EQUIV_DB=$(ECO4_BUILD)/6_final.odb $(EQUIV)

# ECO 3's final netlist against the thrice-patched RTL
eco3-equivalence:
	BUILD=$(ECO3_BUILD) DESIGN=$(DESIGN) RTL_FILES="$(ECO3_RTL)" THREADS=$(THREADS) EQUIV_DB=$(ECO3_BUILD)/6_final.odb $(EQUIV)

# The ECO's final netlist against the patched RTL
eco1-equivalence:
	BUILD=$(ECO_BUILD) DESIGN=$(DESIGN) RTL_FILES="$(ECO_RTL)" THREADS=$(THREADS) EQUIV_DB=$(ECO_BUILD)/6_final.odb $(EQUIV)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
early: $(BUILD)/3_place.def
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --out build/signoff/$(DESIGN).early --early $(BUILD)/3_place.def

check-floorplan: $(BUILD)/3_place.def
	python3 scripts/check_floorplan.py --floorplan $(BUILD)/2_floorplan.def --placed $(BUILD)/3_place.def

# The bad case must fail: SRAMs turned the wrong way and a cell in a halo.
test-check-floorplan:
	@if python3 scripts/check_floorplan.py --placed tests/cases/bad_floorplan.def > $(BUILD)/bad_floorplan.log 2>&1; then \
	    cat $(BUILD)/bad_floorplan.log; echo "check_floorplan passed a bad floorplan"; exit 1; \
	else \
	    cat $(BUILD)/bad_floorplan.log; echo "check_floorplan failed the bad floorplan, as expected"; \
	fi
