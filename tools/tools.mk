# ----------------------------------------------------------------------------
# tools.mk : how each step invokes its tool
# ----------------------------------------------------------------------------

# Synthesis: gatesyn runs tools/synth.tcl with its settings in the environment
SYNTH = SYNTH_TOP=$(DESIGN) SYNTH_RTL="$(RTL_FILES)" SYNTH_SDC=$(FUNC_SDC) \
        SYNTH_OUT=$(BUILD) SYNTH_THREADS=$(THREADS) gatesyn tools/synth.tcl

# Layout: laypnr runs a Tcl stage of flow/, from PNR_DIR when one is given
# (the 1,228.8 MHz grade's assembled tree, whose BUILD is then absolute).
# env changes the folder, so settings given ahead of PNR reach the tool.
PNR_DIR ?=
PNR = $(if $(PNR_DIR),env --chdir=$(PNR_DIR) )FLOW_BUILD=$(BUILD) FLOW_THREADS=$(THREADS) FLOW_NETLIST=$(BUILD)/synth.v laypnr -exit

# Simulation: Poppy compiles and runs the testbench in one call
SIM = poppy sim

# Equivalence: eqcheck proves the placed netlist against the RTL
EQUIV        = tools/eqcheck/run.sh
EQUIV_INPUTS = tools/eqcheck/run.sh tools/eqcheck/job.yaml tools/eqcheck/netlist.tcl

# Hand-off parasitics: openroad extracts the routed DEF, as the sign-off does
EXTRACT = openroad -no_splash -threads $(THREADS) -exit

# Pictures: openroad draws a DEF without a display
IMAGE = QT_QPA_PLATFORM=offscreen openroad -exit

# Written views: the project's stamp in place of laypnr's header
RESTAMP = python3 tools/restamp.py
