# Clock trees of ble_capture

source flow/setup.tcl
set out build/cts

read_db build/place/ble_capture.odb
set_dont_use $kit(dont_use)
read_constraints
set_layers

# Every clock net is routed on Metal4 and Metal5, the trunk under its
# double-width rule.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# Clock wires are estimated as Metal4 and Metal5, where the trunk and spines
# run at twice the minimum width. The leaf nets are short, so their lower
# layers change little.
set_wire_rc -clock -layers {Metal4 Metal5}

# Cells placed before the tree
set block [ord::get_db_block]
set placed_masters {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        dict set placed_masters [$inst getName] [[$inst getMaster] getName]
    }
}
proc um {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }
proc dbu {value} { return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}] }

# Clock rule, checked before any work
source build/setup/clock_ndr.tcl
regexp -- {-name\s+(\S+)} [exec cat build/setup/clock_ndr.tcl] -> rule_name
set rule [$block findNonDefaultRule $rule_name]
foreach layer_name $clock_ndr_layers {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set layer_rule [$rule getLayerRule $layer]
    if {[$layer_rule getWidth] < 2 * [$layer getWidth] || [$layer_rule getSpacing] < 2 * [$layer getSpacing]} {
        error "the clock rule $rule_name is not twice the minimum width and spacing on $layer_name"
    }
}

# Core and center line
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set core_width [expr {$core_x1 - $core_x0}]
set pin_box [[$block findBTerm core_clk] getBBox]
set center_y [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]

# Keep-outs
# No clock buffer may stand on a macro or its halo.
set halo 40.0
set keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keepouts [list [expr {[um [$box xMin]] - $halo}] [expr {[um [$box yMin]] - $halo}] \
            [expr {[um [$box xMax]] + $halo}] [expr {[um [$box yMax]] + $halo}]]
    }
}
proc keepout_at {x y} {
    foreach box $::keepouts {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return $box
        }
    }
    return {}
}

# Nearest free point on the vertical through x
proc free_y {x y} {
    set best {}
    foreach direction {1 -1} {
        set candidate $y
        while {[set box [keepout_at $x $candidate]] ne {}} {
            lassign $box x0 y0 x1 y1
            set candidate [expr {$direction > 0 ? $y1 + 1.0 : $y0 - 1.0}]
        }
        if {$candidate < $::core_y0 || $candidate > $::core_y1} continue
        if {$best eq {} || abs($candidate - $y) < abs($best - $y)} {
            set best $candidate
        }
    }
    if {$best eq {}} {
        error "no free site above or below [format {%.1f %.1f} $x $y]"
    }
    return $best
}

# Buffers and nets
set clock_buffer sg13g2_buf_16
set branch_buffer sg13g2_buf_8
set buffer_count {}
set built_nets {}
proc add_buffer {name master x y input} {
    set block [ord::get_db_block]
    set cell [[ord::get_db] findMaster $master]
    set inst [odb::dbInst_create $block $cell $name]
    set x [expr {max($::core_x0, min($::core_x1 - [um [$cell getWidth]], $x - [um [$cell getWidth]] / 2))}]
    set y [expr {max($::core_y0, min($::core_y1 - [um [$cell getHeight]], $y - [um [$cell getHeight]] / 2))}]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    dict incr ::buffer_count $master
    lappend ::built_nets $output
    return $output
}

# A pin buffer is held on the first site of the row under its pin.
# Legalization then moves the port buffers aside instead of pushing the
# clock buffer 100 um or more into the west band.
proc hold_at_pin {name y} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[dbu $y] >= [$box yMin] && [dbu $y] < [$box yMax] && [$box xMin] <= [dbu $::core_x0]} {
            $inst setOrient [$row getOrient]
            $inst setLocation [$box xMin] [$box yMin]
            $inst setPlacementStatus FIRM
            return
        }
    }
    error "no row reaches the pin of $name at y [format %.2f $y]"
}

