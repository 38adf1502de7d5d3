# ----------------------------------------------------------------------------
# bad_clock_tree.sdc : clock of the unbalanced tree, times in ps
# ----------------------------------------------------------------------------
create_clock -name clk -period 904 [get_ports clk]
