# Final database and hand-off views of ble_capture

source flow/setup.tcl
set out build/final

read_db build/eco/ble_capture.odb
set ::clock_tree_built 1
# The functional constraints as sign-off reads them, with scan_en and
# test_mode held low, so that the report below times what sign-off times.
read_sdc constraints/ble_capture_func.sdc
set_layers

# Net names
# The clock-tree stage names some nets after the buffers that drive them.
# Yosys then cannot read the netlist (a cell and a wire of one name), and a
# SPEF node of such a net reads as an instance pin.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} continue
    set new "${name}_net"
    while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
        append new _
    }
    $net rename $new
    incr renamed
}
puts "nets renamed: $renamed"

# Metal fill for the density rules
# The kit's fill rules also cover TopMetal2, which the chip keeps for its
# own straps, so those pieces are removed again.
density_fill -rules $kit(platform)/fill.json
set removed 0
foreach fill [$block getFills] {
    if {[[$fill getTechLayer] getName] eq "TopMetal2"} {
        odb::dbFill_destroy $fill
        incr removed
    }
}
puts "TopMetal2 fill removed: $removed"
global_connect

write_db $out/ble_capture.odb
write_def $out/ble_capture.def
write_verilog $out/ble_capture.v
write_verilog -include_pwr_gnd $out/ble_capture_pg.v
write_abstract_lef -bloat_occupied_layers $out/ble_capture.lef
write_sdc -no_timestamp $out/ble_capture_func.sdc

# Parasitics and routed timing
# Extracted as sign-off extracts: the kit's rules, the kit's via
# resistances (set_layers) and one process corner. The SPEF is scaled to
# each corner's RC as sign-off scales it and read back, so the report times
# what sign-off times.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit(platform)/IHP_rcx_patterns.rules
write_spef $out/ble_capture.spef

# write_spef puts the time of writing into *DATE, which alone made two equal
# builds give different SPEF files (repeat-3). The line is kept with a fixed
# text, so the corner files written from it repeat too.
set stream [open $out/ble_capture.spef]
set spef [read $stream]
close $stream
if {![regsub {\n\*DATE "[^"\n]*"\n} $spef "\n*DATE \"not recorded\"\n" spef]} {
    error "write_spef gave no *DATE line"
}
set stream [open $out/ble_capture.spef w]
puts -nonewline $stream $spef
close $stream
foreach corner {slow fast} {
    exec python3 flow/scale_spef.py --corner $corner $out/ble_capture.spef $out/ble_capture_$corner.spef
    read_spef -corner $corner $out/ble_capture_$corner.spef
}
proc timing_summary {} {
    set setup [sta::time_sta_ui [sta::worst_slack_scene slow max]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd slow max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene fast min]]
    return [format "setup WNS %.3f ns, TNS %.1f ns (slow), hold WNS %.3f ns (fast)" $setup $tns $hold]
}
set report $out/timing.rpt
set stream [open $report w]
puts $stream "extracted: [timing_summary]"
close $stream
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -scenes fast -digits 3 >> $report
puts [exec head -12 $report]
