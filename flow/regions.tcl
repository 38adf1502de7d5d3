# ----------------------------------------------------------------------------
# regions.tcl : unit regions in the bands, spine and channels
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Region settings (um)
# ----------------------------------------------------------------------------
set mouth_depth    16.0
set mouth_side      8.0
set dispatch_depth 24.0
set dispatch_head   8.0
set apb_width      30.0
set apb_height     30.0
set label_fanout   32
set label_rounds   40

# ----------------------------------------------------------------------------
# Units by instance name
# ----------------------------------------------------------------------------
# Engine e serves banks e and e + 4, which face each other across channel e.
proc region_of_name {name} {
    set name [string map {\\ {}} $name]
    if {[regexp {^g_engine\[(\d+)\]\.} $name -> engine]} {
        return channel$engine
    }
    if {[regexp {^g_bank\[(\d+)\]\.} $name -> bank]} {
        return channel[expr {$bank % 4}]
    }
    switch -glob -- $name {
        u_buffer_reader.*   { return east }
        u_engine_dispatch.* { return dispatch }
        u_apb_regs.*        -
        u_apb_reset_sync.*  { return apb }
        u_llr_input.*       -
        u_llr_weight.*      -
        u_row_tracker.*     -
        u_drm_crossbar.*    -
        u_desc_unit.*       -
        u_core_ctrl.*       -
        u_core_reset_sync.* { return west }
    }
    return ""
}

# ----------------------------------------------------------------------------
# Labels
# ----------------------------------------------------------------------------
# Registers, clock gates and SRAMs keep their RTL names and seed the labels.
# Synthesis optimizes logic across module borders, so a gate takes the region
# that most of its neighbours on small nets belong to, round by round. The
# dispatch multiplexers before each engine's input register thus stay with
# the crossbar rather than travel to the channel with 4,096 wires.
proc is_seed {master} {
    if {[$master isBlock]} {
        return 1
    }
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] in {CLK GCLK}} {
            return 1
        }
    }
    return 0
}

proc seed_labels {} {
    set block [ord::get_db_block]
    set label {}
    set open {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && [$master getType] ne "CORE"} {
            continue
        }
        set region [region_of_name [$inst getName]]
        if {$region ne "" && [is_seed $master]} {
            dict set label $inst $region
        } elseif {![$master isBlock]} {
            lappend open $inst
        }
    }
    return [list $label $open]
}

proc spread_labels {label open fanout rounds} {
    set neighbours {}
    foreach inst $open {
        set near {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            set iterms [$net getITerms]
            if {[llength $iterms] > $fanout} {
                continue
            }
            foreach other $iterms {
                set cell [$other getInst]
                if {$cell ne $inst} {
                    lappend near $cell
                }
            }
        }
        dict set neighbours $inst $near
    }

    for {set round 0} {$round < $rounds && [llength $open]} {incr round} {
        set found {}
        set still {}
        foreach inst $open {
            set votes {}
            foreach cell [dict get $neighbours $inst] {
                if {[dict exists $label $cell]} {
                    dict incr votes [dict get $label $cell]
                }
            }
            if {![dict size $votes]} {
                lappend still $inst
                continue
            }
            set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
            dict set found $inst $best
        }
        set label [dict merge $label $found]
        set open $still
    }
    puts "regions: [dict size $label] cells labelled, [llength $open] left free"
    return $label
}

# Cells added by repair take the region of their neighbours.
proc label_new_cells {} {
    global label_fanout label_rounds
    set label {}
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        set region [$inst getRegion]
        if {$region ne "NULL" && $region ne ""} {
            dict set label $inst [$region getName]
        } elseif {[[$inst getMaster] getType] eq "CORE"} {
            lappend open $inst
        }
    }
    set before [dict size $label]
    set label [spread_labels $label $open $label_fanout $label_rounds]
    set regions {}
    foreach region [[ord::get_db_block] getRegions] {
        dict set regions [$region getName] $region
    }
    foreach inst $open {
        if {[dict exists $label $inst]} {
            [dict get $regions [dict get $label $inst]] addInst $inst
        }
    }
    puts "regions: [expr {[dict size $label] - $before}] new cells joined a region"
}

# ----------------------------------------------------------------------------
# Region boxes
# ----------------------------------------------------------------------------
proc sram_of_bank {bank} {
    set block [ord::get_db_block]
    set inst [$block findInst "g_bank\[$bank\].u_bank_port.u_sram_bank.u_sram"]
    if {$inst eq "NULL"} {
        error "regions: no SRAM for bank $bank"
    }
    return $inst
}

