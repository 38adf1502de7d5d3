# ----------------------------------------------------------------------------
# groute.tcl : trial global route and congestion report
# ----------------------------------------------------------------------------
source flow/setup.tcl

read_stage 3_place
load_constraints
load_rc

# ----------------------------------------------------------------------------
# Routing settings
# ----------------------------------------------------------------------------
# Signals stay on M2 to M7 (M1 holds the cell pins and rails, M8 and M9 the
# power straps). The kit's adjustment reserves a quarter of each layer.
set layer_adjustment 0.25
set_global_routing_layer_adjustment M2-M7 $layer_adjustment

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
global_route -congestion_report_file $build_dir/reports/congestion.rpt -verbose
write_stage 4_groute
write_guides $build_dir/4_groute.guide

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_wns > $build_dir/reports/groute_timing.rpt
report_tns >> $build_dir/reports/groute_timing.rpt
report_worst_slack -min >> $build_dir/reports/groute_timing.rpt
report_checks -path_delay max -group_path_count 5 >> $build_dir/reports/groute_timing.rpt
