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

# Steps that the layout tool does with commands of its own
source tools/layout.tcl
file mkdir $build_dir/reports

# Technology and cell views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef

# Timing views at the slow and fast corners
# Setup is closed at SS and hold at both. The SRAM has one typical view,
# which serves both corners under the derates of the constraints.
# A session for one view loads its own corner alone (FLOW_CORNER).
set corner_tags {slow SS fast FF}
if {[info exists ::env(FLOW_CORNER)]} {
    set corner_tags [list $::env(FLOW_CORNER) [dict get $corner_tags $::env(FLOW_CORNER)]]
}
define_corners {*}[dict keys $corner_tags]
foreach {corner tag} $corner_tags {
    foreach flavour {LVT RVT SLVT} {
        read_liberty -corner $corner $nldm/asap7sc7p5t_AO_${flavour}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $nldm/asap7sc7p5t_INVBUF_${flavour}_${tag}_nldm_220122.lib.gz
        read_liberty -corner $corner $nldm/asap7sc7p5t_OA_${flavour}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $nldm/asap7sc7p5t_SIMPLE_${flavour}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $nldm/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
    }
    read_liberty -corner $corner $nldm/fakeram_256x128.lib
}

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

    # Clock wires are priced on M5, where the tree is routed, rather than by
    # the kit's blended value, which is near M2's.
    set_wire_rc -clock -layer M5
}

# The group gates are the clock gates of the top level (u_NAME_gate, also in
# a generate loop); the others lie inside a unit.
proc is_group_gate {inst} {
    return [regexp {^(g_\w+\\?\[\d+\\?\]\.)?u_\w+_gate\.u_icg$} [$inst getName]]
}

# Clock gates whose gated clock drives other clock gates, before the tree is
# built: the group gates, or the others (the crossbar's row gates)
proc gates_driving_gates {{group 0}} {
    set block [ord::get_db_block]
    set found {}
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        if {$group != [is_group_gate $inst]} {
            continue
        }
        foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[$load getInst] ne $inst && [string match ICG* [[[$load getInst] getMaster] getName]]} {
                lappend found $inst
                break
            }
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Before the tree the port budgets count from the ideal clock, behind it from
# the mean arrival at the registers.
proc load_constraints {{tree_built 0}} {
    set ::clock_tree_built $tree_built
    read_sdc constraints/flow.sdc
}

# ----------------------------------------------------------------------------
# Stage reports
# ----------------------------------------------------------------------------
# Clock arrival at a pin, early and late, at one corner
proc clock_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 2 $pin}
    set head "(clk ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return {}
    }
    return [list $early $late]
}

# SRAM clock pins against the mean arrival at the registers
proc report_sram_clocks {file} {
    set out [open $file w]
    foreach corner {slow fast} {
        set mean [mean_clock_arrival clk $corner]
        puts $out [format "corner %-5s register mean %7.1f ps" $corner $mean]
        foreach pin [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x128" *] -filter "name == clk"] {
            lassign [clock_arrival $pin $corner] early late
            if {$early eq ""} {
                puts $out "  [get_full_name $pin] not timed"
                continue
            }
            set middle [expr {($early + $late) / 2}]
            puts $out [format "  %-52s %7.1f ps  offset %6.1f ps" [get_full_name $pin] $middle [expr {$middle - $mean}]]
        }
    }
    close $out
}

proc report_stage_timing {stage} {
    global build_dir
    set file $build_dir/reports/${stage}_timing.rpt
    report_wns > $file
    report_tns >> $file
    report_worst_slack -min >> $file
    foreach corner [get_scenes] {
        report_checks -path_delay max -scenes $corner -format slack_only >> $file
        report_checks -path_delay min -scenes $corner -format slack_only >> $file
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
    report_checks -path_delay max -group_path_count 5 >> $file
    report_checks -path_delay min -group_path_count 5 >> $file
    report_design_area >> $file
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        report_sram_clocks $build_dir/reports/${stage}_sram_clocks.rpt
    }
}

# Cells the layout steps may not add
# The kit bars every cell of fractional drive. The hold buffers among them
# are freed, because one of them does the work of three plain buffers on
# the SRAM inputs.
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
