# SHA-256 of release 1.2's database as rebuilt at 14 threads from commit 370f93a (base-1,
# runs/eco-counter-hold.rst); the counter-hold ECO starts only from a base that matches.
7bad3dd3d3e4e714cb7391186971de5eded8c2c5a6e99a722cdbb0ea658cf657  build/synth/ble_capture.v
4d8c6e5f485e363531b7c0cc16fa61acd6e947c7f0f9be5b1256614bdc47316f  build/final/ble_capture.def
7c2e92e63a59dd84c772dd1d076cc9de721f12cc36848dd1e242ced6073c7087  build/final/ble_capture.v
8f5c05f105270929039d53bbbbf21b92d3688cb98955685e5fd697445698597e  build/final/ble_capture.gds
