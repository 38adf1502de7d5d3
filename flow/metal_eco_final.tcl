# ----------------------------------------------------------------------------
# metal_eco_final.tcl : final database, checks and timing of a metal ECO
# ----------------------------------------------------------------------------
source flow/setup.tcl

set eco $::env(ECO_NAME)

read_def $build_dir/9_3_splice.def
source flow/eco1_constraints.tcl
load_rc

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# The stage stops on any rule fault or wiring fault, before it writes the
# final database, so that a failed run leaves none behind.
drt::check_drc -output_file $build_dir/reports/final_drc.rpt
set in [open $build_dir/reports/final_drc.rpt]
set faults [regexp -all {violation type:} [read $in]]
close $in
if {$faults} {
    error "$eco: $faults rule faults in the final database"
}
check_placement -verbose
set faults [check_routed_wiring]
if {![string is integer -strict $faults] || $faults} {
    error "$eco: wiring check gave $faults"
}

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
# Written before extraction, which drops the router's patches
write_stage 6_final
write_verilog $build_dir/6_final.v

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
set rules $platform/rcx_patterns.rules
extract_for_timing $rules
report_stage_timing final
report_clock_latency > $build_dir/reports/final_latency.rpt
report_clock_skew >> $build_dir/reports/final_latency.rpt
report_clock_skew -hold >> $build_dir/reports/final_latency.rpt
