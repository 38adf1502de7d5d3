# ----------------------------------------------------------------------------
# layout.tcl : laypnr's own commands behind flow procedures
# ----------------------------------------------------------------------------
# flow/setup.tcl sources this file. Each procedure is one step that laypnr
# does with a command or an option that OpenROAD lacks, and another layout
# tool would give it a body of its own.

# Floorplan of a set number of rows and sites
proc floorplan_rows_sites {site rows sites core_space} {
    initialize_floorplan -site $site -rows $rows -sites $sites -core_space $core_space
}

# Routing tracks on the cells' grid
proc align_routing_tracks {} {
    align_tracks
}

# Clock tree under a skew and a slew bound
proc build_clock_tree {max_skew max_slew args} {
    clock_tree_synthesis {*}$args -max_skew $max_skew -max_slew $max_slew
}

# Preferred layers of a set of nets
proc route_nets_on_layers {layers nets} {
    set_net_routing -layers $layers $nets
}

# Timing repair that leaves every placed cell where it stands
proc repair_timing_in_place {args} {
    repair_timing {*}$args -skip_cell_moves
}

# Extraction that the timer reads at once
proc extract_for_timing {rules} {
    extract_parasitics -for_timing -ext_model_file $rules
}

# Repair on the routed database, in rounds of repair, reroute and extraction
proc set_routed_repair_rules {rules} {
    set_extraction_rules_file $rules
}

proc repair_routed {rounds setup_margin hold_margin rules} {
    repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules]
}

# Opens, shorts and dangling wires of the routed database
proc check_routed_wiring {} {
    check_wiring
}
