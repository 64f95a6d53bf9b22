# Aldeburgh-CORR top level, functional mode (ps, fF)

# Core clock
create_clock -name core_clk -period 833 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Lane clocks
foreach lane {0 1 2} {
  create_clock -name lane${lane}_rclk -period 10000 [get_ports lane${lane}_rclk]
}
set_clock_uncertainty -setup 300 [get_clocks {lane0_rclk lane1_rclk lane2_rclk}]
set_clock_uncertainty -hold 10 [get_clocks {lane0_rclk lane1_rclk lane2_rclk}]

# Ring clock
create_clock -name ring_clk -period 20000 [get_ports ring_clk]
set_clock_uncertainty -setup 600 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# Test controls
# Hold both low, so the reset synchronizers stay in the path, clock gates
# follow their enables and the scan flops are timed from their functional
# inputs.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# Port budgets count from each clock's mean arrival at its registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# Lanes
foreach lane {0 1 2} {
  set rclk [at_mean_arrival lane${lane}_rclk]
  set_input_delay {*}$rclk -max 4500 [get_ports "lane${lane}_data\[*\]"]
  set_input_delay {*}$rclk -min 500 [get_ports "lane${lane}_data\[*\]"]
}

# Streams
set stream_inputs [get_ports {incr_axis_tdata[*] incr_axis_tvalid incr_axis_tlast dump_axis_tready}]
set_input_delay {*}$core -max 375 $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs

set stream_outputs [get_ports {incr_axis_tready dump_axis_tdata[*] dump_axis_tvalid dump_axis_tlast}]
set_output_delay {*}$core -max 330 $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

# Ring
set_input_delay {*}$ring -max 10000 [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_data[*] ring_in_valid}]
set_output_delay {*}$ring -max 9000 [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_data[*] ring_out_valid}]

# Scan ports
# Chains 0 to 11 run on core_clk (one per engine, six for the top), 12 to 14
# on the lane clocks and 15 on ring_clk. With the scan enable low these ports
# carry no function, so each takes 45% of its chain's clock period either way.
foreach chain {0 1 2 3 4 5 6 7 8 9 10 11} {
  set_input_delay {*}$core -max 375 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$core -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$core -max 375 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$core -min 0 [get_ports "scan_out\[$chain\]"]
}
foreach lane {0 1 2} {
  set chain [expr {12 + $lane}]
  set rclk [at_mean_arrival lane${lane}_rclk]
  set_input_delay {*}$rclk -max 4500 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$rclk -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$rclk -max 4500 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$rclk -min 0 [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$ring -max 9000 [get_ports {scan_in[15]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring -max 9000 [get_ports {scan_out[15]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[15]}]

# Crossings
# The five clocks are unrelated, so every path between them is bounded by
# set_max_delay, ignoring clock latency, and released for hold, which has no
# meaning there. A bound is one core period unless stated, so a synchronizer
# sees a change at most one cycle late on either side.
set lane_clocks [get_clocks {lane0_rclk lane1_rclk lane2_rclk}]

# Reset ports
# Each asynchronous reset port is bounded to the first flop of its
# synchronizer. test_mode = 0 keeps the bypass out of the path.
set reset_ports [get_ports {core_rst_n lane0_rst_n lane1_rst_n lane2_rst_n ring_rst_n}]
set reset_stages [get_pins {*_reset.stage1*/D}]
set_max_delay 833 -ignore_clock_latency -from $reset_ports -to $reset_stages
set_false_path -hold -from $reset_ports -to $reset_stages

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
# The lane's reset and its clear acknowledge each pass a synchronizer, so the
# core side of the buffer follows the lane side through a reset.
set lane_state_stages [get_pins {*u_alive_sync.stage1*/D *u_ack_sync.stage1*/D}]
set_max_delay 833 -ignore_clock_latency -from $lane_clocks -to $lane_state_stages
set_false_path -hold -from $lane_clocks -to $lane_state_stages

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