# Legalizing the tree first moves only the cells that this stage added.
# Left free, it pushed logic up to 220 um aside, clock gates included, and
# cost 0.37 ns of setup. Where a channel is too full for that, a second pass
# may move every cell, now that the rest already stand legal.
proc legalize {} {
    set block [ord::get_db_block]
    set held {}
    dict for {name master} $::placed_masters {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    set failed [catch {detailed_placement} message]
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    if {$failed} {
        puts "legalizing the new cells alone failed ($message), legalizing all"
        detailed_placement
    }
}

proc location {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
proc median {values} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Sinks of core_clk
# The SRAM clock pins and the clock gates come off the net here and return
# to the tap nets below.
set clock_net [[$block findBTerm core_clk] getNet]
set flops {}
set macro_pins {}
set gates {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        dict lappend macro_pins $inst $iterm
    } elseif {[string match *lgcp* [[$inst getMaster] getName]]} {
        lappend gates $iterm
    } else {
        lappend flops $iterm
    }
    $iterm disconnect
}
puts "core_clk: [llength $flops] flops, [llength $gates] clock gates, [dict size $macro_pins] macros"

# H-tree sites
# A node that falls on a keep-out moves to the keep-out edge that costs the
# least wire to its parent and children. A tap that falls on one becomes two
# channel taps, at the middle of the channels north and south of it.
set levels 3
set tap_count [expr {1 << $levels}]
set bin [expr {$core_width / $tap_count}]
proc ideal_x {level index} {
    return [expr {$::core_x0 + $::core_width * (2 * $index + 1) / double(1 << ($level + 1))}]
}
proc site_cost {x y ends} {
    set cost 0.0
    foreach end $ends {
        lassign $end ex ey
        set cost [expr {$cost + abs($x - $ex) + abs($y - $ey)}]
    }
    return $cost
}

set taps {}
for {set index 0} {$index < $tap_count} {incr index} {
    set x [ideal_x $levels $index]
    set box [keepout_at $x $center_y]
    if {$box eq {}} {
        dict set taps $index [list [list $x $center_y center]]
        continue
    }
    lassign $box x0 y0 x1 y1
    set north_top $core_y1
    set south_bottom $core_y0
    foreach other $keepouts {
        lassign $other ox0 oy0 ox1 oy1
        if {$x <= $ox0 || $x >= $ox1} continue
        if {$oy0 >= $y1} { set north_top [expr {min($north_top, $oy0)}] }
        if {$oy1 <= $y0} { set south_bottom [expr {max($south_bottom, $oy1)}] }
    }
    dict set taps $index [list \
        [list $x [expr {($y1 + $north_top) / 2}] north] \
        [list $x [expr {($y0 + $south_bottom) / 2}] south]]
}

set sites {}
for {set index 0} {$index < $tap_count} {incr index} {
    set ends {}
    foreach tap [dict get $taps $index] {
        lappend ends [lrange $tap 0 1]
    }
    dict set sites $levels $index $ends
}
for {set level [expr {$levels - 1}]} {$level >= 0} {incr level -1} {
    for {set index 0} {$index < (1 << $level)} {incr index} {
        set x [ideal_x $level $index]
        set box [keepout_at $x $center_y]
        if {$level > 0 && $box ne {}} {
            set ends [list [list [ideal_x [expr {$level - 1}] [expr {$index / 2}]] $center_y]]
            foreach child [list [expr {2 * $index}] [expr {2 * $index + 1}]] {
                lappend ends {*}[dict get $sites [expr {$level + 1}] $child]
            }
            lassign $box x0 y0 x1 y1
            set west [expr {$x0 - 1.0}]
            set east [expr {$x1 + 1.0}]
            set x [expr {[site_cost $west $center_y $ends] <= [site_cost $east $center_y $ends] ? $west : $east}]
        } elseif {$box ne {}} {
            error "the root site at [format %.1f $x] um is on a keep-out"
        }
        dict set sites $level $index [list [list $x $center_y]]
    }
}

# Repeaters
# A run is cut into whole pieces as close to 1,000 um as possible. At slow a
# repeater costs about 0.13 ns, while 1,000 um of double-width Metal5 adds
# about 0.06 ns of wire delay, and the slew at the far end stays under
# 0.25 ns. At 450 um ten buffers stood between the pin and a tap, and the
# latest register was 3.119 ns behind the pin (route-8). A repeater that
# would stand on a keep-out moves to its far edge.
set repeater_pitch 1000.0
proc run_sites {from to {y {}}} {
    if {$y eq {}} {
        set y $::center_y
    }
    set length [expr {abs($to - $from)}]
    set pieces [expr {max(1, round($length / $::repeater_pitch))}]
    set step [expr {($to - $from) / double($pieces)}]
    set direction [expr {$to >= $from ? 1 : -1}]
    set result {}
    set last $from
    for {set piece 1} {$piece < $pieces} {incr piece} {
        set x [expr {$from + $piece * $step}]
        if {$direction * ($x - $last) <= 0} continue
        set box [keepout_at $x $y]
        if {$box ne {}} {
            lassign $box x0 y0 x1 y1
            set x [expr {$direction > 0 ? $x1 + 1.0 : $x0 - 1.0}]
            if {$direction * ($to - $x) < 50.0} continue
        }
        lappend result $x
        set last $x
    }
    return $result
}

# Pin buffer and root chain
set root_x [lindex [dict get $sites 0 0] 0 0]
set first_x [expr {$core_x0 + 2.0}]
set net [add_buffer core_clk_pin_buffer $clock_buffer $first_x $center_y $clock_net]
hold_at_pin core_clk_pin_buffer $center_y
set chain 0
foreach x [run_sites $first_x $root_x] {
    set net [add_buffer core_clk_root_chain_[incr chain] $clock_buffer $x $center_y $net]
}
set net [add_buffer core_clk_root $clock_buffer $root_x $center_y $net]

# H-tree
set node_nets [dict create 0 [dict create 0 $net]]
set depth [dict create 0 [dict create 0 0]]
for {set level 1} {$level < $levels} {incr level} {
    for {set index 0} {$index < (1 << $level)} {incr index} {
        set parent [expr {$index / 2}]
        set from [lindex [dict get $sites [expr {$level - 1}] $parent] 0 0]
        set x [lindex [dict get $sites $level $index] 0 0]
        set net [dict get $node_nets [expr {$level - 1}] $parent]
        set count [dict get $depth [expr {$level - 1}] $parent]
        set repeater 0
        foreach site [run_sites $from $x] {
            set net [add_buffer core_clk_branch_${level}_${index}_repeater_[incr repeater] $clock_buffer $site $center_y $net]
            incr count
        }
        dict set node_nets $level $index [add_buffer core_clk_branch_${level}_${index} $clock_buffer $x $center_y $net]
        dict set depth $level $index [incr count]
    }
}

# Taps
# A channel tap is fed through a corner buffer above or below its node and
# then along its channel, which keeps its branch off the keep-out. Shallow
# paths are padded to the depth of the deepest.
set tap_inputs {}
set deepest 0
for {set index 0} {$index < $tap_count} {incr index} {
    set parent [expr {$index / 2}]
    set from [lindex [dict get $sites [expr {$levels - 1}] $parent] 0 0]
    foreach tap [dict get $taps $index] {
        lassign $tap x y side
        set net [dict get $node_nets [expr {$levels - 1}] $parent]
        set count [dict get $depth [expr {$levels - 1}] $parent]
        if {$side ne "center"} {
            if {[keepout_at $from $y] ne {}} {
                error "the corner of channel tap $index $side at [format {%.1f %.1f} $from $y] is on a keep-out"
            }
            set net [add_buffer core_clk_tap_${index}_${side}_corner $clock_buffer $from $y $net]
            incr count
        }
        set repeater 0
        foreach site [run_sites $from $x $y] {
            set net [add_buffer core_clk_tap_${index}_${side}_repeater_[incr repeater] $clock_buffer $site $y $net]
            incr count
        }
        dict set tap_inputs $index $side [list $net $count]
        set deepest [expr {max($deepest, $count)}]
    }
}
set tap_nets {}
set tap_names {}
set tap_report {}
foreach index [dict keys $tap_inputs] {
    foreach tap [dict get $taps $index] {
        lassign $tap x y side
        lassign [dict get $tap_inputs $index $side] net count
        set pad 0
        while {$count < $deepest} {
            set net [add_buffer core_clk_tap_${index}_${side}_pad_[incr pad] $clock_buffer $x $y $net]
            incr count
        }
        set name [expr {$side eq "center" ? "core_clk_tap_$index" : "core_clk_tap_${index}_$side"}]
        dict set tap_nets $index $side [add_buffer $name $clock_buffer $x $y $net]
        lappend tap_names $name
        lappend tap_report [format "%-22s x %7.1f y %6.1f pads %d" $name $x $y $pad]
    }
}

proc feed_side {index side} {
    return [expr {[dict exists $::tap_nets $index center] ? "center" : $side}]
}

# Spines, one for each quadrant of flops
proc quadrant {x y} {
    set index [expr {max(0, min($::tap_count - 1, int(floor(($x - $::core_x0) / $::bin))))}]
    set side [expr {$y >= $::center_y ? "north" : "south"}]
    return [list $index $side]
}
set quadrant_flops {}
foreach iterm $flops {
    dict lappend quadrant_flops [quadrant {*}[location $iterm]] $iterm
}
set spine_nets {}
foreach key [lsort -dictionary [dict keys $quadrant_flops]] {
    lassign $key index side
    set members [dict get $quadrant_flops $key]
    set x [ideal_x $levels $index]
    set y [median [lmap iterm $members { lindex [location $iterm] 1 }]]
    set y [free_y $x $y]
    set spine [add_buffer core_clk_spine_${index}_$side $branch_buffer $x $y [dict get $tap_nets $index [feed_side $index $side]]]
    foreach iterm $members {
        $iterm connect $spine
    }
    lappend spine_nets [$spine getName]
}

# SRAM clocks
# Each macro gets a buffer of its own beside its clock pins, on the tap net,
# which clocks it ahead of the flops under the spines.
set sram_buffers {}
dict for {inst pins} $macro_pins {
    set xs {}
    set ys {}
    foreach iterm $pins {
        set box [$iterm getBBox]
        lappend xs [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        lappend ys [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set box [$inst getBBox]
    set outward [expr {abs($y - [um [$box yMax]]) < abs($y - [um [$box yMin]]) ? 1 : -1}]
    set y [free_y $x [expr {$y + $outward * ($halo + 2.0)}]]
    lassign [quadrant $x $y] index side
    set name core_clk_sram_[string map {. _} [string range [$inst getName] 0 end-[string length .u_macro]]]
    set net [add_buffer $name $branch_buffer $x $y [dict get $tap_nets $index [feed_side $index $side]]]
    foreach iterm $pins {
        $iterm connect $net
    }
    dict set sram_buffers [$inst getName] $name
}

# Clock gates
# Feed buffers of eight gates at most hang on the tap net, or on a gate root
# where the tap would pass the fanout limit.
proc centroid {iterms} {
    set xs [lmap iterm $iterms { lindex [location $iterm] 0 }]
    set ys [lmap iterm $iterms { lindex [location $iterm] 1 }]
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
set quadrant_gates {}
foreach iterm $gates {
    dict lappend quadrant_gates [quadrant {*}[location $iterm]] $iterm
}
set gated_nets {}
set feed_gates {}
dict for {key members} $quadrant_gates {
    lassign $key index side
    set source [dict get $tap_nets $index [feed_side $index $side]]
    set feeds [expr {([llength $members] + 7) / 8}]
    if {[llength [$source getITerms]] - 1 + $feeds > 8} {
        lassign [centroid $members] x y
        set source [add_buffer core_clk_gates_${index}_$side $branch_buffer $x [free_y $x $y] $source]
    }
    set members [lsort -real -index 1 [lmap iterm $members { list $iterm [lindex [location $iterm] 0] }]]
    set group 0
    for {set first 0} {$first < [llength $members]} {incr first 8} {
        set chunk [lmap pair [lrange $members $first [expr {$first + 7}]] { lindex $pair 0 }]
        lassign [centroid $chunk] x y
        set name core_clk_gates_${index}_${side}_[incr group]
        set net [add_buffer $name $branch_buffer $x [free_y $x $y] $source]
        foreach iterm $chunk {
            $iterm connect $net
            lappend gated_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
            dict lappend feed_gates $name [[$iterm getInst] getName]
        }
    }
}

# Local trees of smp_clk and ring_clk
set local_nets {}
foreach port {smp_clk ring_clk} {
    set pin_box [[$block findBTerm $port] getBBox]
    set y [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    set input [[$block findBTerm $port] getNet]
    set members [$input getITerms]
    foreach iterm $members {
        $iterm disconnect
    }
    set net [add_buffer ${port}_pin_buffer $branch_buffer [expr {$core_x0 + 2.0}] $y $input]
    hold_at_pin ${port}_pin_buffer $y
    foreach iterm $members {
        $iterm connect $net
    }
    lappend local_nets [$net getName]
}
global_connect

# Fanout of every hand-built net
foreach net $built_nets {
    set name [$net getName]
    if {$name in $spine_nets || $name in $local_nets} continue
    if {[llength [$net getITerms]] > 9} {
        error "$name drives [expr {[llength [$net getITerms]] - 1}] loads, more than the fanout limit of 8"
    }
}

# Leaf clusters
# The cell library's fanout limit of 8 binds the clock nets too. A buf_8
# every 200 um of the trees' Metal4 and Metal5 wire keeps clock pins under
# 75 ps at typical, with a tenth fewer buffers than one every 100 um. The
# tree builder's dummy loads are left out: they took 11,000 um2 and about
# 3 mW and did not change the skew (runs/power-1.rst).
set tree_start [clock seconds]
clock_tree_synthesis \
    -clk_nets [join [concat $spine_nets $gated_nets $local_nets]] \
    -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
    -root_buf sg13g2_buf_8 \
    -sink_clustering_enable \
    -sink_clustering_size 8 \
    -distance_between_buffers 200 \
    -apply_ndr none \
    -dont_use_dummy_load \
    -repair_clock_nets
puts "tree builder: [expr {[clock seconds] - $tree_start}] s"

# Spine roots
# The tree builder puts a root buffer of its own right behind each spine
# buffer. The spine buffer takes over its loads to save a stage.
set bypassed 0
foreach name $spine_nets {
    set net [$block findNet $name]
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] != 1} continue
    set root [[lindex $loads 0] getInst]
    if {![get_property [get_lib_cells -of_objects [get_cells [$root getName]]] is_buffer]} continue
    set below [[$root findITerm X] getNet]
    foreach iterm [$below getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $net
        }
    }
    odb::dbInst_destroy $root
    odb::dbNet_destroy $below
    incr bypassed
}

# Tree nets over the fanout limit
# On the gated trees of about 180 registers the tree builder drove 32 leaf
# buffers from one root, and sign-off allows 8. The loads of such a net are
# split by position into groups of 8, each behind a buf_8 of its own.
set fanout_splits 0
foreach net [sta::find_all_clk_nets] {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] <= 8} continue
    set driven 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driven 1
        }
    }
    if {!$driven} continue
    if {[llength $loads] > 64} {
        error "[$net getName] drives [llength $loads] loads, more than one split can bring under 8"
    }
    set loads [lsort -integer -index 1 [lmap iterm $loads { list $iterm [lindex [[$iterm getInst] getLocation] 0] }]]
    set loads [lmap pair $loads { lindex $pair 0 }]
    foreach iterm $loads {
        $iterm disconnect
    }
    for {set first 0} {$first < [llength $loads]} {incr first 8} {
        set chunk [lrange $loads $first [expr {$first + 7}]]
        set xs [lmap iterm $chunk { um [lindex [[$iterm getInst] getLocation] 0] }]
        set ys [lmap iterm $chunk { um [lindex [[$iterm getInst] getLocation] 1] }]
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        set output [add_buffer clkbuf_fanout_[incr fanout_splits] sg13g2_buf_8 $x [free_y $x $y] $net]
        foreach iterm $chunk {
            $iterm connect $output
        }
    }
}
puts "tree nets split under the fanout limit: $fanout_splits new buffers"

