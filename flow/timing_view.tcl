# Liberty timing view of the routed ble_capture for one corner
# Each corner is written in a session of its own: with several corners
# loaded, a written view can carry another corner's delays.

source build/setup/kit.tcl
set corner $::env(CORNER)
set out [expr {[info exists ::env(FINAL)] ? $::env(FINAL) : "build/final"}]

read_lef $kit(tech_lef)
read_lef $kit(cell_lef)
foreach lef $kit(macro_lefs) {
    read_lef $lef
}
read_liberty $kit(cell_lib,$corner)
foreach lib $kit(macro_libs,$corner) {
    read_liberty $lib
}
read_db $out/ble_capture.odb
set ::clock_tree_built 1
# Input driving cell
# write_timing_model counts the driving cell of the clock port into every
# arc, which makes hold at the next level look better than flat timing does.
# The view is written from a copy of the constraints without it.
set source [open constraints/ble_capture_func.sdc]
set constraints [read $source]
close $source
set stripped [open $out/view_$corner.sdc w]
foreach line [split $constraints \n] {
    if {![string match "set_driving_cell *" [string trim $line]]} {
        puts $stripped $line
    }
}
close $stripped
read_sdc $out/view_$corner.sdc
read_spef $out/ble_capture_$corner.spef
write_timing_model -library_name ble_capture_$corner $out/ble_capture_$corner.lib
puts "timing view: $out/ble_capture_$corner.lib"
