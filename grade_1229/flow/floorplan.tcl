# ----------------------------------------------------------------------------
# floorplan.tcl : the grade's outline, SRAM rows, pins, keep-outs and taps
# ----------------------------------------------------------------------------
source flow/setup.tcl

read_verilog $::env(FLOW_NETLIST)
link_design $design
load_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Floorplan settings (um)
# ----------------------------------------------------------------------------
set utilization  0.46
set max_aspect   1.3
set row_height   0.270
set site_width   0.054
set die_margin   2.16
set macro_width  16.720
set macro_height 84.000
set macro_halo   3.5
set spine_height 45.0
set channel      24.0
set east_band    25.0
set least_west   10.0

# ----------------------------------------------------------------------------
# Core size
# ----------------------------------------------------------------------------
# Height is two SRAM rows, the spine and the halos on the spine side. Width
# gives the starting utilization over cells and SRAMs together. Flops count
# as the scan flops that replace them below.
set db [ord::get_db]
set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {[llength $macros] != 8} {
    error "expected eight SRAMs, found [llength $macros]"
}

# The width was derived at the grade's RTL freeze (run h05) from its netlist
# at 46%: 3,826 sites, 206.60 um. The outline is fixed since then, so a later
# netlist keeps that width and the utilization that it gives is reported; the
# floorplan check holds it to 46% within half a point.
set frozen_sites 3826
set core_rows  [expr {int(ceil((2 * $macro_height + 2 * $macro_halo + $spine_height) / $row_height))}]
set core_height [expr {$core_rows * $row_height}]
set derived_sites [expr {int(ceil(($cell_area + $macro_area) / ($utilization * $core_height) / $site_width))}]
set core_sites $frozen_sites
set core_width [expr {$core_sites * $site_width}]
set start_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set aspect [expr {$core_height / $core_width}]
set macro_row_width [expr {4 * $macro_width + 2 * $channel}]
set west_band [expr {$core_width - $macro_row_width - $east_band}]

puts [format "floorplan: cells %.1f um2, SRAMs %.1f um2, core %.2f x %.2f um (%d sites at 46%%), utilization %.3f, aspect %.3f, west band %.1f um" \
    $cell_area $macro_area $core_width $core_height $derived_sites $start_utilization $aspect $west_band]
if {$aspect > $max_aspect} {
    error "aspect ratio [format %.3f $aspect] is above $max_aspect"
}
if {$west_band < $least_west} {
    error "west band [format %.1f $west_band] um is too narrow for the input logic"
}

floorplan_rows_sites asap7sc7p5t $core_rows $core_sites $die_margin
source $platform/openRoad/make_tracks.tcl
align_routing_tracks

set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

# ----------------------------------------------------------------------------
# SRAM rows
# ----------------------------------------------------------------------------
# Bank b is served by engine b mod 4, so banks b and b + 4 share a channel.
# The pins of a macro lie on its west edge in R0, with address and control at
# the top. In each row the pair members face their channel (MY and R0 in the
# south, R180 and MX in the north) and address and control face the spine.
proc bank_of {inst} {
    if {![regexp {\[(\d+)\]} [$inst getName] -> index]} {
        regexp {(\d+)} [$inst getName] -> index
    }
    return $index
}
set slots {
    0 south 0 MY   4 south 1 R0
    1 south 2 MY   5 south 3 R0
    2 north 0 R180 6 north 1 MX
    3 north 2 R180 7 north 3 MX
}
set row_x0 [expr {$core_lx + $west_band}]
foreach {bank row column orient} $slots {
    set pair [expr {$column / 2}]
    set x [expr {$row_x0 + $pair * ($macro_row_width / 2) + ($column % 2) * ($macro_width + $channel)}]
    set y [expr {$row eq "south" ? $core_ly : $core_uy - $macro_height}]
    dict set macro_place $bank [list $x $y $orient]
}
foreach inst $macros {
    lassign [dict get $macro_place [bank_of $inst]] x y orient
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# A hard blockage of one halo round every SRAM keeps cells off the pin edge
# and out of the macro grid, and the taps keep rows the same distance away.
foreach inst $macros {
    set box [$inst getBBox]
    set halo [expr {int($macro_halo * $dbu)}]
    odb::dbBlockage_create $block \
        [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
        [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Inputs from the demapper on the west, output to the decoder on the east,
# APB on the north over the west band, where its registers are placed, and
# scan on the south west of the first SRAM.
# Each pin takes the edge and the place along it that it has in release
# 1.4's abstract, so the ports keep their edges and order. The outline is
# as tall as release 1.4's and its rows grow east, so west and north pins
# keep their coordinates and east pins move with the east edge.
set die [$block getDieArea]
set die_width  [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set release_lef views/eco3/harq_combiner.lef
set handle [open $release_lef]
set release_text [read $handle]
close $handle
if {![regexp {SIZE ([0-9.]+) BY ([0-9.]+) ;} $release_text -> release_width release_height]} {
    error "$release_lef: no SIZE line"
}
if {abs($release_height - $die_height) > 0.001} {
    error "die height $die_height um differs from release 1.4's $release_height um"
}
set placed 0
foreach {match name use layer x0 y0 x1 y1} [regexp -all -inline \
        {PIN (\S+)\s+DIRECTION \w+ ;\s+USE (\w+) ;\s+PORT\s+LAYER (\w+) ;\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $release_text] {
    if {$use ne "SIGNAL"} {
        continue
    }
    if {[$block findBTerm $name] eq "NULL"} {
        error "$release_lef: pin $name is not a port of this netlist"
    }
    set x [expr {($x0 + $x1) / 2.0}]
    set y [expr {($y0 + $y1) / 2.0}]
    if {$x1 >= $release_width - 0.001} {
        set x [expr {$die_width - ($x1 - $x0) / 2.0}]
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]] \
        -force_to_die_boundary
    incr placed
}
set ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL"} {
        incr ports
    }
}
if {$placed != $ports} {
    error "$release_lef places $placed pins of $ports ports"
}
puts "floorplan: $placed pins placed as in $release_lef"

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
source flow/scan.tcl
swap_scan_flops

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
source flow/pdn.tcl

# ----------------------------------------------------------------------------
# Revision bits
# ----------------------------------------------------------------------------
# Repair folds an inverter on a tie cell into a tie cell of the other level,
# which would leave the ID bit off the cells that a metal change flips. Each
# bit's net and the gates that synthesis put on it are kept as written.
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match {u_apb_regs.u_revision.g_bit*} [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal]} {
            continue
        }
        $net setDoNotTouch 1
        foreach load [$net getITerms] {
            [$load getInst] setDoNotTouch 1
            incr kept
        }
    }
}
puts "floorplan: $kept cells on the revision bit nets kept from repair"

write_stage 2_floorplan
report_design_area
