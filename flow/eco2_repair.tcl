# ----------------------------------------------------------------------------
# eco2_repair.tcl : timing repair of ECO 2 on new cells alone
# ----------------------------------------------------------------------------
source flow/setup.tcl

read_stage 8_3_route
source flow/eco1_constraints.tcl
load_rc
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# ECO settings
# ----------------------------------------------------------------------------
# The margins of ECO 1, whose record gives the reason for a hold margin of 0.
set rules        $platform/rcx_patterns.rules
set hold_margin  0
set setup_margin 0
set rounds       3

set_routed_repair_rules $rules
extract_for_timing $rules
report_stage_timing eco2_repair_before

# ----------------------------------------------------------------------------
# Held cells
# ----------------------------------------------------------------------------
# Start cells keep their size and place. Spare and bit cells are held too,
# because repair would size the spares or take out the unloaded ones. Only
# the read path gates of the revision and repair's own buffers may change.
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^eco2_revision_(or|zero|select|mux)} $name] || [$inst isDoNotTouch]} {
        continue
    }
    dict set held $inst [list [$inst getPlacementStatus] [$inst getLocation] [[$inst getMaster] getName]]
    $inst setDoNotTouch 1
    $inst setPlacementStatus LOCKED
}

set start_nets {}
foreach net [$block getNets] {
    dict set start_nets [$net getName] 1
}
set start_insts {}
foreach inst [$block getInsts] {
    dict set start_insts [$inst getName] 1
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
repair_routed $rounds $setup_margin $hold_margin $rules

# The cells and nets that the repair added take the ECO's prefix, as every
# other new object of the stage does.
set renamed 0
foreach inst [$block getInsts] {
    if {![dict exists $start_insts [$inst getName]] && ![string match eco2_* [$inst getName]]} {
        $inst rename eco2_[$inst getName]
        incr renamed
    }
}
foreach net [$block getNets] {
    if {![dict exists $start_nets [$net getName]] && ![string match eco2_* [$net getName]]} {
        $net rename eco2_[$net getName]
        incr renamed
    }
}
puts "eco2: $renamed cells and nets of the repair renamed"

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
    error "eco2: repair moved or resized $changed held cells"
}
write_stage 8_4_repair

extract_for_timing $rules
report_stage_timing eco2_repair
report_clock_latency > $build_dir/reports/eco2_repair_latency.rpt
report_clock_skew >> $build_dir/reports/eco2_repair_latency.rpt
report_clock_skew -hold >> $build_dir/reports/eco2_repair_latency.rpt