# Registers on branch nets
# The tree builder now and then hangs a register straight on a branch net,
# beside the buffers that the net feeds. In release-3 a lane register of
# dft40 stood so at the end of a 560 um branch (86 ps at typical), and in a
# rebuild of the same commit one reached 167 ps, over sign-off's 150 ps. Each
# such register moves to the nearest leaf net of its own tree that has room
# under the fanout limit of 8, and so gets the leaf stage of its neighbours.
proc tree_cell {inst} {
    return [string match clkbuf_* [$inst getName]]
}
proc tree_root {net} {
    while {[string match clknet_* [$net getName]]} {
        set up {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set up [[[$iterm getInst] findITerm A] getNet]
            }
        }
        if {$up eq {} || $up eq "NULL"} break
        set net $up
    }
    return [$net getName]
}
set leaf_nets [dict create]
set branch_registers {}
foreach net [$block getNets] {
    if {![string match clknet_* [$net getName]]} continue
    set buffers 0
    set registers {}
    set loads 0
    set driver {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            continue
        }
        incr loads
        if {[tree_cell [$iterm getInst]]} {
            incr buffers
        } elseif {[string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} {
            lappend registers $iterm
        }
    }
    if {$driver eq {}} continue
    if {!$buffers} {
        dict lappend leaf_nets [tree_root $net] [list $net $driver $loads]
    } elseif {[llength $registers]} {
        foreach iterm $registers {
            lappend branch_registers [list $iterm $net [tree_root $net]]
        }
    }
}
set rehung 0
foreach entry $branch_registers {
    lassign $entry iterm net root
    if {![dict exists $leaf_nets $root]} continue
    lassign [[$iterm getInst] getLocation] x y
    set best {}
    set best_distance {}
    set candidates [dict get $leaf_nets $root]
    for {set index 0} {$index < [llength $candidates]} {incr index} {
        lassign [lindex $candidates $index] leaf driver loads
        if {$loads >= 8} continue
        lassign [$driver getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq {} || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
    }
    if {$best eq {}} continue
    lassign [lindex $candidates $best] leaf driver loads
    $iterm disconnect
    $iterm connect $leaf
    lset candidates $best 2 [expr {$loads + 1}]
    dict set leaf_nets $root $candidates
    incr rehung
}
puts "registers moved from branch nets to leaf nets: $rehung of [llength $branch_registers]"

legalize

# Balance
# The tree builder balances each spine and gated tree on its own. A gated
# tree that comes out later than every spine takes its feed from as many
# trunk stages earlier as it is late. Every group is then padded up to the
# latest one, and each SRAM to its planned lead ahead of its read registers.
set_propagated_clock [all_clocks]
set pad_buffer sg13g2_buf_2
set sram_lead 0.5
set port_facts {}
proc register_clock {pin} {
    set port [$pin liberty_port]
    if {$port eq "NULL"} {
        return 0
    }
    if {![dict exists $::port_facts $port]} {
        dict set ::port_facts $port [get_property $port is_register_clock]
    }
    return [dict get $::port_facts $port]
}
proc arrival {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
}

# One register clock pin of every leaf net below a driver, with its weight
proc leaf_samples {driver} {
    set samples {}
    set frontier [list [get_pins $driver]]
    while {[llength $frontier]} {
        set next {}
        foreach pin $frontier {
            set count 0
            foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
                if {[register_clock $load]} {
                    if {!$count} {
                        set first $load
                    }
                    incr count
                } else {
                    lappend next {*}[get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"]
                }
            }
            if {$count} {
                lappend samples [list $first $count]
            }
        }
        set frontier $next
    }
    return $samples
}
proc latency {samples} {
    set sum 0.0
    set weight 0
    foreach sample $samples {
        lassign $sample pin count
        set sum [expr {$sum + $count * [get_property $pin arrival_max_rise]}]
        incr weight $count
    }
    return [expr {$sum / $weight}]
}

# Clock pins of the registers fed straight from a macro
proc read_registers {macro} {
    set found {}
    set frontier [get_pins -of_objects [get_cells $macro] -filter "direction == output"]
    while {[llength $frontier]} {
        set next {}
        foreach pin $frontier {
            foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
                set cell [get_cells -of_objects $load]
                if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
                    lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
                    continue
                }
                foreach input [get_pins -of_objects $cell -filter "direction == input"] {
                    if {[register_clock $input]} {
                        dict set found [get_full_name $input] [list $input 1]
                    }
                }
            }
        }
        set frontier $next
    }
    return [dict values $found]
}

