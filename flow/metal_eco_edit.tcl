# ----------------------------------------------------------------------------
# metal_eco_edit.tcl : metal-only connection edit of an ECO
# ----------------------------------------------------------------------------
source flow/setup.tcl

set eco         $::env(ECO_NAME)
set start_label $::env(ECO_START_LABEL)

read_db $::env(FLOW_START).odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc start_instance {name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [string map {$ \\$ [ \\[ ] \\]} $name]] {
        set inst [$block findInst $candidate]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    error "$::eco: no instance $name in the $::start_label database"
}

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------
set shut {}
set in [open $::env(ECO_SHUT_PINS)]
while {[gets $in line] >= 0} {
    if {$line ne "" && ![string match "#*" $line] && ![string match "pin\t*" $line]} {
        dict set shut [lindex [split $line \t] 0] 1
    }
}
close $in

set rows {}
set in [open $::env(ECO_CONNECTIONS)]
while {[gets $in line] >= 0} {
    if {$line eq "" || [string match "#*" $line] || [string match "instance\t*" $line]} {
        continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 4} {
        error "$eco: connection line not read: $line"
    }
    lappend rows $fields
}
close $in

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------
# Every pin must hold the net that the plan gives for the start database
# before it moves. New nets take the ECO's name as prefix, and a name that
# the start holds stops the stage, so that no pin joins an existing net by
# mistake.
set cut  {}
set gain {}
set created {}
set pins_before [dict create]
foreach net [$block getNets] {
    dict set pins_before [$net getName] [llength [$net getITerms]]
}
foreach row $rows {
    lassign $row name pin from to
    set iterm [[start_instance $name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "$eco: no pin $name/$pin"
    }
    set net [$iterm getNet]
    set held [expr {$net eq "NULL" ? "-" : [$net getName]}]
    if {$held ne $from} {
        error "$eco: $name/$pin is on $held, the plan says $from"
    }
    if {$from ne "-"} {
        $iterm disconnect
        dict set cut $from 1
    }
    if {$to eq "-"} {
        continue
    }
    if {[string match ${eco}_* $to]} {
        if {![dict exists $created $to]} {
            if {[$block findNet $to] ne "NULL"} {
                error "$eco: net $to is in the $start_label database already"
            }
            dict set created $to [odb::dbNet_create $block $to]
        }
        set target [dict get $created $to]
    } else {
        set target [$block findNet $to]
        if {$target eq "NULL"} {
            error "$eco: no net $to in the $start_label database"
        }
    }
    $iterm connect $target
    dict lappend gain $to $iterm
}

# ----------------------------------------------------------------------------
# Wires
# ----------------------------------------------------------------------------
# A net that lost a pin, and every new net, is routed whole. A net that
# only gains pins keeps its wiring and gets a branch from the new pins to
# the nearest pin that it already has and that the router can reach.
set out [open $build_dir/9_1_edit.routes w]
puts $out "# net\troute\tnew pins\tpin the branch reaches"
foreach name [lsort [concat [dict keys $cut] [dict keys $gain]]] {
    if {[info exists listed($name)]} {
        continue
    }
    set listed($name) 1
    set net [$block findNet $name]
    if {[dict exists $cut $name] || [dict exists $created $name]} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts $out "$name\twhole\t-\t-"
        continue
    }
    set new_pins [dict get $gain $name]
    set best ""
    set best_distance 0
    foreach iterm [$net getITerms] {
        if {[lsearch -exact $new_pins $iterm] >= 0 ||
            [dict exists $shut [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]} {
            continue
        }
        foreach new_pin $new_pins {
            set distance [expr {abs([lindex [centre [$iterm getBBox]] 0] - [lindex [centre [$new_pin getBBox]] 0]) + \
                                abs([lindex [centre [$iterm getBBox]] 1] - [lindex [centre [$new_pin getBBox]] 1])}]
            if {$best eq "" || $distance < $best_distance} {
                set best $iterm
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "$eco: net $name has no pin to reach"
    }
    set names [lmap iterm $new_pins {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    puts $out [join [list $name branch [join $names ,] [[$best getInst] getName]/[[$best getMTerm] getName]] \t]
    puts [format "$eco: %s gains %s, branch to %s/%s at %.2f um" $name [join $names ,] \
        [[$best getInst] getName] [[$best getMTerm] getName] [expr {double($best_distance) / $dbu}]]
}
close $out

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# No input of a spare or of a cell that the plan touches may float, and
# every new net needs a driver and a load.
set touched {}
foreach row $rows {
    dict set touched [start_instance [lindex $row 0]] 1
}
foreach inst [$block getInsts] {
    if {![string match eco2_spare_* [$inst getName]] && ![dict exists $touched $inst]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
            error "$eco: [$inst getName]/[[$iterm getMTerm] getName] floats"
        }
    }
}
dict for {name net} $created {
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
    }
    if {$drivers != 1 || $loads < 1} {
        error "$eco: new net $name has $drivers drivers and $loads loads"
    }
}
puts "$eco: [llength $rows] pins moved, [dict size $created] nets added, [array size listed] nets to route"

write_stage 9_1_edit
write_verilog $build_dir/9_1_edit.v
