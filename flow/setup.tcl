# ----------------------------------------------------------------------------
# setup.tcl : kit views, run settings and shared helpers
# ----------------------------------------------------------------------------

# Run settings
set design    harq_combiner
set build_dir $::env(FLOW_BUILD)
set threads   $::env(FLOW_THREADS)
set platform  $::env(FLOW_HOME)/platforms/asap7
set nldm      $platform/lib/NLDM
set_thread_count $threads
file mkdir $build_dir/reports

# Technology and cell views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef

# Slow corner timing views
foreach flavour {LVT RVT SLVT} {
    read_liberty $nldm/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
    read_liberty $nldm/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
read_liberty $nldm/fakeram_256x128.lib

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
proc read_stage {name} {
    global build_dir
    read_db $build_dir/$name.odb
}

proc write_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb
    write_def $build_dir/$name.def
}

# Parasitics and routing layers
proc load_rc {} {
    global platform
    source $platform/setRC.tcl
    # The kit gives M8 and M9 no resistance, which stops grid analysis.
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
    set_routing_layers -signal M2-M7 -clock M4-M7
}

proc load_constraints {} {
    read_sdc constraints/func.sdc
}

# Cells the layout steps may not add
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}
