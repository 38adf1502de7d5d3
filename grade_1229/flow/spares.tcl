# ----------------------------------------------------------------------------
# spares.tcl : revision bit pairs and spare clusters before routing
# ----------------------------------------------------------------------------
source flow/setup.tcl
source flow/scan.tcl

# The plan is generated into the build folder from the clock tree database.
# eco2_common.tcl takes its path from the environment.
set ::env(ECO2_PLAN) $build_dir/spare_plan.tsv
source flow/eco2_common.tcl
set eco2_prefix spare_

read_stage 4_cts
read_plan $eco2_plan

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set eco2_created {}
set tie_nets {}

# ----------------------------------------------------------------------------
# Revision bit cells
# ----------------------------------------------------------------------------
# Read data registers of the ID bits
set registers {}
foreach inst [$block getInsts] {
    if {[regexp {^u_apb_regs\.read_data\\?\[([0-7])\\?\]} [$inst getName] -> bit]} {
        dict set registers $bit $inst
    }
}
if {[dict size $registers] != 8} {
    error "spares: [dict size $registers] read data registers of ID bits 0 to 7 found, 8 expected"
}

# Instance and pin of every connection to a net in the synthesized netlist
proc synthesized_pins {text net} {
    set found {}
    set quoted [regsub -all {[][\\.*+?^$(){}|]} $net {\\&}]
    foreach {match pin} [regexp -all -inline -indices "\\.(\\w+)\\(\\s*$quoted\\s*\\)" $text] {
        set head [string range $text [expr {[string last ";" $text [lindex $match 0]] + 1}] [lindex $match 0]]
        if {![regexp {^\s*(?:\S+)\s+\\?(\S+)\s*\(} $head -> inst]} {
            error "spares: no instance around a pin of $net in the synthesized netlist"
        }
        lappend found $inst [string range $text {*}$pin]
    }
    return $found
}

# The placement's tie repair gives each pin of a tie net a tie cell of its
# own. Where synthesis put two pins of the read path on one bit's net, the
# second would then no longer follow a flip of the bit, so every pin that
# the synthesized netlist puts on a bit's net is moved back onto it and the
# tie cell that served it alone is removed.
set synthesized [read [set in [open $::env(FLOW_NETLIST)]]]
close $in
set restored 0
for {set bit 0} {$bit < 8} {incr bit} {
    foreach {level pin} {high H low L} {
        set tie [$block findInst "u_apb_regs.u_revision.g_bit\\\[$bit\\\].u_$level"]
        if {$tie eq "NULL" || [set bit_net [[$tie findITerm $pin] getNet]] eq "NULL"} {
            continue
        }
        foreach {name load_pin} [synthesized_pins $synthesized [$bit_net getName]] {
            set iterm [[start_instance $name] findITerm $load_pin]
            set net [$iterm getNet]
            if {$net eq $bit_net} {
                continue
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne [[$tie getMaster] getName] \
                || [llength [$net getITerms]] != 2} {
                error "spares: $name/$load_pin of revision bit $bit is on [$net getName], not on a tie cell of its own"
            }
            $iterm disconnect
            $iterm connect $bit_net
            odb::dbInst_destroy [$driver getInst]
            odb::dbNet_destroy $net
            incr restored
        }
    }
}
unset synthesized
puts "spares: $restored pins of the read path put back on their revision bit nets"

# Synthesis keeps only the tie cell that drives each bit and sweeps its
# unloaded twin. A missing twin is created under the name that the RTL
# gives it, and the output of the twin that drives nothing is left free.
set pairs {}
set revision 0
set created 0
for {set bit 0} {$bit < 8} {incr bit} {
    set driver ""
    set twins {}
    foreach {level cell pin} {high TIEHIx1_ASAP7_75t_R H low TIELOx1_ASAP7_75t_R L} {
        set name "u_apb_regs.u_revision.g_bit\\\[$bit\\\].u_$level"
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            set inst [odb::dbInst_create $block [$db findMaster $cell] $name]
            incr created
        }
        if {[[$inst getMaster] getName] ne $cell} {
            error "spares: $name is [[$inst getMaster] getName], not $cell"
        }
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            if {$driver ne ""} {
                error "spares: both tie cells of revision bit $bit drive loads"
            }
            set driver $level
            lappend tie_nets $net
        } elseif {$net ne "NULL"} {
            $iterm disconnect
            odb::dbNet_destroy $net
        }
        lappend twins $inst
    }
    if {$driver eq ""} {
        error "spares: neither tie cell of revision bit $bit drives a load"
    }
    if {$driver eq "high"} {
        set revision [expr {$revision | 1 << $bit}]
    }
    dict set pairs $bit $twins
}
puts [format "spares: %d bit cells created, revision 0x%02x read from the tie cells" $created $revision]

