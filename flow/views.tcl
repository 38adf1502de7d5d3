# ----------------------------------------------------------------------------
# views.tcl : hand-off views of one corner
# ----------------------------------------------------------------------------
source flow/setup.tcl

read_stage 6_final
set corner $::env(FLOW_CORNER)
set views_dir $::env(VIEWS_DIR)
set tag [dict get {slow ss fast ff} $corner]
file mkdir $views_dir

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The timing model would count the driving cell of the clock port into every
# arc, so the views are timed from the functional constraints without their
# set_driving_cell lines.
set source [open constraints/func.sdc]
set text [read $source]
close $source
regsub -all -line {^\s*set_driving_cell.*$} $text "" text
set views_sdc $build_dir/views_func.sdc
set out [open $views_sdc w]
puts -nonewline $out $text
close $out
set ::clock_tree_built 1
read_sdc $views_sdc

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
set rules $platform/rcx_patterns.rules
source $platform/setRC.tcl
extract_parasitics -ext_model_file $rules

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
write_timing_model -corner $corner -library_name ${design}_$tag -cell_name $design $views_dir/${design}_$tag.lib
if {$corner eq "slow"} {
    write_spef $views_dir/$design.spef
    write_abstract_lef $views_dir/$design.lef
    write_verilog $views_dir/$design.v
    write_sdc $views_dir/$design.sdc
}
