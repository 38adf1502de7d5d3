# ----------------------------------------------------------------------------
# check_liberty.tcl : port checks and clock-to-output delays, one corner
# ----------------------------------------------------------------------------
source [file dirname [file normalize [info script]]]/../flow/setup.tcl

read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
read_spef $::env(CHECK_SPEF)

set partial $::env(CHECK_REPORT).partial
set report [open $partial w]
puts $report "corner $::env(FLOW_CORNER)"

# Units and parasitics
with_output_to_variable units {report_units}
foreach line [split $units "\n"] {
    if {[regexp {^\s*(time|capacitance)\s+(\S+)} $line -> quantity unit]} {
        puts $report "unit $quantity $unit"
    }
}
with_output_to_variable annotation {report_parasitic_annotation}
if {[regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    puts $report "unannotated $unannotated of [llength [get_nets *]] nets"
}

# Clock ports
foreach clock [all_clocks] {
    set source [lindex [get_property $clock sources] 0]
    set slews [list [get_property $source slew_min_rise] [get_property $source slew_max_rise]]
    puts $report "clock_slew [get_name $clock] $slews"
}

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
# Each port gets zero delay against its clock, so that a path's arrival is
# counted from the clock edge at the clock port.
foreach {name direction clock} $::env(CHECK_PORTS) {
    set port [get_ports -quiet $name]
    if {[llength $port] != 1} {
        error "no port $name in the database"
    }
    if {$direction eq "input"} {
        set_input_delay -clock $clock 0 $port
        foreach edge {rise fall} {
            puts $report "port_slew $name $edge [get_property $port slew_min_$edge] [get_property $port slew_max_$edge]"
            foreach {arc delay} {setup max hold min} {
                puts $report "begin $name $arc $edge"
                with_output_to_variable text {
                    report_checks -path_delay $delay -${edge}_from $port -rise_to [get_clocks $clock] -digits 3
                }
                puts $report $text
                puts $report "end"
            }
        }
    } else {
        set_output_delay -clock $clock 0 $port
        set load [expr {[sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]}]
        puts $report "port_load $name [sta::capacitance_sta_ui $load]"
        foreach edge {rise fall} {
            foreach {arc delay} {late max early min} {
                puts $report "begin $name $arc $edge"
                with_output_to_variable text {
                    report_checks -path_delay $delay -rise_from [get_clocks $clock] -${edge}_to $port -digits 3
                }
                puts $report $text
                puts $report "end"
            }
        }
    }
}

puts $report "complete"
close $report
file rename -force $partial $::env(CHECK_REPORT)
