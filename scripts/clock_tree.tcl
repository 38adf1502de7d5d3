# ----------------------------------------------------------------------------
# clock_tree.tcl : insertion delay and skew at one corner
# ----------------------------------------------------------------------------
source [file dirname [info script]]/load_layout.tcl

# Clock pins of registers and SRAMs
set clock_name $::env(CHECK_CLOCK)
set sinks [all_registers -clock $clock_name -clock_pins]
set macro_pins {}
foreach instance [get_cells * -filter "is_memory == true"] {
    lappend macro_pins {*}[get_pins -of_objects $instance -filter "is_register_clock == true"]
}
foreach pin $macro_pins {
    if {[lsearch -exact $sinks $pin] < 0} {
        lappend sinks $pin
    }
}

# Latest and earliest rise arrival over the sinks
proc arrival_spread {sinks} {
    set latest -1e30
    set earliest 1e30
    foreach pin $sinks {
        set late [get_property $pin arrival_max_rise]
        if {$late eq "" || abs($late) > 1e20} {
            error "no clock arrival at [get_full_name $pin]"
        }
        if {$late > $latest} {
            set latest $late
            set latest_pin [get_full_name $pin]
        }
        if {$late < $earliest} {
            set earliest $late
            set earliest_pin [get_full_name $pin]
        }
    }
    return [list $latest $earliest $latest_pin $earliest_pin]
}

lassign [arrival_spread $sinks] latest_late earliest_late latest_pin earliest_pin

# The same without derates, for comparison
unset_timing_derate
lassign [arrival_spread $sinks] nominal_latest nominal_earliest

set report [open $::env(CHECK_REPORT) w]
puts $report "corner $corner"
puts $report "parasitics $parasitics"
puts $report "sinks [llength $sinks]"
puts $report "macro_sinks [llength $macro_pins]"
puts $report "insertion_max_ps [format %.1f $latest_late] [format %.1f $earliest_late]"
puts $report "skew_ps [format %.1f [expr {$latest_late - $earliest_late}]]"
puts $report "nominal_insertion_max_ps [format %.1f $nominal_latest]"
puts $report "nominal_skew_ps [format %.1f [expr {$nominal_latest - $nominal_earliest}]]"
puts $report "latest_pin $latest_pin"
puts $report "earliest_pin $earliest_pin"
close $report
