# Constraints of one mode of the routed ble_capture, resolved for the chip
# Each mode is written in a session of its own, because read_sdc adds to
# the constraints already read.

source flow/setup.tcl
set mode $::env(MODE)
set out build/handoff
set final [expr {[info exists ::env(FINAL)] ? $::env(FINAL) : "build/final"}]

read_db $final/ble_capture.odb
set ::clock_tree_built 1
read_spef $final/ble_capture.spef

# The mode's own file, with the test inputs as the mode sets them. Port
# delays then become fixed values against a reference register clock pin,
# and the long-life derates and transition limits are written inline.
utl::teeStringBegin
read_sdc constraints/ble_capture_$mode.sdc
set messages [utl::teeStringEnd]
if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\][^\n]*} $messages line]} {
    error "constraints of $mode: $line"
}
write_sdc -no_timestamp $out/ble_capture_$mode.sdc
puts "handoff_sdc: $out/ble_capture_$mode.sdc"
