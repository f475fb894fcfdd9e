# ECO on the routed database of ble_capture: a diode round after the ECO's
# own route (the edit session; flow/eco_route.tcl routes the result)
#
# The ECO's route changes nets that no check saw before it: the new buffers'
# nets and the signal nets released around the edit. In eco-4, one released
# net came out at an antenna ratio of 224 against 200. The make target
# therefore runs this edit and the route again, as long as the route's own
# antenna check reports a net, for at most two more rounds. Round N reads
# the database of round N-1 and the antenna report of its route.

source flow/setup.tcl
set out build/eco
set started [clock seconds]
if {![info exists ::env(ECO_ROUND)] || ![string is integer -strict $::env(ECO_ROUND)] || $::env(ECO_ROUND) < 2} {
    error "ECO_ROUND must name a round from 2 on"
}
set round $::env(ECO_ROUND)
set previous [expr {$round - 1}]

read_db $out/round$previous.odb
set_dont_use $kit(dont_use)
set_layers
set block [ord::get_db_block]

set stream [open $out/eco.rpt a]
source flow/eco_lib.tcl
set diode_prefix eco_diode_r${round}_
set gate_buffer_prefix eco_antenna_buffer_r${round}_
set gate_buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set gate_buffer_count 0

# The instance and terminal of a reported pin
proc report_iterm {pin} {
    global block
    set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set term_name [string range $pin [expr {[string last / $pin] + 1}] end]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
        error "antenna report names an unknown instance $inst_name"
    }
    set iterm [$inst findITerm $term_name]
    if {$iterm eq "NULL"} {
        error "antenna report names an unknown pin $pin"
    }
    return $iterm
}

# Pins split by whether their net already has a diode within 10 um of the
# gate. Returns the pins for a diode and the pins for a buffer.
proc split_diode_pins {pins} {
    global block
    set reach [expr {10 * [$block getDbUnitsPerMicron]}]
    set diode_pins {}
    set buffer_pins {}
    foreach pin $pins {
        set iterm [report_iterm $pin]
        lassign [[$iterm getInst] getLocation] x y
        set beside 0
        foreach other [[$iterm getNet] getITerms] {
            set inst [$other getInst]
            if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} continue
            lassign [$inst getLocation] dx dy
            if {abs($dx - $x) <= $reach && abs($dy - $y) <= $reach} {
                set beside 1
            }
        }
        if {$beside} {
            lappend buffer_pins $pin
        } else {
            lappend diode_pins $pin
        }
    }
    return [list $diode_pins $buffer_pins]
}

# A buffer in front of each gate: the gate moves to a new net driven by the
# buffer, placed at the gate and legalized with the other new cells.
proc add_gate_buffers {pins} {
    global block gate_buffer_master gate_buffer_count gate_buffer_prefix
    if {$gate_buffer_master eq "NULL"} {
        error "the kit has no sg13g2_buf_8"
    }
    foreach pin $pins {
        set iterm [report_iterm $pin]
        set net [$iterm getNet]
        set name $gate_buffer_prefix$gate_buffer_count
        set buffer [odb::dbInst_create $block $gate_buffer_master $name]
        set gate_net [odb::dbNet_create $block ${name}_net]
        if {$buffer eq "NULL" || $gate_net eq "NULL"} {
            error "could not create the buffer $name or its net"
        }
        $iterm disconnect
        $iterm connect $gate_net
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $gate_net
        lassign [[$iterm getInst] getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr gate_buffer_count
    }
}

# Clock nets as the first edit found them
# Their names and wire prints are in clock_wires.txt, which the route
# compares again after this round.
set clock_nets {}
set clock_prints [dict create]
set stream_prints [open $out/clock_wires.txt]
while {[gets $stream_prints line] >= 0} {
    lassign $line name print
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "clock net $name of the first edit is missing"
    }
    lappend clock_nets $net
    dict set clock_prints $name $print
}
close $stream_prints

# Routing resources as the global-route stage set them
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4-Metal5 0.05

remove_fillers
take_snapshot
global_route -start_incremental

# Diodes on the gates over the ratio, other than on clock nets
lassign [split_clock_pins [antenna_pins $out/antenna_round$round.rpt]] pins clock_pins
if {$pins eq {} && $clock_pins eq {}} {
    error "the antenna report of round $previous names no pin"
}
note "round $round: [llength $pins] antenna diodes [lrange $pins 0 9], [llength $clock_pins] pins on clock nets left [lrange $clock_pins 0 9]"
if {$pins eq {}} {
    # Nothing to edit: round N-1 stands, and the rounds stop.
    close $stream
    file copy -force $out/round$previous.odb $out/ble_capture.odb
    close [open $out/antenna_stop w]
    exit
}
# A gate whose net already has a diode beside it from an earlier round gets
# a buffer instead of another diode. In release-4 the rounds placed three
# diodes within 4 um of u_match._22804_/A, and the router joined each of
# them to the net only on Metal3, so the Metal2 piece at the gate stayed
# at a ratio of 212.9 against 200 through every round. The buffer takes
# the gate off the long net: the gate is left on a short net from the
# buffer's output, and the long net ends on the buffer's input, whose gate
# area (sg13g2_buf_8, 0.7254 um2 against the nor2's 0.2418) gives the same
# metal about a third of the ratio.
lassign [split_diode_pins $pins] diode_pins buffer_pins

# A buffer in front of a clock pin would add to its insertion delay, so a
# leaf pin that a diode did not mend is left.
set gate_pins {}
foreach pin $buffer_pins {
    if {[dict exists $clock_prints [[[report_iterm $pin] getNet] getName]]} {
        lappend clock_pins $pin
    } else {
        lappend gate_pins $pin
    }
}
set buffer_pins $gate_pins
if {$diode_pins eq {} && $buffer_pins eq {}} {
    note "round $round: nothing to edit, [llength $clock_pins] pins on clock nets left [lrange $clock_pins 0 9]"
    close $stream
    file copy -force $out/round$previous.odb $out/ble_capture.odb
    close [open $out/antenna_stop w]
    exit
}
note "round $round: [llength $buffer_pins] gates with a diode beside them from an earlier round get a buffer [lrange $buffer_pins 0 9]"
add_diodes $diode_pins
add_gate_buffers $buffer_pins

legalize_and_release

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

utl::teeStringBegin
global_route -end_incremental -allow_congestion -verbose -congestion_report_file $out/congestion_round$round.rpt
set messages [utl::teeStringEnd]
set overflow {}
foreach line [split $messages \n] {
    if {[regexp {^Total\s.*\s(\d+)\s*$} $line -> total]} {
        set overflow $total
    }
}
note "round $round: global route overflow $overflow"
if {$overflow eq {} || $overflow > 0} {
    error "the incremental global route left overflow, or gave no figure"
}

note "round $round: [expr {[clock seconds] - $started}] s"
close $stream
write_db $out/edited.odb
