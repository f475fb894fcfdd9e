# ble_capture functional mode

# Clocks
create_clock -name core_clk -period 7.142 [get_ports core_clk]
create_clock -name smp_clk -period 12.5 [get_ports smp_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

set_clock_uncertainty -setup 0.21 [get_clocks core_clk]
set_clock_uncertainty -setup 0.35 [get_clocks smp_clk]
set_clock_uncertainty -setup 1.0 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test inputs
# Functional mode holds the test inputs low. The flow sets flow_free_test_inputs
# to leave them free, so that the shift paths also get hold repair.
set free_test_inputs [expr {[info exists ::flow_free_test_inputs] && $::flow_free_test_inputs}]
if {!$free_test_inputs} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} else {
    set_input_delay 0.0 -clock core_clk [get_ports {scan_en test_mode}]
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.015 [all_inputs]
set_load 0.015 [all_outputs]

# Long-life view
source build/setup/long_life.sdc

source /opt/signoff/sdc.tcl

# Samples
set samples [get_ports {smp_i[*] smp_q[*]}]
set_input_delay {*}[at_mean_arrival smp_clk] -max 5.0 $samples
set_input_delay {*}[at_mean_arrival smp_clk] -min 0.0 $samples

# Records
set_input_delay {*}[at_mean_arrival core_clk] -max 3.2 [get_ports rec_ready]
set_input_delay {*}[at_mean_arrival core_clk] -min 0.0 [get_ports rec_ready]
set records [get_ports {rec_valid rec_data[*] rec_last}]
set_output_delay {*}[at_mean_arrival core_clk] -max 3.2 $records
set_output_delay {*}[at_mean_arrival core_clk] -min 0.0 $records

# Register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}[at_mean_arrival ring_clk] -max 20.0 $ring_inputs
set_input_delay {*}[at_mean_arrival ring_clk] -min 0.0 $ring_inputs
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}[at_mean_arrival ring_clk] -max 20.0 $ring_outputs
set_output_delay {*}[at_mean_arrival ring_clk] -min 0.0 $ring_outputs

# Scan pins
# They carry nothing in functional mode, but every port is timed. Each gets the
# record budget against the tree of the flop it meets: chain 0 starts in the
# ring node and ends in the sample front end, the other chains are core_clk.
set core_scan_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}[at_mean_arrival core_clk] -max 3.2 $core_scan_inputs
set_input_delay {*}[at_mean_arrival core_clk] -min 0.0 $core_scan_inputs
set_output_delay {*}[at_mean_arrival core_clk] -max 3.2 $core_scan_outputs
set_output_delay {*}[at_mean_arrival core_clk] -min 0.0 $core_scan_outputs
set_input_delay {*}[at_mean_arrival ring_clk] -max 3.2 [get_ports {scan_in[0]}]
set_input_delay {*}[at_mean_arrival ring_clk] -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}[at_mean_arrival smp_clk] -max 3.2 [get_ports {scan_out[0]}]
set_output_delay {*}[at_mean_arrival smp_clk] -min 0.0 [get_ports {scan_out[0]}]

# Resets
# Each reset is asserted asynchronously and released through the synchronizer
# of its own domain, so its pin needs a bound of one period there. core_rst_n
# also meets the synchronizers of the two count toggles on smp_clk and
# ring_clk, and the core period bounds it there too. With the test inputs
# free the flow also sees the synchronizer bypass, which only shift mode
# uses, at the tester's 40 ns.
foreach {port period} {core_rst_n 7.142 smp_rst_n 12.5 ring_rst_n 40.0} {
    set_max_delay -ignore_clock_latency [expr {$free_test_inputs ? 40.0 : $period}] -from [get_ports $port]
}
set_false_path -hold -from [get_ports {core_rst_n smp_rst_n ring_rst_n}]

# Clock domain crossings
# The sample FIFO pointers, the ring handshake toggles and the reset status
# bits cross through two-flop synchronizers, and the data beside them is held
# until the handshake qualifies it. We bound every crossing to one core period
# so that Gray pointers and held words arrive within one sampling edge.
set_max_delay -ignore_clock_latency 7.142 -from [get_clocks smp_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 7.142 -from [get_clocks core_clk] -to [get_clocks smp_clk]
set_max_delay -ignore_clock_latency 7.142 -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 7.142 -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks smp_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
