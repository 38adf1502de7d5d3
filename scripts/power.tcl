# ----------------------------------------------------------------------------
# power.tcl : standard-cell power of one activity file
# ----------------------------------------------------------------------------
source [file dirname [info script]]/load_layout.tcl

# Before the clock tree is built the port drives every clock gate through one
# unbuffered net, so its slew would set the power of every clock pin. The
# clocks are then ideal with a given transition instead.
set clocks "propagated"
if {[info exists ::env(CHECK_IDEAL_CLOCK_PS)] && $::env(CHECK_IDEAL_CLOCK_PS) ne ""} {
    unset_propagated_clock [all_clocks]
    set_clock_transition $::env(CHECK_IDEAL_CLOCK_PS) [all_clocks]
    set clocks "ideal with $::env(CHECK_IDEAL_CLOCK_PS) ps transition"
}

# Activity of the run's window
read_saif -scope $::env(CHECK_SCOPE) $::env(CHECK_ACTIVITY)
report_activity_annotation > $::env(CHECK_REPORT).annotation

# Power by group; the SRAMs are the macro group
report_power -format json -digits 4 > $::env(CHECK_REPORT).json
set report [open $::env(CHECK_REPORT) w]
puts $report "corner $corner"
puts $report "parasitics $parasitics"
puts $report "clocks $clocks"
close $report
