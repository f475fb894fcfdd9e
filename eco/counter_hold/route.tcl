# Counter hold: detailed routing of the new and branch nets alone
# (sourced by eco/counter_hold/eco.py)

set out build/counter_hold/final
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
source flow/hold_wires.tcl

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

set route_names [dict create]
set stream [open $out/route_nets.txt]
while {[gets $stream name] >= 0} {
    if {$name ne ""} {
        dict set route_names $name 1
    }
}
close $stream

# Nets released around the edit
# A new pin can lie under another net's metal, which the router cannot
# move while that net is held. So a signal net with metal within 2 um of a
# pin of a net to route keeps its wire and is left to the router, as in the
# flow's ECO stage, if that wire lies on Metal1 to Metal3 alone. Its guides
# become the box of its wire and pins on those layers, and the router
# works on Metal2 and Metal3 only. Clock nets and nets under the clock rule
# are held wherever they run.
set held_layers {Metal4 Metal5 TopMetal1 TopMetal2 Via3 Via4 TopVia1 TopVia2}
proc held_layer_shapes {net} {
    global held_layers
    set kept {}
    foreach shape [wire_shapes $net] {
        set object [lindex $shape 0]
        if {[llength $shape] == 7} {
            set names {}
            foreach box [$object getBoxes] {
                if {[$box getTechLayer] ne "NULL"} {
                    lappend names [[$box getTechLayer] getName]
                }
            }
        } else {
            set names [list [$object getName]]
        }
        foreach name $names {
            if {$name in $held_layers} {
                lappend kept [list [$object getName] {*}[lrange $shape 1 end]]
                break
            }
        }
    }
    return [lsort $kept]
}

set margin [expr {2 * $dbu}]
set pin_windows {}
dict for {name flag} $route_names {
    foreach iterm [[$block findNet $name] getITerms] {
        set box [$iterm getBBox]
        lappend pin_windows [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
}
# Nets that take a branch stay held, since their held copy gives the port
set hosts [dict create]
set stream [open $out/windows.txt]
while {[gets $stream line] >= 0} {
    if {$line ne ""} {
        dict set hosts [lindex [regexp -all -inline {\S+} $line] 0] 1
    }
}
close $stream
set clock_names [dict create]
foreach net [sta::find_all_clk_nets] {
    dict set clock_names [$net getName] 1
}
proc near_pins {shapes} {
    global pin_windows
    foreach shape $shapes {
        lassign $shape object x1 y1 x2 y2
        foreach window $pin_windows {
            lassign $window wx1 wy1 wx2 wy2
            if {$x1 < $wx2 && $wx1 < $x2 && $y1 < $wy2 && $wy1 < $y2} {
                return 1
            }
        }
    }
    return 0
}

# Held nets
# Every other net with a wire is held as special wiring, as in the flow's
# ECO stage, so the router reads it as fixed metal. A net under the clock
# rule is held 0.21 um wider on Metal4 and Metal5.
set clock_grow [expr {round(0.21 * $dbu)}]
set held {}
set held_prints [dict create]
set held_guides [dict create]
set released [dict create]
set released_prints [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    set name [$net getName]
    if {[dict exists $route_names $name]} continue
    set shapes [wire_shapes $net]
    if {![dict exists $clock_names $name] && ![dict exists $hosts $name] && [$net getNonDefaultRule] eq "NULL"
            && [near_pins $shapes] && [held_layer_shapes $net] eq {}} {
        dict set released $name {}
        dict set released_prints $name [wire_print [$net getWire]]
        set x1 {}
        foreach shape $shapes {
            lassign $shape object sx1 sy1 sx2 sy2
            if {$x1 eq {}} {
                lassign [list $sx1 $sy1 $sx2 $sy2] x1 y1 x2 y2
            }
            set x1 [expr {min($x1, $sx1)}]
            set y1 [expr {min($y1, $sy1)}]
            set x2 [expr {max($x2, $sx2)}]
            set y2 [expr {max($y2, $sy2)}]
        }
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            set x1 [expr {min($x1, [$box xMin])}]
            set y1 [expr {min($y1, [$box yMin])}]
            set x2 [expr {max($x2, [$box xMax])}]
            set y2 [expr {max($y2, [$box yMax])}]
        }
        $net clearGuides
        set grow [expr {4 * $dbu}]
        set rect [odb::new_Rect [expr {$x1 - $grow}] [expr {$y1 - $grow}] [expr {$x2 + $grow}] [expr {$y2 + $grow}]]
        foreach layer_name {Metal1 Metal2 Metal3} {
            set layer [$tech findLayer $layer_name]
            odb::dbGuide_create $net $layer $layer $rect 0
        }
        continue
    }
    dict set held_prints $name [wire_print [$net getWire]]
    dict set held_guides $name [set_guides_aside $net]
    if {[$net getNonDefaultRule] ne "NULL"} {
        lassign [hold_net $net $shapes [dict create Metal4 $clock_grow Metal5 $clock_grow]] wire swire
    } else {
        lassign [hold_net $net $shapes] wire swire
    }
    lappend held $net $wire $swire
}

# Branch ports
# A branch ends on a port in the middle of a segment of its net's wire. The
# held copy of that wire is cut 0.3 um beyond each end of the port, so the
# branch's landing meets only the port. No other wire fits into the gaps,
# which the segment itself fills once the branch is joined. A short between a net and its own branch is left, since
# the two are one net once the branch is joined; any other marker between
# them, such as spacing, stands.
set windows 0
set branch_of [dict create]
set cut_box [dict create]
set stream [open $out/windows.txt]
while {[gets $stream line] >= 0} {
    if {$line eq ""} continue
    lassign [regexp -all -inline {\S+} $line] name branch layer_name wx1 wy1 wx2 wy2
    dict set branch_of $branch $name
    set gap [expr {round(0.3 * $dbu)}]
    if {$wx2 - $wx1 >= $wy2 - $wy1} {
        set wx1 [expr {$wx1 - $gap}]
        set wx2 [expr {$wx2 + $gap}]
    } else {
        set wy1 [expr {$wy1 - $gap}]
        set wy2 [expr {$wy2 + $gap}]
    }
    dict set cut_box $branch [list $layer_name $wx1 $wy1 $wx2 $wy2]
    set net [$block findNet $name]
    if {[dict exists $released $name]} {
        error "net $name takes a branch and is released near the edit"
    }
    set layer [$tech findLayer $layer_name]
    set cut 0
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [$sbox getTechLayer] ne $layer} continue
            set x1 [$sbox xMin]
            set y1 [$sbox yMin]
            set x2 [$sbox xMax]
            set y2 [$sbox yMax]
            if {$x2 <= $wx1 || $wx2 <= $x1 || $y2 <= $wy1 || $wy2 <= $y1} continue
            odb::dbSBox_destroy $sbox
            if {$x2 - $x1 >= $y2 - $y1} {
                set pieces [list [list $x1 $y1 $wx1 $y2] [list $wx2 $y1 $x2 $y2]]
            } else {
                set pieces [list [list $x1 $y1 $x2 $wy1] [list $x1 $wy2 $x2 $y2]]
            }
            foreach piece $pieces {
                lassign $piece px1 py1 px2 py2
                if {$px2 > $px1 && $py2 > $py1} {
                    add_box $swire $layer $px1 $py1 $px2 $py2
                }
            }
            incr cut
        }
    }
    if {$cut == 0} {
        error "no held shape of $name lies under its branch port on $layer_name"
    }
    incr windows
}
puts "route: [expr {[llength $held] / 3}] nets held, [dict size $released] released near the edit, [dict size $route_names] nets to route, $windows branch ports"

