# Counter hold (CTRL bit 2): the metal-only ECO on release 1.2's layout
include = ["signoff/ble_capture.limits.toml", "signoff/power_sources.toml", "signoff/ble_capture_common.toml"]
name = "counter_hold"
design = "build/counter_hold/design.json"
patience = 4

[files]
synth = "build/counter_hold/synth/ble_capture.v"
odb = "build/counter_hold/final/ble_capture.odb"
gds = "build/counter_hold/final/ble_capture.gds"

[frozen]
start = "build/final/ble_capture.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["Metal4", "Metal5", "TopMetal1", "TopMetal2", "Via3", "Via4", "TopVia1", "TopVia2"]
except = ["spare_*"]
reason = "release 1.2's layers below the metal are reused; the ECO connects spare cells in Metal1 to Metal3"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
