# Repair and detailed placement of ble_capture

source flow/setup.tcl
set out build/place

read_db build/global/ble_capture.odb
set_dont_use $kit(dont_use)
read_constraints
set_layers

# Flops keep their size until the clock tree is built. Resizing one dirties
# the parasitics of its whole clock net (9,500 sinks on core_clk), and
# repair_design then spent most of an hour re-estimating that net.
set_dont_use {sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}

# Electrical repair
# Every port gets a buffer of its own next to the pin, so that the port
# nets stay short.
buffer_ports -inputs -outputs
set padded [expr {[info exists ::env(PADDED_LEGALIZATION)] && $::env(PADDED_LEGALIZATION)}]
if {$padded} {
    set_placement_padding -global -left 1 -right 1
}
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
detailed_placement

# Setup repair
estimate_parasitics -placement
# Only the worst path of each group is worked on. The misses that are left
# come from logic depth in the RTL, and a full pass over all 3,700 failing
# endpoints had not finished after 25 minutes.
repair_timing -setup -setup_margin 0.0 -repair_tns 0 -max_passes 100
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
optimize_mirroring
set_placement_padding -global -left 0 -right 0
check_placement -verbose

# Supplies of every placed cell
global_connect
check_power_grid -net VDD -error_file $out/VDD.rpt
check_power_grid -net VSS -error_file $out/VSS.rpt

write_db $out/ble_capture.odb
write_def $out/ble_capture.def

# Reports
# Setup is worst at the slow corner and hold at the fast one, both with the
# long-life derates and uncertainty from the constraints.
estimate_parasitics -placement
set report $out/timing.rpt
report_worst_slack -max > $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -scenes fast -digits 3 >> $report
puts [exec head -12 $report]