set pad_names {}
proc pad_prefix {name} {
    if {[string match core_clk_* $name] || [string match smp_clk_* $name] || [string match ring_clk_* $name]} {
        return ${name}_pad
    }
    return core_clk_[string trim [regsub -all {[^A-Za-z0-9]+} $name _] _]_pad
}
proc pad_input {name pin count} {
    set iterm [[[ord::get_db_block] findInst $name] findITerm $pin]
    set net [$iterm getNet]
    lassign [location $iterm] x y
    $iterm disconnect
    set prefix [pad_prefix $name]
    for {set index 0} {$index < $count} {incr index} {
        set pad ${prefix}_[expr {[llength [lsearch -all $::pad_names ${prefix}_*]] + 1}]
        set net [add_buffer $pad $::pad_buffer $x $y $net]
        lappend ::pad_names $pad
    }
    $iterm connect $net
}
proc feed_earlier {name} {
    set iterm [[[ord::get_db_block] findInst $name] findITerm A]
    foreach driver [[$iterm getNet] getITerms] {
        if {![$driver isOutputSignal]} continue
        set upstream [[[$driver getInst] findITerm A] getNet]
        if {[llength [$upstream getITerms]] > 8} {
            return 0
        }
        $iterm disconnect
        $iterm connect $upstream
        return 1
    }
    return 0
}
proc pad_step {} {
    set steps [lmap pad [lrange $::pad_names 0 9] { expr {[arrival $pad/X] - [arrival $pad/A]} }]
    return [expr {[llength $steps] ? [tcl::mathop::+ {*}$steps] / [llength $steps] : 0.1}]
}

