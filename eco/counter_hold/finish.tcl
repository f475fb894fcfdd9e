# Counter hold: fill and views of the patched database
# (sourced by eco/counter_hold/eco.py)

set out build/counter_hold/final
set block [ord::get_db_block]
set stream [open $out/eco.rpt a]
proc note {line} {
    puts $line
    puts $::stream $line
    flush $::stream
}
set fill_before [dict create]
foreach fill [$block getFills] {
    dict incr fill_before [[$fill getTechLayer] getName]
}

# Fill again on Metal1 to Metal3
# The kit's rules are cut down to those layers, so the held layers' fill
# is left as it was.
set rules_file $out/fill_lower.json
exec python3 -c {
import json, sys
rules = json.load(open(sys.argv[1]))
rules["layers"] = {name: rule for name, rule in rules["layers"].items() if name in ("Metal1", "Metal2", "Metal3")}
if len(rules["layers"]) != 3:
    sys.exit("the fill rules lack a layer of Metal1 to Metal3")
json.dump(rules, open(sys.argv[2], "w"), indent=1)
} $kit(platform)/fill.json $rules_file
density_fill -rules $rules_file
set fill_after [dict create]
foreach fill [$block getFills] {
    dict incr fill_after [[$fill getTechLayer] getName]
}
note "fill after: $fill_after"
foreach layer [dict keys $fill_before] {
    if {$layer in {Metal1 Metal2 Metal3}} continue
    if {![dict exists $fill_after $layer] || [dict get $fill_after $layer] != [dict get $fill_before $layer]} {
        error "fill on held layer $layer changed"
    }
}

write_db $out/ble_capture.odb
write_def $out/ble_capture.def
close [open $out/finish.done w]
