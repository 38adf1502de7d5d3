# ----------------------------------------------------------------------------
# check_place.tcl : gate on the placed design before routing
# ----------------------------------------------------------------------------
source flow/setup.tcl

# The placed database, or a DEF given for a test of this gate
if {[info exists ::env(CHECK_DEF)]} {
    read_def $::env(CHECK_DEF)
} else {
    read_stage 3_place
}
load_rc

set failures {}

proc read_text {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------
# read_sdc reports a name that matches nothing as a warning and goes on, so
# its messages are caught and counted. Each mode runs in a session of its own.
set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
set log $build_dir/reports/check_place_sdc_$mode.log
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/$mode.sdc"}]
tee -file $log -quiet [list read_sdc $sdc]
set text [read_text $log]
set unmatched [regexp -all -line {not found|matches nothing|no (pins|ports|cells|nets|clocks) match} $text]
puts "constraints $mode: $unmatched names match nothing"
if {$unmatched > 0} {
    lappend failures "constraints $mode: $unmatched names match nothing (see $log)"
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------
# An asynchronous input is bounded by set_max_delay alone, which the timer's
# own check does not count, so each endpoint it lists is looked at again.
set log $build_dir/reports/check_place_endpoints_$mode.log
tee -file $log -quiet {check_setup -verbose -unconstrained_endpoints}
set unconstrained 0
set bounded_count 0
foreach line [split [read_text $log] "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> pin]} {
        continue
    }
    # a long list is a missing clock; only a short one is looked at again
    if {$unconstrained + $bounded_count >= 50} {
        incr unconstrained
        continue
    }
    set endpoint [get_pins -quiet $pin]
    if {[llength $endpoint] == 0} {
        set endpoint [get_ports -quiet $pin]
    }
    set path_log $build_dir/reports/check_place_path.log
    set bounded 0
    if {[llength $endpoint] > 0 &&
        ![catch {tee -file $path_log -quiet [list report_checks -to $endpoint -path_delay max]}]} {
        set bounded [regexp {max_delay} [read_text $path_log]]
    }
    if {$bounded} {
        puts "bounded by set_max_delay: $pin"
        incr bounded_count
        continue
    }
    puts "unconstrained: $pin"
    incr unconstrained
}
puts "unconstrained endpoints: $unconstrained"
if {$unconstrained > 0} {
    lappend failures "$unconstrained unconstrained endpoints (see $log)"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set die [$block getDieArea]
set macro_faults 0
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set box [$inst getBBox]
    if {![$inst isFixed]} {
        puts "macro [$inst getName] is not fixed"
        incr macro_faults
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        puts "macro [$inst getName] lies outside the die"
        incr macro_faults
    }
}
foreach first $macros {
    foreach second $macros {
        if {[$first getName] >= [$second getName]} {
            continue
        }
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
            [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            puts "macros [$first getName] and [$second getName] overlap"
            incr macro_faults
        }
    }
}
puts "macros: [llength $macros], faults: $macro_faults"
if {[llength $macros] != 8 || $macro_faults > 0} {
    lappend failures "macros: [llength $macros] found, $macro_faults faults"
}
if {[catch {check_placement -verbose} message]} {
    lappend failures "check_placement: $message"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set floating 0
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        set type [[$term getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$term getNet] eq "NULL"} {
            incr floating
        }
    }
}
puts "supply pins on no net: $floating"
if {$floating > 0} {
    lappend failures "$floating supply pins on no net"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "power grid $net: $message"
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {[llength $failures] > 0} {
    foreach failure $failures {
        puts "FAIL $failure"
    }
    error "placed design fails [llength $failures] gate checks"
}
puts "PLACE GATE PASSED"
