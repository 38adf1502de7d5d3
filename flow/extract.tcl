# ----------------------------------------------------------------------------
# extract.tcl : parasitics of the routed block for hand-off
# ----------------------------------------------------------------------------
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(EXTRACT_DEF)

# Via resistance of the kit's RC settings, in kilohms there and in ohms on
# the cut layers, where the extractor reads it. The rules file gives the
# wires; the kit has a single RC corner.
set handle [open $platform/setRC.tcl]
set settings [read $handle]
close $handle
set vias 0
foreach {line layer kilohms} [regexp -all -inline -line {^set_layer_rc -via (V\d) -resistance ([0-9.Ee+-]+)} $settings] {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
    incr vias
}
if {$vias == 0} {
    error "no via resistance in $platform/setRC.tcl"
}
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# The same extraction serves both timing corners.
foreach spef $::env(EXTRACT_SPEF) {
    write_spef $spef
}
