include = ["signoff/ble_capture.limits.toml", "signoff/power_sources.toml", "signoff/ble_capture_common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/synth/ble_capture.v"
odb = "build/final/ble_capture.odb"
gds = "build/final/ble_capture.gds"
