# Written by make views (flow/views.tcl) from the routed database of harq_combiner; do not edit.
###############################################################################
# Created by write_sdc
###############################################################################
current_design harq_combiner
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name clk -period 904.0000 [get_ports {clk}]
set_clock_uncertainty -setup 30.0000 clk
set_clock_uncertainty -hold 10.0000 clk
set_propagated_clock [get_clocks {clk}]
create_clock -name apb_pclk -period 10000.0000 [get_ports {apb_pclk}]
set_clock_uncertainty -setup 30.0000 apb_pclk
set_clock_uncertainty -hold 10.0000 apb_pclk
set_propagated_clock [get_clocks {apb_pclk}]
set_input_delay 0.0000 -clock [get_clocks {apb_pclk}] -min -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_paddr[0]}]
set_input_delay 5000.0000 -clock [get_clocks {apb_pclk}] -max -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_paddr[0]}]
set_input_delay 0.0000 -clock [get_clocks {apb_pclk}] -min -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_paddr[10]}]
set_input_delay 5000.0000 -clock [get_clocks {apb_pclk}] -max -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_paddr[10]}]
set_input_delay 0.0000 -clock [get_clocks {apb_pclk}] -min -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_paddr[11]}]
set_input_delay 5000.0000 -clock [get_clocks {apb_pclk}] -max -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_paddr[11]}]
set_input_delay 0.0000 -clock [get_clocks {apb_pclk}] -min -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_paddr[1]}]
set_input_delay 5000.0000 -clock [get_clocks {apb_pclk}] -max -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_paddr[1]}]
set_input_delay 0.0000 -clock [get_clocks {apb_pclk}] -min -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_paddr[2]}]
set_input_delay 5000.0000 -clock [get_clocks {apb_pclk}] -max -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_paddr[2]}]
set_input_delay 0.0000 -clock [get_clocks {apb_pclk}] -min -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_paddr[3]}]
set_input_delay 5000.0000 -clock [get_clocks {apb_pclk}] -max -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_paddr[3]}]
set_input_delay 0.0000 -clock [get_clocks {apb_pclk}] -min -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_paddr[4]}]
set_input_delay 5000.0000 -clock [get_clocks {apb_pclk}] -max -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_paddr[4]}]
set_input_delay 0.0000 -clock [get_clocks {apb_pclk}] -min -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_paddr[5]}]
set_input_delay 5000.0000 -clock [get_clocks {apb_pclk}] -max -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_paddr[5]}]
set_input_delay 0.0000 -clock [get_clocks {apb_pclk}] -min -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_paddr[6]}]
set_input_delay 5000.0000 -clock [get_clocks {apb_pclk}] -max -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_paddr[6]}]
set_input_delay 0.0000 -clock [get_clocks {apb_pclk}] -min -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_paddr[7]}]
set_input_delay 5000.0000 -clock [get_clocks {apb_pclk}] -max -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_paddr[7]}]
set_input_delay 0.0000 -clock [get_clocks {apb_pclk}] -min -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_paddr[8]}]
set_input_delay 5000.0000 -clock [get_clocks {apb_pclk}] -max -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_paddr[8]}]
set_input_delay 0.0000 -clock [get_clocks {apb_pclk}] -min -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_paddr[9]}]
set_input_delay 5000.0000 -clock [get_clocks {apb_pclk}] -max -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_paddr[9]}]
set_input_delay 0.0000 -clock [get_clocks {apb_pclk}] -min -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_penable}]
set_input_delay 5000.0000 -clock [get_clocks {apb_pclk}] -max -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_penable}]
set_input_delay 0.0000 -clock [get_clocks {apb_pclk}] -min -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_psel}]
set_input_delay 5000.0000 -clock [get_clocks {apb_pclk}] -max -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_psel}]
set_input_delay 0.0000 -clock [get_clocks {apb_pclk}] -min -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_pwdata[0]}]
set_input_delay 5000.0000 -clock [get_clocks {apb_pclk}] -max -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_pwdata[0]}]
set_input_delay 0.0000 -clock [get_clocks {apb_pclk}] -min -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_pwdata[10]}]
set_input_delay 5000.0000 -clock [get_clocks {apb_pclk}] -max -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_pwdata[10]}]
set_input_delay 0.0000 -clock [get_clocks {apb_pclk}] -min -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_pwdata[11]}]
set_input_delay 5000.0000 -clock [get_clocks {apb_pclk}] -max -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_pwdata[11]}]
set_input_delay 0.0000 -clock [get_clocks {apb_pclk}] -min -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_pwdata[12]}]
set_input_delay 5000.0000 -clock [get_clocks {apb_pclk}] -max -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_pwdata[12]}]
set_input_delay 0.0000 -clock [get_clocks {apb_pclk}] -min -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_pwdata[13]}]
set_input_delay 5000.0000 -clock [get_clocks {apb_pclk}] -max -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_pwdata[13]}]
set_input_delay 0.0000 -clock [get_clocks {apb_pclk}] -min -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_pwdata[14]}]
set_input_delay 5000.0000 -clock [get_clocks {apb_pclk}] -max -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_pwdata[14]}]
set_input_delay 0.0000 -clock [get_clocks {apb_pclk}] -min -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_pwdata[15]}]
set_input_delay 5000.0000 -clock [get_clocks {apb_pclk}] -max -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_pwdata[15]}]
set_input_delay 0.0000 -clock [get_clocks {apb_pclk}] -min -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_pwdata[16]}]
set_input_delay 5000.0000 -clock [get_clocks {apb_pclk}] -max -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_pwdata[16]}]
set_input_delay 0.0000 -clock [get_clocks {apb_pclk}] -min -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_pwdata[17]}]
set_input_delay 5000.0000 -clock [get_clocks {apb_pclk}] -max -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_pwdata[17]}]
set_input_delay 0.0000 -clock [get_clocks {apb_pclk}] -min -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_pwdata[18]}]
set_input_delay 5000.0000 -clock [get_clocks {apb_pclk}] -max -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_pwdata[18]}]
set_input_delay 0.0000 -clock [get_clocks {apb_pclk}] -min -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_pwdata[19]}]
set_input_delay 5000.0000 -clock [get_clocks {apb_pclk}] -max -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_pwdata[19]}]
set_input_delay 0.0000 -clock [get_clocks {apb_pclk}] -min -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_pwdata[1]}]
set_input_delay 5000.0000 -clock [get_clocks {apb_pclk}] -max -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_pwdata[1]}]
set_input_delay 0.0000 -clock [get_clocks {apb_pclk}] -min -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_pwdata[20]}]
set_input_delay 5000.0000 -clock [get_clocks {apb_pclk}] -max -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_pwdata[20]}]
set_input_delay 0.0000 -clock [get_clocks {apb_pclk}] -min -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_pwdata[21]}]
set_input_delay 5000.0000 -clock [get_clocks {apb_pclk}] -max -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_pwdata[21]}]
set_input_delay 0.0000 -clock [get_clocks {apb_pclk}] -min -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_pwdata[22]}]
set_input_delay 5000.0000 -clock [get_clocks {apb_pclk}] -max -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_pwdata[22]}]
set_input_delay 0.0000 -clock [get_clocks {apb_pclk}] -min -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_pwdata[23]}]
set_input_delay 5000.0000 -clock [get_clocks {apb_pclk}] -max -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_pwdata[23]}]
set_input_delay 0.0000 -clock [get_clocks {apb_pclk}] -min -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_pwdata[24]}]
set_input_delay 5000.0000 -clock [get_clocks {apb_pclk}] -max -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_pwdata[24]}]
set_input_delay 0.0000 -clock [get_clocks {apb_pclk}] -min -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_pwdata[25]}]
set_input_delay 5000.0000 -clock [get_clocks {apb_pclk}] -max -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_pwdata[25]}]
set_input_delay 0.0000 -clock [get_clocks {apb_pclk}] -min -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_pwdata[26]}]
set_input_delay 5000.0000 -clock [get_clocks {apb_pclk}] -max -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_pwdata[26]}]
set_input_delay 0.0000 -clock [get_clocks {apb_pclk}] -min -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_pwdata[27]}]
set_input_delay 5000.0000 -clock [get_clocks {apb_pclk}] -max -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_pwdata[27]}]
set_input_delay 0.0000 -clock [get_clocks {apb_pclk}] -min -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_pwdata[28]}]
set_input_delay 5000.0000 -clock [get_clocks {apb_pclk}] -max -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_pwdata[28]}]
set_input_delay 0.0000 -clock [get_clocks {apb_pclk}] -min -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_pwdata[29]}]
set_input_delay 5000.0000 -clock [get_clocks {apb_pclk}] -max -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_pwdata[29]}]
set_input_delay 0.0000 -clock [get_clocks {apb_pclk}] -min -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_pwdata[2]}]
set_input_delay 5000.0000 -clock [get_clocks {apb_pclk}] -max -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_pwdata[2]}]
set_input_delay 0.0000 -clock [get_clocks {apb_pclk}] -min -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_pwdata[30]}]
set_input_delay 5000.0000 -clock [get_clocks {apb_pclk}] -max -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_pwdata[30]}]
set_input_delay 0.0000 -clock [get_clocks {apb_pclk}] -min -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_pwdata[31]}]
set_input_delay 5000.0000 -clock [get_clocks {apb_pclk}] -max -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_pwdata[31]}]
set_input_delay 0.0000 -clock [get_clocks {apb_pclk}] -min -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_pwdata[3]}]
set_input_delay 5000.0000 -clock [get_clocks {apb_pclk}] -max -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_pwdata[3]}]
set_input_delay 0.0000 -clock [get_clocks {apb_pclk}] -min -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_pwdata[4]}]
set_input_delay 5000.0000 -clock [get_clocks {apb_pclk}] -max -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_pwdata[4]}]
set_input_delay 0.0000 -clock [get_clocks {apb_pclk}] -min -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_pwdata[5]}]
set_input_delay 5000.0000 -clock [get_clocks {apb_pclk}] -max -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_pwdata[5]}]
set_input_delay 0.0000 -clock [get_clocks {apb_pclk}] -min -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_pwdata[6]}]
set_input_delay 5000.0000 -clock [get_clocks {apb_pclk}] -max -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_pwdata[6]}]
set_input_delay 0.0000 -clock [get_clocks {apb_pclk}] -min -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_pwdata[7]}]
set_input_delay 5000.0000 -clock [get_clocks {apb_pclk}] -max -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_pwdata[7]}]
set_input_delay 0.0000 -clock [get_clocks {apb_pclk}] -min -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_pwdata[8]}]
set_input_delay 5000.0000 -clock [get_clocks {apb_pclk}] -max -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_pwdata[8]}]
set_input_delay 0.0000 -clock [get_clocks {apb_pclk}] -min -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_pwdata[9]}]
set_input_delay 5000.0000 -clock [get_clocks {apb_pclk}] -max -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_pwdata[9]}]
set_input_delay 0.0000 -clock [get_clocks {apb_pclk}] -min -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_pwrite}]
set_input_delay 5000.0000 -clock [get_clocks {apb_pclk}] -max -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_pwrite}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[0]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[10]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[10]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[11]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[11]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[12]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[12]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[13]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[13]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[14]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[14]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[15]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[15]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[16]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[16]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[17]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[17]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[18]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[18]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[19]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[19]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[1]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[20]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[20]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[21]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[21]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[22]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[22]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[23]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[23]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[24]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[24]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[25]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[25]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[26]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[26]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[27]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[27]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[28]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[28]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[29]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[29]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[2]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[30]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[30]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[31]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[31]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[32]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[32]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[33]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[33]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[34]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[34]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[35]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[35]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[36]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[36]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[37]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[37]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[38]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[38]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[39]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[39]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[3]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[40]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[40]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[41]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[41]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[42]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[42]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[43]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[43]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[44]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[44]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[45]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[45]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[46]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[46]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[47]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[47]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[48]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[48]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[49]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[49]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[4]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[50]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[50]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[51]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[51]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[52]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[52]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[53]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[53]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[54]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[54]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[55]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[55]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[56]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[56]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[57]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[57]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[58]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[58]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[59]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[59]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[5]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[60]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[60]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[61]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[61]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[62]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[62]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[63]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[63]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[6]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[6]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[7]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[7]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[8]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[8]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[9]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_data[9]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_valid}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_valid}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[0]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[100]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[100]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[101]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[101]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[102]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[102]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[103]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[103]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[104]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[104]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[105]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[105]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[106]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[106]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[107]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[107]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[108]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[108]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[109]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[109]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[10]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[10]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[110]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[110]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[111]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[111]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[112]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[112]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[113]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[113]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[114]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[114]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[115]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[115]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[116]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[116]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[117]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[117]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[118]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[118]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[119]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[119]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[11]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[11]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[120]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[120]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[121]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[121]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[122]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[122]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[123]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[123]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[124]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[124]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[125]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[125]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[126]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[126]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[127]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[127]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[12]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[12]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[13]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[13]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[14]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[14]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[15]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[15]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[16]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[16]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[17]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[17]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[18]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[18]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[19]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[19]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[1]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[20]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[20]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[21]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[21]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[22]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[22]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[23]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[23]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[24]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[24]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[25]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[25]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[26]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[26]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[27]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[27]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[28]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[28]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[29]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[29]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[2]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[30]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[30]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[31]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[31]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[32]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[32]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[33]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[33]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[34]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[34]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[35]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[35]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[36]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[36]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[37]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[37]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[38]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[38]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[39]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[39]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[3]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[40]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[40]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[41]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[41]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[42]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[42]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[43]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[43]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[44]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[44]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[45]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[45]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[46]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[46]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[47]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[47]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[48]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[48]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[49]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[49]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[4]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[50]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[50]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[51]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[51]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[52]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[52]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[53]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[53]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[54]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[54]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[55]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[55]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[56]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[56]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[57]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[57]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[58]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[58]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[59]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[59]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[5]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[60]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[60]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[61]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[61]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[62]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[62]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[63]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[63]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[64]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[64]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[65]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[65]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[66]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[66]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[67]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[67]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[68]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[68]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[69]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[69]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[6]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[6]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[70]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[70]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[71]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[71]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[72]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[72]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[73]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[73]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[74]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[74]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[75]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[75]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[76]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[76]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[77]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[77]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[78]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[78]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[79]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[79]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[7]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[7]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[80]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[80]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[81]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[81]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[82]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[82]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[83]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[83]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[84]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[84]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[85]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[85]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[86]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[86]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[87]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[87]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[88]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[88]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[89]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[89]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[8]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[8]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[90]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[90]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[91]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[91]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[92]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[92]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[93]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[93]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[94]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[94]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[95]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[95]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[96]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[96]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[97]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[97]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[98]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[98]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[99]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[99]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[9]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tdata[9]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tlast}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tlast}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tvalid}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tvalid}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {scan_in[0]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {scan_in[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {scan_in[1]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {scan_in[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {scan_in[2]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {scan_in[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {scan_in[3]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {scan_in[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {scan_in[4]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {scan_in[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {scan_in[5]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {scan_in[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {scan_in[6]}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {scan_in[6]}]
set_input_delay 0.0000 -clock [get_clocks {apb_pclk}] -min -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {scan_in[7]}]
set_input_delay 360.0000 -clock [get_clocks {apb_pclk}] -max -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {scan_in[7]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tready}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tready}]
set_output_delay 0.0000 -clock [get_clocks {apb_pclk}] -min -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_irq}]
set_output_delay 5000.0000 -clock [get_clocks {apb_pclk}] -max -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_irq}]
set_output_delay 0.0000 -clock [get_clocks {apb_pclk}] -min -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_prdata[0]}]
set_output_delay 5000.0000 -clock [get_clocks {apb_pclk}] -max -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_prdata[0]}]
set_output_delay 0.0000 -clock [get_clocks {apb_pclk}] -min -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_prdata[10]}]
set_output_delay 5000.0000 -clock [get_clocks {apb_pclk}] -max -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_prdata[10]}]
set_output_delay 0.0000 -clock [get_clocks {apb_pclk}] -min -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_prdata[11]}]
set_output_delay 5000.0000 -clock [get_clocks {apb_pclk}] -max -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_prdata[11]}]
set_output_delay 0.0000 -clock [get_clocks {apb_pclk}] -min -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_prdata[12]}]
set_output_delay 5000.0000 -clock [get_clocks {apb_pclk}] -max -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_prdata[12]}]
set_output_delay 0.0000 -clock [get_clocks {apb_pclk}] -min -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_prdata[13]}]
set_output_delay 5000.0000 -clock [get_clocks {apb_pclk}] -max -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_prdata[13]}]
set_output_delay 0.0000 -clock [get_clocks {apb_pclk}] -min -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_prdata[14]}]
set_output_delay 5000.0000 -clock [get_clocks {apb_pclk}] -max -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_prdata[14]}]
set_output_delay 0.0000 -clock [get_clocks {apb_pclk}] -min -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_prdata[15]}]
set_output_delay 5000.0000 -clock [get_clocks {apb_pclk}] -max -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_prdata[15]}]
set_output_delay 0.0000 -clock [get_clocks {apb_pclk}] -min -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_prdata[16]}]
set_output_delay 5000.0000 -clock [get_clocks {apb_pclk}] -max -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_prdata[16]}]
set_output_delay 0.0000 -clock [get_clocks {apb_pclk}] -min -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_prdata[17]}]
set_output_delay 5000.0000 -clock [get_clocks {apb_pclk}] -max -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_prdata[17]}]
set_output_delay 0.0000 -clock [get_clocks {apb_pclk}] -min -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_prdata[18]}]
set_output_delay 5000.0000 -clock [get_clocks {apb_pclk}] -max -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_prdata[18]}]
set_output_delay 0.0000 -clock [get_clocks {apb_pclk}] -min -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_prdata[19]}]
set_output_delay 5000.0000 -clock [get_clocks {apb_pclk}] -max -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_prdata[19]}]
set_output_delay 0.0000 -clock [get_clocks {apb_pclk}] -min -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_prdata[1]}]
set_output_delay 5000.0000 -clock [get_clocks {apb_pclk}] -max -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_prdata[1]}]
set_output_delay 0.0000 -clock [get_clocks {apb_pclk}] -min -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_prdata[20]}]
set_output_delay 5000.0000 -clock [get_clocks {apb_pclk}] -max -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_prdata[20]}]
set_output_delay 0.0000 -clock [get_clocks {apb_pclk}] -min -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_prdata[21]}]
set_output_delay 5000.0000 -clock [get_clocks {apb_pclk}] -max -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_prdata[21]}]
set_output_delay 0.0000 -clock [get_clocks {apb_pclk}] -min -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_prdata[22]}]
set_output_delay 5000.0000 -clock [get_clocks {apb_pclk}] -max -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_prdata[22]}]
set_output_delay 0.0000 -clock [get_clocks {apb_pclk}] -min -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_prdata[23]}]
set_output_delay 5000.0000 -clock [get_clocks {apb_pclk}] -max -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_prdata[23]}]
set_output_delay 0.0000 -clock [get_clocks {apb_pclk}] -min -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_prdata[24]}]
set_output_delay 5000.0000 -clock [get_clocks {apb_pclk}] -max -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_prdata[24]}]
set_output_delay 0.0000 -clock [get_clocks {apb_pclk}] -min -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_prdata[25]}]
set_output_delay 5000.0000 -clock [get_clocks {apb_pclk}] -max -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_prdata[25]}]
set_output_delay 0.0000 -clock [get_clocks {apb_pclk}] -min -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_prdata[26]}]
set_output_delay 5000.0000 -clock [get_clocks {apb_pclk}] -max -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_prdata[26]}]
set_output_delay 0.0000 -clock [get_clocks {apb_pclk}] -min -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_prdata[27]}]
set_output_delay 5000.0000 -clock [get_clocks {apb_pclk}] -max -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_prdata[27]}]
set_output_delay 0.0000 -clock [get_clocks {apb_pclk}] -min -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_prdata[28]}]
set_output_delay 5000.0000 -clock [get_clocks {apb_pclk}] -max -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_prdata[28]}]
set_output_delay 0.0000 -clock [get_clocks {apb_pclk}] -min -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_prdata[29]}]
set_output_delay 5000.0000 -clock [get_clocks {apb_pclk}] -max -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_prdata[29]}]
set_output_delay 0.0000 -clock [get_clocks {apb_pclk}] -min -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_prdata[2]}]
set_output_delay 5000.0000 -clock [get_clocks {apb_pclk}] -max -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_prdata[2]}]
set_output_delay 0.0000 -clock [get_clocks {apb_pclk}] -min -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_prdata[30]}]
set_output_delay 5000.0000 -clock [get_clocks {apb_pclk}] -max -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_prdata[30]}]
set_output_delay 0.0000 -clock [get_clocks {apb_pclk}] -min -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_prdata[31]}]
set_output_delay 5000.0000 -clock [get_clocks {apb_pclk}] -max -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_prdata[31]}]
set_output_delay 0.0000 -clock [get_clocks {apb_pclk}] -min -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_prdata[3]}]
set_output_delay 5000.0000 -clock [get_clocks {apb_pclk}] -max -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_prdata[3]}]
set_output_delay 0.0000 -clock [get_clocks {apb_pclk}] -min -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_prdata[4]}]
set_output_delay 5000.0000 -clock [get_clocks {apb_pclk}] -max -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_prdata[4]}]
set_output_delay 0.0000 -clock [get_clocks {apb_pclk}] -min -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_prdata[5]}]
set_output_delay 5000.0000 -clock [get_clocks {apb_pclk}] -max -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_prdata[5]}]
set_output_delay 0.0000 -clock [get_clocks {apb_pclk}] -min -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_prdata[6]}]
set_output_delay 5000.0000 -clock [get_clocks {apb_pclk}] -max -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_prdata[6]}]
set_output_delay 0.0000 -clock [get_clocks {apb_pclk}] -min -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_prdata[7]}]
set_output_delay 5000.0000 -clock [get_clocks {apb_pclk}] -max -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_prdata[7]}]
set_output_delay 0.0000 -clock [get_clocks {apb_pclk}] -min -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_prdata[8]}]
set_output_delay 5000.0000 -clock [get_clocks {apb_pclk}] -max -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_prdata[8]}]
set_output_delay 0.0000 -clock [get_clocks {apb_pclk}] -min -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_prdata[9]}]
set_output_delay 5000.0000 -clock [get_clocks {apb_pclk}] -max -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_prdata[9]}]
set_output_delay 0.0000 -clock [get_clocks {apb_pclk}] -min -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_pready}]
set_output_delay 5000.0000 -clock [get_clocks {apb_pclk}] -max -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_pready}]
set_output_delay 0.0000 -clock [get_clocks {apb_pclk}] -min -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_pslverr}]
set_output_delay 5000.0000 -clock [get_clocks {apb_pclk}] -max -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {apb_pslverr}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_ready}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {desc_ready}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tready}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {llr_tready}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {scan_out[0]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {scan_out[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {scan_out[1]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {scan_out[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {scan_out[2]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {scan_out[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {scan_out[3]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {scan_out[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {scan_out[4]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {scan_out[4]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {scan_out[5]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {scan_out[5]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {scan_out[6]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {scan_out[6]}]
set_output_delay 0.0000 -clock [get_clocks {apb_pclk}] -min -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {scan_out[7]}]
set_output_delay 400.0000 -clock [get_clocks {apb_pclk}] -max -add_delay -reference_pin [get_pins {u_apb_regs.committed_bg$_DFF_P_/CLK}] [get_ports {scan_out[7]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[0]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[100]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[100]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[101]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[101]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[102]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[102]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[103]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[103]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[104]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[104]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[105]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[105]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[106]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[106]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[107]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[107]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[108]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[108]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[109]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[109]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[10]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[10]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[110]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[110]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[111]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[111]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[112]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[112]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[113]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[113]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[114]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[114]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[115]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[115]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[116]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[116]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[117]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[117]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[118]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[118]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[119]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[119]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[11]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[11]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[120]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[120]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[121]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[121]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[122]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[122]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[123]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[123]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[124]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[124]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[125]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[125]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[126]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[126]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[127]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[127]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[12]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[12]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[13]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[13]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[14]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[14]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[15]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[15]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[16]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[16]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[17]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[17]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[18]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[18]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[19]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[19]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[1]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[20]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[20]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[21]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[21]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[22]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[22]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[23]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[23]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[24]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[24]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[25]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[25]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[26]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[26]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[27]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[27]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[28]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[28]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[29]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[29]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[2]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[30]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[30]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[31]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[31]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[32]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[32]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[33]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[33]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[34]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[34]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[35]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[35]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[36]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[36]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[37]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[37]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[38]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[38]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[39]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[39]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[3]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[40]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[40]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[41]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[41]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[42]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[42]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[43]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[43]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[44]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[44]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[45]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[45]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[46]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[46]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[47]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[47]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[48]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[48]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[49]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[49]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[4]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[4]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[50]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[50]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[51]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[51]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[52]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[52]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[53]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[53]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[54]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[54]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[55]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[55]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[56]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[56]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[57]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[57]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[58]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[58]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[59]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[59]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[5]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[5]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[60]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[60]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[61]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[61]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[62]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[62]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[63]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[63]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[64]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[64]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[65]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[65]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[66]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[66]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[67]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[67]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[68]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[68]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[69]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[69]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[6]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[6]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[70]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[70]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[71]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[71]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[72]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[72]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[73]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[73]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[74]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[74]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[75]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[75]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[76]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[76]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[77]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[77]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[78]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[78]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[79]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[79]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[7]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[7]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[80]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[80]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[81]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[81]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[82]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[82]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[83]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[83]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[84]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[84]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[85]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[85]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[86]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[86]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[87]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[87]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[88]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[88]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[89]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[89]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[8]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[8]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[90]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[90]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[91]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[91]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[92]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[92]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[93]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[93]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[94]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[94]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[95]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[95]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[96]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[96]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[97]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[97]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[98]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[98]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[99]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[99]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[9]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tdata[9]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tkeep[0]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tkeep[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tkeep[10]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tkeep[10]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tkeep[11]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tkeep[11]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tkeep[12]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tkeep[12]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tkeep[13]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tkeep[13]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tkeep[14]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tkeep[14]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tkeep[15]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tkeep[15]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tkeep[1]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tkeep[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tkeep[2]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tkeep[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tkeep[3]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tkeep[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tkeep[4]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tkeep[4]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tkeep[5]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tkeep[5]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tkeep[6]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tkeep[6]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tkeep[7]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tkeep[7]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tkeep[8]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tkeep[8]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tkeep[9]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tkeep[9]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tlast}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tlast}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tvalid}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_desc_unit.pending_fe[10]$_DFF_P_/CLK}] [get_ports {soft_tvalid}]
set_max_delay -ignore_clock_latency\
    -from [get_clocks {apb_pclk}]\
    -to [list [get_cells {u_core_ctrl.u_cfg_req_sync.sync_meta$_SDFF_PP0_}]\
           [get_cells {u_core_ctrl.u_cfg_valid_sync.sync_meta$_SDFF_PP0_}]\
           [get_cells {u_core_ctrl.u_snap_ack_sync.sync_meta$_SDFF_PP0_}]] 904.0000
set_max_delay -ignore_clock_latency\
    -from [get_clocks {clk}]\
    -to [list [get_cells {u_apb_regs.u_block_open_sync.sync_meta$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.u_cfg_ack_sync.sync_meta$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.u_core_ready_sync.sync_meta$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.u_pending_waiting_sync.sync_meta$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.u_readout_sync.sync_meta$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.u_snap_req_sync.sync_meta$_SDFF_PP0_}]] 904.0000
set_max_delay -ignore_clock_latency\
    -from [list [get_cells {u_apb_regs.committed_bg$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_fe[0]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_fe[10]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_fe[11]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_fe[12]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_fe[13]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_fe[14]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_fe[15]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_fe[1]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_fe[2]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_fe[3]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_fe[4]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_fe[5]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_fe[6]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_fe[7]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_fe[8]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_fe[9]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_fs[0]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_fs[10]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_fs[11]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_fs[12]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_fs[13]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_fs[14]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_fs[15]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_fs[1]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_fs[2]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_fs[3]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_fs[4]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_fs[5]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_fs[6]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_fs[7]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_fs[8]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_fs[9]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_ncb[0]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_ncb[10]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_ncb[11]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_ncb[12]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_ncb[13]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_ncb[14]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_ncb[15]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_ncb[1]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_ncb[2]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_ncb[3]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_ncb[4]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_ncb[5]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_ncb[6]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_ncb[7]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_ncb[8]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_ncb[9]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_zc[0]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_zc[1]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_zc[2]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_zc[3]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_zc[4]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_zc[5]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_zc[6]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_zc[7]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_zc[8]$_DFF_P_}]]\
    -to [list [get_cells {u_desc_unit.pending_bg$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_fe[0]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_fe[10]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_fe[11]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_fe[12]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_fe[13]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_fe[14]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_fe[15]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_fe[1]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_fe[2]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_fe[3]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_fe[4]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_fe[5]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_fe[6]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_fe[7]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_fe[8]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_fe[9]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_fs[0]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_fs[10]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_fs[11]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_fs[12]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_fs[13]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_fs[14]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_fs[15]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_fs[1]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_fs[2]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_fs[3]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_fs[4]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_fs[5]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_fs[6]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_fs[7]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_fs[8]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_fs[9]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_ncb[0]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_ncb[10]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_ncb[11]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_ncb[12]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_ncb[13]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_ncb[14]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_ncb[15]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_ncb[1]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_ncb[2]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_ncb[3]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_ncb[4]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_ncb[5]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_ncb[6]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_ncb[7]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_ncb[8]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_ncb[9]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_zc[0]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_zc[1]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_zc[2]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_zc[3]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_zc[4]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_zc[5]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_zc[6]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_zc[7]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_zc[8]$_DFF_P_}]] 904.0000
set_max_delay -ignore_clock_latency\
    -from [list [get_cells {u_core_ctrl.snapshot_blocks[0]$_DFF_P_}]\
           [get_cells {u_core_ctrl.snapshot_blocks[10]$_DFF_P_}]\
           [get_cells {u_core_ctrl.snapshot_blocks[11]$_DFF_P_}]\
           [get_cells {u_core_ctrl.snapshot_blocks[12]$_DFF_P_}]\
           [get_cells {u_core_ctrl.snapshot_blocks[13]$_DFF_P_}]\
           [get_cells {u_core_ctrl.snapshot_blocks[14]$_DFF_P_}]\
           [get_cells {u_core_ctrl.snapshot_blocks[15]$_DFF_P_}]\
           [get_cells {u_core_ctrl.snapshot_blocks[1]$_DFF_P_}]\
           [get_cells {u_core_ctrl.snapshot_blocks[2]$_DFF_P_}]\
           [get_cells {u_core_ctrl.snapshot_blocks[3]$_DFF_P_}]\
           [get_cells {u_core_ctrl.snapshot_blocks[4]$_DFF_P_}]\
           [get_cells {u_core_ctrl.snapshot_blocks[5]$_DFF_P_}]\
           [get_cells {u_core_ctrl.snapshot_blocks[6]$_DFF_P_}]\
           [get_cells {u_core_ctrl.snapshot_blocks[7]$_DFF_P_}]\
           [get_cells {u_core_ctrl.snapshot_blocks[8]$_DFF_P_}]\
           [get_cells {u_core_ctrl.snapshot_blocks[9]$_DFF_P_}]\
           [get_cells {u_core_ctrl.snapshot_events[0]$_DFF_P_}]\
           [get_cells {u_core_ctrl.snapshot_events[1]$_DFF_P_}]\
           [get_cells {u_core_ctrl.snapshot_events[2]$_DFF_P_}]\
           [get_cells {u_core_ctrl.snapshot_events[3]$_DFF_P_}]\
           [get_cells {u_core_ctrl.snapshot_events[4]$_DFF_P_}]\
           [get_cells {u_core_ctrl.snapshot_events[5]$_DFF_P_}]\
           [get_cells {u_core_ctrl.snapshot_events[6]$_DFF_P_}]\
           [get_cells {u_core_ctrl.snapshot_events[7]$_DFF_P_}]\
           [get_cells {u_core_ctrl.snapshot_events[8]$_DFF_P_}]\
           [get_cells {u_core_ctrl.snapshot_events[9]$_DFF_P_}]\
           [get_cells {u_core_ctrl.snapshot_latency[0]$_DFF_P_}]\
           [get_cells {u_core_ctrl.snapshot_latency[1]$_DFF_P_}]\
           [get_cells {u_core_ctrl.snapshot_latency[2]$_DFF_P_}]\
           [get_cells {u_core_ctrl.snapshot_latency[3]$_DFF_P_}]\
           [get_cells {u_core_ctrl.snapshot_latency[4]$_DFF_P_}]\
           [get_cells {u_core_ctrl.snapshot_latency[5]$_DFF_P_}]\
           [get_cells {u_core_ctrl.snapshot_latency[6]$_DFF_P_}]\
           [get_cells {u_core_ctrl.snapshot_latency[7]$_DFF_P_}]\
           [get_cells {u_core_ctrl.snapshot_reps[0]$_DFF_P_}]\
           [get_cells {u_core_ctrl.snapshot_reps[10]$_DFF_P_}]\
           [get_cells {u_core_ctrl.snapshot_reps[11]$_DFF_P_}]\
           [get_cells {u_core_ctrl.snapshot_reps[12]$_DFF_P_}]\
           [get_cells {u_core_ctrl.snapshot_reps[13]$_DFF_P_}]\
           [get_cells {u_core_ctrl.snapshot_reps[14]$_DFF_P_}]\
           [get_cells {u_core_ctrl.snapshot_reps[15]$_DFF_P_}]\
           [get_cells {u_core_ctrl.snapshot_reps[1]$_DFF_P_}]\
           [get_cells {u_core_ctrl.snapshot_reps[2]$_DFF_P_}]\
           [get_cells {u_core_ctrl.snapshot_reps[3]$_DFF_P_}]\
           [get_cells {u_core_ctrl.snapshot_reps[4]$_DFF_P_}]\
           [get_cells {u_core_ctrl.snapshot_reps[5]$_DFF_P_}]\
           [get_cells {u_core_ctrl.snapshot_reps[6]$_DFF_P_}]\
           [get_cells {u_core_ctrl.snapshot_reps[7]$_DFF_P_}]\
           [get_cells {u_core_ctrl.snapshot_reps[8]$_DFF_P_}]\
           [get_cells {u_core_ctrl.snapshot_reps[9]$_DFF_P_}]]\
    -to [list [get_cells {u_apb_regs.block_count[0]$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.block_count[10]$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.block_count[11]$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.block_count[12]$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.block_count[13]$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.block_count[14]$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.block_count[15]$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.block_count[1]$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.block_count[2]$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.block_count[3]$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.block_count[4]$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.block_count[5]$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.block_count[6]$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.block_count[7]$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.block_count[8]$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.block_count[9]$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.event_flags[0]$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.event_flags[10]$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.event_flags[1]$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.event_flags[2]$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.event_flags[3]$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.event_flags[4]$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.event_flags[5]$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.event_flags[6]$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.event_flags[7]$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.event_flags[8]$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.event_flags[9]$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.latency[0]$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.latency[1]$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.latency[2]$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.latency[3]$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.latency[4]$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.latency[5]$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.latency[6]$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.latency[7]$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.repetition_count[0]$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.repetition_count[10]$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.repetition_count[11]$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.repetition_count[12]$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.repetition_count[13]$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.repetition_count[14]$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.repetition_count[15]$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.repetition_count[1]$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.repetition_count[2]$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.repetition_count[3]$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.repetition_count[4]$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.repetition_count[5]$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.repetition_count[6]$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.repetition_count[7]$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.repetition_count[8]$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.repetition_count[9]$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.u_event_gate.u_icg}]\
           [get_cells {u_apb_regs.u_latency_gate.u_icg}]] 904.0000
set_max_delay -ignore_clock_latency\
    -from [list [get_ports {apb_presetn}]\
           [get_ports {rst_n}]]\
    -to [list [get_cells {u_apb_reset_sync.reset_sync_meta_n$_DFF_P_}]\
           [get_cells {u_core_reset_sync.reset_sync_meta_n$_DFF_P_}]] 904.0000
set_false_path -hold\
    -from [get_clocks {apb_pclk}]\
    -to [list [get_cells {u_core_ctrl.u_cfg_req_sync.sync_meta$_SDFF_PP0_}]\
           [get_cells {u_core_ctrl.u_cfg_valid_sync.sync_meta$_SDFF_PP0_}]\
           [get_cells {u_core_ctrl.u_snap_ack_sync.sync_meta$_SDFF_PP0_}]]
set_false_path -hold\
    -from [get_clocks {clk}]\
    -to [list [get_cells {u_apb_regs.u_block_open_sync.sync_meta$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.u_cfg_ack_sync.sync_meta$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.u_core_ready_sync.sync_meta$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.u_pending_waiting_sync.sync_meta$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.u_readout_sync.sync_meta$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.u_snap_req_sync.sync_meta$_SDFF_PP0_}]]
set_false_path -hold\
    -from [list [get_cells {u_apb_regs.committed_bg$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_fe[0]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_fe[10]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_fe[11]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_fe[12]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_fe[13]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_fe[14]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_fe[15]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_fe[1]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_fe[2]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_fe[3]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_fe[4]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_fe[5]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_fe[6]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_fe[7]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_fe[8]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_fe[9]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_fs[0]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_fs[10]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_fs[11]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_fs[12]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_fs[13]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_fs[14]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_fs[15]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_fs[1]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_fs[2]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_fs[3]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_fs[4]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_fs[5]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_fs[6]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_fs[7]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_fs[8]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_fs[9]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_ncb[0]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_ncb[10]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_ncb[11]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_ncb[12]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_ncb[13]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_ncb[14]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_ncb[15]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_ncb[1]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_ncb[2]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_ncb[3]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_ncb[4]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_ncb[5]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_ncb[6]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_ncb[7]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_ncb[8]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_ncb[9]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_zc[0]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_zc[1]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_zc[2]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_zc[3]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_zc[4]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_zc[5]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_zc[6]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_zc[7]$_DFF_P_}]\
           [get_cells {u_apb_regs.committed_zc[8]$_DFF_P_}]]\
    -to [list [get_cells {u_desc_unit.pending_bg$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_fe[0]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_fe[10]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_fe[11]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_fe[12]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_fe[13]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_fe[14]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_fe[15]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_fe[1]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_fe[2]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_fe[3]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_fe[4]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_fe[5]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_fe[6]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_fe[7]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_fe[8]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_fe[9]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_fs[0]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_fs[10]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_fs[11]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_fs[12]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_fs[13]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_fs[14]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_fs[15]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_fs[1]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_fs[2]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_fs[3]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_fs[4]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_fs[5]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_fs[6]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_fs[7]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_fs[8]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_fs[9]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_ncb[0]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_ncb[10]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_ncb[11]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_ncb[12]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_ncb[13]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_ncb[14]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_ncb[15]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_ncb[1]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_ncb[2]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_ncb[3]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_ncb[4]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_ncb[5]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_ncb[6]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_ncb[7]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_ncb[8]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_ncb[9]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_zc[0]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_zc[1]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_zc[2]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_zc[3]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_zc[4]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_zc[5]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_zc[6]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_zc[7]$_DFF_P_}]\
           [get_cells {u_desc_unit.pending_zc[8]$_DFF_P_}]]
set_false_path -hold\
    -from [list [get_cells {u_core_ctrl.snapshot_blocks[0]$_DFF_P_}]\
           [get_cells {u_core_ctrl.snapshot_blocks[10]$_DFF_P_}]\
           [get_cells {u_core_ctrl.snapshot_blocks[11]$_DFF_P_}]\
           [get_cells {u_core_ctrl.snapshot_blocks[12]$_DFF_P_}]\
           [get_cells {u_core_ctrl.snapshot_blocks[13]$_DFF_P_}]\
           [get_cells {u_core_ctrl.snapshot_blocks[14]$_DFF_P_}]\
           [get_cells {u_core_ctrl.snapshot_blocks[15]$_DFF_P_}]\
           [get_cells {u_core_ctrl.snapshot_blocks[1]$_DFF_P_}]\
           [get_cells {u_core_ctrl.snapshot_blocks[2]$_DFF_P_}]\
           [get_cells {u_core_ctrl.snapshot_blocks[3]$_DFF_P_}]\
           [get_cells {u_core_ctrl.snapshot_blocks[4]$_DFF_P_}]\
           [get_cells {u_core_ctrl.snapshot_blocks[5]$_DFF_P_}]\
           [get_cells {u_core_ctrl.snapshot_blocks[6]$_DFF_P_}]\
           [get_cells {u_core_ctrl.snapshot_blocks[7]$_DFF_P_}]\
           [get_cells {u_core_ctrl.snapshot_blocks[8]$_DFF_P_}]\
           [get_cells {u_core_ctrl.snapshot_blocks[9]$_DFF_P_}]\
           [get_cells {u_core_ctrl.snapshot_events[0]$_DFF_P_}]\
           [get_cells {u_core_ctrl.snapshot_events[1]$_DFF_P_}]\
           [get_cells {u_core_ctrl.snapshot_events[2]$_DFF_P_}]\
           [get_cells {u_core_ctrl.snapshot_events[3]$_DFF_P_}]\
           [get_cells {u_core_ctrl.snapshot_events[4]$_DFF_P_}]\
           [get_cells {u_core_ctrl.snapshot_events[5]$_DFF_P_}]\
           [get_cells {u_core_ctrl.snapshot_events[6]$_DFF_P_}]\
           [get_cells {u_core_ctrl.snapshot_events[7]$_DFF_P_}]\
           [get_cells {u_core_ctrl.snapshot_events[8]$_DFF_P_}]\
           [get_cells {u_core_ctrl.snapshot_events[9]$_DFF_P_}]\
           [get_cells {u_core_ctrl.snapshot_latency[0]$_DFF_P_}]\
           [get_cells {u_core_ctrl.snapshot_latency[1]$_DFF_P_}]\
           [get_cells {u_core_ctrl.snapshot_latency[2]$_DFF_P_}]\
           [get_cells {u_core_ctrl.snapshot_latency[3]$_DFF_P_}]\
           [get_cells {u_core_ctrl.snapshot_latency[4]$_DFF_P_}]\
           [get_cells {u_core_ctrl.snapshot_latency[5]$_DFF_P_}]\
           [get_cells {u_core_ctrl.snapshot_latency[6]$_DFF_P_}]\
           [get_cells {u_core_ctrl.snapshot_latency[7]$_DFF_P_}]\
           [get_cells {u_core_ctrl.snapshot_reps[0]$_DFF_P_}]\
           [get_cells {u_core_ctrl.snapshot_reps[10]$_DFF_P_}]\
           [get_cells {u_core_ctrl.snapshot_reps[11]$_DFF_P_}]\
           [get_cells {u_core_ctrl.snapshot_reps[12]$_DFF_P_}]\
           [get_cells {u_core_ctrl.snapshot_reps[13]$_DFF_P_}]\
           [get_cells {u_core_ctrl.snapshot_reps[14]$_DFF_P_}]\
           [get_cells {u_core_ctrl.snapshot_reps[15]$_DFF_P_}]\
           [get_cells {u_core_ctrl.snapshot_reps[1]$_DFF_P_}]\
           [get_cells {u_core_ctrl.snapshot_reps[2]$_DFF_P_}]\
           [get_cells {u_core_ctrl.snapshot_reps[3]$_DFF_P_}]\
           [get_cells {u_core_ctrl.snapshot_reps[4]$_DFF_P_}]\
           [get_cells {u_core_ctrl.snapshot_reps[5]$_DFF_P_}]\
           [get_cells {u_core_ctrl.snapshot_reps[6]$_DFF_P_}]\
           [get_cells {u_core_ctrl.snapshot_reps[7]$_DFF_P_}]\
           [get_cells {u_core_ctrl.snapshot_reps[8]$_DFF_P_}]\
           [get_cells {u_core_ctrl.snapshot_reps[9]$_DFF_P_}]]\
    -to [list [get_cells {u_apb_regs.block_count[0]$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.block_count[10]$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.block_count[11]$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.block_count[12]$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.block_count[13]$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.block_count[14]$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.block_count[15]$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.block_count[1]$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.block_count[2]$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.block_count[3]$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.block_count[4]$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.block_count[5]$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.block_count[6]$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.block_count[7]$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.block_count[8]$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.block_count[9]$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.event_flags[0]$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.event_flags[10]$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.event_flags[1]$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.event_flags[2]$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.event_flags[3]$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.event_flags[4]$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.event_flags[5]$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.event_flags[6]$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.event_flags[7]$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.event_flags[8]$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.event_flags[9]$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.latency[0]$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.latency[1]$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.latency[2]$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.latency[3]$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.latency[4]$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.latency[5]$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.latency[6]$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.latency[7]$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.repetition_count[0]$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.repetition_count[10]$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.repetition_count[11]$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.repetition_count[12]$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.repetition_count[13]$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.repetition_count[14]$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.repetition_count[15]$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.repetition_count[1]$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.repetition_count[2]$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.repetition_count[3]$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.repetition_count[4]$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.repetition_count[5]$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.repetition_count[6]$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.repetition_count[7]$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.repetition_count[8]$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.repetition_count[9]$_SDFF_PP0_}]\
           [get_cells {u_apb_regs.u_event_gate.u_icg}]\
           [get_cells {u_apb_regs.u_latency_gate.u_icg}]]
set_false_path -hold\
    -from [list [get_ports {apb_presetn}]\
           [get_ports {rst_n}]]\
    -to [list [get_cells {u_apb_reset_sync.reset_sync_meta_n$_DFF_P_}]\
           [get_cells {u_core_reset_sync.reset_sync_meta_n$_DFF_P_}]]
###############################################################################
# Environment
###############################################################################
set_load -pin_load 10.0000 [get_ports {apb_irq}]
set_load -pin_load 10.0000 [get_ports {apb_pready}]
set_load -pin_load 10.0000 [get_ports {apb_pslverr}]
set_load -pin_load 4.0000 [get_ports {desc_ready}]
set_load -pin_load 4.0000 [get_ports {llr_tready}]
set_load -pin_load 4.0000 [get_ports {soft_tlast}]
set_load -pin_load 4.0000 [get_ports {soft_tvalid}]
set_load -pin_load 10.0000 [get_ports {apb_prdata[31]}]
set_load -pin_load 10.0000 [get_ports {apb_prdata[30]}]
set_load -pin_load 10.0000 [get_ports {apb_prdata[29]}]
set_load -pin_load 10.0000 [get_ports {apb_prdata[28]}]
set_load -pin_load 10.0000 [get_ports {apb_prdata[27]}]
set_load -pin_load 10.0000 [get_ports {apb_prdata[26]}]
set_load -pin_load 10.0000 [get_ports {apb_prdata[25]}]
set_load -pin_load 10.0000 [get_ports {apb_prdata[24]}]
set_load -pin_load 10.0000 [get_ports {apb_prdata[23]}]
set_load -pin_load 10.0000 [get_ports {apb_prdata[22]}]
set_load -pin_load 10.0000 [get_ports {apb_prdata[21]}]
set_load -pin_load 10.0000 [get_ports {apb_prdata[20]}]
set_load -pin_load 10.0000 [get_ports {apb_prdata[19]}]
set_load -pin_load 10.0000 [get_ports {apb_prdata[18]}]
set_load -pin_load 10.0000 [get_ports {apb_prdata[17]}]
set_load -pin_load 10.0000 [get_ports {apb_prdata[16]}]
set_load -pin_load 10.0000 [get_ports {apb_prdata[15]}]
set_load -pin_load 10.0000 [get_ports {apb_prdata[14]}]
set_load -pin_load 10.0000 [get_ports {apb_prdata[13]}]
set_load -pin_load 10.0000 [get_ports {apb_prdata[12]}]
set_load -pin_load 10.0000 [get_ports {apb_prdata[11]}]
set_load -pin_load 10.0000 [get_ports {apb_prdata[10]}]
set_load -pin_load 10.0000 [get_ports {apb_prdata[9]}]
set_load -pin_load 10.0000 [get_ports {apb_prdata[8]}]
set_load -pin_load 10.0000 [get_ports {apb_prdata[7]}]
set_load -pin_load 10.0000 [get_ports {apb_prdata[6]}]
set_load -pin_load 10.0000 [get_ports {apb_prdata[5]}]
set_load -pin_load 10.0000 [get_ports {apb_prdata[4]}]
set_load -pin_load 10.0000 [get_ports {apb_prdata[3]}]
set_load -pin_load 10.0000 [get_ports {apb_prdata[2]}]
set_load -pin_load 10.0000 [get_ports {apb_prdata[1]}]
set_load -pin_load 10.0000 [get_ports {apb_prdata[0]}]
set_load -pin_load 10.0000 [get_ports {scan_out[7]}]
set_load -pin_load 10.0000 [get_ports {scan_out[6]}]
set_load -pin_load 10.0000 [get_ports {scan_out[5]}]
set_load -pin_load 10.0000 [get_ports {scan_out[4]}]
set_load -pin_load 10.0000 [get_ports {scan_out[3]}]
set_load -pin_load 10.0000 [get_ports {scan_out[2]}]
set_load -pin_load 10.0000 [get_ports {scan_out[1]}]
set_load -pin_load 10.0000 [get_ports {scan_out[0]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[127]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[126]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[125]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[124]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[123]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[122]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[121]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[120]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[119]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[118]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[117]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[116]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[115]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[114]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[113]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[112]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[111]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[110]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[109]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[108]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[107]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[106]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[105]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[104]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[103]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[102]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[101]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[100]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[99]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[98]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[97]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[96]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[95]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[94]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[93]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[92]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[91]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[90]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[89]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[88]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[87]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[86]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[85]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[84]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[83]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[82]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[81]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[80]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[79]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[78]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[77]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[76]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[75]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[74]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[73]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[72]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[71]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[70]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[69]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[68]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[67]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[66]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[65]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[64]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[63]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[62]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[61]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[60]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[59]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[58]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[57]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[56]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[55]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[54]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[53]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[52]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[51]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[50]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[49]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[48]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[47]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[46]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[45]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[44]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[43]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[42]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[41]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[40]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[39]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[38]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[37]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[36]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[35]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[34]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[33]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[32]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[31]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[30]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[29]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[28]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[27]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[26]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[25]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[24]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[23]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[22]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[21]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[20]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[19]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[18]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[17]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[16]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[15]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[14]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[13]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[12]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[11]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[10]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[9]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[8]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[7]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[6]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[5]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[4]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[3]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[2]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[1]}]
set_load -pin_load 4.0000 [get_ports {soft_tdata[0]}]
set_load -pin_load 4.0000 [get_ports {soft_tkeep[15]}]
set_load -pin_load 4.0000 [get_ports {soft_tkeep[14]}]
set_load -pin_load 4.0000 [get_ports {soft_tkeep[13]}]
set_load -pin_load 4.0000 [get_ports {soft_tkeep[12]}]
set_load -pin_load 4.0000 [get_ports {soft_tkeep[11]}]
set_load -pin_load 4.0000 [get_ports {soft_tkeep[10]}]
set_load -pin_load 4.0000 [get_ports {soft_tkeep[9]}]
set_load -pin_load 4.0000 [get_ports {soft_tkeep[8]}]
set_load -pin_load 4.0000 [get_ports {soft_tkeep[7]}]
set_load -pin_load 4.0000 [get_ports {soft_tkeep[6]}]
set_load -pin_load 4.0000 [get_ports {soft_tkeep[5]}]
set_load -pin_load 4.0000 [get_ports {soft_tkeep[4]}]
set_load -pin_load 4.0000 [get_ports {soft_tkeep[3]}]
set_load -pin_load 4.0000 [get_ports {soft_tkeep[2]}]
set_load -pin_load 4.0000 [get_ports {soft_tkeep[1]}]
set_load -pin_load 4.0000 [get_ports {soft_tkeep[0]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pclk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_penable}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_presetn}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_psel}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwrite}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {desc_valid}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tlast}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tvalid}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rst_n}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_en}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_mode}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {soft_tready}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_paddr[11]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_paddr[10]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_paddr[9]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_paddr[8]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_paddr[7]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_paddr[6]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_paddr[5]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_paddr[4]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_paddr[3]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_paddr[2]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_paddr[1]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_paddr[0]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[31]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[30]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[29]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[28]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[27]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[26]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[25]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[24]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[23]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[22]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[21]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[20]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[19]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[18]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[17]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[16]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[15]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[14]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[13]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[12]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[11]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[10]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[9]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[8]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[7]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[6]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[5]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[4]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[3]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[2]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[1]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[0]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {desc_data[63]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {desc_data[62]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {desc_data[61]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {desc_data[60]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {desc_data[59]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {desc_data[58]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {desc_data[57]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {desc_data[56]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {desc_data[55]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {desc_data[54]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {desc_data[53]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {desc_data[52]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {desc_data[51]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {desc_data[50]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {desc_data[49]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {desc_data[48]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {desc_data[47]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {desc_data[46]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {desc_data[45]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {desc_data[44]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {desc_data[43]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {desc_data[42]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {desc_data[41]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {desc_data[40]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {desc_data[39]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {desc_data[38]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {desc_data[37]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {desc_data[36]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {desc_data[35]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {desc_data[34]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {desc_data[33]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {desc_data[32]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {desc_data[31]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {desc_data[30]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {desc_data[29]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {desc_data[28]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {desc_data[27]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {desc_data[26]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {desc_data[25]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {desc_data[24]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {desc_data[23]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {desc_data[22]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {desc_data[21]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {desc_data[20]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {desc_data[19]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {desc_data[18]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {desc_data[17]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {desc_data[16]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {desc_data[15]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {desc_data[14]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {desc_data[13]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {desc_data[12]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {desc_data[11]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {desc_data[10]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {desc_data[9]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {desc_data[8]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {desc_data[7]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {desc_data[6]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {desc_data[5]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {desc_data[4]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {desc_data[3]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {desc_data[2]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {desc_data[1]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {desc_data[0]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[127]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[126]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[125]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[124]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[123]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[122]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[121]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[120]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[119]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[118]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[117]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[116]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[115]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[114]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[113]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[112]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[111]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[110]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[109]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[108]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[107]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[106]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[105]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[104]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[103]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[102]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[101]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[100]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[99]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[98]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[97]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[96]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[95]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[94]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[93]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[92]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[91]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[90]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[89]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[88]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[87]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[86]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[85]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[84]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[83]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[82]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[81]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[80]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[79]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[78]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[77]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[76]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[75]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[74]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[73]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[72]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[71]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[70]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[69]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[68]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[67]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[66]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[65]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[64]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[63]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[62]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[61]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[60]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[59]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[58]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[57]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[56]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[55]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[54]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[53]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[52]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[51]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[50]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[49]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[48]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[47]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[46]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[45]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[44]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[43]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[42]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[41]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[40]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[39]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[38]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[37]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[36]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[35]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[34]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[33]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[32]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[31]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[30]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[29]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[28]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[27]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[26]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[25]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[24]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[23]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[22]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[21]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[20]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[19]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[18]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[17]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[16]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[15]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[14]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[13]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[12]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[11]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[10]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[9]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[8]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[7]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[6]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[5]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[4]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[3]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[2]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[1]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_tdata[0]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[7]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[6]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[5]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[4]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[3]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[2]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[1]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[0]}]
set_case_analysis 0 [get_ports {scan_en}]
set_case_analysis 0 [get_ports {scan_mode}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeram_256x128/fakeram_256x128}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeram_256x128/fakeram_256x128}]
set_timing_derate -cell_check -early 1.1000 [get_lib_cells {fakeram_256x128/fakeram_256x128}]
set_timing_derate -cell_check -late 1.1000 [get_lib_cells {fakeram_256x128/fakeram_256x128}]
###############################################################################
# Design Rules
###############################################################################
set_max_transition 200.0000 [current_design]
set_max_fanout 32.0000 [current_design]
