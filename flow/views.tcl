# ----------------------------------------------------------------------------
# views.tcl : hand-off views and reports of one corner
# ----------------------------------------------------------------------------
source flow/setup.tcl

read_stage 6_final
set corner    $::env(FLOW_CORNER)
set tag       [dict get {slow SS fast FF} $corner]
set view      $::env(FLOW_VIEW)
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir
set ::clock_tree_built 1

# ----------------------------------------------------------------------------
# Constraints of the session
# ----------------------------------------------------------------------------
# The timing model would count the driving cell of the clock port into every
# arc, so the models are timed from the functional constraints without their
# set_driving_cell lines. They also leave out the design-wide on-chip
# variation derates, because the model writer applies them to its check arcs
# but not to its delay arcs. The models are nominal at their corner, and the
# chip applies its own derates. The hand-off SDC and the reports keep both.
# An ECO's views take its patched constraints
set sdc_dir [expr {[info exists ::env(FLOW_SDC_DIR)] ? $::env(FLOW_SDC_DIR) : "constraints"}]

proc read_mode {mode {model 0}} {
    global build_dir sdc_dir
    if {!$model} {
        read_sdc $sdc_dir/$mode.sdc
        return
    }
    set source [open $sdc_dir/$mode.sdc]
    set text [read $source]
    close $source
    regsub -all -line {^\s*set_driving_cell.*$} $text "" text
    set derates [regsub -all -line {^\s*set_timing_derate -(early|late) [0-9.]+ -(cell|net)_delay\s*$} $text "" text]
    if {$derates != 4} {
        error "$sdc_dir/$mode.sdc: $derates design-wide derates, where the model leaves out 4"
    }
    set stripped $build_dir/views_$mode.sdc
    set out [open $stripped w]
    puts -nonewline $out $text
    close $out
    read_sdc $stripped
}

# ----------------------------------------------------------------------------
# Timing model, abstract, netlist and parasitics
# ----------------------------------------------------------------------------
if {$view eq "model"} {
    read_mode func 1
    # The model is timed on the hand-off SPEF of its corner. The models of
    # runs up to s08 were written with no wires annotated, and their clock
    # tree paths fell about 70 ps short at SS.
    read_spef $views_dir/${design}_$tag.spef
    set model $views_dir/${design}_[string tolower $tag].lib
    write_timing_model -scene $corner -library_name ${design}_[string tolower $tag] -cell_name $design $model

    if {$corner eq "slow"} {
        write_abstract_lef $views_dir/$design.lef
        write_verilog $views_dir/$design.v
    }
}

# ----------------------------------------------------------------------------
# Hand-off SDC of each mode
# ----------------------------------------------------------------------------
if {$view eq "sdc"} {
    set mode $::env(FLOW_MODE)
    read_mode $mode
    write_sdc $views_dir/${design}_$mode.sdc
}

# ----------------------------------------------------------------------------
# Timing reports of one mode
# ----------------------------------------------------------------------------
if {$view eq "reports"} {
    set mode $::env(FLOW_MODE)
    read_mode $mode
    read_spef $views_dir/${design}_$tag.spef
    set reports_dir $::env(REPORTS_DIR)
    file mkdir $reports_dir
    set file $reports_dir/timing_${mode}_$tag.rpt
    set out [open $file w]
    puts $out "harq_combiner mode $mode corner $tag, routed database, extracted parasitics"
    close $out

    # Worst paths of every path group
    report_worst_slack -max >> $file
    report_worst_slack -min >> $file
    report_tns >> $file
    report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $file
    report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file

    # Port budgets
    set ports_file $reports_dir/ports_${mode}_$tag.rpt
    set out [open $ports_file w]
    puts $out "harq_combiner mode $mode corner $tag, worst path from each input and to each output"
    close $out
    foreach delay {max min} {
        report_checks -path_delay $delay -from [all_inputs -no_clocks] -group_path_count 1000 \
            -endpoint_path_count 1 -format summary >> $ports_file
        report_checks -path_delay $delay -to [all_outputs] -group_path_count 1000 \
            -endpoint_path_count 1 -format summary >> $ports_file
    }

    # Clock insertion and skew
    set clocks_file $reports_dir/clocks_${mode}_$tag.rpt
    set out [open $clocks_file w]
    puts $out "harq_combiner mode $mode corner $tag, clock latency and skew"
    foreach clock {clk apb_pclk} {
        puts $out [format "%-9s mean register arrival %7.1f ps" $clock [mean_clock_arrival $clock $corner]]
    }
    close $out
    report_clock_latency -include_internal_latency >> $clocks_file
    report_clock_skew -setup >> $clocks_file
    report_clock_skew -hold >> $clocks_file
}
