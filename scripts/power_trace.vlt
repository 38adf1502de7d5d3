`verilator_config
// ----------------------------------------------------------------------------
// power_trace.vlt : trace the nets of the netlist, not the cells
// ----------------------------------------------------------------------------
// Cell pins take their net's activity when the SAIF is written out, so
// nothing inside a cell model or the SRAM model is traced. A file turned off
// here also hides every scope below its modules, so the testbench stays on.
tracing_off -file "*/asap7sc7p5t_*.v"
tracing_off -file "*/empty.v"
tracing_off -file "*/asap7_sequential_cells.v"
tracing_off -file "*/fakeram_256x128.v"