# Groups are the spines and the clock gates, padded at their clock input
set groups {}
set group_input {}
foreach name $spine_nets {
    dict set groups $name [leaf_samples $name/X]
    dict set group_input $name A
}
foreach name [concat {*}[dict values $feed_gates]] {
    dict set groups $name [leaf_samples $name/GCLK]
    dict set group_input $name CLK
}
# The sample and ring trees are padded up to the core tree as well. They are
# asynchronous to it in func, where their latency costs nothing, but in shift
# one tester clock drives all three, and their 2 ns lead made every path into
# a core synchronizer miss hold by up to 1.67 ns (route-6). Padded in the
# functional logic instead, those paths broke their func bound (-4.2 ns).
foreach port {smp_clk ring_clk} {
    dict set groups ${port}_pin_buffer [leaf_samples ${port}_pin_buffer/X]
    dict set group_input ${port}_pin_buffer A
}
set readers {}
dict for {macro buffer} $sram_buffers {
    dict set readers $macro [read_registers $macro]
}

estimate_parasitics -placement
set spine_latest [tcl::mathfunc::max {*}[lmap name $spine_nets { latency [dict get $groups $name] }]]
set tap [lindex $tap_names 0]
set stage [expr {[arrival $tap/X] - [arrival $tap/A]}]
set before [dict map {name samples} $groups { latency $samples }]
set moved {}
set lateness {}
dict for {feed members} $feed_gates {
    lappend lateness [list $feed [tcl::mathfunc::max {*}[lmap name $members { dict get $before $name }]]]
}
foreach entry [lsort -real -decreasing -index 1 $lateness] {
    lassign $entry feed latest
    set moves [expr {int(($latest - $spine_latest) / $stage)}]
    dict set moved $feed 0
    for {set move 0} {$move < $moves && [feed_earlier $feed]} {incr move} {
        dict incr moved $feed
    }
}

