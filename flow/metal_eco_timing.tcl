# ----------------------------------------------------------------------------
# metal_eco_timing.tcl : slack, slew and load on the nets an ECO changed
# ----------------------------------------------------------------------------
# Every pin of every changed net, at both corners, with the worst setup and
# hold slack of the paths through it, its worst slew and the net's load.
# A pin that no timed path passes (a tie net) reads -.
source flow/setup.tcl

set eco $::env(ECO_NAME)

read_db $::env(FLOW_DATABASE).odb
source flow/eco1_constraints.tcl
load_rc
extract_for_timing $platform/rcx_patterns.rules

set out [open $::env(FLOW_REPORT) w]
puts $out "# written by flow/metal_eco_timing.tcl from [file tail $::env(FLOW_DATABASE)].odb of $::env(FLOW_LABEL), flow extraction"
puts $out [join {net pin direction corner setup_ps hold_ps slew_ps net_load_ff} \t]
foreach name [split [string trim [read [open $::env(FLOW_NETS)]]] \n] {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
        puts $out [join [list $name - - - - - - -] \t]
        continue
    }
    foreach pin [get_pins -of_objects $net] {
        set direction [get_property $pin direction]
        foreach corner {slow fast} {
            set setup ""
            set hold ""
            set paths [find_timing_paths -through $pin -path_delay max -scenes $corner]
            if {[llength $paths]} {
                set setup [get_property [lindex $paths 0] slack]
            }
            set paths [find_timing_paths -through $pin -path_delay min -scenes $corner]
            if {[llength $paths]} {
                set hold [get_property [lindex $paths 0] slack]
            }
            set slew  [get_property $pin slew_max]
            sta::redirect_string_begin
            report_net -corner $corner -digits 3 $name
            set text [sta::redirect_string_end]
            if {![regexp {Total capacitance:\s*([\d.]+)} $text -> load]} {
                error "$eco: no load read for $name"
            }
            puts $out [join [list $name [get_full_name $pin] $direction $corner \
                [expr {$setup eq "" ? "-" : [format %.2f $setup]}] [expr {$hold eq "" ? "-" : [format %.2f $hold]}] \
                [format %.2f $slew] $load] \t]
        }
    }
}
close $out
