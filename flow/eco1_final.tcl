# ----------------------------------------------------------------------------
# eco1_final.tcl : fill, checks and the final database of ECO 1
# ----------------------------------------------------------------------------
source flow/setup.tcl

read_stage 7_4_repair
source flow/eco1_constraints.tcl
load_rc

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# As in the frozen flow: plain fillers of every flavour, no decap.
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
check_antennas -report_file $build_dir/reports/final_antennas.rpt
set rules $platform/rcx_patterns.rules
extract_for_timing $rules
report_stage_timing final
report_clock_latency > $build_dir/reports/final_latency.rpt
report_clock_skew >> $build_dir/reports/final_latency.rpt
report_clock_skew -hold >> $build_dir/reports/final_latency.rpt
