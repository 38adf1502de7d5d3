# ----------------------------------------------------------------------------
# netlist.tcl : laypnr writes a stage's logical netlist
# ----------------------------------------------------------------------------
read_db $::env(EQUIV_DB)
write_verilog -remove_cells {TAPCELL* FILLER*} $::env(EQUIV_NETLIST)
