# Fill and detailed routing of ble_capture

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

set_routing_layers -signal Metal1-Metal5 -clock Metal4-Metal5
# The marker file is written after every iteration, so that a long run can
# be read while it goes on. ROUTE_END_ITER bounds the iterations.
set end_iter [expr {[info exists ::env(ROUTE_END_ITER)] ? $::env(ROUTE_END_ITER) : 64}]
detailed_route \
    -output_drc $out/drc.rpt \
    -drc_report_iter_step 1 \
    -droute_end_iter $end_iter \
    -verbose 1

check_antennas -report_file $out/antenna.rpt
write_db $out/ble_capture.odb
