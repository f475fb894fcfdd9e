release-3: clock-layer report, excerpt
======================================

From build/handoff/clock_layers.rpt of ``make handoff HANDOFF_RUN=release-3``
(flow/clock_layer_report.py on release-3's final database): the head, the
root net, the tap net and the SRAM clock pad nets that failed in release-2
(the antenna check on core_clk_tap_5_net, Metal2 and Metal3 wire on the pad
nets), and the total line. No net above the leaf buffers has wire on
Metal1, Metal2 or Metal3 (vias are not counted), so the report has no
column for them. The whole
report lists all 1,020 nets above the leaf buffers.

::

    Clock nets above the leaf buffers of build/final/ble_capture.odb
    3020 clock nets, 1020 above the leaf buffers, 0 without a routed wire
    Wire length in um by layer; double is a wire at least as wide as the clock rule Metal4 0.4 um, Metal5 0.4 um, default is any narrower wire. Vias are not counted.

    net                                                   driver          rule          Metal4 double  Metal5 double     total
    core_clk_root_net                                     sg13g2_buf_16   clock_double          138.3         2172.7    2311.0
    core_clk_sram_u_match_u_lrec1_pad_1_net               sg13g2_buf_2    clock_double            5.8           10.0      15.8
    core_clk_sram_u_match_u_lrec1_pad_2_net               sg13g2_buf_2    clock_double            4.2            6.2      10.3
    core_clk_tap_5_net                                    sg13g2_buf_16   clock_double          553.9          219.3     773.2
    all                                                                                       65863.1        96976.7  162839.8
