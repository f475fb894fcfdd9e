# Counter hold: netlists, parasitics and timing of the patched database, in a
# session of its own (the ECO session's timing graph still held the branch
# ports that it had removed, and stopped with ORD-2008)

source flow/setup.tcl
set out build/counter_hold/final
set started [clock seconds]
read_db $out/ble_capture.odb
set stream [open $out/eco.rpt a]
proc note {line} {
    puts $line
    puts $::stream $line
    flush $::stream
}
set_dont_use $kit(dont_use)
set ::clock_tree_built 1
read_sdc constraints/ble_capture_func.sdc
set_layers

# Netlists and abstract
# Written here from a fresh read of the database. The ECO session's netlist
# still listed the branch ports that it had removed (candidate-2).
write_verilog $out/ble_capture.v
write_verilog -include_pwr_gnd $out/ble_capture_pg.v
write_abstract_lef -bloat_occupied_layers $out/ble_capture.lef

# Parasitics and timing
# Extracted as the final stage extracts, with the SPEF's date fixed.
write_sdc -no_timestamp $out/ble_capture_func.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit(platform)/IHP_rcx_patterns.rules
write_spef $out/ble_capture.spef
set spef_stream [open $out/ble_capture.spef]
set spef [read $spef_stream]
close $spef_stream
if {![regsub {\n\*DATE "[^"\n]*"\n} $spef "\n*DATE \"not recorded\"\n" spef]} {
    error "write_spef gave no *DATE line"
}
set spef_stream [open $out/ble_capture.spef w]
puts -nonewline $spef_stream $spef
close $spef_stream
foreach corner {slow fast} {
    exec python3 flow/scale_spef.py --corner $corner $out/ble_capture.spef $out/ble_capture_$corner.spef
    read_spef -corner $corner $out/ble_capture_$corner.spef
}
set setup [sta::time_sta_ui [sta::worst_slack_scene slow max]]
set hold [sta::time_sta_ui [sta::worst_slack_scene fast min]]
note [format "timing: setup WNS %.4f ns (slow), hold WNS %.4f ns (fast)" $setup $hold]
note "timing: slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"

set report $out/timing.rpt
set report_stream [open $report w]
puts $report_stream [format "setup WNS %.4f ns (slow), hold WNS %.4f ns (fast)" $setup $hold]
close $report_stream
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 4 >> $report
report_checks -path_delay min -scenes fast -digits 4 >> $report

# The new paths
set new_paths $out/new_paths.rpt
exec echo "New paths through the ECO's nets" > $new_paths
foreach name {u_regs.counter_hold_next u_regs.counter_hold u_regs.counter_hold_read u_regs.counter_enable} {
    foreach {delay scene} {max slow min fast} {
        set path [lindex [find_timing_paths -through [get_nets $name] -path_delay $delay -scenes $scene] 0]
        if {$path eq ""} {
            error "no timed path through $name"
        }
        note [format "new path: %-28s %s %s slack %.4f ns, to %s" $name $scene [expr {$delay eq "max" ? "setup" : "hold"}] \
            [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
        report_checks -through [get_nets $name] -path_delay $delay -scenes $scene -fields {slew cap fanout} -digits 4 >> $new_paths
    }
}
note "timing: [expr {[clock seconds] - $started}] s"
close $stream