# ----------------------------------------------------------------------------
# Bit cells side by side
# ----------------------------------------------------------------------------
# Each bit's tie-high and tie-low cell abut in one row, in the free span
# nearest the read data register of the bit, so that a flip moves only the
# short wire between their outputs. The pairs are fixed and kept from repair.
set window     [expr {10 * $dbu}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set moving     [concat {*}[dict values $pairs]]
set xs {}
set ys {}
foreach register [dict values $registers] {
    lassign [centre $register] x y
    lappend xs $x
    lappend ys $y
}
set x_low  [expr {[tcl::mathfunc::min {*}$xs] - $window}]
set x_high [expr {[tcl::mathfunc::max {*}$xs] + $window}]
set y_low  [expr {[tcl::mathfunc::min {*}$ys] - $window}]
set y_high [expr {[tcl::mathfunc::max {*}$ys] + $window}]

# Rows around the registers
set segments {}
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set end [expr {$x + [$row getSiteCount] * [$row getSpacing]}]
    if {$y + $row_height > $y_low && $y < $y_high && $end > $x_low && $x < $x_high} {
        lappend segments [list $y $x $end [$row getSpacing] [$row getOrient]]
    }
}

# Sites taken in the rows around the registers
set taken {}
proc take_box {box} {
    global segments taken row_height
    foreach segment $segments {
        set y [lindex $segment 0]
        if {[$box yMin] < $y + $row_height && [$box yMax] > $y} {
            dict lappend taken $y [list [$box xMin] [$box xMax]]
        }
    }
}
foreach inst [$block getInsts] {
    if {![$inst isPlaced] || $inst in $moving} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMax] > $x_low && [$box xMin] < $x_high && [$box yMax] > $y_low && [$box yMin] < $y_high} {
        take_box $box
    }
}
foreach blockage [$block getBlockages] {
    take_box [$blockage getBBox]
}

proc span_free {y x width} {
    if {![dict exists $::taken $y]} {
        return 1
    }
    foreach interval [dict get $::taken $y] {
        if {$x < [lindex $interval 1] && $x + $width > [lindex $interval 0]} {
            return 0
        }
    }
    return 1
}

# Nearest free span of each pair
dict for {bit twins} $pairs {
    lassign $twins high low
    set high_width [[$high getMaster] getWidth]
    set width [expr {$high_width + [[$low getMaster] getWidth]}]
    set register [dict get $registers $bit]
    lassign [centre $register] target_x target_y
    set best ""
    foreach segment $segments {
        lassign $segment y row_x row_end step orient
        set rise [expr {abs($y + $row_height / 2 - $target_y)}]
        if {$best ne "" && $rise >= [lindex $best 0]} {
            continue
        }
        set first [expr {$row_x + (($target_x - $width / 2 - $row_x) / $step) * $step}]
        for {set offset 0} {$offset <= $window} {incr offset $step} {
            foreach x [list [expr {$first + $offset}] [expr {$first - $offset}]] {
                if {$x < $row_x || $x + $width > $row_end || ![span_free $y $x $width]} {
                    continue
                }
                set cost [expr {abs($x + $width / 2 - $target_x) + $rise}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $x $y $orient]
                }
            }
            if {$best ne "" && $offset + $rise > [lindex $best 0]} {
                break
            }
        }
    }
    if {$best eq ""} {
        error "spares: no free span within [expr {$window / $dbu}] um of [$register getName] for revision bit $bit"
    }
    lassign $best cost x y orient
    foreach {inst at} [list $high $x $low [expr {$x + $high_width}]] {
        $inst setOrient $orient
        $inst setLocation $at $y
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
    }
    dict lappend taken $y [list $x [expr {$x + $width}]]
    puts [format "spares: revision bit %d cells at (%.3f, %.3f) um, %.2f um from %s" $bit \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($cost) / $dbu}] [$register getName]]
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Gate inputs and flop data inputs sit on a tie-low net of the cluster. A
# flop's clock goes to the named leaf net and its shift enable to the named
# enable net, so that the timer sees a clocked register.
set new_cells {}
set spread {}
set flops {}
foreach row [plan_rows c*] {
    lassign $row name cell cluster x y pins
    set inst [new_instance $name $cell]
    foreach item [split $pins ";"] {
        lassign [split $item =] pin reference
        if {$reference in {- chain}} {
            continue
        }
        set net [plan_net $reference]
        if {$pin eq "inputs"} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $net
                }
            }
            continue
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "spares: $cell has no pin $pin"
        }
        $iterm connect $net
        if {[string match TIE* $cell]} {
            lappend tie_nets $net
        }
    }
    if {[string match SDF* $cell]} {
        lappend flops $inst
    }
    lassign [dict get $eco2_clusters $cluster] centre_x centre_y
    seed_at $inst $centre_x $centre_y
    lappend new_cells $inst
    lappend spread $inst $cluster
}
puts "spares: [llength $new_cells] spare cells created in [dict size $eco2_clusters] clusters,\
    [llength $flops] of them flops"

