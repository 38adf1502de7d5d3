# ----------------------------------------------------------------------------
# eco.tcl : repair on the routed database, incremental reroute
# ----------------------------------------------------------------------------
source flow/setup.tcl

read_stage 5_1_route
load_constraints 1
load_rc

# ----------------------------------------------------------------------------
# ECO settings
# ----------------------------------------------------------------------------
set rules        $platform/rcx_patterns.rules
set hold_margin  5
set setup_margin 0
set rounds       3

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Setup, hold and slew are repaired on extracted wires. Each round places
# its new cells, routes the nets it touched again and extracts anew, and a
# round that loses is taken back.
set_routed_repair_rules $rules
extract_for_timing $rules
report_stage_timing eco_before
repair_routed $rounds $setup_margin $hold_margin $rules
write_stage 5_2_eco

extract_for_timing $rules
report_stage_timing eco