proc add_region {name boxes} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
        lassign [lmap value $box {expr {int(round($value * $dbu))}}] x1 y1 x2 y2
        odb::dbBox_create $region $x1 $y1 $x2 $y2
    }
    return $region
}

proc build_regions {} {
    global mouth_depth mouth_side dispatch_depth dispatch_head apb_width apb_height label_fanout label_rounds
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set lx [expr {double([$core xMin]) / $dbu}]
    set ly [expr {double([$core yMin]) / $dbu}]
    set ux [expr {double([$core xMax]) / $dbu}]
    set uy [expr {double([$core yMax]) / $dbu}]

    # Macro columns and the spine between the rows
    set west_edge $ux
    set east_edge $lx
    set spine_low $ly
    set spine_high $uy
    for {set bank 0} {$bank < 8} {incr bank} {
        set box [[sram_of_bank $bank] getBBox]
        set west_edge [expr {min($west_edge, double([$box xMin]) / $dbu)}]
        set east_edge [expr {max($east_edge, double([$box xMax]) / $dbu)}]
        if {[$box yMin] == [$core yMin]} {
            set spine_low [expr {max($spine_low, double([$box yMax]) / $dbu)}]
        } else {
            set spine_high [expr {min($spine_high, double([$box yMin]) / $dbu)}]
        }
    }

    # Channels, each with a mouth that opens into the spine and reaches over
    # the ends of its two SRAMs
    set boxes {}
    for {set engine 0} {$engine < 4} {incr engine} {
        set first [[sram_of_bank $engine] getBBox]
        set second [[sram_of_bank [expr {$engine + 4}]] getBBox]
        set x1 [expr {double(min([$first xMax], [$second xMax])) / $dbu}]
        set x2 [expr {double(max([$first xMin], [$second xMin])) / $dbu}]
        set m1 [expr {$x1 - $mouth_side}]
        set m2 [expr {$x2 + $mouth_side}]
        if {[$first yMin] == [$core yMin]} {
            set mouth_y [expr {$spine_low + $mouth_depth}]
            dict set boxes channel$engine [list \
                [list $x1 $ly $x2 $spine_low] [list $m1 $spine_low $m2 $mouth_y]]
        } else {
            set mouth_y [expr {$spine_high - $mouth_depth}]
            dict set boxes channel$engine [list \
                [list $x1 $spine_high $x2 $uy] [list $m1 $mouth_y $m2 $spine_high]]
        }
    }

    # Input, weighting, tracker and crossbar in the west band, APB in its
    # north corner, dispatch at the head of the spine, reader in the east band
    set apb_y [expr {$uy - $apb_height}]
    set dispatch_x1 [expr {$west_edge - $dispatch_depth}]
    set dispatch_x2 [expr {$west_edge + $dispatch_head}]
    dict set boxes west [list \
        [list $lx $ly $west_edge $spine_low] \
        [list $lx $spine_low $dispatch_x1 $spine_high] \
        [list $lx $spine_high $west_edge $apb_y] \
        [list [expr {$lx + $apb_width}] $apb_y $west_edge $uy]]
    dict set boxes apb [list [list $lx $apb_y [expr {$lx + $apb_width}] $uy]]
    dict set boxes dispatch [list [list $dispatch_x1 $spine_low $dispatch_x2 $spine_high]]
    dict set boxes east [list [list $east_edge $ly $ux $uy]]

    set regions {}
    dict for {name list} $boxes {
        dict set regions $name [add_region $name $list]
        puts [format "regions: %-9s %s" $name [lmap box $list {lmap value $box {format %.1f $value}}]]
    }

    lassign [seed_labels] label open
    set label [spread_labels $label $open $label_fanout $label_rounds]
    set count {}
    dict for {inst name} $label {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        [dict get $regions $name] addInst $inst
        dict incr count $name
    }
    dict for {name cells} $count {
        puts [format "regions: %-9s %6d cells" $name $cells]
    }
}

# Once the units are placed, the regions are dropped, so that repair and
# clock buffers may stand beside the cells they serve. Legalization and
# later repairs move cells only locally.
proc drop_regions {} {
    foreach region [[ord::get_db_block] getRegions] {
        foreach inst [$region getRegionInsts] {
            $region removeInst $inst
        }
        odb::dbRegion_destroy $region
    }
}
