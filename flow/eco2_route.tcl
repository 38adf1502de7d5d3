# ----------------------------------------------------------------------------
# eco2_route.tcl : incremental route of the nets that ECO 2 changed
# ----------------------------------------------------------------------------
source flow/setup.tcl

read_stage 8_2_spares
source flow/eco1_constraints.tcl
load_rc

set layer_adjustment 0.25
set_global_routing_layer_adjustment M2-M7 $layer_adjustment
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# As in ECO 1, the router takes as changed only the nets whose pins change
# within its session, so each listed net loses its wire and one pin, which
# goes back at once.
global_route -start_incremental
set rerouted 0
foreach name [split [string trim [read [open $build_dir/8_2_spares.nets]]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco2: listed net $name is not in the database"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
        $iterm disconnect
        $iterm connect $net
    }
    incr rerouted
}
global_route -end_incremental -congestion_report_file $build_dir/reports/eco2_congestion.rpt
puts "eco2: $rerouted nets routed again"

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route -output_drc $build_dir/reports/eco2_route_drc.rpt -verbose 1
check_antennas -report_file $build_dir/reports/eco2_antennas.rpt
write_stage 8_3_route

set rules $platform/rcx_patterns.rules
extract_for_timing $rules
report_stage_timing eco2_route
