# ----------------------------------------------------------------------------
# bad_constraints.sdc : constraints the placement gate must refuse
# ----------------------------------------------------------------------------

# Clock on a port that does not exist, so every register is unconstrained
create_clock -name clk -period 904 [get_ports no_such_clock]

# Budget on ports that do not exist
set_input_delay 360 -clock clk [get_ports no_such_input]
