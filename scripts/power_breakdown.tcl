# ----------------------------------------------------------------------------
# power_breakdown.tcl : standard-cell power of each instance for one activity
# ----------------------------------------------------------------------------
# Writes one line per placed instance (name, cell, total power in W) and marks
# the ungated part of the core clock tree: the buffers from the clk port down
# to the first cell that is not a buffer or an inverter.
source [file dirname [info script]]/load_layout.tcl

read_saif -scope $::env(CHECK_SCOPE) $::env(CHECK_ACTIVITY)

set root_tree {}
set root_sinks {}
proc walk_root {net} {
    global root_tree root_sinks
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
        set inst [get_cells -of_objects $pin]
        if {[regexp {^(BUF|INV)} [get_property $inst ref_name]]} {
            lappend root_tree [get_full_name $inst]
            walk_root [get_nets -of_objects [get_pins -of_objects $inst -filter "direction==output"]]
        } else {
            lappend root_sinks [get_full_name $inst]
        }
    }
}
walk_root [get_nets clk]
if {![llength $root_tree]} {
    error "power_breakdown: no buffer on the clk net"
}
set root [dict create]
foreach name $root_tree {
    dict set root $name root
}
foreach name $root_sinks {
    dict set root $name sink
}

set out [open $::env(CHECK_REPORT) w]
set count 0
foreach inst [get_cells *] {
    set ref [get_property $inst ref_name]
    if {[regexp {^(FILLER|TAPCELL|DECAP)} $ref]} {
        continue
    }
    set name [get_full_name $inst]
    set power [lindex [sta::instance_power $inst [sta::cmd_corner]] 3]
    set tag [expr {[dict exists $root $name] ? [dict get $root $name] : "-"}]
    puts $out "$name $ref $tag $power"
    incr count
}
close $out
puts "power_breakdown: $count instances, [llength $root_tree] buffers and [llength $root_sinks] sinks in the ungated clk tree"
