# Aldeburgh-CORR top level, scan shift (ps, fF)

# Clocks
# The tester drives all clocks at 100 MHz.
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

foreach lane {0 1 2} {
  create_clock -name lane${lane}_rclk -period 10000 [get_ports lane${lane}_rclk]
}
set_clock_uncertainty -setup 300 [get_clocks {lane0_rclk lane1_rclk lane2_rclk}]
set_clock_uncertainty -hold 10 [get_clocks {lane0_rclk lane1_rclk lane2_rclk}]

create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 600 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# Test controls
# Hold both high, so each reset port drives its domain past the synchronizers,
# clock gates are open and the scan flops are timed from their chains.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they carry twice the derate.
set memories [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# Tester ports
# The tester drives the inputs and strobes the outputs at half the shift
# period, against the clock of the domain behind the port. Scan chains 0 to 11
# run on core_clk, 12 to 14 on the lane clocks and 15 on ring_clk.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

set core_inputs [get_ports {core_rst_n incr_axis_tdata[*] incr_axis_tvalid incr_axis_tlast dump_axis_tready
                            scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
                            scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
set_input_delay {*}$core -max 5000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs

set core_outputs [get_ports {incr_axis_tready dump_axis_tdata[*] dump_axis_tvalid dump_axis_tlast
                             scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
                             scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]
set_output_delay {*}$core -max 5000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

foreach lane {0 1 2} {
  set chain [expr {12 + $lane}]
  set rclk [at_mean_arrival lane${lane}_rclk]
  set lane_inputs [get_ports "lane${lane}_rst_n lane${lane}_data\[*\] scan_in\[$chain\]"]
  set_input_delay {*}$rclk -max 5000 $lane_inputs
  set_input_delay {*}$rclk -min 0 $lane_inputs
  set_output_delay {*}$rclk -max 5000 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$rclk -min 0 [get_ports "scan_out\[$chain\]"]
}

set ring_inputs [get_ports {ring_rst_n ring_in_data[*] ring_in_valid scan_in[15]}]
set_input_delay {*}$ring -max 5000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs

set ring_outputs [get_ports {ring_out_data[*] ring_out_valid scan_out[15]}]
set_output_delay {*}$ring -max 5000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# Crossings
# The clocks stay unrelated in shift, and the crossings keep the bounds of
# the functional mode. Only the lane resets, which bypass their
# synchronizers in shift, need a separate bound.
set lane_clocks [get_clocks {lane0_rclk lane1_rclk lane2_rclk}]

# Gray write pointers, lane to core
# Each bit is held to 700 ps from its source flop to the first synchronizer
# flop, so the bits of one pointer land within a core cycle of each other.
set write_pointer_stages [get_pins {*g_write_sync*.u_sync.stage1*/D}]
set_max_delay 700 -ignore_clock_latency -from $lane_clocks -to $write_pointer_stages
set_false_path -hold -from $lane_clocks -to $write_pointer_stages

# Gray read pointers, core to lane
# Held to 700 ps like the write pointers, for the same reason.
set read_pointer_stages [get_pins {*g_read_sync*.u_sync.stage1*/D}]
set_max_delay 700 -ignore_clock_latency -from [get_clocks core_clk] -to $read_pointer_stages
set_false_path -hold -from [get_clocks core_clk] -to $read_pointer_stages

# Lane state into the core
# The lane's clear acknowledge passes a synchronizer, so the core side of the
# buffer follows the lane side through a reset.
set acknowledge_stages [get_pins {*u_ack_sync.stage1*/D}]
set_max_delay 833 -ignore_clock_latency -from $lane_clocks -to $acknowledge_stages
set_false_path -hold -from $lane_clocks -to $acknowledge_stages

# Lane resets into the core
# With the synchronizers bypassed, each lane reset reaches the core's
# synchronizer straight from its port, which the tester drives 5,000 ps after
# the lane clock. The bound adds one core period to that.
set lane_resets [get_ports {lane0_rst_n lane1_rst_n lane2_rst_n}]
set alive_stages [get_pins {*u_alive_sync.stage1*/D}]
set_max_delay 5833 -ignore_clock_latency -from $lane_resets -to $alive_stages
set_false_path -hold -from $lane_resets -to $alive_stages

# Core state into the lanes
# The core's open flag passes a synchronizer in each lane, so the lane side
# holds its write pointer until the core has stopped reading.
set open_stages [get_pins {*u_open_sync.stage1*/D}]
set_max_delay 833 -ignore_clock_latency -from [get_clocks core_clk] -to $open_stages
set_false_path -hold -from [get_clocks core_clk] -to $open_stages

# Elastic buffer entries
# An entry is read in the core only once the synchronized write pointer
# covers it, so it is bounded like the pointer's synchronizer.
set entries [get_cells {*entries*}]
set_max_delay 833 -ignore_clock_latency -from $entries -to [get_clocks core_clk]
set_false_path -hold -from $entries -to [get_clocks core_clk]

# Ring handshakes into the core
# The configuration request and the status acknowledge pass synchronizers
# on the core side of the ring node.
set core_handshake_stages [get_pins {*u_config.u_request_sync.stage1*/D *u_status.u_acknowledge_sync.stage1*/D}]
set_max_delay 833 -ignore_clock_latency -from [get_clocks ring_clk] -to $core_handshake_stages
set_false_path -hold -from [get_clocks ring_clk] -to $core_handshake_stages

# Core handshakes into the ring
# The configuration acknowledge, the shadows' valid flag and the status
# request pass synchronizers on the ring side.
set ring_handshake_stages [get_pins {*u_config.u_acknowledge_sync.stage1*/D *u_config.u_valid_sync.stage1*/D
                                     *u_status.u_request_sync.stage1*/D}]
set_max_delay 833 -ignore_clock_latency -from [get_clocks core_clk] -to $ring_handshake_stages
set_false_path -hold -from [get_clocks core_clk] -to $ring_handshake_stages

# Configuration holding register
# It stays still from request to acknowledge, and the core takes it only on
# the synchronized request, two core cycles after the request arrives.
set configuration_hold [get_cells {*u_config.holding*}]
set_max_delay 833 -ignore_clock_latency -from $configuration_hold -to [get_clocks core_clk]
set_false_path -hold -from $configuration_hold -to [get_clocks core_clk]

# Status holding register
# It stays still from request to acknowledge, and the ring side takes it
# only on the synchronized request.
set status_hold [get_cells {*u_status.holding*}]
set_max_delay 833 -ignore_clock_latency -from $status_hold -to [get_clocks ring_clk]
set_false_path -hold -from $status_hold -to [get_clocks ring_clk]
