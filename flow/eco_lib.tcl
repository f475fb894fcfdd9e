# Shared edit steps of the ECO sessions (flow/eco.tcl, flow/eco_antenna.tcl)
# The session sets block, out, stream (its report), clock_nets and
# clock_prints before it sources this file.

proc note {line} {
    global stream
    puts $line
    puts $stream $line
    flush $stream
}

# Pins of the antenna report
# A pin is listed when any layer of its section is marked VIOLATED.
proc antenna_pins {file} {
    set pins {}
    set pin {}
    set stream [open $file]
    while {[gets $stream line] >= 0} {
        if {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} {
            set pin $name
        } elseif {[regexp {^Net:} $line]} {
            set pin {}
        } elseif {$pin ne {} && [string match *VIOLATED* $line]} {
            lappend pins $pin
            set pin {}
        }
    }
    close $stream
    return [lsort -unique $pins]
}

# One diode beside each failing gate
# The kit's diode has 2.0 um2 of diffusion, which lifts the cumulative
# ratio from 200 to over 3,000.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_count 0
set diode_prefix eco_diode_
proc add_diodes {pins} {
    global block diode_master diode_count diode_prefix
    foreach pin $pins {
        set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
        set term_name [string range $pin [expr {[string last / $pin] + 1}] end]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ {}} $inst_name]]
        }
        if {$inst eq "NULL"} {
            error "antenna report names an unknown instance $inst_name"
        }
        set net [[$inst findITerm $term_name] getNet]
        set diode [odb::dbInst_create $block $diode_master "$diode_prefix$diode_count"]
        lassign [$inst getLocation] x y
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        incr diode_count
    }
}

# Antenna pins split by their net
# A diode on a clock net under the clock rule would reroute a held trunk
# wire, which the route rejects, so such a pin is left as it is; it stays in
# the report and fails the antenna check of sign-off. A leaf net carries no
# rule and may be routed again: its pin gets a diode like a signal pin, and
# the net is listed in clock_released.txt, so that the route expects its new
# wire. Returns the signal and leaf pins, and the pins left.
proc split_clock_pins {pins} {
    global block clock_prints out
    set signal {}
    set clock {}
    set released {}
    foreach pin $pins {
        # The database keeps the escapes of a name with two indices
        # (u_pfb.coeff2\[3\]\[4\]$_DFF_P_) and drops those of one with a
        # single index, so the name is tried as reported first.
        set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ {}} $inst_name]]
        }
        if {$inst eq "NULL"} {
            error "antenna report names an unknown instance $inst_name"
        }
        set net [[$inst findITerm [string range $pin [expr {[string last / $pin] + 1}] end]] getNet]
        if {![dict exists $clock_prints [$net getName]]} {
            lappend signal $pin
        } elseif {[$net getNonDefaultRule] eq "NULL"} {
            lappend signal $pin
            lappend released [$net getName]
        } else {
            lappend clock $pin
        }
    }
    set stream_released [open $out/clock_released.txt a]
    foreach name [lsort -unique $released] {
        puts $stream_released $name
    }
    close $stream_released
    return [list $signal $clock]
}

# Cells and nets before an edit
proc take_snapshot {} {
    global block cells pin_counts
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
    }
    set pin_counts [dict create]
    foreach net [$block getNets] {
        dict set pin_counts [$net getName] [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    }
}

# Clock metal over new cells
# The ECO route holds every clock wire where it is, so a new cell with a
# pin under clock metal on Metal1 or Metal2 cannot be reached (in a trial,
# a leaf wire of a lane clock ran over a new buffer's input). The clock
# shapes there are sorted into 10 um bins, and a pin within 0.3 um of one
# gives a conflict.
proc clock_shapes {} {
    global clock_nets
    set bins [dict create]
    set iterator [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    foreach net $clock_nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $iterator begin $wire
        while {[$iterator getNextPath $path]} {
            while {[$iterator getNextShape $path_shape]} {
                set shape [odb::dbWirePathShape_shape_get $path_shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    set layer [$via getBottomLayer]
                } else {
                    set layer [$shape getTechLayer]
                }
                if {[$layer getName] ni {Metal1 Metal2}} continue
                set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                for {set bx [expr {[$shape xMin] / 10000}]} {$bx <= [$shape xMax] / 10000} {incr bx} {
                    for {set by [expr {[$shape yMin] / 10000}]} {$by <= [$shape yMax] / 10000} {incr by} {
                        dict lappend bins $bx,$by $box
                    }
                }
            }
        }
    }
    return $bins
}

proc clock_conflicts {cells bins} {
    set conflicts {}
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            set pin [$iterm getBBox]
            set x1 [expr {[$pin xMin] - 300}]
            set y1 [expr {[$pin yMin] - 300}]
            set x2 [expr {[$pin xMax] + 300}]
            set y2 [expr {[$pin yMax] + 300}]
            for {set bx [expr {$x1 / 10000}]} {$bx <= $x2 / 10000} {incr bx} {
                for {set by [expr {$y1 / 10000}]} {$by <= $y2 / 10000} {incr by} {
                    if {![dict exists $bins $bx,$by]} continue
                    foreach box [dict get $bins $bx,$by] {
                        lassign $box cx1 cy1 cx2 cy2
                        if {$cx1 < $x2 && $x1 < $cx2 && $cy1 < $y2 && $y1 < $cy2} {
                            lappend conflicts $box
                        }
                    }
                }
            }
        }
    }
    return [lsort -unique $conflicts]
}

# Legalize the edit
# Unchanged cells are locked around detailed_placement, so that only new
# cells move, and get their own status back after it. A net is rerouted
# when it is new, has gained or lost a pin, or reaches a cell that moved or
# changed master.
proc legalize_and_release {} {
    global block cells pin_counts clock_prints clock_nets

    set movable {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
        } else {
            lappend movable $inst
        }
    }
    detailed_placement

    # A new cell under clock metal is pushed off it by a placement blockage
    # over the clock shape, 0.5 um wider on each side. The blockages are
    # removed after legalization.
    set bins [clock_shapes]
    set blockages {}
    for {set round 0} {$round < 5} {incr round} {
        set conflicts [clock_conflicts $movable $bins]
        if {$conflicts eq {}} break
        foreach box $conflicts {
            lassign $box x1 y1 x2 y2
            lappend blockages [odb::dbBlockage_create $block [expr {$x1 - 500}] [expr {$y1 - 500}] [expr {$x2 + 500}] [expr {$y2 + 500}]]
        }
        detailed_placement
    }
    note "edit: [llength $blockages] clock shapes over new cells' pins, [llength [clock_conflicts $movable $bins]] left after [expr {$round}] rounds of legalization"
    foreach blockage $blockages {
        odb::dbBlockage_destroy $blockage
    }

    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus [lindex [dict get $cells $name] 1]
        }
    }
    check_placement -verbose

    set touched [dict create]
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$net getSigType] in {POWER GROUND}} continue
        set count [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        if {![dict exists $pin_counts $name] || [dict get $pin_counts $name] != $count} {
            dict set touched $name $net
        }
    }
    foreach inst $movable {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            dict set touched [$net getName] $net
        }
    }
    set clock_touched {}
    dict for {name net} $touched {
        if {[dict exists $clock_prints $name]} {
            lappend clock_touched $name
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    note "edit: [llength $movable] cells placed, [dict size $touched] nets to route, [llength $clock_touched] of them clock nets [lrange $clock_touched 0 9]"
}
