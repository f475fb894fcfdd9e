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
# Cells and macros fill 52% of a 5:1 core. Height snaps to whole rows and
# width to whole sites.
set utilization 0.52
set aspect 5.0
set row_height 3.78
set site_width 0.48
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [snap_up [expr {sqrt($core_area * $aspect)}] $site_width]
set core_height [snap_up [expr {sqrt($core_area / $aspect)}] $row_height]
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

# Stretches from west to east
# The four macro columns keep their own widths, and the bands between their
# macro rows hold pfb_filter, demod, the matcher and the record builder.
# The rest of the width is full-height space: the west band, the dft40
# stretch, the channels west of the matcher and the record columns, and the
# east end. We size it so that the west band, dft40, the matcher with the
# learner and the record builder end up at one cell density.
set halo 40.0
set column_pfb [expr {max([macro_width u_pfb.u_dl0], [macro_width u_pfb.u_dl1])}]
set column_demod [expr {max([macro_width u_demod.u_cs0], [macro_width u_demod.u_cs1])}]
set column_match [expr {max([macro_width u_match.u_lrec0], [macro_width u_match.u_lrec1], [macro_width u_match.u_tag0], [macro_width u_match.u_tag1])}]
set column_recb [expr {max([macro_width u_recb.u_pkt0], [macro_width u_recb.u_pkt1])}]
set band_match [expr {$core_height - [macro_height u_match.u_lrec0] - [macro_height u_match.u_lrec1] - [macro_height u_match.u_tag0] - [macro_height u_match.u_tag1] - 4 * $halo}]
set band_recb [expr {$core_height - [macro_height u_recb.u_pkt0] - [macro_height u_recb.u_pkt1] - 2 * $halo}]
set east_width [expr {2 * $halo}]
set usable [expr {$core_width - $column_pfb - $column_demod - $column_match - $column_recb - 7 * $halo - $east_width}]

set band_match_south [expr {[macro_height u_match.u_lrec1] + $halo}]
set band_recb_south [expr {[macro_height u_recb.u_pkt1] + $halo}]
set band_match_height [expr {$core_height - $band_match_south - [macro_height u_match.u_lrec0] - $halo}]
set band_recb_height [expr {$core_height - $band_recb_south - [macro_height u_recb.u_pkt0] - $halo}]

# Each sized stretch has its cells, the room it has already and the height
# over which extra width counts. The filter bank shares its band with dft40,
# and demod shares its band with the matcher, because the bands between the
# two-port macros are far larger than their own logic needs. The learner goes
# with the record builder, which reads the same byte stream
# (runs/route-1.rst). At density d a stretch needs
# (cells / d - room) / height of extra width, and the extra widths add up to
# the usable width. Stretches that have room enough drop out.
set west_units {u_smp u_fifo u_ring u_regs u_init u_rst_core u_rst_smp u_rst_ring}
set band_pfb [expr {$core_height - [macro_height u_pfb.u_dl0] - [macro_height u_pfb.u_dl1] - 2 * $halo}]
set band_demod [expr {$core_height - [macro_height u_demod.u_cs0] - [macro_height u_demod.u_cs1] - 2 * $halo}]
set stretches [dict create \
    west [list [area_of $west_units] 0.0 $core_height] \
    dft [list [area_of {u_pfb u_dft}] [expr {$column_pfb * $band_pfb}] $core_height] \
    match [list [area_of {u_demod u_match}] [expr {$column_demod * $band_demod + $column_match * $band_match}] $band_match_height] \
    recb [list [area_of {u_recb u_learn}] [expr {$column_recb * $band_recb + ($east_width - $halo) * $band_recb_height}] $band_recb_height]]
