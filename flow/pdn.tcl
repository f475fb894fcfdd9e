# Power grid of ble_capture

source flow/setup.tcl
set out build/pdn

read_db build/floorplan/ble_capture.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Metal1 rails under the rows and TopMetal1 straps across the strip, joined
# by via stacks. TopMetal1 carries the block's supply pins, since TopMetal2
# belongs to the chip. The Metal5 straps over the rows are added below.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 4.0 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Macro grid
# The SRAM supply pins are upright Metal4 bars (VDD! and VSS! near the pin
# edge, VDDARRAY! over the array). Metal5 straps every 8 um cross each group
# at least twice, also on the 19 um VDDARRAY! bars of the tag macros.
define_pdn_grid -name sram -macro -cells $kit(macros) -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Metal5 straps over the rows
# The grid generator takes Metal5 over the rows as the layer that must reach
# the Metal1 rails, which run the same way, and stops with PDN-0179. The
# straps are therefore drawn here, one VDD and one VSS every ten rows, each
# in the middle of a row, clear of the rails' via stacks. They stop 20 um
# short of every macro, whose own Metal5 straps cover it, and join every
# TopMetal1 strap of their net with the via that the macro grid uses for the
# same crossing. A piece that no strap of its net crosses is left out.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set metal5 [$tech findLayer Metal5]
set top_via {}
foreach via [$block getVias] {
    if {[string match via5_6_2200_1600_* [$via getName]]} {
        set top_via $via
        break
    }
}
if {$top_via eq {}} {
    error "no Metal5 to TopMetal1 via of the macro grid to reuse"
}
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set strap_width [expr {round(1.6 * $dbu)}]
set via_half [expr {round(1.1 * $dbu)}]
set clearance [expr {round(20.0 * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keepouts [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
            [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
    }
}

proc strap_segments {y half} {
    global core keepouts
    set cuts {}
    foreach box $keepouts {
        lassign $box x0 y0 x1 y1
        if {$y + $half > $y0 && $y - $half < $y1} {
            lappend cuts [list $x0 $x1]
        }
    }
    set segments {}
    set start [$core xMin]
    foreach cut [lsort -integer -index 0 $cuts] {
        lassign $cut x0 x1
        if {$x0 > $start} {
            lappend segments [list $start $x0]
        }
        set start [expr {max($start, $x1)}]
    }
    if {$start < [$core xMax]} {
        lappend segments [list $start [$core xMax]]
    }
    return $segments
}

set row_straps 0
set row_vias 0
set row_count [expr {([$core yMax] - [$core yMin]) / $row_height}]
foreach {net_name first_row} {VDD 3 VSS 4} {
    set net [$block findNet $net_name]
    set crossings {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1" && [$box getDY] > [$box getDX]} {
                lappend crossings [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
            }
        }
    }
    set wire [odb::dbSWire_create $net ROUTED]
    for {set row $first_row} {$row < $row_count} {incr row 10} {
        set y [expr {[$core yMin] + $row * $row_height + $row_height / 2}]
        set half [expr {$strap_width / 2}]
        foreach segment [strap_segments $y $half] {
            lassign $segment x0 x1
            # A TopMetal1 column can come in pieces, so a via needs a piece
            # that covers its row.
            set joins {}
            foreach crossing $crossings {
                lassign $crossing x low high
                if {$x - $via_half >= $x0 && $x + $via_half <= $x1 && $y - $via_half >= $low && $y + $via_half <= $high} {
                    lappend joins $x
                }
            }
            set joins [lsort -integer -unique $joins]
            if {![llength $joins]} continue
            odb::dbSBox_create $wire $metal5 $x0 [expr {$y - $half}] $x1 [expr {$y + $half}] STRIPE
            incr row_straps
            foreach x $joins {
                odb::dbSBox_create $wire $top_via $x $y STRIPE
                incr row_vias
            }
        }
    }
}
puts "Metal5 row straps: $row_straps segments, $row_vias vias to TopMetal1"

# Supply checks
set block [ord::get_db_block]
set floating {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $floating]} {
    error "[llength $floating] supply pins are unconnected: [lrange $floating 0 9]"
}
# Cells are not placed yet, so the grid is checked against the macros here
# and against every cell after detailed placement.
check_power_grid -net VDD -floorplanning -error_file $out/VDD.rpt
check_power_grid -net VSS -floorplanning -error_file $out/VSS.rpt

write_db $out/ble_capture.odb
