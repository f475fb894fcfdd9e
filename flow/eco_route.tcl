# ECO on the routed database of ble_capture: detailed routing of the edit

source flow/setup.tcl
set out build/eco
set started [clock seconds]

read_db $out/edited.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set stream [open $out/eco.rpt a]
proc note {line} {
    global stream
    puts $line
    puts $stream $line
    flush $stream
}

proc wire_print {wire} {
    if {$wire eq "NULL"} {
        return none
    }
    set data {}
    for {set i 0} {$i < [$wire length]} {incr i} {
        lappend data [$wire getData $i] [$wire getOpcode $i]
    }
    return [zlib crc32 $data]
}

# Held nets
# Detailed routing rewrites wires that it was not asked to route (in eco-1,
# 1,069 clock nets, with core_clk and ring_clk cut from their ports). So
# every net that kept its wire through the edit is held while the router
# runs: its wire is detached from the net, its shapes are copied into
# special wiring, and the net is marked special. The router then reads it
# as fixed metal and routes only the nets that the edit left without wires.
# The held nets' guides are set aside as well, since the router would take
# a special net with guides for one to route.
source flow/hold_wires.tcl

# Nets released around the edit
# The router cannot reach a pin whose access points lie under held metal.
# With every net held, eco-1's edit kept 13 shorts on Metal2 at new
# buffers' pins through eleven passes. So a signal net with metal within
# 2 um of a pin of a net to route is left to the router with its wire and
# guides. Clock nets are held wherever they run.
set clock_names [dict create]
set stream_prints [open $out/clock_wires.txt]
while {[gets $stream_prints line] >= 0} {
    dict set clock_names [lindex $line 0] 1
}
close $stream_prints

set margin 2000
set bin_size 10000
set windows [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        set window [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        lassign $window x1 y1 x2 y2
        for {set bx [expr {$x1 / $bin_size}]} {$bx <= $x2 / $bin_size} {incr bx} {
            for {set by [expr {$y1 / $bin_size}]} {$by <= $y2 / $bin_size} {incr by} {
                dict lappend windows $bx,$by $window
            }
        }
    }
}

proc near_edit {shapes} {
    global windows bin_size
    foreach shape $shapes {
        lassign $shape object x1 y1 x2 y2
        for {set bx [expr {$x1 / $bin_size}]} {$bx <= $x2 / $bin_size} {incr bx} {
            for {set by [expr {$y1 / $bin_size}]} {$by <= $y2 / $bin_size} {incr by} {
                if {![dict exists $windows $bx,$by]} continue
                foreach window [dict get $windows $bx,$by] {
                    lassign $window wx1 wy1 wx2 wy2
                    if {$x1 < $wx2 && $wx1 < $x2 && $y1 < $wy2 && $wy1 < $y2} {
                        return 1
                    }
                }
            }
        }
    }
    return 0
}

set clock_grow [expr {round(0.21 * [$block getDbUnitsPerMicron])}]
set held {}
set held_prints [dict create]
set released_prints [dict create]
set clock_near 0
set guides {}
set box_count 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    set name [$net getName]
    set shapes [wire_shapes $net]
    set near [near_edit $shapes]
    if {$near && ![dict exists $clock_names $name]} {
        dict set released_prints $name [wire_print [$net getWire]]
        continue
    }
    incr clock_near $near
    dict set held_prints $name [wire_print [$net getWire]]
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend guides [list $net [$guide getLayer] [$guide getViaLayer] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    $net clearGuides
    # A net under the clock rule is held 0.21 um wider on Metal4 and Metal5
    # (the rule's spacing of 0.42 um less the layers' 0.21 um), as the
    # trunk-first route holds it; held at its drawn width, a net that the
    # ECO rerouted came 0.21 um from core_clk_tap_6_net on Metal4.
    if {[$net getNonDefaultRule] ne "NULL"} {
        lassign [hold_net $net $shapes [dict create Metal4 $clock_grow Metal5 $clock_grow]] wire swire
    } else {
        lassign [hold_net $net $shapes] wire swire
    }
    lappend held $net $wire $swire
    incr box_count [llength $shapes]
}
set to_route 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    incr to_route
}
note "route: [expr {[llength $held] / 3}] nets held ($box_count shapes, [llength $guides] guides set aside, $clock_near of them clock nets near the edit), [dict size $released_prints] signal nets released near the edit, $to_route nets to route"

clear_access_points