set active [dict keys $stretches]
while 1 {
    set demand 0.0
    set room 0.0
    foreach name $active {
        lassign [dict get $stretches $name] area base height
        set demand [expr {$demand + $area / $height}]
        set room [expr {$room + $base / $height}]
    }
    set density [expr {$demand / ($usable + $room)}]
    set crowded {}
    foreach name $active {
        lassign [dict get $stretches $name] area base height
        if {$area / $density > $base} {
            lappend crowded $name
        }
    }
    if {[llength $crowded] == [llength $active]} break
    set active $crowded
}
foreach name {west dft match recb} {
    lassign [dict get $stretches $name] area base height
    set extra($name) [expr {$name in $active ? ($area / $density - $base) / $height : 0.0}]
}

set core_x $margin_x
set core_y $margin_y
set core_top [expr {$margin_y + $core_height}]
set core_right [expr {$margin_x + $core_width}]
set x_pfb [snap [expr {$core_x + $halo + $extra(west)}] $site_width]
set x_dft [expr {$x_pfb + $column_pfb}]
set x_demod [snap [expr {$x_dft + 2 * $halo + $extra(dft)}] $site_width]
set x_channel [expr {$x_demod + $column_demod}]
set x_match [snap [expr {$x_channel + 2 * $halo + $extra(match)}] $site_width]
set x_recb [snap [expr {$x_match + $column_match + 2 * $halo + $extra(recb)}] $site_width]
set x_east [expr {$x_recb + $column_recb}]
if {$core_right - $x_east < $east_width - 1.0} {
    error "the core is too narrow for its macro columns"
}

# Heights
# Every column must leave a band for its logic between the halos.
set center [snap [expr {$core_y + $core_height / 2}] 0.005]
set stack_match [expr {[macro_height u_match.u_lrec0] + [macro_height u_match.u_lrec1] + [macro_height u_match.u_tag0] + [macro_height u_match.u_tag1] + 4 * $halo}]
if {$stack_match > $core_height - 2 * 20.0} {
    error "the core is too low for the matcher stack ([format %.1f $stack_match] um)"
}

# Macro rows
# North macros stand in R0 and south macros in MX, so all their pins face
# the center band. The tag macros stand back to back about the center line,
# u_tag0 mirrored above it and u_tag1 below it.
proc put {path x y orientation} {
    set inst [macro $path]
    place_macro -macro_name [$inst getName] -location [list [snap $x 0.005] [snap $y 0.005]] -orientation $orientation
    $inst setPlacementStatus FIRM
}
foreach {column x north south} [list \
        $column_pfb $x_pfb u_pfb.u_dl0 u_pfb.u_dl1 \
        $column_demod $x_demod u_demod.u_cs0 u_demod.u_cs1 \
        $column_match $x_match u_match.u_lrec0 u_match.u_lrec1 \
        $column_recb $x_recb u_recb.u_pkt0 u_recb.u_pkt1] {
    put $north $x [expr {$core_top - [macro_height $north]}] R0
    put $south $x $core_y MX
}
# A gap of one row keeps the two macros' edge shapes apart (NW.b1 and M2.b
# fired along the shared edge in route-4).
set tag_gap 3.78
put u_match.u_tag0 $x_match [expr {$center + $tag_gap / 2}] MX
put u_match.u_tag1 $x_match [expr {$center - $tag_gap / 2 - [macro_height u_match.u_tag1]}] R0

# Keep-outs
# Rows are cut under each macro and its halo.
cut_rows -halo_width_x $halo -halo_width_y $halo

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

# Channel blockages
# Where two macros of a row leave a gap narrower than four halos, a soft
# blockage keeps the placer from packing logic into the mouth of that
# channel.
set channels 0
foreach first $placed {
    lassign $first ax0 ay0 ax1 ay1
    foreach second $placed {
        lassign $second bx0 by0 bx1 by1
        set gap [expr {$bx0 - $ax1}]
        set overlap_y0 [expr {max($ay0, $by0)}]
        set overlap_y1 [expr {min($ay1, $by1)}]
        if {$gap > 2 * $halo + 1.0 && $gap < 4 * $halo && $overlap_y1 > $overlap_y0} {
            create_blockage -region [list [expr {$ax1 + $halo}] $overlap_y0 [expr {$bx0 - $halo}] $overlap_y1] -soft
            incr channels
        }
    }
}

