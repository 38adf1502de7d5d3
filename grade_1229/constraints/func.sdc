# ----------------------------------------------------------------------------
# func.sdc : functional mode constraints, times in ps
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 813.8 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# ----------------------------------------------------------------------------
# APB clock
# ----------------------------------------------------------------------------
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 30 [get_clocks apb_pclk]
set_clock_uncertainty -hold 10 [get_clocks apb_pclk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan is off in functional mode, so the reset synchronizers drive the resets
# and every clock gate follows its own enable.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its arcs get 10% either way and its
# setup and hold checks grow by 10% (50 ps of hold is checked as 55 ps).
set sram_cells [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -early 1.10 -cell_check $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

# ----------------------------------------------------------------------------
# Electrical limits
# ----------------------------------------------------------------------------
set_max_transition 200 [current_design]
set_max_fanout 32 [current_design]

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------
set core_inputs  [get_ports {llr_tdata[*] llr_tvalid llr_tlast desc_data[*] desc_valid soft_tready}]
set core_outputs [get_ports {llr_tready desc_ready soft_tdata[*] soft_tkeep[*] soft_tlast soft_tvalid}]
set apb_inputs   [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs  [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]
set raw_resets   [get_ports {rst_n apb_presetn}]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 $core_outputs
set_load 10 $apb_outputs
set_load 10 [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Core ports (demapper west, LDPC decoder east)
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set_input_delay {*}$core_clock -max 360 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 400 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# ----------------------------------------------------------------------------
# APB ports (control fabric, north)
# ----------------------------------------------------------------------------
set apb_clock [at_mean_arrival apb_pclk]
set_input_delay {*}$apb_clock -max 5000 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 5000 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# Chains 0 to 6 hold core flops and chain 7 the APB flops. The shift enable
# holds these paths off in this mode, so the core budgets are only nominal.
set_input_delay {*}$core_clock -max 360 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core_clock -max 400 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$apb_clock -max 360 [get_ports {scan_in[7]}]
set_input_delay {*}$apb_clock -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_clock -max 400 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_clock -min 0 [get_ports {scan_out[7]}]

# ----------------------------------------------------------------------------
# Crossings between clk and apb_pclk
# ----------------------------------------------------------------------------
# The clocks are asynchronous. Every signal that crosses is either a
# synchronizer input (configuration request and acknowledge, snapshot request
# and acknowledge, status levels) or held data that a synchronized request
# qualifies (committed configuration, event and counter snapshot). Each
# exception names the registers of its own crossing, so that any other path
# between the domains is timed between the clocks and shows, rather than
# falling under a bound meant for these.
set core_sync_inputs  [get_cells {u_core_ctrl.u_*_sync.sync_meta*}]
set apb_sync_inputs   [get_cells {u_apb_regs.u_*_sync.sync_meta*}]
set committed_copy    [get_cells {u_apb_regs.committed_*}]
set committed_capture [get_cells {u_desc_unit.pending_bg* u_desc_unit.pending_zc* u_desc_unit.pending_ncb*
                                  u_desc_unit.pending_fs* u_desc_unit.pending_fe*}]
set snapshot          [get_cells {u_core_ctrl.snapshot_events* u_core_ctrl.snapshot_blocks* u_core_ctrl.snapshot_reps*
                                  u_core_ctrl.snapshot_latency*}]
set snapshot_capture  [get_cells {u_apb_regs.event_flags* u_apb_regs.block_count* u_apb_regs.repetition_count*
                                  u_apb_regs.u_event_gate.* u_apb_regs.latency* u_apb_regs.u_latency_gate.*}]

# Synchronizer inputs from the other domain are bounded to one core period.
# Hold has no meaning between unrelated clocks, and a two-flop synchronizer
# takes any arrival.
set_max_delay -ignore_clock_latency 813.8 -from [get_clocks apb_pclk] -to $core_sync_inputs
set_false_path -hold -from [get_clocks apb_pclk] -to $core_sync_inputs

# Status levels, request and acknowledge into the APB synchronizers, bounded
# and with hold cut as above.
set_max_delay -ignore_clock_latency 813.8 -from [get_clocks clk] -to $apb_sync_inputs
set_false_path -hold -from [get_clocks clk] -to $apb_sync_inputs

# The committed copy is held from before the request rises until the
# acknowledge, and the core loads it on the synchronized request. One core
# period lets it settle before that request can be seen, and hold is cut.
set_max_delay -ignore_clock_latency 813.8 -from $committed_copy -to $committed_capture
set_false_path -hold -from $committed_copy -to $committed_capture

# The snapshot is held from before its request rises until the acknowledge,
# and the APB side loads it, through the event gate too, on the synchronized
# request. Bounded and with hold cut like the committed copy.
set_max_delay -ignore_clock_latency 813.8 -from $snapshot -to $snapshot_capture
set_false_path -hold -from $snapshot -to $snapshot_capture

# ----------------------------------------------------------------------------
# Raw resets
# ----------------------------------------------------------------------------
# rst_n and apb_presetn are asynchronous at the pins. With scan_mode at 0
# they reach only the first stage of their reset synchronizer, whose input is
# bounded like a crossing. The bypass gate is held off by scan_mode and needs
# no bound.
set reset_sync_inputs [get_cells {u_core_reset_sync.reset_sync_meta_n* u_apb_reset_sync.reset_sync_meta_n*}]
set_max_delay -ignore_clock_latency 813.8 -from $raw_resets -to $reset_sync_inputs
set_false_path -hold -from $raw_resets -to $reset_sync_inputs
