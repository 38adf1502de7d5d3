# ----------------------------------------------------------------------------
# check_handoff_sdc.tcl : worst slacks of one hand-off SDC, bare session
# ----------------------------------------------------------------------------
set nldm   $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner $::env(CHECK_CORNER)
sta::set_thread_count $::env(CHECK_THREADS)

# Timing views of the corner
# The sequential views are run-time copies of the kit's, whose clock gates'
# conditional arc would stop the rising clock in shift mode.
foreach flavour {LVT RVT SLVT} {
    read_liberty $nldm/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
    read_liberty $nldm/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz
    read_liberty $::env(CHECK_SEQ_DIR)/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
}
# The SRAM has one typical view, used at every corner.
read_liberty $nldm/fakeram_256x128.lib

# Netlist and parasitics
# The markers split the log into phases, so that the driver can tell a
# message of the SDC from one of the views.
puts "handoff phase design"
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)
read_spef $::env(CHECK_SPEF)

# Constraints of the mode, alone
puts "handoff phase sdc"
if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
    puts "handoff sdc_error [string map {"\n" " "} $message]"
    exit 2
}

# Worst slacks over every path group and check
puts "handoff phase timing"
set setup [worst_slack -max]
set hold  [worst_slack -min]

# Register clock pins that the rising clock edge does not reach
# Every register of the design, SRAMs included, is rising-edge triggered, so
# a pin without a rising arrival has lost its clock, for example at a clock
# gate whose arcs case analysis has disabled.
set register_pins [all_registers -clock_pins]
set unclocked {}
foreach pin $register_pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e20} {
        lappend unclocked [get_full_name $pin]
    }
}

set report [open $::env(CHECK_REPORT) w]
puts $report "corner          $corner"
puts $report "time_unit_s     [sta::unit_scale time]"
puts $report "clocks          [llength [all_clocks]]"
puts $report "setup_slack     $setup"
puts $report "hold_slack      $hold"
puts $report "clock_pins      [llength $register_pins]"
puts $report "unclocked_pins  [llength $unclocked]"
puts $report "unclocked_first [expr {[llength $unclocked] ? [lindex $unclocked 0] : "-"}]"
close $report

# Worst paths, to compare with the sign-off's
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded \
    -fields {slew cap input_pins} -digits 3 > $::env(CHECK_PATHS)
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded \
    -fields {slew cap input_pins} -digits 3 >> $::env(CHECK_PATHS)
puts "handoff phase done"
