# ----------------------------------------------------------------------------
# endpoints.tcl : failing setup endpoints of a stage, one line each
# ----------------------------------------------------------------------------
source flow/setup.tcl

set stage $::env(ENDPOINTS_STAGE)
read_stage $stage
load_constraints
load_rc
estimate_parasitics -placement

# Endpoints below the slack bound at the slow corner, worst path each
set bound [expr {[info exists ::env(ENDPOINTS_SLACK)] ? $::env(ENDPOINTS_SLACK) : 0.0}]
set paths [find_timing_paths -path_delay max -scenes slow -sort_by_slack -group_path_count 200000 \
    -endpoint_path_count 1 -slack_max $bound]

set out [open $::env(ENDPOINTS_OUT) w]
puts $out "slack_ps\tdepth\tstart\tend\tstart_clock\tend_clock"
foreach path $paths {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set cells {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq ""} {
            continue
        }
        set inst [get_full_name $cell]
        if {[lsearch -exact $cells $inst] < 0} {
            lappend cells $inst
        }
    }
    # the start register and the end register are not logic levels
    set depth [expr {max(0, [llength $cells] - 2)}]
    puts $out [format "%.1f\t%d\t%s\t%s\t%s\t%s" [get_property $path slack] $depth \
        [get_full_name $start] [get_full_name $end] \
        [get_full_name [get_property $path startpoint_clock]] [get_full_name [get_property $path endpoint_clock]]]
}
close $out
puts "endpoints: [llength $paths] below $bound ps written to $::env(ENDPOINTS_OUT)"
