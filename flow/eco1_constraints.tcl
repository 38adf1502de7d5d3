# ----------------------------------------------------------------------------
# eco1_constraints.tcl : the patched copy's constraints for the ECO layout
# ----------------------------------------------------------------------------

# As constraints/flow.sdc, but from the patched functional constraints,
# which also bound the crossing of the latency snapshot.
set ::clock_tree_built 1
read_sdc $::env(FLOW_FUNC_SDC)
unset_case_analysis [get_ports scan_en]