# The target is the latest group once the gated feeds have moved, and it
# stays fixed. Recomputed every round, it climbed with each pad that
# overshot (route-8: the ring tree ended 0.17 ns after the rest), so a group
# that overshoots now gives a pad back instead. New pads are legalized
# before the next round reads them, since a chain stacked on one site reads
# shorter than it is once its cells stand apart.
proc unpad {name pin count} {
    set iterm [[[ord::get_db_block] findInst $name] findITerm $pin]
    for {set index 0} {$index < $count} {incr index} {
        set net [$iterm getNet]
        set pad {}
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [string match [pad_prefix $name]_* [[$driver getInst] getName]]} {
                set pad [$driver getInst]
            }
        }
        if {$pad eq {} || [llength [$net getITerms]] != 2} {
            return $index
        }
        set upstream [[$pad findITerm A] getNet]
        $iterm disconnect
        set ::pad_names [lsearch -all -inline -not -exact $::pad_names [$pad getName]]
        odb::dbInst_destroy $pad
        odb::dbNet_destroy $net
        $iterm connect $upstream
    }
    return $count
}
estimate_parasitics -placement
set target [tcl::mathfunc::max {*}[dict values [dict map {name samples} $groups { latency $samples }]]]
for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    set step [pad_step]
    set changed 0
    dict for {name value} [dict map {name samples} $groups { latency $samples }] {
        set count [expr {round(($target - $value) / $step)}]
        if {$count > 0} {
            pad_input $name [dict get $group_input $name] $count
            incr changed $count
        } elseif {$count < 0} {
            incr changed [unpad $name [dict get $group_input $name] [expr {-$count}]]
        }
    }
    if {!$changed} break
    legalize
}

