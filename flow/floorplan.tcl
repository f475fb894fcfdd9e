# Floorplan of ble_capture

source flow/setup.tcl
set out build/floorplan

read_verilog build/synth/ble_capture.v
link_design ble_capture
set_dont_use $kit(dont_use)
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }
proc dbu {value} { return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}] }
proc snap {value pitch} { return [expr {round(round($value / $pitch) * $pitch * 1000) / 1000.0}] }
proc snap_up {value pitch} { return [expr {round(ceil($value / $pitch) * $pitch * 1000) / 1000.0}] }

# Synthesized cell and macro area
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Outline
# The frozen outline, as fixed figures: a core of 8,966 sites by 228 rows,
# with 20 sites and two rows of margin. The synthesized cells and macros
# fill 52% of it, which flow/check_floorplan.py reports.
set row_height 3.78
set site_width 0.48
set core_width [expr {8966 * $site_width}]
set core_height [expr {228 * $row_height}]
set margin_x [expr {20 * $site_width}]
set margin_y [expr {2 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $kit(site) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Tracks
# The platform's Metal1 to Metal5 tracks miss the cell pin grid. These
# pitches follow the sites (0.48) and the rows (0.42 steps).
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Scan flops
# Flops become scan flops before the power grid, since scan_replace crashes
# on IHP once the grid is built. Stitching follows placement.
scan_replace

# Tie cells
repair_tie_fanout -separation 40 sg13g2_tielo/L_LO
repair_tie_fanout -separation 40 sg13g2_tiehi/L_HI

# Unit area after scan and ties, by instance name prefix, with the placer's
# padding of one site on either side
set unit_area [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set unit [lindex [split [$inst getName] .] 0]
    set area [expr {([um [$master getWidth]] + 2 * $site_width) * [um [$master getHeight]]}]
    dict set unit_area $unit [expr {[dict exists $unit_area $unit] ? [dict get $unit_area $unit] + $area : $area}]
}
proc area_of {units} {
    set total 0.0
    foreach unit $units {
        if {[dict exists $::unit_area $unit]} {
            set total [expr {$total + [dict get $::unit_area $unit]}]
        }
    }
    return $total
}

# Macros by name
proc macro {path} {
    set inst [[ord::get_db_block] findInst "$path.u_macro"]
    if {$inst eq "NULL"} {
        error "no macro $path.u_macro in the netlist"
    }
    return $inst
}
proc macro_width {path} { return [um [[[macro $path] getMaster] getWidth]] }
proc macro_height {path} { return [um [[[macro $path] getMaster] getHeight]] }

# Macro columns
# Five columns in data-flow order, one macro of each in the north and south
# rows. A column is as wide as its wider macro.
set columns {
    u_pfb.u_dl0 u_pfb.u_dl1
    u_demod.u_cs0 u_demod.u_cs1
    u_match.u_tag0 u_match.u_tag1
    u_match.u_lrec0 u_match.u_lrec1
    u_recb.u_pkt0 u_recb.u_pkt1
}
set column_count [expr {[llength $columns] / 2}]
set column_width {}
set band_height {}
foreach {north south} $columns {
    lappend column_width [expr {max([macro_width $north], [macro_width $south])}]
}

# Halos
# Every pin of these macros is on the edge that faces the center band, so
# only that edge keeps the full halo for pin access. The sides carry no pin
# and get a narrow one, which leaves room for the grid's straps between
# neighbours.
set halo 40.0
set halo_side 10.0
foreach {north south} $columns {
    lappend band_height [expr {$core_height - [macro_height $north] - [macro_height $south] - 2 * $halo}]
}

# Full-height width
# What the columns and their side halos leave of the core width is
# full-height space. The east end keeps a strip for the output stage and
# the rec_* buffers, the rest goes to the front, where the logic is densest:
# the west band and the gap between the delay-line and channel-state
# columns.
set east_width 30.0
set free [expr {$core_width - [tcl::mathop::+ {*}$column_width] - 2 * $column_count * $halo_side - $east_width}]
if {$free < 0} {
    error "the core is too narrow for its macro columns"
}

# Stretches at one density
# The west units and the front units (pfb_filter, dft40, demod) are sized at
# one density over the core from its west edge to three quarters of the tag
# column, so that demod runs from its channel-state macros into the tag
# column and the east quarter of that column is left to the lookup. At half
# the tag column the front came to 0.765 and placed with 393 squares of
# 20 um over 90% cell density, while the matcher and learner filled less
# than half of their stretch. The west
# band takes the west units at that density, and the gap between the
# delay-line and channel-state columns the rest of the full-height width.
# The capacity of that stretch does not depend on how the width is split
# between the two, only on the columns: a column's band, a side-halo strip
# at the lower of its neighbours' bands, and the free width at full height.
set west_units {u_smp u_fifo u_ring u_regs u_init u_rst_core u_rst_smp u_rst_ring u_rst_init u_rst_fifo u_rst_regs}
set front_units {u_pfb u_dft u_demod u_rst_pfb u_rst_dft u_rst_demod}
set middle_units {u_match u_learn u_rst_match u_rst_learn}
set back_units {u_recb u_rst_recb}
set band_dl [lindex $band_height 0]
set band_cs [lindex $band_height 1]
set band_tag [lindex $band_height 2]
set tag_share 0.75
set capacity [expr {$free * $core_height \
    + $halo_side * $band_dl + [lindex $column_width 0] * $band_dl + 2 * $halo_side * min($band_dl, $band_cs) \
    + [lindex $column_width 1] * $band_cs + 2 * $halo_side * min($band_cs, $band_tag) \
    + [lindex $column_width 2] * $tag_share * $band_tag}]
set density [expr {([area_of $west_units] + [area_of $front_units]) / $capacity}]
set west_width [snap [expr {[area_of $west_units] / $density / $core_height}] $site_width]
set front_gap [expr {$free - $west_width}]

set core_x $margin_x
set core_y $margin_y
set core_top [expr {$margin_y + $core_height}]
set core_right [expr {$margin_x + $core_width}]
set column_x {}
set x [expr {$core_x + $west_width + $halo_side}]
for {set column 0} {$column < $column_count} {incr column} {
    set x [snap $x $site_width]
    lappend column_x $x
    set x [expr {$x + [lindex $column_width $column] + 2 * $halo_side}]
    if {$column == 0} {
        set x [expr {$x + $front_gap}]
    }
}
if {$core_right - ([lindex $column_x end] + [lindex $column_width end] + $halo_side) < $east_width - 1.0} {
    error "the macro columns overrun the east end"
}

# Macro rows
# North macros stand in R0 and south macros in MX, so all their pins face
# the center band, which no macro enters.
proc put {path x y orientation} {
    set inst [macro $path]
    place_macro -macro_name [$inst getName] -location [list [snap $x 0.005] [snap $y 0.005]] -orientation $orientation
    $inst setPlacementStatus FIRM
}
foreach {north south} $columns x $column_x {
    put $north $x [expr {$core_top - [macro_height $north]}] R0
    put $south $x $core_y MX
}

# Keep-outs
# Rows are cut under each macro and its halo.
cut_rows -halo_width_x $halo_side -halo_width_y $halo

# Macro legality
set placed {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend placed [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$inst getName]]
}
foreach first $placed {
    lassign $first ax0 ay0 ax1 ay1 name
    if {$ax0 < $core_x - 0.001 || $ay0 < $core_y - 0.001 || $ax1 > $core_right + 0.001 || $ay1 > $core_top + 0.001} {
        error "macro $name lies outside the core"
    }
    foreach second $placed {
        lassign $second bx0 by0 bx1 by1 other
        if {$name ne $other && $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
            error "macros $name and $other overlap"
        }
    }
}

# Unit guides
# Each stretch of the band gets a guide for its units: the west band, the
# front from the delay-line column into the tag column, the
# middle to the end of the link-record column and the back to the east edge.
# A guide spans the full core height, since the placer counts its bounding
# box anyway (flow/global.tcl fills the macro rows of that box during global
# placement). The units of a guide are kept in its "units" property, and the
# global placement stage assigns their cells.
set x_front [lindex $column_x 0]
set x_middle [expr {[lindex $column_x 2] + [lindex $column_width 2] * $tag_share}]
set x_middle [snap $x_middle $site_width]
set x_back [expr {[lindex $column_x 3] + [lindex $column_width 3] + $halo_side}]
set x_back [snap $x_back $site_width]
set guides [list \
    west $west_units [list $core_x $x_front] \
    front $front_units [list $x_front $x_middle] \
    middle $middle_units [list $x_middle $x_back] \
    back $back_units [list $x_back $core_right]]
foreach {name units span} $guides {
    lassign $span x0 x1
    set region [odb::dbRegion_create $block $name]
    $region setRegionType SUGGESTED
    odb::dbBox_create $region [dbu $x0] [dbu $core_y] [dbu $x1] [dbu $core_top]
    odb::dbStringProperty_create $region units $units
}

# Halo figures for the later stages and the floorplan check
odb::dbDoubleProperty_create $block halo_pin_um $halo
odb::dbDoubleProperty_create $block halo_side_um $halo_side

# Pins
# Everything enters at the west end, on either side of core_clk on the
# center line, and the records leave at the east end. Clock pins are on
# Metal5 at twice the minimum width, signal pins on Metal3.
set pin_pitch 4.2
set track 0.42
set center_track [expr {round(($die_height / 2) / $track) * $track}]
proc bits {name width {order down}} {
    set names {}
    for {set i 0} {$i < $width} {incr i} {
        set bit [expr {$order eq "down" ? $width - 1 - $i : $i}]
        lappend names "$name\[$bit\]"
    }
    return $names
}
set west_north [concat [bits ring_out_data 8] ring_out_valid [bits ring_in_data 8] ring_in_valid ring_rst_n ring_clk \
    smp_rst_n smp_clk [bits smp_q 8] [bits smp_i 8]]
set west_south [concat core_rst_n test_mode scan_en [bits scan_in 8 up] [bits scan_out 8 up]]
set east_pins [concat rec_ready rec_valid rec_last [bits rec_data 32]]
set clocks {core_clk smp_clk ring_clk}

proc pin {name x y} {
    if {$name in $::clocks} {
        place_pin -pin_name $name -layer Metal5 -location [list $x $y] -pin_size {1.0 0.4} -force_to_die_boundary
    } else {
        place_pin -pin_name $name -layer Metal3 -location [list $x $y] -pin_size {0.8 0.2} -force_to_die_boundary
    }
}
pin core_clk 0 $center_track
set y $center_track
foreach name $west_north {
    set y [expr {$y + $pin_pitch}]
    pin $name 0 $y
}
set y $center_track
foreach name $west_south {
    set y [expr {$y - $pin_pitch}]
    pin $name 0 $y
}
set y [expr {$center_track + ([llength $east_pins] - 1) / 2 * $pin_pitch}]
foreach name $east_pins {
    pin $name $die_width $y
    set y [expr {$y - $pin_pitch}]
}
foreach port [$block getBTerms] {
    if {[$port getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$port getName] has no pin"
    }
}

# Report
set report [open $out/floorplan.rpt w]
puts $report "die [format %.2f $die_width] x [format %.2f $die_height] um, core [format %.2f $core_width] x [format %.2f $core_height] um"
puts $report "cell area [format %.0f $cell_area] um2, macro area [format %.0f $macro_area] um2, starting utilization [format %.3f [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]] against 0.52"
puts $report "halos [format %.1f $halo] um on the pin edge, [format %.1f $halo_side] um on the sides"
puts $report "west band [format %.1f $west_width] um, front gap [format %.1f $front_gap] um, east end [format %.1f [expr {$core_right - [lindex $column_x end] - [lindex $column_width end] - $halo_side}]] um"
foreach inst $macros {
    set box [$inst getBBox]
    puts $report "macro [$inst getName] [$inst getOrient] [format %.3f [um [$box xMin]]] [format %.3f [um [$box yMin]]] [format %.3f [um [$box xMax]]] [format %.3f [um [$box yMax]]]"
}
puts $report "cell density of the west and front stretches [format %.3f $density]"
foreach {name units span} $guides {
    lassign $span x0 x1
    puts $report "guide $name ([join $units {, }]) [format %.0f [area_of $units]] um2 of cells from [format %.1f $x0] to [format %.1f $x1] um"
}
close $report
puts [exec cat $out/floorplan.rpt]

write_db $out/ble_capture.odb
