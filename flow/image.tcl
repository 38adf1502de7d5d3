# ----------------------------------------------------------------------------
# image.tcl : layout picture of a stage from its DEF
# ----------------------------------------------------------------------------
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(IMAGE_DEF)

# Cells and macros without the power straps, which would hide them. The
# routed picture keeps the signal layers M4 to M7.
set layers {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8}
if {[info exists ::env(IMAGE_ROUTED)]} {
    set layers {M1 M2 M3 M8 M9 V1 V2 V3 V7 V8}
}
set hidden {}
foreach layer $layers {
    lappend hidden -display_option [list "Layers/$layer" false]
}
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1200}]
save_image -width $width {*}$hidden $::env(IMAGE_PNG)