for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set step [pad_step]
    set added 0
    dict for {macro buffer} $sram_buffers {
        set pins [get_pins -of_objects [get_nets -of_objects [get_pins $buffer/X]] -filter "direction == input"]
        set clock [expr {[tcl::mathop::+ {*}[lmap pin $pins { get_property $pin arrival_max_rise }]] / [llength $pins]}]
        set excess [expr {[latency [dict get $readers $macro]] - $clock - $sram_lead}]
        set count [expr {int($excess / $step + 0.4)}]
        if {$count > 0} {
            pad_input $buffer A $count
            incr added $count
        } elseif {$excess < -0.6 * $step && [feed_earlier $buffer]} {
            incr added
        }
    }
    if {!$added} break
    legalize
}
global_connect
legalize

# Balance report
estimate_parasitics -placement
set balance_report {}
set values [dict map {name samples} $groups { latency $samples }]
lappend balance_report [format "trunk stage %.3f ns, pad %s %.3f ns, %d pads, target %.3f ns" $stage $pad_buffer [pad_step] [llength $pad_names] $target]
dict for {feed count} $moved {
    lappend balance_report "$feed feeds [llength [dict get $feed_gates $feed]] gates from $count stages earlier"
}
lappend balance_report [format "%-40s %6s %6s %5s %8s" group sinks tree pads balanced]
dict for {name samples} $groups {
    set sinks [tcl::mathop::+ {*}[lmap sample $samples { lindex $sample 1 }]]
    lappend balance_report [format "%-40s %6d %6.3f %5d %8.3f" $name $sinks [dict get $before $name] \
        [llength [lsearch -all $pad_names [pad_prefix $name]_*]] [dict get $values $name]]
}
dict for {macro buffer} $sram_buffers {
    set pins [get_pins -of_objects [get_nets -of_objects [get_pins $buffer/X]] -filter "direction == input"]
    set clock [expr {[tcl::mathop::+ {*}[lmap pin $pins { get_property $pin arrival_max_rise }]] / [llength $pins]}]
    lappend balance_report [format "%-24s clock %.3f ns, %3d read registers %.3f ns, lead %.3f ns" \
        $macro $clock [llength [dict get $readers $macro]] [latency [dict get $readers $macro]] \
        [expr {[latency [dict get $readers $macro]] - $clock}]]
}

# Timing with the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
proc timing_summary {} {
    set setup [sta::time_sta_ui [sta::worst_slack_scene slow max]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd slow max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene fast min]]
    return [format "setup WNS %.3f ns, TNS %.1f ns (slow), hold WNS %.3f ns (fast)" $setup $tns $hold]
}
set timing_before [timing_summary]
puts "after the tree: $timing_before"

# Tree cells stay where the balance put them
# Clock gates are left to the legalizer: the tree builder can leave one off
# the site grid, and a firm cell off the grid fails the placement check
# (DPL-0006 on the 21 DFT gates).
foreach net [sta::find_all_clk_nets] {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && ![string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
            $inst setPlacementStatus FIRM
        }
    }
}

# Electrical repair
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
estimate_parasitics -placement

# Leaf slew
# Sign-off holds every clock pin to 150 ps at typical, and release-3's clock
# pins read 0.65 of their slow slew at typical. A leaf driver whose pins
# reach 200 ps at slow (about 130 ps at typical) is sized up to buf_8. A
# clock gate can't be, and is only counted.
set leaf_slew_target 0.200
proc clock_pins_over {target} {
    set over {}
    foreach net [sta::find_all_clk_nets] {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
            if {$pin eq ""} continue
            set port [$pin liberty_port]
            if {![[$inst getMaster] isBlock] && ($port eq "NULL" || ![get_property $port is_register_clock])} continue
            set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
            if {$slew > $target} {
                lappend over [list $iterm $slew]
            }
        }
    }
    return $over
}
set resized {}
foreach entry [clock_pins_over $leaf_slew_target] {
    set net [[lindex $entry 0] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in {sg13g2_buf_2 sg13g2_buf_4}} {
            lappend resized [[$iterm getInst] getName]
        }
    }
}
set resized [lsort -unique $resized]
foreach name $resized {
    replace_cell $name sg13g2_buf_8
    [$block findInst $name] setPlacementStatus PLACED
}
if {[llength $resized]} {
    detailed_placement
    estimate_parasitics -placement
}

