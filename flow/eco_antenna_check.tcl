# ECO on the routed database of ble_capture: the antenna check of a route,
# in a session of its own
#
# The check reads the database that flow/eco_route.tcl wrote and does
# nothing else, as sign-off does. Run inside the route's session after the
# extraction, it reported one net on release-2's ECO route where a fresh
# read of the same database gave two (net15299 at 200.27 against 200),
# and the diode rounds stopped short of the second.

source flow/setup.tcl
set out build/eco

read_db $out/ble_capture.odb
set antenna_nets [check_antennas -report_file $out/antenna_after.rpt]
if {![string is integer -strict $antenna_nets]} {
    error "the antenna check gave no count"
}
set stream [open $out/eco.rpt a]
puts $stream "after: antenna nets $antenna_nets"
close $stream
puts "after: antenna nets $antenna_nets"
set stream [open $out/antenna_after.count w]
puts $stream $antenna_nets
close $stream
