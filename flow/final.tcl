# ----------------------------------------------------------------------------
# final.tcl : fill, checks and the final database
# ----------------------------------------------------------------------------
source flow/setup.tcl

read_stage 5_3_vt
load_constraints 1
load_rc

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain fillers of every flavour, since rows take the implant of their
# cells. Decap cells placed after routing could break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# The database and DEF are written before extraction, which drops the
# router's patches.
write_stage 6_final
write_verilog $build_dir/6_final.v

drt::check_drc -output_file $build_dir/reports/final_drc.rpt
check_routed_wiring
set rules $platform/rcx_patterns.rules
extract_for_timing $rules
report_stage_timing final
report_clock_latency > $build_dir/reports/final_latency.rpt
report_clock_skew >> $build_dir/reports/final_latency.rpt
report_clock_skew -hold >> $build_dir/reports/final_latency.rpt
