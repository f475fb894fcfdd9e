# Parasitics and antennas of the routed database for the ECO

source flow/setup.tcl
set out build/eco
file mkdir $out

read_db build/route/ble_capture.odb
source flow/eco_names.tcl
set_layers

# Antennas, checked ahead of the extraction as sign-off checks them (a
# database read and nothing else): checked after it in the same session,
# the route of release-2's ECO showed one net where a fresh read of the
# same database showed two (net15299 at 200.27 against 200).
set stream [open $out/antenna_before.count w]
puts $stream [check_antennas -report_file $out/antenna_before.rpt]
close $stream

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit(platform)/IHP_rcx_patterns.rules
write_spef $out/before.spef
foreach corner {slow fast} {
    exec python3 flow/scale_spef.py --corner $corner $out/before.spef $out/before_$corner.spef
}

