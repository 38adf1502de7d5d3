# ----------------------------------------------------------------------------
# vt_recovery.tcl : the grade's threshold swaps, with a slew guard
# ----------------------------------------------------------------------------
source flow/setup.tcl

read_stage 5_2_eco
load_constraints 1
load_rc

set rules $platform/rcx_patterns.rules
extract_for_timing $rules
report_stage_timing vt_before

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# An SLVT cell leaks about ten times an LVT one and an LVT cell ten times an
# RVT one at TT, and every cell leaks in every cycle. The flavours share one
# footprint and pin layout, so a swap needs no new routing.
set setup_margin 35
set hold_margin  5

# Slack in ps that a cell's worst path must have for each pass, SLVT to LVT
# and LVT to RVT. Later passes take cells whose paths the earlier ones left
# with less slack, so no path loses more than it had.
set passes {
    {250 400}
    {150 250}
    {100 180}
    {70  130}
    {50  100}
    {35  80}
}

# ----------------------------------------------------------------------------
# Candidates
# ----------------------------------------------------------------------------
# Logic cells only. Flops, clock gates and every cell that drives a clock
# pin keep their flavour, because the clock tree and the skew were built on
# them. Cells that the layout keeps as they are (the group gates' reset OR)
# stay too.
set block [ord::get_db_block]
set candidates {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(\w+)_ASAP7_75t_(SL|L)$} $master -> function flavour]} {
        continue
    }
    if {[regexp {^(SDF|DFF|DHL|DLL|ICG|TAP|FILL|DECAP)} $function] || [$inst isDoNotTouch]} {
        continue
    }
    set drives_clock 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {[$net getSigType] eq "CLOCK"} {
            set drives_clock 1
        }
        foreach load [$net getITerms] {
            if {[[$load getMTerm] getName] eq "CLK"} {
                set drives_clock 1
            }
        }
    }
    if {!$drives_clock} {
        lappend candidates $inst
    }
}
puts "vt: [llength $candidates] logic cells in LVT or SLVT"

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------
# Worst slack in ps, setup (max) or hold (min), over every corner
proc worst_slack_ps {min_max} {
    return [expr {[sta::worst_slack_cmd $min_max] * 1e12}]
}

proc cell_slack {inst} {
    set worst 1e9
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# No path may end below the margin, nor more than 1 ps below the worst
# slack that the routed repair left, so the stage gives away no setup margin.
# The picosecond is for the new input loads that a swap puts on paths that
# it does not cross.
set setup_floor [expr {min($setup_margin, [worst_slack_ps max] - 1.0)}]
puts [format "vt: setup floor %.1f ps" $setup_floor]

proc swap_flavour {inst from to} {
    set master [[$inst getMaster] getName]
    regsub "_ASAP7_75t_${from}\$" $master "_ASAP7_75t_${to}" target
    replace_cell [$inst getName] $target
}

set total_slvt 0
set total_lvt  0
set all_swaps  [dict create]
foreach pass $passes {
    lassign $pass slvt_slack lvt_slack

    # Cells whose worst path has the pass's slack
    set swapped {}
    foreach inst $candidates {
        set master [[$inst getMaster] getName]
        set slack  [cell_slack $inst]
        if {[string match *_75t_SL $master] && $slack >= $slvt_slack} {
            lappend swapped [list $inst SL L]
        } elseif {[string match *_75t_L $master] && $slack >= $lvt_slack} {
            lappend swapped [list $inst L R]
        }
    }
    foreach swap $swapped {
        swap_flavour {*}$swap
    }

    # Cells of this pass on paths that now miss the margin go back. A path
    # can also lose through the new input loads of its neighbours, so the
    # window widens by 5 ps in each round that leaves a miss.
    set returned 0
    for {set round 0} {$round < 20} {incr round} {
        if {[worst_slack_ps max] >= $setup_floor} {
            break
        }
        set window [expr {$setup_floor + 5 * $round}]
        set kept {}
        foreach swap $swapped {
            lassign $swap inst from to
            if {[cell_slack $inst] < $window} {
                swap_flavour $inst $to $from
                incr returned
            } else {
                lappend kept $swap
            }
        }
        set swapped $kept
    }
    foreach swap $swapped {
        lassign $swap inst from to
        dict set all_swaps [$inst getName] [list $from $to]
        if {[lindex $swap 1] eq "SL"} {
            incr total_slvt
        } else {
            incr total_lvt
        }
    }
    puts [format "vt: pass %s, %d swapped, %d returned, worst setup %.1f ps" \
        $pass [llength $swapped] $returned [worst_slack_ps max]]
}
puts "vt: $total_slvt SLVT to LVT, $total_lvt LVT to RVT"

# ----------------------------------------------------------------------------
# Slew guard
# ----------------------------------------------------------------------------
# At 813.8 ps the routed repair leaves some nets close to the slew limit, and
# a driver swapped to a weaker flavour can stretch one past it (run h03). The
# kept swap that drives each violating pin goes back, until none is left.
for {set round 0} {$round < 5} {incr round} {
    with_output_to_variable violators {report_check_types -max_slew -max_capacitance -violators}
    set drivers {}
    foreach {line pin} [regexp -all -inline -line {^(\S+/\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $violators] {
        set slash [string last / $pin]
        set inst [$block findInst [string map {\\ {}} [string range $pin 0 [expr {$slash - 1}]]]]
        if {$inst eq "NULL"} {
            continue
        }
        set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach driver [[$iterm getNet] getITerms] {
            if {[$driver isOutputSignal]} {
                lappend drivers [[$driver getInst] getName]
            }
        }
    }
    set reverted 0
    foreach name [lsort -unique $drivers] {
        if {[dict exists $all_swaps $name]} {
            lassign [dict get $all_swaps $name] from to
            swap_flavour [$block findInst $name] $to $from
            dict unset all_swaps $name
            incr reverted
        }
    }
    puts "vt: slew guard round $round, $reverted swaps returned"
    if {!$reverted} {
        break
    }
}
puts "vt: [dict size $all_swaps] swaps kept"

# ----------------------------------------------------------------------------
# Hold and electrical checks
# ----------------------------------------------------------------------------
# A slower cell only adds to hold slack, but its weaker drive can stretch a
# slew, so the stage stops on any slew, capacitance or fanout violation.
if {[worst_slack_ps min] < $hold_margin} {
    error "vt: hold at [worst_slack_ps min] ps after the swaps"
}
if {[worst_slack_ps max] < $setup_floor} {
    error "vt: setup at [worst_slack_ps max] ps after the swaps"
}
with_output_to_variable violators {report_check_types -max_slew -max_capacitance -max_fanout -violators}
puts $violators
if {[string match *VIOLATED* $violators]} {
    error "vt: slew, capacitance or fanout violated after the swaps"
}
write_stage 5_3_vt
report_stage_timing vt
