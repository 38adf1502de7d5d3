# ----------------------------------------------------------------------------
# eco1_place.tcl : ECO 1 cells placed, clocked and stitched
# ----------------------------------------------------------------------------
source flow/setup.tcl
source flow/scan.tcl

read_stage 7_1_netlist
source $build_dir/eco1_edits.tcl

set block [ord::get_db_block]
set new_cells {}
foreach entry [concat $eco_gates $eco_registers] {
    lappend new_cells [$block findInst [lindex $entry 0]]
}
set touched {}
foreach name [split [string trim [read [open $build_dir/7_1_netlist.nets]]] \n] {
    dict set touched $name 1
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# ----------------------------------------------------------------------------
# Start cells held
# ----------------------------------------------------------------------------
set new_ids {}
foreach inst $new_cells {
    dict set new_ids [$inst getId] 1
}
set start_status {}
set start_location {}
foreach inst [$block getInsts] {
    if {[dict exists $new_ids [$inst getId]]} {
        continue
    }
    dict set start_status $inst [$inst getPlacementStatus]
    dict set start_location $inst [$inst getLocation]
    $inst setPlacementStatus LOCKED
}

# ----------------------------------------------------------------------------
# Seeds
# ----------------------------------------------------------------------------
# Each new cell starts at the mean of what it connects to: the driver of
# each input and the loads of its output. New cells count from the second
# round on, once they have a seed.
proc pin_places {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        return {}
    }
    set places {}
    foreach other [$net getITerms] {
        if {$other eq $iterm || [$other isOutputSignal] == [$iterm isOutputSignal]} {
            continue
        }
        set inst [$other getInst]
        if {[$inst isPlaced]} {
            lappend places [center $inst]
        }
    }
    foreach port [$net getBTerms] {
        lassign [$port getFirstPinLocation] found x y
        if {$found} {
            lappend places [list $x $y]
        }
    }
    return $places
}

for {set round 0} {$round < 8} {incr round} {
    set seeds {}
    foreach inst $new_cells {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set places [pin_places $iterm]
            if {![llength $places]} {
                continue
            }
            set x 0
            set y 0
            foreach place $places {
                incr x [lindex $place 0]
                incr y [lindex $place 1]
            }
            incr sum_x [expr {$x / [llength $places]}]
            incr sum_y [expr {$y / [llength $places]}]
            incr count
        }
        if {$count} {
            lappend seeds $inst [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        }
    }
    foreach {inst x y} $seeds {
        set master [$inst getMaster]
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
    }
}
foreach inst $new_cells {
    if {![$inst isPlaced]} {
        error "eco: [$inst getName] has no placed neighbour"
    }
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# Nets of a clock tree below a net, through the tree's buffers and
# inverters, and those of them that clock registers or gates.
proc tree_nets {root} {
    set nets [list $root]
    set pending [list $root]
    while {[llength $pending]} {
        set next {}
        foreach net $pending {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isOutputSignal] || ![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
                    continue
                }
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} {
                    lappend nets $out
                    lappend next $out
                }
            }
        }
        set pending $next
    }
    return $nets
}

proc clocked_pins {net pattern} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [regexp $pattern [[[$iterm getInst] getMaster] getName]]} {
            lappend pins $iterm
        }
    }
    return $pins
}

proc driver_place {net} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && $driver ne ""} {
        return [center [$driver getInst]]
    }
    lassign [[lindex [$net getBTerms] 0] getFirstPinLocation] found x y
    return [list $x $y]
}

# The leaf net of a set whose driver lies nearest to a cell
proc nearest_net {nets inst} {
    set best ""
    set best_distance 0
    foreach net $nets {
        set step [distance [driver_place $net] [center $inst]]
        if {$best eq "" || $step < $best_distance} {
            set best $net
            set best_distance $step
        }
    }
    return $best
}