# Every existing cell is held, so only the spares move into free sites.
place_held $new_cells $eco2_keepouts
report_cluster_spread $spread "spare cells"
# Mean distance from the cluster centres
set total 0
foreach {inst cluster} $spread {
    lassign [dict get $eco2_clusters $cluster] centre_x centre_y
    incr total [manhattan [centre $inst] [list $centre_x $centre_y]]
}
puts [format "spares: mean legalization displacement %.2f um" [expr {double($total) / [llength $new_cells] / $dbu}]]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# The spare flops join the chain of their clock's domain at the link whose
# detour through them is shortest, as in release 1.3.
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

# Links of the existing chains by clock domain
set new_ids {}
foreach inst $new_cells {
    dict set new_ids [$inst getId] 1
}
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

# Spare flops stitched in
set chained {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops] {
    set domain [clock_port_of [[$inst findITerm CLK] getNet]]
    if {$domain eq "" || ![dict exists $links $domain]} {
        error "spares: [$inst getName] is clocked from no chained domain"
    }
    set place [centre $inst]
    set best -1
    set index 0
    foreach link [dict get $links $domain] {
        lassign $link source load
        set detour [expr {[manhattan [centre $source] $place] + [manhattan $place [centre $load]] \
            - [manhattan [centre $source] [centre $load]]}]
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
    set out_net [new_net [$inst getName]_shift]
    [$inst findITerm QN] connect $out_net
    $shift_in connect $out_net
    dict set links $domain [lreplace [dict get $links $domain] $best $best [list $source $inst] [list $inst $load]]
    dict incr chained $domain
}
dict for {domain count} $chained {
    puts "spares: $count spare flops in the chains of $domain"
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# Logic inputs and D must sit on a tie-low net and CLK, SE and SI on live
# nets, so that no spare input floats.
set misses {}
set checked 0
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        incr checked
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            lappend misses "[$inst getName]/$pin floats"
            continue
        }
        set driver [$net getFirstOutput]
        set driven [expr {$driver ne "NULL" && $driver ne ""}]
        if {!$driven && ![llength [$net getBTerms]]} {
            lappend misses "[$inst getName]/$pin is on [$net getName], which has no driver"
        } elseif {$pin ni {CLK SE SI} && !($driven && [string match TIELO* [[[$driver getInst] getMaster] getName]])} {
            lappend misses "[$inst getName]/$pin is on [$net getName], not on a tie-low net"
        }
    }
}
if {[llength $misses]} {
    error "spares: [llength $misses] spare inputs not as planned, such as [lindex $misses 0]"
}
puts "spares: $checked inputs of the spares on their tie, clock, enable and chain nets"

# ----------------------------------------------------------------------------
# Held cells
# ----------------------------------------------------------------------------
# The spares and their tie nets are fixed and kept from repair, which would
# otherwise size them or remove them as unloaded. A later change must clear
# the flag of a cell before it connects one of its pins.
foreach inst $new_cells {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
}
foreach net $tie_nets {
    $net setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
global_connect
write_stage 4_1_spares