set_routing_layers -signal Metal1-Metal5 -clock Metal4-Metal5
set end_iter [expr {[info exists ::env(ROUTE_END_ITER)] ? $::env(ROUTE_END_ITER) : 64}]
detailed_route \
    -output_drc $out/drc.rpt \
    -droute_end_iter $end_iter \
    -verbose 1

# Held nets back
# Each held net loses its special wiring and gets its own wire back.
set rewired 0
foreach {net wire swire} $held {
    odb::dbSWire_destroy $swire
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rewired
    }
    $wire attach $net
}
foreach guide $guides {
    lassign $guide net layer via_layer x1 y1 x2 y2 congested on_term jumper
    set restored [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
    $restored setIsConnectedToTerm $on_term
    $restored setIsJumper $jumper
}
set held_changed {}
dict for {name print} $held_prints {
    if {[wire_print [[$block findNet $name] getWire]] ne $print} {
        lappend held_changed $name
    }
}
set released_changed 0
dict for {name print} $released_prints {
    if {[wire_print [[$block findNet $name] getWire]] ne $print} {
        incr released_changed
    }
}
note "route: [expr {[llength $held] / 3}] held nets restored, [llength $held_changed] with other wires [lrange $held_changed 0 9], $rewired given wires by the router"
note "route: $released_changed of [dict size $released_prints] released signal nets rerouted"

set markers 0
if {[file exists $out/drc.rpt]} {
    set markers [llength [regexp -all -inline {violation type} [exec cat $out/drc.rpt]]]
}
note "route: detailed routing markers $markers"

set_dont_use $kit(dont_use)
set ::clock_tree_built 1
read_sdc constraints/ble_capture_func.sdc
set_layers

# Routed nets and unchanged clock wires
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    set count [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$count > 1 && [$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
# Leaf clock nets that an antenna diode joined are routed again on purpose
set released [dict create]
if {[file exists $out/clock_released.txt]} {
    set stream_released [open $out/clock_released.txt]
    while {[gets $stream_released line] >= 0} {
        dict set released $line 1
    }
    close $stream_released
}
set changed {}
set rerouted {}
set clock_count 0
set stream_prints [open $out/clock_wires.txt]
while {[gets $stream_prints line] >= 0} {
    lassign $line name print
    incr clock_count
    set net [$block findNet $name]
    if {$net ne "NULL" && [dict exists $released $name]} {
        lappend rerouted $name
    } elseif {$net eq "NULL" || [wire_print [$net getWire]] ne $print} {
        lappend changed $name
    }
}
close $stream_prints
set ruled 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        incr ruled
    }
}
note "route: [llength $unrouted] unrouted nets [lrange $unrouted 0 9]"
note "route: [llength $changed] of $clock_count clock nets with other wires [lrange $changed 0 9]"
note "route: [llength $rerouted] leaf clock nets routed again for a diode [lrange $rerouted 0 9]"
note "route: $ruled nets under the clock rule"

# The database is written ahead of the extraction, which rewrites its wires.
# A changed clock wire rejects it: in eco-1 the router rewrote 1,069 clock
# nets, and the extraction then found core_clk off its port and ring_clk
# with no pin at all.
set rejected [expr {$markers > 0 || [llength $unrouted] > 0 || [llength $changed] > 0 || [llength $held_changed] > 0}]
if {$rejected} {
    write_db $out/rejected.odb
} else {
    write_db $out/ble_capture.odb
}

# Sign-off's view of the result
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit(platform)/IHP_rcx_patterns.rules
write_spef $out/after.spef
foreach corner {slow fast} {
    exec python3 flow/scale_spef.py --corner $corner $out/after.spef $out/after_$corner.spef
    read_spef -corner $corner $out/after_$corner.spef
}
set setup [sta::time_sta_ui [sta::worst_slack_scene slow max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd slow max]]
set hold [sta::time_sta_ui [sta::worst_slack_scene fast min]]
note [format "after: setup WNS %.3f ns, TNS %.1f ns (slow), hold WNS %.3f ns (fast)" $setup $tns $hold]
note "after: slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"
report_check_types -max_slew -max_capacitance -violators > $out/electrical_after.rpt
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 3 > $out/timing_after.rpt
report_checks -path_delay min -scenes fast -digits 3 >> $out/timing_after.rpt
note "route: [expr {[clock seconds] - $started}] s"
close $stream

if {$rejected} {
    error "detailed routing left $markers markers, [llength $unrouted] unrouted nets, [llength $changed] changed clock nets and [llength $held_changed] changed held nets"
}
