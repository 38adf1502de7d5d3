# ----------------------------------------------------------------------------
# eco1_netlist.tcl : ECO 1 cones into the release database
# ----------------------------------------------------------------------------
source flow/setup.tcl

read_db $::env(FLOW_START).odb
source $build_dir/eco1_edits.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
remove_fillers

# ----------------------------------------------------------------------------
# Nets of the edit file
# ----------------------------------------------------------------------------
# A reference is {new NAME} for a net of the patch, {net NAME} for a net of
# the release, {pin INSTANCE PIN} for the net of one of its registers, gates
# or SRAM outputs, or {port NAME}.
set touched {}

proc reference_net {reference} {
    global block
    lassign $reference kind name pin
    switch $kind {
        new {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $name]
            }
        }
        net {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "eco: no net $name in the release database"
            }
        }
        pin {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "eco: no instance $name in the release database"
            }
            set iterm [$inst findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "eco1_[$inst getId]_$pin"]
                $iterm connect $net
            }
        }
        port {
            set net [[$block findBTerm $name] getNet]

            # Every input of the release has a buffer at its pin, which the
            # sign-off asks for: new loads go behind it. Hold repair made
            # some of them delay cells.
            foreach iterm [$net getITerms] {
                set master [[$iterm getInst] getMaster]
                if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [$master getName]]} {
                    set net [[[$iterm getInst] findITerm Y] getNet]
                    break
                }
            }
        }
    }
    dict set ::touched [$net getName] 1
    return $net
}

proc connect_pins {inst pins} {
    foreach {pin reference} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco: [[$inst getMaster] getName] has no pin $pin"
        }
        $iterm connect [reference_net $reference]
    }
}

proc create_instance {name cell} {
    global db block
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
        error "eco: no cell $cell"
    }
    if {[$block findInst $name] ne "NULL"} {
        error "eco: $name is in the release database already"
    }
    return [odb::dbInst_create $block $master $name]
}

# ----------------------------------------------------------------------------
# Cone gates, registers and clock gates
# ----------------------------------------------------------------------------
set added 0
foreach gate $eco_gates {
    lassign $gate name cell pins
    connect_pins [create_instance $name $cell] $pins
    incr added
}

# Registers take the scan flop of their drive and flavour; clock, shift
# enable and shift input are wired once they are placed.
foreach register $eco_registers {
    lassign $register name cell kind pins clock
    connect_pins [create_instance $name $cell] $pins
    incr added
}

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------
set swept_from {}
foreach endpoint $eco_endpoints {
    lassign $endpoint name pin reference
    set net [reference_net $reference]
    if {$name eq "port"} {
        set port [$block findBTerm $pin]
        set old [$port getNet]
        $port disconnect
        $port connect $net
    } else {
        set iterm [[$block findInst $name] findITerm $pin]
        set old [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
    }
    if {$old ne "NULL"} {
        dict set touched [$old getName] 1
        lappend swept_from $old
    }
}
puts "eco: [llength $eco_endpoints] endpoints of the release rewired"

# ----------------------------------------------------------------------------
# Sweep
# ----------------------------------------------------------------------------
# Cells that drive nothing go, and then their drivers, except registers,
# clock gates, SRAMs, ties, taps, the clock tree and dont_touch cells.
proc kept {inst} {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$inst isDoNotTouch]} {
        return 1
    }
    if {[regexp {^(SDF|DFF|ICG|TIE|TAPCELL|FILLER|DECAP)} [$master getName]]} {
        return 1
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

proc drives_nothing {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {[llength [$net getBTerms]]} {
            return 0
        }
        foreach load [$net getITerms] {
            if {$load ne $iterm} {
                return 0
            }
        }
    }
    return 1
}

# Cells go by name, since a cell can come up twice in one round.
set pending {}
foreach net $swept_from {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend pending [[$iterm getInst] getName]
        }
    }
}
foreach inst [$block getInsts] {
    lappend pending [$inst getName]
}
set removed {}
while {[llength $pending]} {
    set next {}
    foreach name $pending {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [kept $inst] || ![drives_nothing $inst]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            dict set touched [$net getName] 1
            if {![$iterm isOutputSignal]} {
                foreach driver [$net getITerms] {
                    if {[$driver isOutputSignal]} {
                        lappend next [[$driver getInst] getName]
                    }
                }
            }
        }
        lappend removed $name
        odb::dbInst_destroy $inst
    }
    set pending $next
}

# Nets left without pins
set nets_removed 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        dict unset touched $name
        incr nets_removed
    }
}

set out [open $build_dir/reports/eco1_swept.txt w]
foreach name [lsort $removed] {
    puts $out $name
}
close $out
puts "eco: $added cells added, [llength $removed] swept, $nets_removed nets removed"

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
# The nets whose pins changed are listed for the router.
set out [open $build_dir/7_1_netlist.nets w]
puts $out [join [lsort [dict keys $touched]] \n]
close $out
write_stage 7_1_netlist
