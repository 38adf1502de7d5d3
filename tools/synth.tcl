# ----------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of harq_combiner at the SS corner
# ----------------------------------------------------------------------------

# Run settings
set top      $::env(SYNTH_TOP)
set sources  $::env(SYNTH_RTL)
set sdc      $::env(SYNTH_SDC)
set out_dir  $::env(SYNTH_OUT)
set threads  $::env(SYNTH_THREADS)
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm     $platform/lib/NLDM

set_thread_count $threads

# Libraries, LVT first
foreach flavour {LVT RVT SLVT} {
    read_liberty $nldm/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
    read_liberty $nldm/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
read_liberty $nldm/fakeram_256x128.lib

# Barred cells
# DFFHQx4 has no scan twin, and scan flops are swapped in after the floorplan.
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# Design rules
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Sources
read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# Build
synthesize -stages $out_dir/stages

# Results
report_results
report_cell_usage > $out_dir/synth_cells.rpt
report_design_area > $out_dir/synth_area.rpt
report_checks -path_count 20 > $out_dir/synth_timing.rpt
write_netlist $out_dir/synth.v
