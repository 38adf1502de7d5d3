# ----------------------------------------------------------------------------
# eco2_common.tcl : plan, names, fill and placement of ECO 2
# ----------------------------------------------------------------------------

set eco2_plan   $::env(ECO2_PLAN)
set eco2_prefix eco2_

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------
# Rows of the plan as {instance cell cluster x y pins}, and the cluster
# centres in database units
proc read_plan {path} {
    global eco2_rows eco2_clusters eco2_header eco2_keepouts
    set eco2_rows {}
    set eco2_keepouts {}
    set eco2_clusters {}
    set eco2_header {}
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set in [open $path]
    set seen_columns 0
    while {[gets $in line] >= 0} {
        if {[regexp {^# keepout (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> name x1 y1 x2 y2]} {
            lappend eco2_keepouts [list $name {*}[lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]]
        } elseif {[regexp {^# cluster (\S+) (\S+) (\S+) (\S+)$} $line -> name x y tag]} {
            dict set eco2_clusters $name [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] $tag]
        } elseif {[regexp {^# (\w+) (.*)$} $line -> key value]} {
            dict set eco2_header $key $value
        } elseif {[string match "# *" $line]} {
            continue
        } elseif {[string match "instance\t*" $line]} {
            set seen_columns 1
        } elseif {$line ne ""} {
            set fields [split $line \t]
            if {!$seen_columns || [llength $fields] != 6} {
                error "eco2: plan line not read: $line"
            }
            lappend eco2_rows $fields
        }
    }
    close $in
    if {![llength $eco2_rows] || ![dict size $eco2_clusters]} {
        error "eco2: no cells or clusters in $path"
    }
}

proc plan_rows {cluster_pattern} {
    global eco2_rows
    set found {}
    foreach row $eco2_rows {
        if {[string match $cluster_pattern [lindex $row 2]]} {
            lappend found $row
        }
    }
    return $found
}

# ----------------------------------------------------------------------------
# Names
# ----------------------------------------------------------------------------
# Every cell and net of the ECO is new. A name that the start database
# holds stops the stage, so that no new pin can join an existing net.
proc new_instance {name cell} {
    set block [ord::get_db_block]
    if {[$block findInst $name] ne "NULL"} {
        error "eco2: instance $name is in the start database already"
    }
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
        error "eco2: no cell $cell"
    }
    return [odb::dbInst_create $block $master $name]
}

proc new_net {name} {
    set block [ord::get_db_block]
    if {[$block findNet $name] ne "NULL"} {
        error "eco2: net $name is in the start database already"
    }
    return [odb::dbNet_create $block $name]
}

# ----------------------------------------------------------------------------
# Nets of the plan
# ----------------------------------------------------------------------------
# A reference is an eco2_ net (created once), a net of the start database,
# port:NAME for the net behind the port's input buffer, or was:INST/PIN for
# the net on that pin in the start database.
proc plan_net {reference} {
    global eco2_prefix eco2_created
    set block [ord::get_db_block]
    if {[regexp {^port:(.+)$} $reference -> port]} {
        set term [$block findBTerm $port]
        if {$term eq "NULL"} {
            error "eco2: no port $port"
        }
        set net [$term getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
                return [[[$iterm getInst] findITerm Y] getNet]
            }
        }
        return $net
    }
    if {[regexp {^was:(.+)/(\w+)$} $reference -> name pin]} {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "eco2: no instance $name"
        }
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} {
            error "eco2: $name/$pin has no net"
        }
        return $net
    }
    if {[string match ${eco2_prefix}* $reference]} {
        if {![dict exists $eco2_created $reference]} {
            dict set eco2_created $reference [new_net $reference]
        }
        return [dict get $eco2_created $reference]
    }
    set net [$block findNet $reference]
    if {$net eq "NULL"} {
        error "eco2: no net $reference in the start database"
    }
    return $net
}

# Instance names of the plan keep the layout's escapes for buses.
proc start_instance {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        foreach candidate [list [string map {[ \\[ ] \\]} $name]] {
            set inst [$block findInst $candidate]
            if {$inst ne "NULL"} {
                break
            }
        }
    }
    if {$inst eq "NULL"} {
        foreach inst [$block getInsts] {
            if {[string map {\\ {}} [$inst getName]] eq $name} {
                return $inst
            }
        }
        error "eco2: no instance $name in the start database"
    }
    return $inst
}

proc touch {net} {
    dict set ::eco2_touched [$net getName] 1
}

proc write_touched {path} {
    set out [open $path w]
    puts $out [join [lsort [dict keys $::eco2_touched]] \n]
    close $out
}

proc read_touched {path} {
    set ::eco2_touched {}
    foreach name [split [string trim [read [open $path]]] \n] {
        if {$name ne ""} {
            dict set ::eco2_touched $name 1
        }
    }
}

# ----------------------------------------------------------------------------
# Placement under held start cells
# ----------------------------------------------------------------------------
# New cells start at their cluster centre; every start cell is locked, so
# the legalizer can only move the new ones into free sites.
proc place_held {new_cells {keepouts {}}} {
    set block [ord::get_db_block]

    # The channels and their mouths are closed to the new cells while they
    # are legalized, so that no spare lands where the congestion set the
    # floorplan.
    set closed {}
    foreach keepout $keepouts {
        lassign $keepout name x1 y1 x2 y2
        lappend closed [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
    }
    set new_ids {}
    foreach inst $new_cells {
        dict set new_ids [$inst getId] 1
    }
    set held {}
    foreach inst [$block getInsts] {
        if {[dict exists $new_ids [$inst getId]]} {
            continue
        }
        dict set held $inst [list [$inst getPlacementStatus] [$inst getLocation]]
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach blockage $closed {
        odb::dbBlockage_destroy $blockage
    }
    check_placement -verbose
    set moved 0
    dict for {inst start} $held {
        lassign $start status location
        $inst setPlacementStatus $status
        if {[$inst getLocation] ne $location} {
            incr moved
        }
    }
    if {$moved} {
        error "eco2: $moved start cells moved"
    }
}

proc seed_at {inst x y} {
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc manhattan {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Distance of each new cell from its cluster centre, in um
proc report_cluster_spread {new_cells label} {
    global eco2_clusters
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set farthest 0
    foreach {inst cluster} $new_cells {
        lassign [dict get $eco2_clusters $cluster] x y
        set farthest [expr {max($farthest, [manhattan [centre $inst] [list $x $y]])}]
    }
    puts [format "eco2: %s, %d cells, at most %.2f um from their cluster centre" \
        $label [expr {[llength $new_cells] / 2}] [expr {double($farthest) / $dbu}]]
}
