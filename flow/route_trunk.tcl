# Fill and detailed routing of ble_capture, trunk first: the first of two
# sessions (flow/route_signals.tcl is the second), run instead of
# flow/route.tcl when make is given TRUNK_FIRST=1, the default
#
# On release-2's global route it left no clock wire of a net above the
# leaf buffers away from a pin below Metal4, where the one-session route
# left 196 pieces (runs/clock-layers-3.rst). On route-9's and release-2's
# global routes it left one trunk gate over the antenna ratio on Metal4
# (339 and 257.73 against 200). In release-2 that gate's diode had been
# moved 10.6 um off by the legalizer and the router joined the two only
# above Metal4; the global-route stage now sets each diode firm on a free
# site beside its pin (flow/grt.tcl).

source flow/setup.tcl
set out build/route

# Detailed routing starts only from a global route without overflow.
if {![regexp -line {^overflow (\d+)$} [exec cat build/grt/timing.rpt] -> overflow] || $overflow > 0} {
    error "global routing left overflow, or its report has no figure"
}

read_db build/grt/ble_capture.odb
set_dont_use $kit(dont_use)
set ::clock_tree_built 1
read_constraints

# Clock rule
# The global router takes the rule off a trunk net where it cannot resolve
# congestion (GRT-0273), also in the reroutes of antenna repair. Every clock
# net above the leaf buffers gets it back before detailed routing.
set block [ord::get_db_block]
set rule [$block findNonDefaultRule clock_double]
if {$rule eq "NULL"} {
    error "the database has no clock rule clock_double"
}
set restored {}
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
    if {!$leaf && [$net getNonDefaultRule] eq "NULL"} {
        $net setNonDefaultRule $rule
        lappend restored [$net getName]
    }
}
puts "clock rule restored on [llength $restored] nets: [lrange $restored 0 9]"

# Fill cells
# No decap cells: they are placed only as fill, and these fill cells route clean.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Two passes
# The detailed router has no layer range of its own for a net: with the
# clock range given to the global router only, route-9 kept 225 pieces of
# trunk wire on Metal2 and Metal3, where the router detoured at pin access
# and under obstacles (runs/clock-layers-1.rst). It does take its layer
# range from set_routing_layers -signal (its -bottom_routing_layer option
# stops with DRT-0509 and names that command). So the nets above the leaf
# buffers, those under the clock rule, are routed first and alone with the
# range Metal4 to Metal5; the router reaches their pins with via stacks.
# Every other net is special and without guides during that pass, so the
# router leaves it. The trunk is then held as fixed wiring, 0.21 um wider on
# each side on Metal4 and Metal5 (the clock rule's spacing of 0.42 um less
# the layers' own 0.21 um), and the rest is routed with Metal1 to Metal5.
set tech [[ord::get_db] getTech]
source flow/hold_wires.tcl
set end_iter [expr {[info exists ::env(ROUTE_END_ITER)] ? $::env(ROUTE_END_ITER) : 64}]

set trunk {}
set others {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getNonDefaultRule] ne "NULL"} {
        lappend trunk $net
    } else {
        lappend others $net
    }
}
puts "route: [llength $trunk] nets under the clock rule, [llength $others] other nets"

# Pass 1: the trunk alone on Metal4 and Metal5
set others_guides {}
foreach net $others {
    lappend others_guides [set_guides_aside $net]
    $net setSpecial
}
set_routing_layers -signal Metal4-Metal5 -clock Metal4-Metal5
detailed_route \
    -output_drc $out/drc_trunk.rpt \
    -droute_end_iter $end_iter \
    -verbose 1
set trunk_markers 0
if {[file exists $out/drc_trunk.rpt]} {
    set trunk_markers [llength [regexp -all -inline {violation type} [exec cat $out/drc_trunk.rpt]]]
}
set unrouted 0
foreach net $trunk {
    if {[$net getWire] eq "NULL"} {
        incr unrouted
    }
}
puts "route: trunk pass left $trunk_markers markers and $unrouted unrouted nets"
foreach net $others saved $others_guides {
    $net clearSpecial
    restore_guides $net $saved
}
if {$trunk_markers > 0 || $unrouted > 0} {
    write_db $out/rejected.odb
    error "the trunk pass left $trunk_markers markers and $unrouted unrouted nets"
}

# The router keeps the layer range of its first run for the rest of the
# session (a second run in one session dropped every guide below Metal4,
# DRT-0218 on 1,002 nets), so the second pass runs in a session of its own
# (flow/route_signals.tcl).
write_db $out/trunk.odb
