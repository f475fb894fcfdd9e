# Clock-pin slew of ble_capture at the typical corner
#
# Sign-off holds every clock pin to 150 ps at typical, which the flow's slow
# and fast sessions never see. This session reads a stage's database at
# typical, with the placement estimate or, where SPEF is set, an extraction
# at nominal RC. It writes REPORT and fails where FAIL_AT (ns) is set and a
# pin is over it.
#
#   DATABASE=build/cts/ble_capture.odb REPORT=build/cts/clock_slew.rpt \
#       openroad -exit flow/report_clock_slew.tcl

source build/setup/kit.tcl
set_thread_count $::env(THREADS)

read_lef $kit(tech_lef)
read_lef $kit(cell_lef)
foreach lef $kit(macro_lefs) {
    read_lef $lef
}
define_corners typical
read_liberty -corner typical $kit(cell_lib,typical)
foreach lib $kit(macro_libs,typical) {
    read_liberty -corner typical $lib
}
read_db $::env(DATABASE)

source build/setup/layer_rc_typical.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set ::clock_tree_built 1
read_sdc constraints/ble_capture_func.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set source "extracted, $::env(SPEF)"
} else {
    estimate_parasitics -placement
    set source "placement estimate"
}

# Clock pins
# Every register, latch and clock-gate clock pin and every macro clock pin
# on a clock net; the tree's own buffers are left out.
set limit 0.150
set flow_target 0.130
set pins {}
foreach net [sta::find_all_clk_nets] {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin eq ""} continue
        set port [$pin liberty_port]
        if {[[$inst getMaster] isBlock] || ($port ne "NULL" && [get_property $port is_register_clock])} {
            lappend pins $pin
        }
    }
}
if {![llength $pins]} {
    error "no clock pin found"
}

set slews {}
foreach pin $pins {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    lappend slews [list [get_full_name $pin] $slew]
}
set slews [lsort -real -decreasing -index 1 $slews]
set over_limit 0
set over_target 0
foreach entry $slews {
    set slew [lindex $entry 1]
    if {$slew > $limit} {
        incr over_limit
    }
    if {$slew > $flow_target} {
        incr over_target
    }
}
lassign [lindex $slews 0] worst_pin worst

set stream [open $::env(REPORT) w]
puts $stream [format "clock-pin slew at typical (%s): worst %.1f ps at %s; %d of %d pins over %.0f ps, %d over the flow's %.0f ps" \
    $source [expr {$worst * 1000}] $worst_pin $over_limit [llength $slews] [expr {$limit * 1000}] $over_target [expr {$flow_target * 1000}]]
foreach entry [lrange $slews 0 19] {
    puts $stream [format "%8.1f ps  %s" [expr {[lindex $entry 1] * 1000}] [lindex $entry 0]]
}
close $stream
puts [exec head -1 $::env(REPORT)]

if {[info exists ::env(FAIL_AT)] && $::env(FAIL_AT) ne "" && $worst > $::env(FAIL_AT)} {
    error [format "clock-pin slew at typical %.1f ps is over %.1f ps" [expr {$worst * 1000}] [expr {$::env(FAIL_AT) * 1000}]]
}
