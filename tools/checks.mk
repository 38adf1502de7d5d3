# ----------------------------------------------------------------------------
# checks.mk : tool commands of the project's own checks
# ----------------------------------------------------------------------------

# Layout reads: laypnr runs an OpenROAD Tcl script of scripts/
CHECK_LAYOUT = laypnr -no_splash -threads $(CHECK_THREADS) -exit

# Four-state simulation: Poppy compiles and runs a harness from an unknown
# start. The kit's cell models carry zero-delay specify blocks, hence -nospecify.
CHECK_SIM_X = poppy sim -nospecify --threads $(CHECK_THREADS) --seed 1 --top
