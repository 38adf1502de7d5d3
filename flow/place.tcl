# ----------------------------------------------------------------------------
# place.tcl : global placement, scan stitching, repair, legalization
# ----------------------------------------------------------------------------
source flow/setup.tcl
source flow/scan.tcl

read_stage 2_floorplan
load_constraints
load_rc

# ----------------------------------------------------------------------------
# Placement settings
# ----------------------------------------------------------------------------
set density       0.60
set core_chains   7
set cell_padding  1

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
set_placement_padding -global -left $cell_padding -right $cell_padding
global_placement -timing_driven -density $density
write_stage 3_1_global_place

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
stitch_scan_chains $core_chains clk apb_pclk $build_dir/reports/scan_chains.rpt

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
write_stage 3_2_resized

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose
write_stage 3_place

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_design_area > $build_dir/reports/place_area.rpt
report_wns > $build_dir/reports/place_timing.rpt
report_tns >> $build_dir/reports/place_timing.rpt
report_worst_slack -min >> $build_dir/reports/place_timing.rpt
report_checks -path_delay max -group_path_count 10 >> $build_dir/reports/place_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/place_electrical.rpt
