# ----------------------------------------------------------------------------
# metal_eco_route.tcl : route of an ECO's nets with every other wire held
# ----------------------------------------------------------------------------
# A scratch session read from the edit's DEF. Every net outside the plan's
# list becomes a special net whose wiring the router may not touch, so the
# router moves no neighbour and no clock trunk. The routed nets are spliced
# back into the edit's DEF afterwards.
source flow/setup.tcl

set eco $::env(ECO_NAME)

read_def $build_dir/9_1_edit.def
set block [ord::get_db_block]

proc find_pin {block path} {
    regexp {^(.*)/([^/]+)$} $path -> name pin
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "$::eco: no instance $name"
    }
    return [$inst findITerm $pin]
}

# ----------------------------------------------------------------------------
# Nets of the plan
# ----------------------------------------------------------------------------
set routed {}
set branches {}
set in [open $build_dir/9_1_edit.routes]
while {[gets $in line] >= 0} {
    if {[string match "#*" $line]} {
        continue
    }
    lassign [split $line \t] name route new_pins target
    if {$route eq "whole"} {
        dict set routed $name 1
    } else {
        dict set branches $name [list [split $new_pins ,] $target]
    }
}
close $in

# ----------------------------------------------------------------------------
# Held wiring
# ----------------------------------------------------------------------------
# Each held net's wire is copied shape for shape into special wiring.
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
set held 0
set held_shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $routed [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        $walker begin $wire
        while {[$walker next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    error "$eco: [$net getName] holds a via that is not a technology via"
                }
                set box [$via getBBox]
                odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] \
                    [expr {[$shape yMin] - [$box yMin]}] NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax] NONE
            }
            incr held_shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "$eco: $held nets held with $held_shapes shapes"

# A tapped net stays held. Its new pins and the pin that the branch reaches
# move to a branch net of their own, whose wiring joins the net afterwards.
dict for {name branch} $branches {
    lassign $branch new_pins target
    set net [odb::dbNet_create $block ${eco}_branch_$name]
    foreach path [concat $new_pins [list $target]] {
        set iterm [find_pin $block $path]
        $iterm disconnect
        $iterm connect $net
    }
    dict set routed ${eco}_branch_$name 1
}
puts "$eco: [dict size $routed] nets to route, [dict size $branches] of them branches"

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
# The change is kept to M2 and M3, so that V3 and the layers above it keep
# their masks.
set_routing_layers -signal M2-M3
global_route -congestion_report_file $build_dir/reports/${eco}_congestion.rpt -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M3 \
    -output_drc $build_dir/reports/${eco}_route_drc.rpt -verbose 1

# The only faults the router may leave are those of a branch on the pin it
# reaches, where the held net's via lands on the same pin: a short and the
# via's M1 pad, which the splice joins into one net.
set in [open $build_dir/reports/${eco}_route_drc.rpt]
set report [read $in]
close $in
set entries [regexp -all -inline \
    {violation type: ([^\n]+)\n\s*srcs: ([^\n]*)\n\s*bbox = [^\n]* on Layer (\S+)} $report]
if {[llength $entries] / 4 != [regexp -all {violation type:} $report]} {
    error "$eco: the router's report holds faults that were not read"
}
set faults 0
foreach {-> type sources layer} $entries {
    set nets [lsort [lmap source $sources {string range $source 4 end}]]
    set held [lindex [lsearch -all -inline -not -glob $nets ${eco}_branch_*] 0]
    set own [expr {[dict exists $branches $held] && $layer eq "M1" &&
                   ($nets eq [list $held] || $nets eq [lsort [list $held ${eco}_branch_$held]])}]
    if {!$own || $type ni {Short {Min Area}}} {
        puts "$eco: router fault $type on $layer between $nets"
        incr faults
    }
}
if {$faults} {
    error "$eco: the router left $faults faults outside the branches' own pins"
}
puts "$eco: [expr {[llength $entries] / 4}] router faults, each a branch against its own net's via on the pin it reaches"

set unrouted {}
dict for {name flag} $routed {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL"} {
        lappend unrouted $name
    }
}
if {[llength $unrouted]} {
    error "$eco: not routed: $unrouted"
}
write_def $build_dir/9_2_scratch.def
