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
proc note {line} {
    global stream
    puts $line
    puts $stream $line
    flush $stream
}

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
proc add_diodes {pins} {
    global block diode_master diode_count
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
        set diode [odb::dbInst_create $block $diode_master "eco_diode_$diode_count"]
        lassign [$inst getLocation] x y
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        incr diode_count
    }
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
if {[sta::worst_slack_scene slow max] < 0} {
    repair_timing -setup -setup_margin 0.0 -max_passes 50
    note "setup repair: [timing_summary]"
}
if {[sta::worst_slack_scene fast min] < 0} {
    repair_timing -hold -hold_margin 0.03
    note "hold repair: [timing_summary]"
}

# Diodes on the gates over the ratio
set pins [antenna_pins $out/antenna_before.rpt]
add_diodes $pins
note "edit: [llength $pins] antenna diodes"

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
