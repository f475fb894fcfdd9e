name,figure,value
ble_capture,bench_sustained_msps,80
ble_capture,cell_area_um2,1.59441e+06
ble_capture,core_area_um2,3.70908e+06
ble_capture,die_area_um2,3.79099e+06
ble_capture,excepted_endpoints,272
ble_capture,exceptions,14
ble_capture,hold_slack_ns,0.027735
ble_capture,max_delays_ns,59.642
ble_capture,period_ns,7.142
ble_capture,power_mw,107.101
ble_capture,setup_slack_ns,0.125456
ble_capture,synth_cells,63402
ble_capture,timed_endpoints,63031
ble_capture,wire_length_um,5.48041e+06
counter_hold,bench_sustained_msps,80
counter_hold,cell_area_um2,1.57817e+06
counter_hold,core_area_um2,3.70908e+06
counter_hold,die_area_um2,3.79099e+06
counter_hold,excepted_endpoints,260
counter_hold,exceptions,14
counter_hold,hold_slack_ns,0.021746
counter_hold,max_delays_ns,59.642
counter_hold,period_ns,7.142
counter_hold,power_mw,106.344
counter_hold,setup_slack_ns,0.158472
counter_hold,synth_cells,63230
counter_hold,timed_endpoints,62727
counter_hold,wire_length_um,5.46098e+06