proc create_instance {name cell} {
    global block
    return [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
}

proc hang_clock {inst net} {
    set clock [$inst findITerm CLK]
    if {[$clock getNet] ne "NULL"} {
        $clock disconnect
    }
    $clock connect $net
    dict set ::touched [$net getName] 1
    puts "eco: [$inst getName] clocked from [$net getName]"
}

# A new clock gate drives its registers itself, with the drive of a tree
# buffer, and takes about 60 ps from its clock pin to them. It hangs on the
# net of the raw clock's tree nearest to it whose arrival is within 25 ps of
# the arrival of its unit's registers less those 60 ps, so that its
# registers land among the others. Arrivals are estimated from the
# placement, which put the leaves within 6 ps of the extracted figures. On
# the counter gate's net, the gates and their leaf buffers made that branch
# 15 to 18 ps later and the snapshot registers the latest of the tree; on a
# register leaf net they came 60 to 90 ps after its registers.
proc unit_of {name} {
    return [lindex [split $name .] 0]
}

source flow/eco1_constraints.tcl
load_rc
estimate_parasitics -placement

proc pin_arrival {pin} {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e20} {
        error "eco: no clock arrival at [get_full_name $pin]"
    }
    return $arrival
}

set gate_delay 60.0
set gate_window 25.0
set gate_kind {}
foreach register $eco_registers {
    lassign $register name cell kind pins clock
    dict set gate_kind $name $kind
    if {$kind ne "gate"} {
        continue
    }
    set inst [$block findInst $name]
    set nets [tree_nets [[$block findBTerm $clock] getNet]]

    set sum 0.0
    set count 0
    foreach net $nets {
        foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "is_register_clock == true"] {
            if {[unit_of [get_full_name $pin]] eq [unit_of $name]} {
                set sum [expr {$sum + [pin_arrival $pin]}]
                incr count
            }
        }
    }
    if {$count == 0} {
        error "eco: no register of [unit_of $name] on $clock for $name"
    }
    set target [expr {$sum / $count - $gate_delay}]

    set candidates {}
    foreach net $nets {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || $driver eq ""} {
            continue
        }
        set arrival [pin_arrival [get_pins -of_objects [get_nets [$net getName]] -filter "direction == output"]]
        if {abs($arrival - $target) <= $gate_window} {
            lappend candidates $net
        }
    }
    if {![llength $candidates]} {
        error "eco: no net of $clock within $gate_window ps of [format %.1f $target] ps for $name"
    }
    set net [nearest_net $candidates $inst]
    puts "eco: $name targets [format %.1f $target] ps on [llength $candidates] nets"
    hang_clock $inst $net

    regexp {^ICGx\d+_(.*)$} [[$inst getMaster] getName] -> library
    $inst swapMaster [[ord::get_db] findMaster ICGx4_$library]
}

# New registers of a new gate hang on its gated clock, which drives them
# without a buffer, as the other register-group gates drive theirs. Those of
# an existing gate, or of the raw clock, hang on the nearest leaf net of
# that tree that clocks registers, so no net ahead of a branch gets a load.
foreach register $eco_registers {
    lassign $register name cell kind pins clock
    if {$kind ne "register"} {
        continue
    }
    set inst [$block findInst $name]
    if {[dict exists $gate_kind $clock]} {
        hang_clock $inst [[[$block findInst $clock] findITerm GCLK] getNet]
        continue
    }
    if {[$block findBTerm $clock] ne "NULL"} {
        set root [[$block findBTerm $clock] getNet]
    } elseif {[$block findInst $clock] ne "NULL"} {
        set root [[[$block findInst $clock] findITerm GCLK] getNet]
    } else {
        error "eco: no clock $clock for $name"
    }
    set leaves {}
    foreach net [tree_nets $root] {
        if {[llength [clocked_pins $net {^SDF}]]} {
            lappend leaves $net
        }
    }
    hang_clock $inst [nearest_net $leaves $inst]
}

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
set enable_nets {}
foreach net [$block getNets] {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SE"} {
            lappend enable_nets $net
            break
        }
    }
}
foreach inst $new_cells {
    set enable [$inst findITerm SE]
    if {$enable eq "NULL"} {
        continue
    }
    set net [nearest_net $enable_nets $inst]
    $enable connect $net
    dict set touched [$net getName] 1
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# The register whose shift output reaches a shift input, through the
# buffers of hold repair
proc shift_source {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || $driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            return $inst
        }
        if {![regexp {^(BUF|HB|INV)} $master]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# Links between registers of a chain, by domain
set links {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $new_ids [$inst getId]]} {
        continue
    }
    set source [shift_source [[$inst findITerm SI] getNet]]
    if {$source eq "" || [string match *sync_meta* [$source getName]]} {
        continue
    }
    set domain [clock_port_of [[$inst findITerm CLK] getNet]]
    if {$domain eq [clock_port_of [[$source findITerm CLK] getNet]]} {
        dict lappend links $domain [list $source $inst]
    }
}

