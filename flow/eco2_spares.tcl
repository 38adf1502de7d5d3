# ----------------------------------------------------------------------------
# eco2_spares.tcl : spare clusters placed, tied, clocked and stitched
# ----------------------------------------------------------------------------
source flow/setup.tcl
source flow/scan.tcl
source flow/eco2_common.tcl

read_stage 8_1_revision
read_plan $eco2_plan
read_touched $build_dir/8_1_revision.nets

set block [ord::get_db_block]
set eco2_created {}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# Gate inputs and flop data inputs sit on the cluster's tie-low net. A flop's
# clock goes to the named leaf net of a gated branch and its shift enable to
# the named enable net, so that the timer sees a clocked register; its shift
# input and output are stitched below.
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
        if {$pin eq "inputs"} {
            set net [plan_net $reference]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $net
                }
            }
            touch $net
            continue
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco2: $cell has no pin $pin"
        }
        set net [plan_net $reference]
        $iterm connect $net
        touch $net
    }
    if {[string match SDF* $cell]} {
        lappend flops $inst
    }
    lassign [dict get $eco2_clusters $cluster] centre_x centre_y
    seed_at $inst $centre_x $centre_y
    lappend new_cells $inst
    lappend spread $inst $cluster
}
puts "eco2: [llength $new_cells] spare cells created, [llength $flops] of them flops"

place_held $new_cells $eco2_keepouts
report_cluster_spread $spread "spare cells"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# The spare flops join the chain of their clock's domain at the link whose
# detour through them is shortest, as the registers of ECO 1 did, so the
# shift test reaches their clock pins and a metal-only change that uses one
# keeps its scan.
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

set chained {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops] {
    set domain [clock_port_of [[$inst findITerm CLK] getNet]]
    if {$domain eq "" || ![dict exists $links $domain]} {
        error "eco2: [$inst getName] is clocked from no chained domain"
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
    touch $net
    touch $out_net
    dict set links $domain [lreplace [dict get $links $domain] $best $best [list $source $inst] [list $inst $load]]
    dict incr chained $domain
    puts "eco2: [$inst getName] on $domain shifts between [$source getName] and [$load getName]"
}
dict for {domain count} $chained {
    puts "eco2: $count spare flops in the chains of $domain"
}

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
write_touched $build_dir/8_2_spares.nets
write_stage 8_2_spares