# Unit guides
# Each stretch of the band gets a guide for its units. The west band and the
# dft40 stretch span the full height, the others lie
# between the halos of their macro rows. The front guide joins the filter
# bank's band to the dft40 stretch, the middle guide the demodulator's band
# to the matcher's, and the back guide holds the record builder and the
# learner. Guides leave out the tag island, because the
# placer counts the area of a guide as room for cells. The units of a guide are kept in
# its "units" property, and the placement stage assigns their cells.
set band_south [expr {$core_y + [macro_height u_pfb.u_dl1] + $halo}]
set band_north [expr {$core_top - [macro_height u_pfb.u_dl0] - $halo}]
set demod_south [expr {$core_y + [macro_height u_demod.u_cs1] + $halo}]
set demod_north [expr {$core_top - [macro_height u_demod.u_cs0] - $halo}]
set match_south [expr {$core_y + [macro_height u_match.u_lrec1] + $halo}]
set match_north [expr {$core_top - [macro_height u_match.u_lrec0] - $halo}]
set recb_south [expr {$core_y + [macro_height u_recb.u_pkt1] + $halo}]
set recb_north [expr {$core_top - [macro_height u_recb.u_pkt0] - $halo}]
set island_south [expr {$center - $tag_gap / 2 - [macro_height u_match.u_tag1] - $halo}]
set island_north [expr {$center + $tag_gap / 2 + [macro_height u_match.u_tag0] + $halo}]
set guides [list \
    west [list u_smp u_fifo u_ring u_regs u_init u_rst_core u_rst_smp u_rst_ring u_rst_init u_rst_fifo u_rst_regs] [list [list $core_x $core_y $x_pfb $core_top]] \
    front [list u_pfb u_dft u_rst_pfb u_rst_dft] [list [list $x_pfb $band_south $x_dft $band_north] [list $x_dft $core_y $x_demod $core_top]] \
    middle [list u_demod u_match u_rst_demod u_rst_match] [list [list $x_demod $demod_south $x_channel $demod_north] \
        [list $x_channel $match_south $x_match $match_north] \
        [list $x_match $match_south [expr {$x_match + $column_match}] $island_south] \
        [list $x_match $island_north [expr {$x_match + $column_match}] $match_north]] \
    back [list u_recb u_learn u_rst_recb u_rst_learn] [list [list [expr {$x_match + $column_match}] $recb_south $core_right $recb_north]]]
foreach {name units boxes} $guides {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType SUGGESTED
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x1 - $x0 > 1.0} {
            odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
        }
    }
    odb::dbStringProperty_create $region units $units
}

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
puts $report "cell area [format %.0f $cell_area] um2, macro area [format %.0f $macro_area] um2, utilization [format %.3f [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]"
puts $report "west band [format %.1f $core_x] to [format %.1f $x_pfb] um, dft40 [format %.1f $x_dft] to [format %.1f $x_demod] um, matcher channel [format %.1f $x_channel] to [format %.1f $x_match] um, record channel [format %.1f [expr {$x_match + $column_match}]] to [format %.1f $x_recb] um, east end [format %.1f $x_east] to [format %.1f $core_right] um"
puts $report "soft channel blockages $channels"
foreach inst $macros {
    set box [$inst getBBox]
    puts $report "macro [$inst getName] [$inst getOrient] [format %.3f [um [$box xMin]]] [format %.3f [um [$box yMin]]] [format %.3f [um [$box xMax]]] [format %.3f [um [$box yMax]]]"
}
puts $report "cell density of the sized stretches [format %.3f $density]"
foreach {name units boxes} $guides {
    set text [lmap box $boxes {join [lmap value $box {format %.1f $value}] { }}]
    puts $report "guide $name ([join $units {, }]) [format %.0f [area_of $units]] um2 of cells in [join $text {; }]"
}
close $report
puts [exec cat $out/floorplan.rpt]

write_db $out/ble_capture.odb
