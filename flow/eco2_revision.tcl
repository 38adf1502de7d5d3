# ----------------------------------------------------------------------------
# eco2_revision.tcl : revision bit cells and their read path
# ----------------------------------------------------------------------------
source flow/setup.tcl
source flow/eco2_common.tcl

read_db $::env(FLOW_START).odb
read_plan $eco2_plan

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set eco2_created {}
set eco2_touched {}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# The fill of the release is listed and taken out for the ECO's steps. The
# final step puts every filler back that no new cell covers.
set out [open $build_dir/eco2_fill.tsv w]
set fillers 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match FILLER* $master]} {
        continue
    }
    lassign [$inst getLocation] x y
    puts $out [join [list [$inst getName] $master $x $y [$inst getOrient]] \t]
    incr fillers
}
close $out
remove_fillers
puts "eco2: $fillers fillers of the release listed and taken out"

# ----------------------------------------------------------------------------
# Cells and nets of the revision
# ----------------------------------------------------------------------------
# Every reference is resolved before any pin moves, so was: names the net
# of the release.
set rows [plan_rows revision]
set connections {}
set moved_pins {}
foreach row $rows {
    lassign $row name cell cluster x y pins
    set inst [new_instance $name $cell]
    foreach item [split $pins ";"] {
        lassign [split $item =] pin reference
        if {$reference eq "-"} {
            continue
        }
        if {[regexp {^to:(.+)/(\w+)$} $reference -> target target_pin]} {
            set net [new_net ${name}_net]
            lappend connections $inst $pin $net
            lappend moved_pins [[start_instance $target] findITerm $target_pin] $net
            continue
        }
        lappend connections $inst $pin [plan_net $reference]
    }
}

foreach {inst pin net} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco2: [[$inst getMaster] getName] has no pin $pin"
    }
    $iterm connect $net
    touch $net
}
foreach {iterm net} $moved_pins {
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    puts "eco2: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] now on [$net getName]"
}

# ----------------------------------------------------------------------------
# Bit cells side by side
# ----------------------------------------------------------------------------
# Each bit's tie-high and tie-low cell abut in one row, so that a flip moves
# only the short wire between their outputs. Pairs take the free spans
# nearest the cluster centre.
lassign [dict get $eco2_clusters revision] centre_x centre_y
set window [expr {20 * $dbu}]
set spans {}
set keys_at {}
foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    if {abs($row_y - $centre_y) > $window} {
        continue
    }
    set step [$row getSpacing]
    set row_end [expr {$row_x + [$row getSiteCount] * $step}]
    dict set spans "$row_y $row_x" [list $row_x $row_end $step [$row getOrient] {}]
    dict lappend keys_at $row_y "$row_y $row_x"
}

proc take {y x_low x_high} {
    global spans keys_at
    if {![dict exists $keys_at $y]} {
        return
    }
    foreach key [dict get $keys_at $y] {
        set entry [dict get $spans $key]
        lset entry 4 [concat [lindex $entry 4] [list [list $x_low $x_high]]]
        dict set spans $key $entry
    }
}

foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y 270} {
        take $y [$box xMin] [$box xMax]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    foreach y [dict keys $keys_at] {
        if {$y >= [$box yMin] && $y < [$box yMax]} {
            take $y [$box xMin] [$box xMax]
        }
    }
}

proc free_at {entry x width} {
    lassign $entry row_x row_end step orient taken
    if {$x < $row_x || $x + $width > $row_end} {
        return 0
    }
    foreach interval $taken {
        if {$x < [lindex $interval 1] && $x + $width > [lindex $interval 0]} {
            return 0
        }
    }
    return 1
}

set pairs {}
for {set bit 0} {$bit < 8} {incr bit} {
    set high [$block findInst eco2_revision_high$bit]
    set low [$block findInst eco2_revision_low$bit]
    set width [expr {[[$high getMaster] getWidth] + [[$low getMaster] getWidth]}]
    set best ""
    set row_order [lsort -command [list apply {{centre a b} {
        expr {abs([lindex $a 0] - $centre) - abs([lindex $b 0] - $centre)}}} $centre_y] [dict keys $spans]]
    foreach key $row_order {
        set y [lindex $key 0]
        if {$best ne "" && abs($y - $centre_y) >= [lindex $best 0]} {
            break
        }
        set entry [dict get $spans $key]
        lassign $entry row_x row_end step
        set start [expr {$row_x + (($centre_x - $row_x) / $step) * $step}]
        for {set offset 0} {$offset < $window} {incr offset $step} {
            foreach x [list [expr {$start + $offset}] [expr {$start - $offset - $width}]] {
                set x [expr {$row_x + (($x - $row_x) / $step) * $step}]
                if {![free_at $entry $x $width]} {
                    continue
                }
                set cost [expr {abs($x + $width / 2 - $centre_x) + abs($y - $centre_y)}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $x $y $key]
                }
            }
            if {$best ne "" && $offset > [lindex $best 0]} {
                break
            }
        }
    }
    if {$best eq ""} {
        error "eco2: no free span for the cells of revision bit $bit"
    }
    lassign $best cost x y key
    set orient [lindex [dict get $spans $key] 3]
    set high_width [[$high getMaster] getWidth]
    foreach {inst at} [list $high $x $low [expr {$x + $high_width}]] {
        $inst setOrient $orient
        $inst setLocation $at $y
        $inst setPlacementStatus PLACED
    }
    take $y $x [expr {$x + $width}]
    puts [format "eco2: revision bit %d cells at (%.3f, %.3f) um" $bit [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# ----------------------------------------------------------------------------
# Read path gates
# ----------------------------------------------------------------------------
set gates {}
set spread {}
foreach row $rows {
    set inst [$block findInst [lindex $row 0]]
    lappend spread $inst revision
    if {[string match TIE* [lindex $row 1]]} {
        continue
    }
    seed_at $inst $centre_x $centre_y
    lappend gates $inst
}
place_held $gates
report_cluster_spread $spread "revision cells"

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
write_touched $build_dir/8_1_revision.nets
write_stage 8_1_revision
