# ----------------------------------------------------------------------------
# place.tcl : global placement, scan stitching, repair, legalization
# ----------------------------------------------------------------------------
source flow/setup.tcl
source flow/scan.tcl
source flow/regions.tcl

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
# Unit regions
# ----------------------------------------------------------------------------
build_regions

# ----------------------------------------------------------------------------
# Reset of the group clock gates
# ----------------------------------------------------------------------------
# Timing repair rebuilt the enable logic of the group gates so that the core
# reset opened them only in the states that follow a reset, and a gate-level
# run from a random start kept its descriptor unit out of reset. The OR that
# brings the reset to each group gate is kept as it is.
set reset_ors 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(g_\w+\\?\[\d+\\?\]\.)?u_\w+_gate\.u_reset_or$} [$inst getName]]} {
        $inst setDoNotTouch 1
        incr reset_ors
    }
}
if {!$reset_ors} {
    error "place: no reset OR of a group clock gate found"
}
puts "place: $reset_ors reset ORs of group clock gates kept"

# ----------------------------------------------------------------------------
# Group clock gates beside the clock entry
# ----------------------------------------------------------------------------
# A gate on the clock port whose output drives other clock gates heads the
# branch of one group of units. These gates are fixed in a block of rows
# beside the clock pin, so that in a cycle without work for any group the
# clock stops within a few microns of the pin.
set gate_rows    4
set gate_spacing 1.0
set gate_inset   3.0
set block [ord::get_db_block]
set group_gates [gates_driving_gates 1]
if {![llength $group_gates]} {
    error "place: no group clock gates found"
}
set pin_box  [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_y    [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set rows     [lsort -integer -index 0 [lmap row [$block getRows] {list [lindex [$row getOrigin] 1] $row}]]
set nearest  0
foreach entry $rows {
    if {[lindex $entry 0] <= $pin_y} {
        incr nearest
    }
}
set first_row [expr {max(0, $nearest - 1 - $gate_rows / 2)}]
set units     [$block getDbUnitsPerMicron]
set index     0
foreach inst $group_gates {
    set row    [lindex $rows [expr {$first_row + $index % $gate_rows}] 1]
    set site   [[$row getSite] getWidth]
    set column [expr {$index / $gate_rows}]
    set width  [[$inst getMaster] getWidth]
    set x [expr {[lindex [$row getOrigin] 0] + round($gate_inset * $units) + $column * ($width + round($gate_spacing * $units))}]
    set x [expr {$x - $x % $site + $site}]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [lindex [$row getOrigin] 1]
    $inst setPlacementStatus FIRM
    incr index
}
puts "place: [llength $group_gates] group clock gates beside the clock pin"

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
set_placement_padding -global -left $cell_padding -right $cell_padding
# Buffering inside global placement is left out, because its cells would
# belong to no region and be kept out of all of them. Once the units are
# placed the regions are dropped, so that repair buffers stand beside the
# cells they serve. Legalization moves cells only locally.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $density
drop_regions
write_stage 3_1_global_place

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
stitch_scan_chains $core_chains clk apb_pclk $build_dir/reports/scan_chains.rpt

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Every switching port drives or is driven by a buffer of its own beside its
# pin, so that the port budgets meet one known cell. buffer_ports leaves out
# inputs under case analysis, so those get theirs by insert_buffer.
set port_buffer BUFx2_ASAP7_75t_R
buffer_ports -inputs -outputs -buffer_cell $port_buffer
set block [ord::get_db_block]
foreach name {scan_mode scan_en} {
    set net [[$block findBTerm $name] getNet]
    set loads [llength [$net getITerms]]
    set first [lindex [$net getITerms] 0]
    if {$loads > 1 || ![string match BUF* [[[$first getInst] getMaster] getName]]} {
        insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name ${name}_port_buffer -net_name ${name}_buffered
    }
}

# ----------------------------------------------------------------------------
# Electrical and timing repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
repair_timing_in_place -setup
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
