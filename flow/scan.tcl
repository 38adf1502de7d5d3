# ----------------------------------------------------------------------------
# scan.tcl : scan flop swap and chain stitching by location
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# Each DFFHQN becomes the SDFH of the same drive and flavour, under the same
# name, with its shift enable on scan_en. Shift inputs stay open until the
# chains are stitched after the first placement.
proc swap_scan_flops {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set count 0
    foreach inst [$block getInsts] {
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} {
            continue
        }
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $scan_master $name]
        foreach pin {D CLK QN} {
            [$flop findITerm $pin] connect [dict get $nets $pin]
        }
        [$flop findITerm SE] connect $scan_enable
        incr count
    }
    puts "scan: $count flops swapped for scan flops"
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
# The clock port behind a register, through clock gates and buffers.
proc clock_port_of {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || $driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# The register that a register feeds alone, directly or through one
# inverter or buffer, as the stages of a synchronizer do.
proc sole_follower {flop} {
    set net [[$flop findITerm QN] getNet]
    for {set step 0} {$step < 2} {incr step} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1 || [llength [$net getBTerms]]} {
            return ""
        }
        set load [lindex $loads 0]
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$load getMTerm] getName] eq "D" && $inst ne $flop} {
            return $inst
        }
        if {![regexp {^(BUF|INV)} $master]} {
            return ""
        }
        set net [[$inst findITerm Y] getNet]
    }
    return ""
}

# Flops in a serpentine over columns, with every flop that feeds another
# alone (synchronizer stages) followed at once by that flop.
proc serpentine_order {flops column_width} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set keyed {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        set column [expr {int($x / ($column_width * $dbu))}]
        set height [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $height $flop]
    }
    set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]

    set member {}
    foreach flop $flops {
        dict set member $flop 1
    }
    set follower {}
    set led {}
    set by_name {}
    foreach flop $flops {
        dict set by_name [$flop getName] $flop
    }
    foreach flop $flops {
        set next [sole_follower $flop]

        # A synchronizer's first stage is followed by its second by name too,
        # because repair can leave a buffer tree that the trace above misses.
        if {$next eq "" && [regsub {sync_meta} [$flop getName] {sync_stable} partner] && [dict exists $by_name $partner]} {
            set next [dict get $by_name $partner]
        }
        if {$next ne "" && [dict exists $member $next] && ![dict exists $led $next]} {
            dict set follower $flop $next
            dict set led $next 1
        }
    }
    set result {}
    set placed {}
    foreach flop $ordered {
        if {[dict exists $placed $flop] || [dict exists $led $flop]} {
            continue
        }
        while {$flop ne "" && ![dict exists $placed $flop]} {
            lappend result $flop
            dict set placed $flop 1
            set flop [expr {[dict exists $follower $flop] ? [dict get $follower $flop] : ""}]
        }
    }
    # flops led only by a flop of a cycle
    foreach flop $ordered {
        if {![dict exists $placed $flop]} {
            lappend result $flop
            dict set placed $flop 1
        }
    }
    return $result
}

proc port_net {block name} {
    set port [$block findBTerm $name]
    set net [$port getNet]
    if {$net eq "NULL" || $net eq ""} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

# Chains 0 to 6 take the core flops in equal runs, chain 7 the APB flops.
proc stitch_scan_chains {core_chains core_clock apb_clock report} {
    set block [ord::get_db_block]
    set core_flops {}
    set apb_flops {}
    set other {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set port [clock_port_of [[$inst findITerm CLK] getNet]]
        if {$port eq $core_clock} {
            lappend core_flops $inst
        } elseif {$port eq $apb_clock} {
            lappend apb_flops $inst
        } else {
            lappend other [$inst getName]
        }
    }
    if {[llength $other]} {
        error "scan: [llength $other] flops on no known clock, such as [lindex $other 0]"
    }

    set core_order [serpentine_order $core_flops 10.0]
    set length [expr {int(ceil(double([llength $core_order]) / $core_chains))}]
    set chains {}
    set start 0
    for {set chain 0} {$chain < $core_chains} {incr chain} {
        set end [expr {min(($chain + 1) * $length, [llength $core_order]) - 1}]

        # no chain may end on a synchronizer's first stage
        while {$end < [llength $core_order] - 1 && [string match *sync_meta* [[lindex $core_order $end] getName]]} {
            incr end
        }
        lappend chains [lrange $core_order $start $end]
        set start [expr {$end + 1}]
    }
    lappend chains [serpentine_order $apb_flops 10.0]

    set out [open $report w]
    set chain 0
    foreach flops $chains {
        set previous [port_net $block "scan_in\[$chain\]"]
        foreach flop $flops {
            set shift_in [$flop findITerm SI]
            if {[$shift_in getNet] ne "NULL" && [$shift_in getNet] ne ""} {
                $shift_in disconnect
            }
            $shift_in connect $previous
            set previous [[$flop findITerm QN] getNet]
        }

        # The port buffer of a scan output takes the last flop in place of its tie.
        set out_net [port_net $block "scan_out\[$chain\]"]
        set driver [$out_net getFirstOutput]
        if {$driver ne "NULL" && $driver ne "" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
            set buffer_in [[$driver getInst] findITerm A]
            $buffer_in disconnect
            $buffer_in connect $previous
        } else {
            set port [$block findBTerm "scan_out\[$chain\]"]
            $port disconnect
            $port connect $previous
        }
        puts $out "chain $chain length [llength $flops] first [[lindex $flops 0] getName] last [[lindex $flops end] getName]"
        incr chain
    }
    close $out
    puts "scan: [llength $core_flops] core flops in $core_chains chains, [llength $apb_flops] APB flops in one"
}