# A leaf net that is long even behind a buf_8 gives its far sinks to a new
# buf_8 beside them, fed from the same net as the leaf driver, so that they
# keep the number of stages of their neighbours. The tree builder had
# clustered dft40 lane registers 700 um apart onto one leaf (212 ps at
# typical on the placement estimate).
set split_distance [dbu 100.0]
set splits 0
set emptied 0
for {set round 0} {$round < 3} {incr round} {
    set split_nets [lsort -unique [lmap entry [clock_pins_over $leaf_slew_target] { [lindex $entry 0] getNet }]]
    set round_splits 0
    foreach net $split_nets {
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq {} || [[$driver getMaster] getName] ne "sg13g2_buf_8"} continue
        set feed [[$driver findITerm A] getNet]
        if {[llength [$feed getITerms]] > 8} continue
        lassign [$driver getLocation] driver_x driver_y
        set far {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [[$iterm getInst] getLocation] x y
            if {abs($x - $driver_x) + abs($y - $driver_y) > $split_distance} {
                lappend far $iterm
            }
        }
        # Far sinks within 100 um of a group's first sink share its buffer
        set groups {}
        foreach iterm $far {
            lassign [[$iterm getInst] getLocation] x y
            set joined 0
            for {set index 0} {$index < [llength $groups]} {incr index} {
                lassign [lindex $groups $index 0] seed_x seed_y
                if {abs($x - $seed_x) + abs($y - $seed_y) <= $split_distance} {
                    lset groups $index 1 [concat [lindex $groups $index 1] [list $iterm]]
                    set joined 1
                    break
                }
            }
            if {!$joined} {
                lappend groups [list [list $x $y] [list $iterm]]
            }
        }
        foreach group $groups {
            if {[llength [$feed getITerms]] > 8} break
            set members [lindex $group 1]
            set xs [lmap iterm $members { lindex [[$iterm getInst] getLocation] 0 }]
            set ys [lmap iterm $members { lindex [[$iterm getInst] getLocation] 1 }]
            set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
            set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
            set output [add_buffer clkbuf_split_[incr splits] sg13g2_buf_8 [um $x] [um $y] $feed]
            foreach iterm $members {
                $iterm disconnect
                $iterm connect $output
            }
            incr round_splits
        }

        # A leaf whose sinks all went to new buffers drives nothing, so its
        # driver goes too. The router's trunk pass stops on a clock net
        # without a wire.
        if {[llength [$net getITerms]] == 1} {
            [$driver findITerm A] disconnect
            [$driver findITerm X] disconnect
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
            incr emptied
        }
    }
    if {!$round_splits} break
    legalize
    estimate_parasitics -placement
}
set leaf_over [clock_pins_over $leaf_slew_target]
set leaf_report [format "leaf slew target %.0f ps at slow: %d drivers sized up, %d far leaves split, %d emptied leaf drivers removed, %d clock pins still over" \
    [expr {$leaf_slew_target * 1000}] [llength $resized] $splits $emptied [llength $leaf_over]]
puts $leaf_report

# Setup and hold repair
# Setup repair works on the worst path of each group only, as in placement.
# Repair buffers are legalized without holding the logic, because holding
# it pushed the hold buffers of the full matcher channel 60 um aside. Hold
# gets a second round where legalization has made it negative again.
repair_timing -setup -setup_margin 0.0 -repair_tns 0 -max_passes 100
source flow/rebuffer_chains.tcl
if {[remove_rebuffer_chains]} {
    repair_timing -setup -setup_margin 0.0 -repair_tns 0 -max_passes 100
}
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.03
detailed_placement
estimate_parasitics -placement
if {[sta::time_sta_ui [sta::worst_slack_scene fast min]] < 0.0} {
    repair_timing -hold -hold_margin 0.03
    detailed_placement
}
check_placement -verbose
estimate_parasitics -placement

# Clock net rule
# Every clock net without a register clock pin is above the leaf buffers. It
# gets the double-width rule, and the router keeps it on Metal4 and Metal5.
set trunk_nets 0
foreach net [sta::find_all_clk_nets] {
    set leaf 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set port [lindex [get_lib_pins */[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]] 0]
        if {$port ne {} && [get_property $port is_register_clock]} {
            set leaf 1
            break
        }
    }
    if {!$leaf} {
        $net setNonDefaultRule $rule
        incr trunk_nets
    }
}

# Reports
set report [open $out/tree.rpt w]
puts $report "center line y [format %.2f $center_y] um, root x [format %.1f $root_x] um, tap pitch [format %.1f $bin] um"
puts $report "trunk depth to every tap: $deepest buffers after the root"
puts $report "root chain: $chain repeaters"
foreach line $tap_report {
    puts $report $line
}
puts $report "spines: [llength $spine_nets] ($bypassed take over the root of their tree), gated trees: [llength $gated_nets], local trees: [llength $local_nets]"
foreach line $balance_report {
    puts $report $line
}
puts $report "hand-placed buffers: $buffer_count"
puts $report "registers moved from branch nets to leaf nets: $rehung of [llength $branch_registers]"
puts $report $leaf_report
puts $report "nets under the clock rule $rule_name: $trunk_nets"
close $report
puts [exec cat $out/tree.rpt]

set report $out/timing.rpt
set stream [open $report w]
puts $stream "after the tree: $timing_before"
puts $stream "after repair:   [timing_summary]"
close $stream
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 3 >> $report
puts [exec head -20 $report]

write_db $out/ble_capture.odb