# Each new register goes into the link whose detour through it is shortest;
# the link splits in two for the next one.
foreach register [lsort -index 0 $eco_registers] {
    lassign $register name cell kind pins clock
    if {$kind ne "register"} {
        continue
    }
    set inst [$block findInst $name]
    set domain [clock_port_of [[$inst findITerm CLK] getNet]]
    set place [center $inst]
    set best -1
    set index 0
    foreach link [dict get $links $domain] {
        lassign $link source load
        set detour [expr {[distance [center $source] $place] + [distance $place [center $load]] \
            - [distance [center $source] [center $load]]}]
        if {$best < 0 || $detour < $best_detour} {
            set best $index
            set best_detour $detour
        }
        incr index
    }
    lassign [lindex [dict get $links $domain] $best] source load
    set shift_in [$load findITerm SI]
    set net [$shift_in getNet]
    [$inst findITerm SI] connect $net
    $shift_in disconnect
    $shift_in connect [[$inst findITerm QN] getNet]
    dict set touched [$net getName] 1
    dict set touched [[[$inst findITerm QN] getNet] getName] 1
    set chain_links [lreplace [dict get $links $domain] $best $best [list $source $inst] [list $inst $load]]
    dict set links $domain $chain_links
    puts "eco: $name shifts between [$source getName] and [$load getName]"
}

# ----------------------------------------------------------------------------
# Legal places
# ----------------------------------------------------------------------------
# Clock and scan were hooked up at the seeds, so legalizing comes last.
set seed_place {}
foreach inst $new_cells {
    dict set seed_place $inst [center $inst]
}
detailed_placement
check_placement -verbose

set moved 0
dict for {inst status} $start_status {
    $inst setPlacementStatus $status
    if {[$inst getLocation] ne [dict get $start_location $inst]} {
        incr moved
    }
}
if {$moved} {
    error "eco: $moved cells of the release moved"
}
set total 0
set farthest 0
dict for {inst seed} $seed_place {
    set step [distance $seed [center $inst]]
    incr total $step
    set farthest [expr {max($farthest, $step)}]
}
set dbu [$block getDbUnitsPerMicron]
puts [format "eco: %d new cells legalized, %.2f um from their seeds on average, %.2f um at most" \
    [llength $new_cells] [expr {double($total) / [llength $new_cells] / $dbu}] [expr {double($farthest) / $dbu}]]

# Chain lengths from the scan inputs
set out [open $build_dir/reports/eco1_chains.txt w]
for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set names {}
    while {1} {
        set next ""
        set pending [list $net]
        while {[llength $pending] && $next eq ""} {
            set current [lindex $pending 0]
            set pending [lrange $pending 1 end]
            foreach iterm [$current getITerms] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                    set next $inst
                    break
                }
                if {[regexp {^(BUF|HB|INV)} $master] && [[$iterm getMTerm] getName] eq "A"} {
                    lappend pending [[$inst findITerm Y] getNet]
                }
            }
        }
        if {$next eq "" || $length > 20000} {
            break
        }
        incr length
        if {[dict exists $new_ids [$next getId]]} {
            lappend names [$next getName]
        }
        set net [[$next findITerm QN] getNet]
    }
    puts $out "chain $chain length $length new [llength $names]"
    foreach name $names {
        puts $out "    $name"
    }
}
close $out

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
set out [open $build_dir/7_2_place.nets w]
puts $out [join [lsort [dict keys $touched]] \n]
close $out
write_stage 7_2_place
