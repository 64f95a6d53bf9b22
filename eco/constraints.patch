--- a/constraints/aldeburgh_corr_func.sdc
+++ b/constraints/aldeburgh_corr_func.sdc
@@ -124,6 +124,13 @@
 set_max_delay 833 -ignore_clock_latency -from $lane_clocks -to $lane_state_stages
 set_false_path -hold -from $lane_clocks -to $lane_state_stages
 
+# Dropped-sample toggles, lane to core
+# Each lane's toggle passes a synchronizer into the core, where a change
+# marks one dropped sample.
+set overflow_stages [get_pins {*u_overflow_sync.stage1*/D}]
+set_max_delay 833 -ignore_clock_latency -from $lane_clocks -to $overflow_stages
+set_false_path -hold -from $lane_clocks -to $overflow_stages
+
 # Core state into the lanes
 # The core's open flag passes a synchronizer in each lane, so the lane side
 # holds its write pointer until the core has stopped reading.
--- a/constraints/aldeburgh_corr_shift.sdc
+++ b/constraints/aldeburgh_corr_shift.sdc
@@ -101,6 +101,13 @@
 set_max_delay 833 -ignore_clock_latency -from $lane_clocks -to $acknowledge_stages
 set_false_path -hold -from $lane_clocks -to $acknowledge_stages
 
+# Dropped-sample toggles, lane to core
+# Each lane's toggle passes a synchronizer into the core, where a change
+# marks one dropped sample.
+set overflow_stages [get_pins {*u_overflow_sync.stage1*/D}]
+set_max_delay 833 -ignore_clock_latency -from $lane_clocks -to $overflow_stages
+set_false_path -hold -from $lane_clocks -to $overflow_stages
+
 # Lane resets into the core
 # With the synchronizers bypassed, each lane reset reaches the core's
 # synchronizer straight from its port, which the tester drives 5,000 ps after
