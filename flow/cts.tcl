# ----------------------------------------------------------------------------
# cts.tcl : clock tree, trunk rule, SRAM clocks, timing repair
# ----------------------------------------------------------------------------
source flow/setup.tcl

read_stage 3_place
load_constraints
load_rc

# ----------------------------------------------------------------------------
# Clock tree settings
# ----------------------------------------------------------------------------
set max_skew     40
set max_slew     60
# SLVT buffers: with LVT the insertion at SS was 353 ps against the 350 cap
set tree_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
# The tree builder puts the root cell at the head of every gated net, about
# six hundred of them, most driving a few registers. An LVT BUFx12 there
# leaks a tenth of an SLVT BUFx24 and switches less; BUFx8 broke the skew
# limit by a picosecond and BUFx4 the insertion limit. The one root at the
# clock pin is sized up to the BUFx24 after the tree is built.
set root_buffer  BUFx12_ASAP7_75t_L
set pin_root     BUFx24_ASAP7_75t_SL
# The cells that drive the register clusters are most of the tree and run
# in every cycle of their branch. They are LVT, which leaks a tenth of SLVT;
# the levels above them keep SLVT for the insertion limit.
set leaf_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set hold_margin  5
set setup_margin 5

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------
# The tree builder would balance the SRAMs on a macro tree of their own, far
# from the registers. Each SRAM clock pin is taken off its gate while the
# tree is built and put back after it. The gate drives the 25 fF pin, so it
# is sized up from the RTL's ICGx1, whose edge there was near 400 ps.
set sram_gate_cell ICGx4_ASAP7_75t_L
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
        continue
    }
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    set gate [[$net getFirstOutput] getInst]
    replace_cell [$gate getName] $sram_gate_cell
    lappend sram_clocks $pin $net $gate
    $pin disconnect
}

# ----------------------------------------------------------------------------
# Gates ahead of gates
# ----------------------------------------------------------------------------
# The group gates beside the pin and the crossbar's row gates each add a level
# to the paths below them. They are sized up to low-threshold cells, so that
# each drives the first net of its branch as a tree buffer would, and the
# added level fits the insertion limit.
set group_gate_cell ICGx4_ASAP7_75t_L
set row_gate_cell   ICGx2_ASAP7_75t_L
foreach inst [gates_driving_gates 1] {
    replace_cell [$inst getName] $group_gate_cell
}
foreach inst [gates_driving_gates 0] {
    replace_cell [$inst getName] $row_gate_cell
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
build_clock_tree $max_skew $max_slew -root_buf $root_buffer -buf_list $tree_buffers \
    -sink_clustering_buffer $leaf_buffers -apply_ndr none

foreach {pin net gate} $sram_clocks {
    $pin connect $net
}

set pin_loads [[[$block findBTerm clk] getNet] getITerms]
set pin_cell  [[lindex $pin_loads 0] getInst]
if {[llength $pin_loads] != 1 || ![string match BUF* [[$pin_cell getMaster] getName]]} {
    error "cts: the clock pin does not drive one root buffer"
}
replace_cell [$pin_cell getName] $pin_root

# ----------------------------------------------------------------------------
# SRAM clock offset
# ----------------------------------------------------------------------------
# Each SRAM gate is lifted up the tree, buffer level by buffer level, and
# stays on the level at which its SRAM clock pin arrives nearest 25 ps before
# the mean of the registers at SS. That eases the hold of the SRAM inputs and
# gives the read-to-add path the same time. At 40 ps the earliest SRAM pin
# set the skew over all clock pins to 103 ps at SS against the limit of 80.
set sram_early  25
set most_levels 4
load_constraints 1
estimate_parasitics -placement
set register_mean [mean_clock_arrival clk slow]
foreach {pin net gate} $sram_clocks {
    set clock_pin [$gate findITerm CLK]
    set sram_pin [get_pins [$pin getName /]]
    set choices {}
    for {set level 0} {$level <= $most_levels} {incr level} {
        set arrival [clock_arrival $sram_pin slow]
        if {$arrival ne ""} {
            set offset [expr {[tcl::mathop::+ {*}$arrival] / 2 - $register_mean}]
            lappend choices [list [expr {abs($offset + $sram_early)}] $level [$clock_pin getNet] $offset]
        }
        set driver [[$clock_pin getNet] getFirstOutput]
        if {$level == $most_levels || $driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
            break
        }
        $clock_pin disconnect
        $clock_pin connect [[[$driver getInst] findITerm A] getNet]
        estimate_parasitics -placement
    }
    lassign [lindex [lsort -real -index 0 $choices] 0] gap level upper offset
    $clock_pin disconnect
    $clock_pin connect $upper
    estimate_parasitics -placement
    puts [format "cts: %s lifted %d levels, %.1f ps from the register mean at SS" [[$pin getInst] getName] $level $offset]
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------
# Nets of the tree that drive only tree cells form the trunk from the west
# pin along the spine. They get double width and spacing and stay on M6 and
# M7, above the channels' signal traffic. The group gates beside the pin
# count as tree cells, so the trunk runs on through them.
create_ndr -name clock_trunk -width *2 -spacing *2
proc clock_trunk_nets {} {
    set trunk {}
    set block [ord::get_db_block]
    set next [list [[$block findBTerm clk] getNet]]
    while {[llength $next]} {
        set current $next
        set next {}
        foreach net $current {
            set buffers {}
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} {
                    continue
                }
                set inst [$iterm getInst]
                if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [is_group_gate $inst]} {
                    lappend buffers $inst
                } else {
                    set buffers {}
                    break
                }
            }
            if {![llength $buffers]} {
                continue
            }
            lappend trunk $net
            foreach inst $buffers {
                set output [expr {[is_group_gate $inst] ? "GCLK" : "Y"}]
                lappend next [[$inst findITerm $output] getNet]
            }
        }
    }
    return $trunk
}
set trunk [clock_trunk_nets]
foreach net $trunk {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
route_nets_on_layers M6-M7 [get_nets [lmap net $trunk {$net getName}]]
puts "cts: [llength $trunk] trunk nets on M6-M7 with double width and spacing"

# ----------------------------------------------------------------------------
# Timing repair behind the tree
# ----------------------------------------------------------------------------
# Port budgets now count from the mean arrival at the registers, so the
# constraints are read again before setup and hold are repaired at both
# corners.
# The repairs move no cells, as in placement. Their moves off sagging rails
# go by the sag that the tool reads from the grid's M8 to M9 vias, so the
# tree stage would change with the M9 straps. IR drop is judged at sign-off.
load_constraints 1
estimate_parasitics -placement
repair_design
repair_timing_in_place -setup -setup_margin $setup_margin
repair_timing_in_place -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
write_stage 4_cts

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_cts -out_file $build_dir/reports/cts.rpt
report_clock_latency > $build_dir/reports/cts_latency.rpt
report_clock_skew >> $build_dir/reports/cts_latency.rpt
report_clock_skew -hold >> $build_dir/reports/cts_latency.rpt
report_stage_timing cts
