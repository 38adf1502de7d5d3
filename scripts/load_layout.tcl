# ----------------------------------------------------------------------------
# load_layout.tcl : layout, one corner's views and parasitics
# ----------------------------------------------------------------------------
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm     $platform/lib/NLDM
set corner   $::env(CHECK_CORNER)
set_thread_count $::env(CHECK_THREADS)

# Technology and cell views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef

# Timing views of the corner
set corner_code [dict get {ss SS tt TT ff FF} $corner]
foreach flavour {LVT RVT SLVT} {
    read_liberty $nldm/asap7sc7p5t_AO_${flavour}_${corner_code}_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_INVBUF_${flavour}_${corner_code}_nldm_220122.lib.gz
    read_liberty $nldm/asap7sc7p5t_OA_${flavour}_${corner_code}_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_SIMPLE_${flavour}_${corner_code}_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_SEQ_${flavour}_${corner_code}_nldm_220123.lib
}
# The SRAM has one typical view, used at every corner.
read_liberty $nldm/fakeram_256x128.lib

# Layout and constraints
if {[info exists ::env(CHECK_DEF)] && $::env(CHECK_DEF) ne ""} {
    read_def $::env(CHECK_DEF)
} else {
    read_verilog $::env(CHECK_NETLIST)
    link_design $::env(CHECK_TOP)
}
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# Parasitics: extracted when given, else estimated from the placement
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
    set parasitics "extracted ($::env(CHECK_SPEF))"
} elseif {[info exists ::env(CHECK_DEF)] && $::env(CHECK_DEF) ne ""} {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
} else {
    set parasitics "none (netlist only)"
}
