diff -ru a/rtl/aldeburgh_corr.sv b/rtl/aldeburgh_corr.sv
--- a/rtl/aldeburgh_corr.sv	2026-12-23 08:35:10.349301751 +0000
+++ b/rtl/aldeburgh_corr.sv	2026-12-23 08:35:20.437233024 +0000
@@ -64,11 +64,8 @@
   logic [50:0] head_data;
   logic [2:0]  lane_pop;
 
-  // The aligner watches the lane status, so the lane overflow flags have no
-  // other use here.
-  /* verilator lint_off UNUSEDSIGNAL */
+  // The aligner records which lanes dropped a sample while aligned.
   logic [2:0]  lane_overflow;
-  /* verilator lint_on UNUSEDSIGNAL */
 
   lane_rx u_lane_rx_0 (
     .rclk       (lane0_rclk),
@@ -127,6 +124,7 @@
   logic        abort;
   logic        aligned;
   logic [15:0] exit_spread_max;
+  logic [13:0] loss_cause;
 
   // No alignment starts until the channel-state memories are clear
   lane_aligner u_lane_aligner (
@@ -137,6 +135,7 @@
     .lane_up         (lane_up),
     .head_valid      (head_valid),
     .head_data       (head_data),
+    .lane_overflow   (lane_overflow),
     .lane_pop        (lane_pop),
     .pop             (pop),
     .pop_data        (pop_data),
@@ -144,7 +143,8 @@
     .commit          (commit),
     .abort           (abort),
     .aligned         (aligned),
-    .exit_spread_max (exit_spread_max)
+    .exit_spread_max (exit_spread_max),
+    .loss_cause      (loss_cause)
   );
 
   // Sample banks
@@ -583,6 +583,7 @@
     .commit            (commit),
     .lane_up           (lane_up),
     .align_loss        (abort),
+    .loss_cause        (loss_cause),
     .block_start       (block_start),
     .time_base_started (time_base_started),
     .incr_drop         (incr_drop),
diff -ru a/rtl/lane_aligner.sv b/rtl/lane_aligner.sv
--- a/rtl/lane_aligner.sv	2026-12-23 08:35:10.349619256 +0000
+++ b/rtl/lane_aligner.sv	2026-12-23 08:35:20.435087499 +0000
@@ -3,7 +3,8 @@
 // holds it there, and all three must hold within the window or the held
 // markers are dropped. Once aligned, the lanes pop in one cycle whenever all
 // three hold a sample, and the sample count checks every marker against the
-// epoch boundary.
+// epoch boundary. The conditions of each loss are registered beside abort,
+// so they stand in the cycle when abort is high.
 module lane_aligner (
   input  logic        core_clk,
   input  logic        core_rst_n,
@@ -12,6 +13,7 @@
   input  logic [2:0]  lane_up,
   input  logic [2:0]  head_valid,
   input  logic [50:0] head_data,
+  input  logic [2:0]  lane_overflow,
   output logic [2:0]  lane_pop,
   output logic        pop,
   output logic [47:0] pop_data,
@@ -19,7 +21,8 @@
   output logic        commit,
   output logic        abort,
   output logic        aligned,
-  output logic [15:0] exit_spread_max
+  output logic [15:0] exit_spread_max,
+  output logic [13:0] loss_cause
 );
 
   localparam int WINDOW = 120;
@@ -50,6 +53,14 @@
   logic [15:0] spread_count;
   logic [15:0] spread;
 
+  logic        at_check;
+  logic [2:0]  cause_early;
+  logic [2:0]  cause_missing;
+  logic        cause_disabled;
+  logic        cause_window;
+  logic [10:0] loss_condition;
+  logic [2:0]  overflow_since;
+
   assign enabled = cfg_run && cfg_valid && (&lane_up);
 
   for (genvar lane = 0; lane < 3; lane++) begin : g_lane_view
@@ -190,4 +201,29 @@
     end
   end
 
+  // Loss cause
+  // Each condition is taken in every cycle, so the registered copy stands
+  // beside abort for the loss that abort reports.
+  assign at_check = aligned && all_valid && (spacing == 3'd0);
+  assign cause_early = {3{at_check && !expect_marker}} & marker;
+  assign cause_window = window_expired && (holding != 3'b111);
+  assign cause_missing = ({3{at_check && expect_marker}} & ~marker) | ({3{cause_window}} & ~holding);
+  assign cause_disabled = !(cfg_run && cfg_valid) && (&lane_up);
+
+  always_ff @(posedge core_clk) begin
+    loss_condition <= {cause_window, cause_disabled, ~lane_up, cause_missing, cause_early};
+  end
+
+  // Dropped samples while aligned, since the previous loss. Abort is high in
+  // no aligned cycle, so the flags clear as the loss takes them.
+  always_ff @(posedge core_clk) begin
+    if (!core_rst_n || abort) begin
+      overflow_since <= '0;
+    end else begin
+      overflow_since <= overflow_since | (lane_overflow & {3{aligned}});
+    end
+  end
+
+  assign loss_cause = {loss_condition[10:9], overflow_since, loss_condition[8:0]};
+
 endmodule
diff -ru a/rtl/ring_node.sv b/rtl/ring_node.sv
--- a/rtl/ring_node.sv	2026-12-23 08:35:10.349825783 +0000
+++ b/rtl/ring_node.sv	2026-12-23 08:35:20.436980290 +0000
@@ -21,6 +21,7 @@
   input  logic        commit,
   input  logic [2:0]  lane_up,
   input  logic        align_loss,
+  input  logic [13:0] loss_cause,
   input  logic        block_start,
   input  logic        time_base_started,
   input  logic        incr_drop,
@@ -31,7 +32,7 @@
 );
 
   localparam int CONFIG_WIDTH = 1 + 96 + 48;
-  localparam int STATUS_WIDTH = 5 + 7 * 16;
+  localparam int STATUS_WIDTH = 5 + 8 * 16;
 
   logic                    ring_reset_n;
 
@@ -52,6 +53,7 @@
   logic [15:0]             incr_drop_count;
   logic [15:0]             dump_drop0_count;
   logic [15:0]             dump_drop1_count;
+  logic [15:0]             align_cause;
   logic [STATUS_WIDTH-1:0] core_status;
   logic [STATUS_WIDTH-1:0] ring_status;
 
@@ -65,6 +67,7 @@
   logic [15:0]             ring_dump_drop1_count;
   logic [15:0]             ring_corr_lat_max;
   logic [15:0]             ring_exit_spread_max;
+  logic [15:0]             ring_align_cause;
 
   // Ring reset
   reset_sync u_ring_reset (
@@ -110,7 +113,8 @@
     .dump_drop0_count  (ring_dump_drop0_count),
     .dump_drop1_count  (ring_dump_drop1_count),
     .corr_lat_max      (ring_corr_lat_max),
-    .exit_spread_max   (ring_exit_spread_max)
+    .exit_spread_max   (ring_exit_spread_max),
+    .align_cause       (ring_align_cause)
   );
 
   // Configuration copy
@@ -137,10 +141,13 @@
   assign cfg_tone_scale = shadow[144:97];
 
   // Status counters and copy
+  // The cause register is the copy's top word, so the older fields keep
+  // their bit positions.
   status_counters u_counters (
     .clk              (core_clk),
     .rst_n            (core_rst_n),
     .align_loss       (align_loss),
+    .loss_cause       (loss_cause),
     .block_start      (block_start),
     .incr_drop        (incr_drop),
     .dump_drop0       (dump_drop0),
@@ -149,10 +156,12 @@
     .block_count      (block_count),
     .incr_drop_count  (incr_drop_count),
     .dump_drop0_count (dump_drop0_count),
-    .dump_drop1_count (dump_drop1_count)
+    .dump_drop1_count (dump_drop1_count),
+    .align_cause      (align_cause)
   );
 
   assign core_status = {
+    align_cause,
     exit_spread_max,
     corr_lat_max,
     dump_drop1_count,
@@ -178,6 +187,7 @@
   );
 
   assign {
+    ring_align_cause,
     ring_exit_spread_max,
     ring_corr_lat_max,
     ring_dump_drop1_count,
diff -ru a/rtl/ring_registers.sv b/rtl/ring_registers.sv
--- a/rtl/ring_registers.sv	2026-12-23 08:35:10.349845009 +0000
+++ b/rtl/ring_registers.sv	2026-12-23 08:35:20.436742284 +0000
@@ -21,10 +21,11 @@
   input  logic [15:0] dump_drop0_count,
   input  logic [15:0] dump_drop1_count,
   input  logic [15:0] corr_lat_max,
-  input  logic [15:0] exit_spread_max
+  input  logic [15:0] exit_spread_max,
+  input  logic [15:0] align_cause
 );
 
-  localparam logic [15:0] ID_VALUE = 16'hA1C0;
+  localparam logic [15:0] ID_VALUE = 16'hA1C1;
   localparam int TONE_WORDS = 9;
 
   logic [16*TONE_WORDS-1:0] tone_words;
@@ -87,6 +88,7 @@
       8'h15: read_data = dump_drop1_count;
       8'h16: read_data = corr_lat_max;
       8'h17: read_data = exit_spread_max;
+      8'h18: read_data = align_cause;
       default: read_data = 16'd0;
     endcase
   end
diff -ru a/rtl/status_counters.sv b/rtl/status_counters.sv
--- a/rtl/status_counters.sv	2026-12-23 08:35:10.349883542 +0000
+++ b/rtl/status_counters.sv	2026-12-23 08:35:20.436588476 +0000
@@ -1,8 +1,10 @@
-// Core status event counters, 16 bits, wrapping
+// Core status event counters, 16 bits, wrapping, and the cause of the
+// latest alignment loss, tagged with the low bits of the count it produced
 module status_counters (
   input  logic        clk,
   input  logic        rst_n,
   input  logic        align_loss,
+  input  logic [13:0] loss_cause,
   input  logic        block_start,
   input  logic        incr_drop,
   input  logic        dump_drop0,
@@ -11,7 +13,8 @@
   output logic [15:0] block_count,
   output logic [15:0] incr_drop_count,
   output logic [15:0] dump_drop0_count,
-  output logic [15:0] dump_drop1_count
+  output logic [15:0] dump_drop1_count,
+  output logic [15:0] align_cause
 );
 
   always_ff @(posedge clk) begin
@@ -21,9 +24,12 @@
       incr_drop_count <= '0;
       dump_drop0_count <= '0;
       dump_drop1_count <= '0;
+      align_cause <= '0;
     end else begin
-      if (align_loss)
+      if (align_loss) begin
         align_loss_count <= align_loss_count + 16'd1;
+        align_cause <= {align_loss_count[1:0] + 2'd1, loss_cause};
+      end
       if (block_start)
         block_count <= block_count + 16'd1;
       if (incr_drop)