clear_access_points
set_routing_layers -signal Metal2-Metal3 -clock Metal2-Metal3
detailed_route \
    -output_drc $out/drc.rpt \
    -droute_end_iter [expr {[info exists ::env(ECO_ROUTE_ITER)] ? $::env(ECO_ROUTE_ITER) : 6}] \
    -verbose 1

# Held nets back
foreach {net wire swire} $held {
    odb::dbSWire_destroy $swire
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    $wire attach $net
    restore_guides $net [dict get $held_guides [$net getName]]
}
set held_changed {}
dict for {name print} $held_prints {
    if {[wire_print [[$block findNet $name] getWire]] ne $print} {
        lappend held_changed $name
    }
}
set markers 0
set own 0
if {[file exists $out/drc.rpt]} {
    set lines [split [exec cat $out/drc.rpt] \n]
    set type ""
    set names {}
    foreach line $lines {
        if {[regexp {violation type:\s*(.*)$} $line -> type]} {
            set names {}
            continue
        }
        if {[regexp {srcs:(.*)$} $line -> sources]} {
            foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
                lappend names $name
            }
            continue
        }
        if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> mx1 my1 mx2 my2 marker_layer]} continue
        set branch ""
        if {[llength $names] == 2} {
            lassign $names first second
            if {[dict exists $branch_of $first] && [dict get $branch_of $first] eq $second} {
                set branch $first
            } elseif {[dict exists $branch_of $second] && [dict get $branch_of $second] eq $first} {
                set branch $second
            }
        }
        set benign 0
        if {$branch ne "" && [string trim $type] eq "Short"} {
            set benign 1
        } elseif {$branch ne ""} {
            lassign [dict get $cut_box $branch] cut_layer cx1 cy1 cx2 cy2
            set benign [expr {$marker_layer eq $cut_layer && round($mx1 * $dbu) >= $cx1 && round($my1 * $dbu) >= $cy1
                              && round($mx2 * $dbu) <= $cx2 && round($my2 * $dbu) <= $cy2}]
        }
        if {$benign} {
            incr own
        } else {
            incr markers
        }
    }
}
set released_rerouted {}
dict for {name print} $released_prints {
    if {[wire_print [[$block findNet $name] getWire]] ne $print} {
        lappend released_rerouted $name
    }
}
set released_changed {}
dict for {name shapes} $released {
    if {[held_layer_shapes [$block findNet $name]] ne $shapes} {
        lappend released_changed $name
    }
}
set unrouted {}
dict for {name flag} $route_names {
    if {[[$block findNet $name] getWire] eq "NULL"} {
        lappend unrouted $name
    }
}
set summary "route: $markers markers ($own more between a net and its own branch), [llength $unrouted] unrouted nets [lrange $unrouted 0 9], [llength $held_changed] held nets with other wires [lrange $held_changed 0 9], [llength $released_changed] released nets changed on the held layers [lrange $released_changed 0 9]"
puts $summary
set stream [open $out/eco.rpt a]
puts $stream $summary
puts $stream "route: [llength $released_rerouted] of [dict size $released] released nets rerouted: [lsort $released_rerouted]"
close $stream
if {$markers > 0 || [llength $unrouted] || [llength $held_changed] || [llength $released_changed]} {
    write_db $out/rejected.odb
    error $summary
}
close [open $out/route.done w]
