# ----------------------------------------------------------------------------
# eco1_repair.tcl : timing repair of ECO 1 on new cells alone
# ----------------------------------------------------------------------------
source flow/setup.tcl

read_stage 7_3_route
source flow/eco1_constraints.tcl
load_rc
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# ECO settings
# ----------------------------------------------------------------------------
# The frozen flow's setup margin. Hold is repaired to 0 ps rather than the
# flow's 5 ps: the release's own endpoints, signed off at +7.4 ps, read 0 to
# 5 ps here, and for the 15 new endpoints that missed, the repair put 1,649
# hold buffers in at 5 ps, 441 at 2 ps and 177 at 0 ps, with the flow's hold
# slack at 8.7 ps after it (run e01).
set rules        $platform/rcx_patterns.rules
set hold_margin  0
set setup_margin 0
set rounds       3

# ----------------------------------------------------------------------------
# Faster flavours on failing paths
# ----------------------------------------------------------------------------
# The new cones reach logic of the release that threshold recovery made
# slow. Its cells on failing paths take the next faster flavour, which has
# the same footprint and pins, so nothing moves and no wire changes.
set_routed_repair_rules $rules
extract_for_timing $rules
report_stage_timing eco1_repair_before

set faster {_75t_R _75t_L _75t_L _75t_SL}
set swaps 0
for {set round 0} {$round < 4} {incr round} {
    set swapped {}
    foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} {
                continue
            }
            set name [get_full_name [get_cells -of_objects $pin]]
            set inst [$block findInst $name]
            if {$inst eq "NULL" || [dict exists $swapped $name] || [$inst isDoNotTouch]} {
                continue
            }
            set master [[$inst getMaster] getName]
            if {[regexp {^(SDF|DFF|ICG|BUF|fakeram)} $master] || ![regexp {^(\w+)(_75t_R|_75t_L)$} $master -> base flavour]} {
                continue
            }
            replace_cell $name $base[dict get $faster $flavour]
            dict set swapped $name 1
        }
    }
    if {![dict size $swapped]} {
        break
    }
    incr swaps [dict size $swapped]
    puts [format "eco: round %d, %d cells to a faster flavour, worst setup %.1f ps" \
        $round [dict size $swapped] [expr {[sta::worst_slack_cmd max] * 1e12}]]
}
puts "eco: $swaps flavour swaps"

# ----------------------------------------------------------------------------
# Start cells held
# ----------------------------------------------------------------------------
# Cells of the release keep their size and place: repair may only buffer
# and size the cells of the ECO and its own.
set held {}
foreach inst [$block getInsts] {
    if {[string match eco1_* [$inst getName]] || [$inst isDoNotTouch]} {
        continue
    }
    dict set held $inst [list [$inst getPlacementStatus] [$inst getLocation] [[$inst getMaster] getName]]
}
source $build_dir/eco1_edits.tcl
foreach register $eco_registers {
    dict unset held [$block findInst [lindex $register 0]]
}
dict for {inst start} $held {
    $inst setDoNotTouch 1
    $inst setPlacementStatus LOCKED
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
repair_routed $rounds $setup_margin $hold_margin $rules

set changed 0
dict for {inst start} $held {
    lassign $start status location master
    $inst setDoNotTouch 0
    $inst setPlacementStatus $status
    if {[$inst getLocation] ne $location || [[$inst getMaster] getName] ne $master} {
        incr changed
    }
}
if {$changed} {
    error "eco: repair moved or resized $changed cells of the release"
}
write_stage 7_4_repair

extract_for_timing $rules
report_stage_timing eco1_repair
report_clock_latency > $build_dir/reports/eco1_repair_latency.rpt
report_clock_skew >> $build_dir/reports/eco1_repair_latency.rpt
report_clock_skew -hold >> $build_dir/reports/eco1_repair_latency.rpt
