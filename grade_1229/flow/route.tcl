# ----------------------------------------------------------------------------
# route.tcl : global route, repair, detailed route
# ----------------------------------------------------------------------------
source flow/setup.tcl

read_stage 4_1_spares
load_constraints 1
load_rc

# ----------------------------------------------------------------------------
# Routing settings
# ----------------------------------------------------------------------------
# Signals stay on M2 to M7 and M8 and M9 carry only the power straps. The
# kit's adjustment reserves a quarter of each layer for detailed routing.
set layer_adjustment 0.25
set hold_margin      5
set setup_margin     0
set_global_routing_layer_adjustment M2-M7 $layer_adjustment

# ----------------------------------------------------------------------------
# Global route and repair
# ----------------------------------------------------------------------------
global_route -congestion_report_file $build_dir/reports/route_congestion.rpt
estimate_parasitics -global_routing
repair_design
# No cell moves, for the same reason as in the clock-tree stage
repair_timing_in_place -setup -setup_margin $setup_margin
repair_timing_in_place -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental
write_stage 5_0_groute
estimate_parasitics -global_routing
report_stage_timing groute_repaired

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route -output_drc $build_dir/reports/route_drc.rpt -verbose 1
write_stage 5_1_route
