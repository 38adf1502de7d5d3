# ----------------------------------------------------------------------------
# eco2_final.tcl : fill back, checks and the final database of ECO 2
# ----------------------------------------------------------------------------
source flow/setup.tcl

read_stage 8_4_repair
source flow/eco1_constraints.tcl
load_rc
set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Every filler of the release goes back under its own name unless a cell of
# the ECO now covers part of it. The sites that such fillers leave beside
# the new cells get new fillers, as in the frozen flow.
set bucket 2000
set taken {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y 270} {
        for {set b [expr {[$box xMin] / $bucket}]} {$b <= ([$box xMax] - 1) / $bucket} {incr b} {
            dict lappend taken $y,$b [list [$box xMin] [$box xMax]]
        }
    }
}

set restored 0
set covered {}
set in [open $build_dir/eco2_fill.tsv]
while {[gets $in line] >= 0} {
    lassign [split $line \t] name cell x y orient
    set master [$db findMaster $cell]
    set x_end [expr {$x + [$master getWidth]}]
    set clear 1
    for {set b [expr {$x / $bucket}]} {$clear && $b <= ($x_end - 1) / $bucket} {incr b} {
        if {![dict exists $taken $y,$b]} {
            continue
        }
        foreach interval [dict get $taken $y,$b] {
            if {$x < [lindex $interval 1] && $x_end > [lindex $interval 0]} {
                set clear 0
                break
            }
        }
    }
    if {!$clear} {
        lappend covered $name
        continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
close $in
set out [open $build_dir/reports/eco2_fill_removed.txt w]
puts $out [join $covered \n]
close $out
puts "eco2: $restored fillers of the release put back, [llength $covered] covered by new cells"

filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# The database and DEF are written before extraction, which drops the
# router's patches.
write_stage 6_final
write_verilog $build_dir/6_final.v

drt::check_drc -output_file $build_dir/reports/final_drc.rpt
check_routed_wiring
check_antennas -report_file $build_dir/reports/final_antennas.rpt
set rules $platform/rcx_patterns.rules
extract_for_timing $rules
report_stage_timing final
report_clock_latency > $build_dir/reports/final_latency.rpt
report_clock_skew >> $build_dir/reports/final_latency.rpt
report_clock_skew -hold >> $build_dir/reports/final_latency.rpt
