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
set_extraction_rules_file $rules
extract_parasitics -for_timing -ext_model_file $rules
report_stage_timing eco_before
repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules]
write_stage 5_2_eco

extract_parasitics -for_timing -ext_model_file $rules
report_stage_timing eco
