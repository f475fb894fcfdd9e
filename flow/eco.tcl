# ECO on the routed database of ble_capture: slew, SRAM loads and antennas
# (the edit session; flow/eco_route.tcl routes the result)

source flow/setup.tcl
set out build/eco
set started [clock seconds]

read_db build/route/ble_capture.odb
set_dont_use $kit(dont_use)
set ::clock_tree_built 1
# The functional constraints with scan_en and test_mode held low, as the
# final stage and sign-off read them.
read_sdc constraints/ble_capture_func.sdc
set_layers
set block [ord::get_db_block]

source flow/eco_names.tcl

proc timing_summary {} {
    set setup [sta::time_sta_ui [sta::worst_slack_scene slow max]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd slow max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene fast min]]
    return [format "setup WNS %.3f ns, TNS %.1f ns (slow), hold WNS %.3f ns (fast)" $setup $tns $hold]
}

proc electrical_summary {} {
    return "slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"
}

set report $out/eco.rpt
set stream [open $report w]
source flow/eco_lib.tcl

# Parasitics of the extraction session
# The extraction rewrites every wire in the database's order, and detailed
# routing then misreads a turn into an extended point as a diagonal segment
# (DRT-1010, 70 nets at SRAM pins). So extraction and the antenna check run
# in a session of their own (flow/eco_extract.tcl), and this one reads
# their files.
foreach corner {slow fast} {
    read_spef -corner $corner $out/before_$corner.spef
}
note "before: [timing_summary]"
note "before: [electrical_summary]"
report_check_types -max_slew -max_capacitance -violators > $out/electrical_before.rpt
note "before: antenna nets [exec cat $out/antenna_before.count]"

# Clock wires
# Every clock net is fingerprinted from its wire encoding, so that a reroute
# of the double-width trunk shows in the report. A post-route antenna repair
# once wrote 154 of its segments back as single points.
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
set clock_nets [sta::find_all_clk_nets]
set clock_prints [dict create]
foreach net $clock_nets {
    dict set clock_prints [$net getName] [wire_print $net]
}
set rule [$block findNonDefaultRule clock_double]
set ruled_before 0
foreach net $clock_nets {
    if {[$net getNonDefaultRule] ne "NULL"} {
        incr ruled_before
    }
}
note "clock nets [llength $clock_nets], $ruled_before under the clock rule"
set stream_prints [open $out/clock_wires.txt w]
dict for {name print} $clock_prints {
    puts $stream_prints [list $name $print]
}
close $stream_prints

# Routing resources as the global-route stage set them
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4-Metal5 0.05

# Buffers at the drivers of the failing nets
# The failing nets are small cells (and two SRAM outputs) driving 150 to
# 500 um of routed wire. Each driver gets a strong buffer beside its pin,
# which then drives the wire, so that the driver sees only a stub. The
# pins are picked on the extracted parasitics at a 10% margin, with the
# limits tightened for the selection only. repair_design was tried first,
# but it judges the nets it splits on their old extracted wire and left 18
# of the 41 pins over the limit in its own estimate.
remove_fillers
take_snapshot
global_route -start_incremental

set_max_transition 0.675 [current_design]
set_max_transition -data_path 0.675 [all_clocks]
report_check_types -max_slew -max_capacitance -violators > $out/electrical_margin.rpt
set_max_transition 0.75 [current_design]
set_max_transition -data_path 0.75 [all_clocks]

set drivers {}
foreach line [split [exec cat $out/electrical_margin.rpt] \n] {
    if {![regexp {^(\S+/\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+} $line -> name]} continue
    set net [get_nets -of_objects [get_pins $name]]
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
        lappend drivers [get_full_name $driver]
    }
}

# SRAM outputs by their load
# The capacitance check reports no SRAM output pin, not even with a limit
# set on the pins, so route-9 kept A_DOUT[21] of u_cs1 at 64.74 fF against
# 64 fF. Each SRAM output's net is measured directly, at the same margin.
set scene [sta::find_scene slow]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {{} NULL}} continue
    if {[$net capacitance $scene max] > 57.6e-15} {
        lappend drivers [get_full_name $pin]
    }
}
set drivers [lsort -unique $drivers]
set buffer_count 0
foreach name $drivers {
    set box [[sta::sta_to_db_pin [get_pins $name]] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set microns [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell sg13g2_buf_4 \
        -net [get_full_name [get_nets -of_objects [get_pins $name]]] \
        -location [list [expr {double($x) / $microns}] [expr {double($y) / $microns}]] \
        -buffer_name eco_buffer_$buffer_count \
        -net_name eco_net_$buffer_count
    incr buffer_count
}
note "repair: $buffer_count buffers at the drivers [lrange $drivers 0 9]"
note "repair: [timing_summary]"
note "repair: [electrical_summary]"

# Timing after the repair
# The read paths of the SRAMs have little setup slack, so a buffer at an
# SRAM output can cost setup there.
# With ECO_SETUP_MARGIN set, setup is repaired up to that margin on the
# extracted parasitics, and not only where it fails.
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.0}]
if {[sta::time_sta_ui [sta::worst_slack_scene slow max]] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -max_passes 50
    note "setup repair to $setup_margin ns: [timing_summary]"
}
if {[sta::worst_slack_scene fast min] < 0} {
    repair_timing -hold -hold_margin 0.03
    note "hold repair: [timing_summary]"
}

# Diodes on the gates over the ratio
lassign [split_clock_pins [antenna_pins $out/antenna_before.rpt]] pins clock_pins
add_diodes $pins
note "edit: [llength $pins] antenna diodes, [llength $clock_pins] pins on clock nets left [lrange $clock_pins 0 9]"

# Diodes on the buffers' nets
# Those nets are routed after the diodes go in, so their ratio is unknown
# here. In eco-3 the buffer at u_cs1's A_DOUT[21] left its net to the read
# register at a ratio of 255 on Metal3. Every gate on a buffer's net that
# spans more than 100 um gets a diode beside it.
set span_limit [expr {100 * [$block getDbUnitsPerMicron]}]
set gates {}
# insert_buffer appends a number to the name that it is given.
foreach buffer [$block getInsts] {
    if {![string match eco_buffer_* [$buffer getName]]} continue
    set net [[$buffer findITerm X] getNet]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span <= $span_limit} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
            lappend gates [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
    }
}
add_diodes $gates
note "edit: [llength $gates] diodes on the buffers' nets"

legalize_and_release

# Fill cells
# Placed before detailed routing, as in the route stage.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

utl::teeStringBegin
global_route -end_incremental -allow_congestion -verbose -congestion_report_file $out/congestion.rpt
set messages [utl::teeStringEnd]
set overflow {}
foreach line [split $messages \n] {
    if {[regexp {^Total\s.*\s(\d+)\s*$} $line -> total]} {
        set overflow $total
    }
}
note "edit: global route overflow $overflow"
if {$overflow eq {} || $overflow > 0} {
    error "the incremental global route left overflow, or gave no figure"
}

note "edit: [expr {[clock seconds] - $started}] s"
close $stream
write_db $out/edited.odb
