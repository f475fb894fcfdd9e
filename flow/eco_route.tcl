# ECO on the routed database of ble_capture: detailed routing of the edit

source flow/setup.tcl
set out build/eco
set started [clock seconds]

read_db $out/edited.odb
set block [ord::get_db_block]
set_routing_layers -signal Metal1-Metal5 -clock Metal4-Metal5
set end_iter [expr {[info exists ::env(ROUTE_END_ITER)] ? $::env(ROUTE_END_ITER) : 64}]
detailed_route \
    -output_drc $out/drc.rpt \
    -droute_end_iter $end_iter \
    -verbose 1

set stream [open $out/eco.rpt a]
proc note {line} {
    global stream
    puts $line
    puts $stream $line
    flush $stream
}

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
proc wire_print {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return none
    }
    set data {}
    for {set i 0} {$i < [$wire length]} {incr i} {
        lappend data [$wire getData $i] [$wire getOpcode $i]
    }
    return [zlib crc32 $data]
}
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    set count [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$count > 1 && [$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
set changed {}
set clock_count 0
set stream_prints [open $out/clock_wires.txt]
while {[gets $stream_prints line] >= 0} {
    lassign $line name print
    incr clock_count
    set net [$block findNet $name]
    if {$net eq "NULL" || [wire_print $net] ne $print} {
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
note "route: $ruled nets under the clock rule"

# The database is written ahead of the extraction, which rewrites its wires.
# A changed clock wire rejects it: in eco-1 the router rewrote 1,069 clock
# nets, and the extraction then found core_clk off its port and ring_clk
# with no pin at all.
set rejected [expr {$markers > 0 || [llength $unrouted] > 0 || [llength $changed] > 0}]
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
set antenna_nets [check_antennas -report_file $out/antenna_after.rpt]
note "after: antenna nets $antenna_nets"
report_check_types -max_slew -max_capacitance -violators > $out/electrical_after.rpt
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 3 > $out/timing_after.rpt
report_checks -path_delay min -scenes fast -digits 3 >> $out/timing_after.rpt
note "route: [expr {[clock seconds] - $started}] s"
close $stream

if {$rejected} {
    error "detailed routing left $markers markers, [llength $unrouted] unrouted nets and [llength $changed] changed clock nets"
}
