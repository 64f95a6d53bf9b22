diff --git a/model/aldeburgh_model.py b/model/aldeburgh_model.py
index fea64ba..7da994b 100644
--- a/model/aldeburgh_model.py
+++ b/model/aldeburgh_model.py
@@ -465,6 +465,78 @@ def ca_code_fields(prn):
     )
 
 
+# Registers
+
+ID_VALUE = 0xA1C1
+
+REGISTERS = {
+    "ID": 0x00,
+    "CONTROL": 0x01,
+    "TONE_INCR_0": 0x02,
+    "TONE_INCR_1": 0x04,
+    "TONE_INCR_2": 0x06,
+    "TONE_SCALE_0": 0x08,
+    "TONE_SCALE_1": 0x09,
+    "TONE_SCALE_2": 0x0A,
+    "STATUS": 0x10,
+    "ALIGN_LOSS": 0x11,
+    "BLOCKS": 0x12,
+    "INCR_DROPS": 0x13,
+    "DUMP_DROPS0": 0x14,
+    "DUMP_DROPS1": 0x15,
+    "CORR_LAT_MAX": 0x16,
+    "EXIT_SPREAD_MAX": 0x17,
+    "ALIGN_CAUSE": 0x18,
+}
+
+# Each TONE_INCR_b takes two addresses, low half first.
+RW_ADDRESSES = tuple(range(0x01, 0x0B))
+STATUS_ADDRESSES = tuple(range(0x10, 0x19))
+
+CAUSE_EARLY = 0
+CAUSE_MISSING = 3
+CAUSE_DOWN = 6
+CAUSE_DROPPED = 9
+CAUSE_HALTED = 12
+CAUSE_WINDOW = 13
+CAUSE_TAG = 14
+
+
+def reset_value(address):
+    return ID_VALUE if address == REGISTERS["ID"] else 0
+
+
+def align_cause(count, early=(), missing=(), down=(), dropped=(), halted=False, window=False):
+    """ALIGN_CAUSE after the loss that brought ALIGN_LOSS to ``count``.
+
+    Each lane list names the lanes for which that condition held in the
+    cycle of the loss. ``dropped`` holds the lanes whose buffers dropped a
+    sample seen while aligned since the previous loss or core reset.
+    """
+    value = ((count & 3) << CAUSE_TAG) | (int(window) << CAUSE_WINDOW) | (int(halted) << CAUSE_HALTED)
+    for low, lanes in ((CAUSE_EARLY, early), (CAUSE_MISSING, missing), (CAUSE_DOWN, down),
+                       (CAUSE_DROPPED, dropped)):
+        for lane in lanes:
+            value |= 1 << (low + lane)
+    return value
+
+
+def cause_lanes(cause, low):
+    return [lane for lane in range(3) if (cause >> (low + lane)) & 1]
+
+
+def cause_belongs(count_before, cause, count_after):
+    """Whether a cause read between two reads of ALIGN_LOSS is that count's.
+
+    When it is not, a loss came between the reads and firmware reads again.
+    """
+    if count_before != count_after:
+        return False
+    if count_before == 0:
+        return cause == 0
+    return cause >> CAUSE_TAG == count_before & 3
+
+
 # Self-test
 
 def test_channel_places():
@@ -546,6 +618,35 @@ def test_tone_tracker():
     assert timing_error((-1, 0, 0), (1, 0, 0)) == -1
 
 
+def test_registers():
+    assert REGISTERS["ID"] == 0 and reset_value(0) == 0xA1C1
+    assert REGISTERS["ALIGN_CAUSE"] == 0x18 and reset_value(0x18) == 0
+    assert len(set(REGISTERS.values())) == len(REGISTERS)
+    assert all(address in RW_ADDRESSES or address in STATUS_ADDRESSES
+               for name, address in REGISTERS.items() if name != "ID")
+
+
+def test_align_cause():
+    # A lost marker on lane 2, then the window that runs out with lane 2
+    # still holding none
+    assert align_cause(1, missing=[2]) == 0x4020
+    assert align_cause(2, missing=[2], window=True) == 0xA020
+
+    # Lane 2 held back, so lanes 0 and 1 overflow and their markers come early
+    cause = align_cause(3, early=[0, 1], dropped=[0, 1])
+    assert cause == 0xC603
+    assert cause_lanes(cause, CAUSE_EARLY) == [0, 1] == cause_lanes(cause, CAUSE_DROPPED)
+
+    assert [align_cause(5, down=[lane]) for lane in range(3)] == [0x4040, 0x4080, 0x4100]
+    assert align_cause(4, halted=True) == 0x1000
+    assert align_cause(7, early=[0, 1, 2]) == 0xC007
+
+    assert cause_belongs(6, 0x8001, 6)
+    assert not cause_belongs(6, 0x8001, 7)
+    assert not cause_belongs(7, 0x8001, 7)
+    assert cause_belongs(0, 0, 0) and not cause_belongs(0, 0x0008, 0)
+
+
 if __name__ == "__main__":
     for name, function in sorted(globals().items()):
         if name.startswith("test_") and callable(function):
diff --git a/tb/aldeburgh_corr_tb.sv b/tb/aldeburgh_corr_tb.sv
index 0302a80..2c4bef2 100644
--- a/tb/aldeburgh_corr_tb.sv
+++ b/tb/aldeburgh_corr_tb.sv
@@ -18,6 +18,17 @@ module aldeburgh_corr_tb;
   localparam bit [7:0] REG_DUMP_DROPS1 = 8'h15;
   localparam bit [7:0] REG_CORR_LAT_MAX = 8'h16;
   localparam bit [7:0] REG_EXIT_SPREAD_MAX = 8'h17;
+  localparam bit [7:0] REG_ALIGN_CAUSE = 8'h18;
+  localparam bit [15:0] ID_VALUE = 16'ha1c1;
+
+  // ALIGN_CAUSE fields, each with bit N for lane N where it has three
+  localparam int CAUSE_EARLY = 0;
+  localparam int CAUSE_MISSING = 3;
+  localparam int CAUSE_DOWN = 6;
+  localparam int CAUSE_DROPPED = 9;
+  localparam int CAUSE_HALTED = 12;
+  localparam int CAUSE_WINDOW = 13;
+  localparam int CAUSE_TAG = 14;
 
   localparam int CASE_EPOCHS = 9;
   localparam int CASE_BLOCKS = 8;
@@ -198,6 +209,14 @@ module aldeburgh_corr_tb;
     endcase
   endfunction
 
+  function automatic void lose_marker(int lane, int epoch);
+    case (lane)
+      0: lane0.unmarked[epoch] = 1;
+      1: lane1.unmarked[epoch] = 1;
+      default: lane2.unmarked[epoch] = 1;
+    endcase
+  endfunction
+
   function automatic longint lane_start(int lane);
     case (lane)
       0: return lane0.start;
@@ -604,19 +623,30 @@ module aldeburgh_corr_tb;
   int ring_frames_done = 0;
   bit [15:0] ring_response;
   bit [7:0] ring_response_low;
+  bit [7:0] ring_response_op;
+  bit [7:0] ring_response_address;
+  bit cause_polling = 0;
+  bit [15:0] cause_trace [$];
+
+  // The three newest reads, for firmware's ALIGN_LOSS, ALIGN_CAUSE,
+  // ALIGN_LOSS rule. A ring reset clears them, because the ring side then
+  // shows zeros until the next status copy.
+  bit [7:0] read_address [$];
+  bit [15:0] read_value [$];
+  int cause_sequences = 0;
 
   function automatic bit is_rw(bit [7:0] address);
     return address >= 8'h01 && address <= 8'h0a;
   endfunction
 
   function automatic bit is_status(bit [7:0] address);
-    return address >= 8'h10 && address <= 8'h17;
+    return address >= REG_STATUS && address <= REG_ALIGN_CAUSE;
   endfunction
 
   function automatic void ring_registers_reset();
     for (int a = 0; a < 256; a++)
       ring_register[a] = 0;
-    ring_register[REG_ID] = 16'ha1c0;
+    ring_register[REG_ID] = ID_VALUE;
   endfunction
 
   function automatic tone_config_t ring_tone();
@@ -684,11 +714,20 @@ module aldeburgh_corr_tb;
           if (ring_expect_known && ring_out_data != ring_expected)
             report_error($sformatf("ring byte %0d of a frame is %h, expected %h", ring_out_position,
                                    ring_out_data, ring_expected));
+          if (ring_out_position == 0)
+            ring_response_op = ring_out_data;
+          if (ring_out_position == 1)
+            ring_response_address = ring_out_data;
           if (ring_out_position == 2)
             ring_response_low = ring_out_data;
           if (ring_out_position == 3) begin
             ring_response = {ring_out_data, ring_response_low};
             ring_frames_done++;
+            if (cause_polling && ring_response_op == {2'd3, 6'd0} && ring_response_address == REG_ALIGN_CAUSE) begin
+              cause_trace.push_back(ring_response);
+              if (verbose)
+                $display("[%0t] ALIGN_CAUSE %h", $time, ring_response);
+            end
           end
           ring_out_position = (ring_out_position + 1) % 4;
         end
@@ -702,6 +741,8 @@ module aldeburgh_corr_tb;
         ring_out_position = 0;
         ring_registers_reset();
         ring_last_accepted = 0;
+        read_address.delete();
+        read_value.delete();
       end else if (ring_in_valid && ring_high_edges >= 2) begin
         ring_accept(ring_in_data);
         ring_position = (ring_position + 1) % 4;
@@ -732,6 +773,25 @@ module aldeburgh_corr_tb;
 
   int ring_max_gap = 2;
 
+  function automatic void check_read_sequence(bit [7:0] address, bit [15:0] value);
+    read_address.push_back(address);
+    read_value.push_back(value);
+    if (read_address.size() > 3) begin
+      void'(read_address.pop_front());
+      void'(read_value.pop_front());
+    end
+    if (read_address.size() < 3 || read_address[0] != REG_ALIGN_LOSS
+        || read_address[1] != REG_ALIGN_CAUSE || read_address[2] != REG_ALIGN_LOSS
+        || read_value[0] != read_value[2])
+      return;
+    cause_sequences++;
+    if (read_value[1][15:14] != read_value[0][1:0])
+      report_error($sformatf("ALIGN_CAUSE %h between two reads of ALIGN_LOSS %0d has tag %0d",
+                             read_value[1], read_value[0], read_value[1][15:14]));
+    if (read_value[0] == 0 && read_value[1] != 0)
+      report_error($sformatf("ALIGN_CAUSE reads %h with no loss since core reset", read_value[1]));
+  endfunction
+
   task automatic ring_access(bit [1:0] op, bit [5:0] hop, bit [7:0] address, bit [15:0] data,
                              output bit [15:0] value);
     bit [7:0] bytes [4];
@@ -748,6 +808,8 @@ module aldeburgh_corr_tb;
       report_error($sformatf("ring frame to address %h came back %0d times", address,
                              ring_frames_done - done));
     value = ring_response;
+    if (op == 2'd2 && hop == 0)
+      check_read_sequence(address, value);
   endtask
 
   // Writes that change the tone settings reach the core at a commit, so
@@ -899,8 +961,8 @@ module aldeburgh_corr_tb;
 
     repeat (3) @(posedge ring_clk);
     ring_read(REG_ID, value);
-    if (value != 16'ha1c0)
-      report_error($sformatf("ID reads %h", value));
+    if (value != ID_VALUE)
+      report_error($sformatf("ID reads %h, expected %h", value, ID_VALUE));
     write_config();
 
     while (!(incr_axis_tready === 1'b1))
@@ -953,6 +1015,84 @@ module aldeburgh_corr_tb;
       report_error($sformatf("%s reads %0d, expected %0d", what, value, expected));
   endtask
 
+  // Alignment loss cause
+
+  function automatic bit [2:0] lane_bit(int lane);
+    return 3'(1 << lane);
+  endfunction
+
+  function automatic bit [15:0] cause_value(bit [2:0] early, bit [2:0] missing, bit [2:0] down,
+                                            bit [2:0] dropped, bit halted, bit window, int count);
+    return {2'(count), window, halted, dropped, down, missing, early};
+  endfunction
+
+  function automatic string cause_text(bit [15:0] cause);
+    string text;
+    text = $sformatf("early %b missing %b down %b dropped %b", cause[CAUSE_EARLY +: 3],
+                     cause[CAUSE_MISSING +: 3], cause[CAUSE_DOWN +: 3], cause[CAUSE_DROPPED +: 3]);
+    if (cause[CAUSE_HALTED])
+      text = {text, " halted"};
+    if (cause[CAUSE_WINDOW])
+      text = {text, " window"};
+    return {text, $sformatf(" tag %0d", cause[CAUSE_TAG +: 2])};
+  endfunction
+
+  // A cause belongs to a count when both reads of the count agree
+  task automatic read_cause(output bit [15:0] count, output bit [15:0] cause);
+    bit [15:0] again;
+    for (int tries = 0; tries < 6; tries++) begin
+      ring_read(REG_ALIGN_LOSS, count);
+      ring_read(REG_ALIGN_CAUSE, cause);
+      ring_read(REG_ALIGN_LOSS, again);
+      if (again == count)
+        return;
+    end
+    report_error("ALIGN_LOSS changed during six read sequences");
+  endtask
+
+  task automatic expect_cause(int count, bit [15:0] cause, string what);
+    bit [15:0] count_read;
+    bit [15:0] cause_read;
+    read_cause(count_read, cause_read);
+    if (int'(count_read) != count || cause_read != cause)
+      report_error($sformatf("%s: ALIGN_LOSS %0d, ALIGN_CAUSE %h (%s), expected %0d, %h (%s)", what,
+                             count_read, cause_read, cause_text(cause_read), count, cause,
+                             cause_text(cause)));
+    else
+      $display("[%0t] %s: ALIGN_LOSS %0d, ALIGN_CAUSE %h (%s)", $time, what, count_read, cause_read,
+               cause_text(cause_read));
+  endtask
+
+  // Reads of ALIGN_CAUSE in frames without gaps, one every 80 ns, each value
+  // kept when it differs from the one before
+  task automatic poll_cause(int reads, ref bit [15:0] seen [$]);
+    bit [7:0] bytes [4];
+    bytes[0] = {2'd2, 6'd0};
+    bytes[1] = REG_ALIGN_CAUSE;
+    bytes[2] = 8'h00;
+    bytes[3] = 8'h00;
+    cause_trace.delete();
+    cause_polling = 1;
+    repeat (reads)
+      for (int b = 0; b < 4; b++) begin
+        @(posedge ring_clk);
+        #(RING_DRIVE_NS);
+        ring_in_valid = 1'b1;
+        ring_in_data = bytes[b];
+      end
+    @(posedge ring_clk);
+    #(RING_DRIVE_NS);
+    ring_in_valid = 1'b0;
+    repeat (2) @(posedge ring_clk);
+    cause_polling = 0;
+    seen.delete();
+    foreach (cause_trace[i])
+      if (seen.size() == 0 || seen[seen.size() - 1] != cause_trace[i])
+        seen.push_back(cause_trace[i]);
+    if (cause_trace.size() != reads)
+      report_error($sformatf("%0d of %0d reads of ALIGN_CAUSE came back", cause_trace.size(), reads));
+  endtask
+
   // Drop counters against the records that never arrived
   task automatic check_drops();
     bit [15:0] drops [2];
@@ -965,6 +1105,18 @@ module aldeburgh_corr_tb;
                                scoreboard.missing[q]));
   endtask
 
+  // BLOCKS counts every block started since core reset, so it lies between
+  // the newest block with records and the one after it, give or take the
+  // status copy's lag
+  task automatic check_blocks();
+    bit [15:0] value;
+    int newest;
+    newest = newest_dump_block;
+    ring_read(REG_BLOCKS, value);
+    if (int'(value) < newest || int'(value) > newest_dump_block + 2)
+      report_error($sformatf("BLOCKS reads %0d with records of blocks up to %0d", value, newest_dump_block));
+  endtask
+
   // Latency and spread limits
   task automatic check_limits(output int latency, output int spread);
     bit [15:0] value;
@@ -1175,6 +1327,8 @@ module aldeburgh_corr_tb;
     $display("blocks 0 to %0d, last record at most %0d cycles after its epoch was sent", blocks - 1, late);
     check_limits(latency, spread);
     check_drops();
+    expect_cause(0, 0, "after the workload");
+    check_blocks();
     $display("records checked %0d, matched %0d, compared with the case file %0d",
              scoreboard.records_checked, scoreboard.records_matched, case_compared);
     $display("FIGURE channels_per_block %0d", figure_channels);
@@ -1197,6 +1351,9 @@ module aldeburgh_corr_tb;
     int lane_period_ps;
     int shift_ps [3];
     int phase_ps [3];
+    bit [15:0] value;
+    bit [15:0] losses;
+    bit [15:0] cause;
     runs = 20;
     void'($value$plusargs("runs=%d", runs));
     bring_up(0);
@@ -1238,7 +1395,12 @@ module aldeburgh_corr_tb;
 
       if (ring_too) begin
         ring_rst_n = 1'b1;
-        repeat (3) @(posedge ring_clk);
+        @(posedge ring_clk);
+        ring_max_gap = 0;
+        ring_read(REG_ALIGN_CAUSE, value);
+        ring_max_gap = 2;
+        if (value != 0)
+          report_error($sformatf("sweep run %0d: ALIGN_CAUSE reads %h right after ring reset", run, value));
         write_config();
       end
       for (int l = 0; l < 3; l++) begin
@@ -1256,6 +1418,16 @@ module aldeburgh_corr_tb;
       wait_block(0, CHANNELS);
       scoreboard.finish();
 
+      // The aligner may start between the lanes' first markers. It then
+      // discards the earlier ones and holds the later ones until the window
+      // runs out, once.
+      read_cause(losses, cause);
+      if (!(losses == 0 && cause == 0)
+          && !(losses == 1 && cause == cause_value(0, cause[CAUSE_MISSING +: 3], 0, 0, 0, 1, 1)
+               && cause[CAUSE_MISSING +: 3] != 0 && cause[CAUSE_MISSING +: 3] != 3'b111))
+        report_error($sformatf("sweep run %0d: ALIGN_LOSS %0d, ALIGN_CAUSE %h (%s) after reset", run, losses,
+                               cause, cause_text(cause)));
+
       epoch = scoreboard.block_source.exists(0) ? scoreboard.block_source[0] : SOURCE_UNKNOWN;
       nonzero = 0;
       if (epoch >= 0) begin
@@ -1273,8 +1445,8 @@ module aldeburgh_corr_tb;
         report_error($sformatf("sweep run %0d: only %0d groups have a timing error", run, nonzero));
       if (error_count == errors_before)
         passed++;
-      $display("sweep run %0d: skews %0d %0d %0d, ring %0d, block 0 is epoch %0d, %0d records match, %0d groups corrected, seed %0d, data 0x%h, lane shifts %.3f %.3f %.3f ns, lane phases %.3f %.3f %.3f ns, %s",
-               run, lane_skew[0], lane_skew[1], lane_skew[2], ring_too, epoch,
+      $display("sweep run %0d: skews %0d %0d %0d, ring %0d, block 0 is epoch %0d, ALIGN_CAUSE %h, %0d records match, %0d groups corrected, seed %0d, data 0x%h, lane shifts %.3f %.3f %.3f ns, lane phases %.3f %.3f %.3f ns, %s",
+               run, lane_skew[0], lane_skew[1], lane_skew[2], ring_too, epoch, cause,
                scoreboard.block_matched[0], nonzero, seed, source.stream,
                shift_ps[0] / 1000.0, shift_ps[1] / 1000.0, shift_ps[2] / 1000.0,
                phase_ps[0] / 1000.0, phase_ps[1] / 1000.0, phase_ps[2] / 1000.0,
@@ -1288,6 +1460,25 @@ module aldeburgh_corr_tb;
   bit remainder_done;
   int unwritten [$];
 
+  // ALIGN_CAUSE read in the first ring cycle after core reset ends. The ring
+  // side shows the old value until the next status copy, then 0.
+  bit [15:0] cause_before_reset = 0;
+  bit first_read_done = 1;
+
+  task automatic read_after_core_reset();
+    bit [15:0] value;
+    first_read_done = 0;
+    ring_max_gap = 0;
+    ring_read(REG_ALIGN_CAUSE, value);
+    ring_max_gap = 2;
+    if (value != 0 && value != cause_before_reset)
+      report_error($sformatf("ALIGN_CAUSE reads %h right after core reset, expected 0 or the old %h", value,
+                             cause_before_reset));
+    else
+      $display("[%0t] ALIGN_CAUSE reads %h in the first ring cycle after core reset", $time, value);
+    first_read_done = 1;
+  endtask
+
   // Core reset with a record cut on the increment stream. Its first two beats
   // go in before the reset and the other two wait on the stream through it,
   // so they arrive afterwards as a short record.
@@ -1322,6 +1513,9 @@ module aldeburgh_corr_tb;
     #(real'($urandom % 800) / 1000.0);
     new_generation();
     core_rst_n = 1'b1;
+    fork
+      read_after_core_reset();
+    join_none
 
     while (!remainder_done)
       @(posedge core_clk);
@@ -1338,9 +1532,12 @@ module aldeburgh_corr_tb;
     for (int k = 0; k <= 1; k++)
       if (!scoreboard.block_matched.exists(k) || scoreboard.block_matched[k] != CHANNELS - unwritten.size())
         report_error($sformatf("block %0d after %s is not correct", k, what));
+    wait (first_read_done);
     repeat (60) @(posedge ring_clk);
     expect_register(REG_INCR_DROPS, 1, $sformatf("INCR_DROPS after %s", what));
     expect_register(REG_ALIGN_LOSS, 0, $sformatf("ALIGN_LOSS after %s", what));
+    expect_cause(0, 0, $sformatf("core reset after %s", what));
+    cause_before_reset = 0;
     ring_read(REG_STATUS, value);
     if (value[5:0] != 6'b101111)
       report_error($sformatf("STATUS reads %h after %s", value, what));
@@ -1355,10 +1552,19 @@ module aldeburgh_corr_tb;
   task automatic test_core_reset();
     int offset;
     int slot;
+    int epoch;
     bring_up(0);
     dump_ready_percent = 100;
     wait_block(1, CHANNELS);
 
+    // A loss first, so the reset has a cause to clear
+    wait_lane_index(1, longint'(lane_epoch(1) + 1) * SAMPLES + 300);
+    lane_reset(1, 4);
+    wait_lane_index(1, longint'(lane_epoch(1) + 1) * SAMPLES + 300);
+    repeat (60) @(posedge ring_clk);
+    cause_before_reset = cause_value(0, 0, lane_bit(1), 0, 0, 0, 1);
+    expect_cause(1, cause_before_reset, "lane 1 reset before the core reset");
+
     cut_reset(random_word1(7), -1);
     check_after_reset("a reset during a dump record");
 
@@ -1381,6 +1587,34 @@ module aldeburgh_corr_tb;
     end
     unwritten.delete();
 
+    // Drops while aligned, then a core reset before the marker that would
+    // report them. The reset clears the record of drops, so a lane reset
+    // after realignment shows the lane down and nothing else.
+    epoch = lane_epoch(0) + 1;
+    wait_lane_index(0, longint'(epoch) * SAMPLES + urange(200, 300));
+    repeat (24) hold_sample(0);
+    wait_lane_index(0, lane_index(0) + 60);
+    repeat (24) hold_sample(1);
+    repeat (24) hold_sample(2);
+    wait_lane_index(0, longint'(epoch) * SAMPLES + 600);
+    core_reset(urange(4, 20));
+    fork
+      read_after_core_reset();
+    join_none
+    while (!(incr_axis_tready === 1'b1))
+      @(posedge core_clk);
+    for (int c = 0; c < CHANNELS; c++)
+      write_word1(channel_word[c], 1);
+    wait_block(1, CHANNELS);
+    wait (first_read_done);
+    expect_cause(0, 0, "core reset after drops while aligned");
+    wait_lane_index(2, longint'(lane_epoch(2) + 1) * SAMPLES + 300);
+    lane_reset(2, 4);
+    repeat (100) @(posedge ring_clk);
+    expect_cause(1, cause_value(0, 0, lane_bit(2), 0, 0, 0, 1), "lane 2 reset after drops and a core reset");
+    wait_blocks(2);
+    close_blocks();
+
     if (dump_cuts != dump_cuts_expected || dump_cuts == 0)
       report_error($sformatf("%0d cut dump records seen, expected %0d", dump_cuts, dump_cuts_expected));
   endtask
@@ -1403,12 +1637,13 @@ module aldeburgh_corr_tb;
     int lost [3];
     bit [15:0] value;
     bit [15:0] losses;
+    bit [15:0] cause;
     bring_up(0);
     wait_block(1, CHANNELS);
     for (int l = 0; l < 3; l++) begin
       lost[l] = lane_epoch(l) + 1;
       wait_lane_index(l, longint'(lost[l]) * SAMPLES + urange(150, 600));
-      ring_read(REG_ALIGN_LOSS, losses);
+      read_cause(losses, cause);
       if (l == 0) begin
         // Long enough to see the lane down in STATUS
         fork
@@ -1425,6 +1660,8 @@ module aldeburgh_corr_tb;
       end
       repeat (100) @(posedge ring_clk);
       expect_register(REG_ALIGN_LOSS, losses + 1, $sformatf("ALIGN_LOSS after lane %0d reset", l));
+      expect_cause(losses + 1, cause_value(0, 0, lane_bit(l), 0, 0, 0, losses + 1),
+                   $sformatf("lane %0d reset while aligned", l));
       wait_lane_index(l, longint'(lost[l] + 2) * SAMPLES + 100);
     end
     wait_blocks(2);
@@ -1440,14 +1677,22 @@ module aldeburgh_corr_tb;
     check_drops();
   endtask
 
-  // A lane reset across its marker, each lane in turn
+  // A lane reset across its marker, each lane in turn, then a marker lost on
+  // each lane in turn
   task automatic test_lane_marker();
     int lost [3];
+    int unmarked [$];
+    int epoch;
     bit [15:0] losses;
+    bit [15:0] cause;
+    bit [15:0] seen [$];
+    bit [15:0] first;
+    bit [15:0] second;
+    bit first_seen;
     bring_up(0);
     wait_block(1, CHANNELS);
     for (int l = 0; l < 3; l++) begin
-      ring_read(REG_ALIGN_LOSS, losses);
+      read_cause(losses, cause);
       lost[l] = int'((lane_index(l) + 100) / SAMPLES);
       wait_lane_index(l, longint'(lost[l] + 1) * SAMPLES - 4);
       lane_rst_n[l] = 1'b0;
@@ -1461,8 +1706,67 @@ module aldeburgh_corr_tb;
         $display("[%0t] lane %0d released at index %0d", $time, l, lane_index(l));
       repeat (100) @(posedge ring_clk);
       expect_register(REG_ALIGN_LOSS, losses + 1, $sformatf("ALIGN_LOSS after lane %0d reset", l));
+      expect_cause(losses + 1, cause_value(0, 0, lane_bit(l), 0, 0, 0, losses + 1),
+                   $sformatf("lane %0d reset across its marker", l));
       wait_lane_index(l, longint'(lost[l] + 3) * SAMPLES + 300);
     end
+
+    // The other two lanes hold their markers after the loss at count 1,024,
+    // and the window runs out about 120 cycles later. The first cause lives
+    // for about 100 ns, so we read it back to back around the marker and keep
+    // every value that differs. A status copy can still miss it, so a lane
+    // gets up to three lost markers.
+    for (int l = 0; l < 3; l++) begin
+      first_seen = 0;
+      for (int attempt = 0; attempt < 3 && !first_seen; attempt++) begin
+        read_cause(losses, cause);
+        epoch = lane_epoch(l) + 1;
+        unmarked.push_back(epoch);
+        lose_marker(l, epoch);
+        first = cause_value(0, lane_bit(l), 0, 0, 0, 0, losses + 1);
+        second = cause_value(0, lane_bit(l), 0, 0, 0, 1, losses + 2);
+        wait_lane_index(l, longint'(epoch) * SAMPLES - 60);
+        poll_cause(36, seen);
+        foreach (seen[i]) begin
+          if (seen[i] == first)
+            first_seen = 1;
+          else if (seen[i] != cause && seen[i] != second)
+            report_error($sformatf("ALIGN_CAUSE read %h (%s) around the marker lost on lane %0d", seen[i],
+                                   cause_text(seen[i]), l));
+        end
+        if (first_seen)
+          $display("[%0t] marker lost on lane %0d: ALIGN_CAUSE %h (%s) seen first", $time, l, first,
+                   cause_text(first));
+        repeat (60) @(posedge ring_clk);
+        expect_cause(losses + 2, second, $sformatf("window after the marker lost on lane %0d", l));
+        wait_lane_index(l, longint'(epoch + 2) * SAMPLES + 300);
+        expect_cause(losses + 2, second, $sformatf("realigned after the marker lost on lane %0d", l));
+      end
+      if (!first_seen)
+        report_error($sformatf("no read showed the loss at count 1,024 of the markers lost on lane %0d, %h (%s)",
+                               l, first, cause_text(first)));
+    end
+
+    // A lane that goes down while markers are held. Lane 0 loses its marker,
+    // so lanes 1 and 2 hold theirs from the loss at count 1,024, which comes
+    // about 13 ns after the last lane sends that sample. Lane 2's reset then
+    // reaches the core about 55 ns after that sample, well inside the
+    // 100 ns window, and the second loss is the lane going down.
+    read_cause(losses, cause);
+    epoch = lane_epoch(0) + 1;
+    unmarked.push_back(epoch);
+    lose_marker(0, epoch);
+    for (int l = 0; l < 3; l++)
+      wait_lane_index(l, longint'(epoch) * SAMPLES);
+    #(24.0);
+    lane_reset(2, 4);
+    repeat (100) @(posedge ring_clk);
+    expect_cause(losses + 2, cause_value(0, 0, lane_bit(2), 0, 0, 0, losses + 2),
+                 "lane 2 reset while lanes 1 and 2 hold markers");
+    wait_lane_index(0, longint'(epoch + 2) * SAMPLES + 300);
+    expect_cause(losses + 2, cause_value(0, 0, lane_bit(2), 0, 0, 0, losses + 2),
+                 "realigned after lane 2 reset during the window");
+
     wait_blocks(2);
     close_blocks();
     for (int l = 0; l < 3; l++) begin
@@ -1471,38 +1775,76 @@ module aldeburgh_corr_tb;
       if (!epoch_used(lost[l] + 2))
         report_error($sformatf("epoch %0d after lane %0d reset was not correlated", lost[l] + 2, l));
     end
+    foreach (unmarked[i]) begin
+      if (epoch_used(unmarked[i] - 1) || epoch_used(unmarked[i]))
+        report_error($sformatf("an epoch around the marker lost in epoch %0d reached the engines", unmarked[i]));
+      if (!epoch_used(unmarked[i] + 1))
+        report_error($sformatf("epoch %0d after a lost marker was not correlated", unmarked[i] + 1));
+    end
     check_drops();
   endtask
 
-  // One-sample slips, late then early, on one lane
+  // One-sample slips, late then early, on each lane in turn. A late slip
+  // misses the marker at count 1,024 and an early one shows it at 1,023, and
+  // either realigns at once from the markers held in the buffers. Six losses
+  // take the tag once round and on.
   task automatic test_slip();
     int lane;
-    int slipped [2];
+    bit late;
+    string kind;
+    int slipped [6];
+    int unmarked;
     bit [15:0] losses;
+    bit [15:0] cause;
     bring_up(0);
     wait_block(1, CHANNELS);
-    lane = urange(0, 2);
-    for (int s = 0; s < 2; s++) begin
+    for (int s = 0; s < 6; s++) begin
+      lane = s / 2;
+      late = (s % 2 == 0);
+      kind = late ? "late" : "early";
       slipped[s] = lane_epoch(lane) + 1;
       wait_lane_index(lane, longint'(slipped[s]) * SAMPLES + urange(100, 900));
-      ring_read(REG_ALIGN_LOSS, losses);
-      set_lane_start(lane, lane_start(lane) + ((s == 0) ? 1 : -1));
+      read_cause(losses, cause);
+      set_lane_start(lane, lane_start(lane) + (late ? 1 : -1));
       wait_lane_index(lane, longint'(slipped[s] + 1) * SAMPLES + 200);
       repeat (100) @(posedge ring_clk);
-      expect_register(REG_ALIGN_LOSS, losses + 1,
-                      $sformatf("ALIGN_LOSS after a %s slip", (s == 0) ? "late" : "early"));
+      expect_register(REG_ALIGN_LOSS, losses + 1, $sformatf("ALIGN_LOSS after a %s slip", kind));
+      expect_cause(losses + 1, late ? cause_value(0, lane_bit(lane), 0, 0, 0, 0, losses + 1)
+                                    : cause_value(lane_bit(lane), 0, 0, 0, 0, 0, losses + 1),
+                   $sformatf("%s slip on lane %0d", kind, lane));
       wait_lane_index(lane, longint'(slipped[s] + 2) * SAMPLES + 300);
     end
+
+    // Markers lost on all three lanes at once. Nothing is held afterwards, so
+    // the next markers realign without a window running out.
+    unmarked = lane_epoch(0) + 1;
+    read_cause(losses, cause);
+    for (int l = 0; l < 3; l++)
+      lose_marker(l, unmarked);
+    wait_lane_index(0, longint'(unmarked) * SAMPLES + 200);
+    repeat (100) @(posedge ring_clk);
+    expect_cause(losses + 1, cause_value(0, 3'b111, 0, 0, 0, 0, losses + 1), "markers lost on all lanes");
+    wait_lane_index(0, longint'(unmarked + 1) * SAMPLES + 300);
+    repeat (100) @(posedge ring_clk);
+    expect_cause(losses + 1, cause_value(0, 3'b111, 0, 0, 0, 0, losses + 1),
+                 "realigned after markers lost on all lanes");
+
     wait_blocks(2);
     close_blocks();
-    for (int s = 0; s < 2; s++) begin
+    for (int s = 0; s < 6; s++) begin
+      lane = s / 2;
       if (epoch_used(slipped[s]))
         report_error($sformatf("epoch %0d with a slip on lane %0d reached the engines", slipped[s], lane));
       if (scoreboard.block_source.exists(slipped[s] - scoreboard.offset)
           && scoreboard.block_source[slipped[s] - scoreboard.offset] != SOURCE_BLANK)
         report_error($sformatf("block of slipped epoch %0d is not blank", slipped[s]));
     end
-    $display("slips on lane %0d in epochs %0d and %0d", lane, slipped[0], slipped[1]);
+    if (epoch_used(unmarked - 1) || epoch_used(unmarked))
+      report_error($sformatf("an epoch around the markers lost in epoch %0d reached the engines", unmarked));
+    if (!epoch_used(unmarked + 1))
+      report_error($sformatf("epoch %0d after the lost markers was not correlated", unmarked + 1));
+    $display("slips in epochs %0d %0d %0d %0d %0d %0d, markers lost in epoch %0d", slipped[0],
+             slipped[1], slipped[2], slipped[3], slipped[4], slipped[5], unmarked);
     check_drops();
   endtask
 
@@ -1564,6 +1906,10 @@ module aldeburgh_corr_tb;
     bit [15:0] losses_after;
     int first_block;
     int held_epoch [3];
+    int stalled_epoch [3];
+    int epoch;
+    bit [15:0] cause;
+    bit [2:0] others;
     rounds = 12;
     void'($value$plusargs("rounds=%d", rounds));
     bring_up_skew = 4;
@@ -1588,6 +1934,7 @@ module aldeburgh_corr_tb;
     if (losses_after != losses_before)
       report_error($sformatf("ALIGN_LOSS went from %0d to %0d while lanes held samples back",
                              losses_before, losses_after));
+    expect_cause(0, 0, "after single samples held back");
     if (scoreboard.blank_blocks != 0)
       report_error($sformatf("%0d blank blocks while lanes held samples back", scoreboard.blank_blocks));
     for (int k = first_block; k <= scoreboard.processed; k++)
@@ -1605,7 +1952,7 @@ module aldeburgh_corr_tb;
     for (int l = 0; l < 3; l++) begin
       held_epoch[l] = lane_epoch(l) + 1;
       wait_lane_index(l, longint'(held_epoch[l]) * SAMPLES + urange(200, 300));
-      ring_read(REG_ALIGN_LOSS, losses_before);
+      read_cause(losses_before, cause);
       for (int other = 0; other < 3; other++)
         if (other != l)
           repeat (18) hold_sample(other);
@@ -1615,6 +1962,8 @@ module aldeburgh_corr_tb;
       ring_read(REG_ALIGN_LOSS, losses_after);
       if (losses_after == losses_before)
         report_error($sformatf("ALIGN_LOSS did not count the samples lost to lane %0d's full buffer", l));
+      expect_cause(losses_before + 1, cause_value(lane_bit(l), 0, 0, lane_bit(l), 0, 0, losses_before + 1),
+                   $sformatf("lane %0d ran full", l));
       if (verbose)
         $display("[%0t] lane %0d ran full in epoch %0d, ALIGN_LOSS %0d to %0d", $time, l, held_epoch[l],
                  losses_before, losses_after);
@@ -1630,6 +1979,73 @@ module aldeburgh_corr_tb;
         report_error($sformatf("epoch %0d after lane %0d ran full was not correlated", held_epoch[l] + 3, l));
     end
     check_drops();
+
+    // Sample valid held low on one lane at a time for 24 samples, so the
+    // other two run full and drop samples, then they hold back 24 samples
+    // too and the skew ends as it began. With skews of up to six samples
+    // each of them drops at least two. Their markers come early, and the
+    // earliest sets its early bit (both when they are level), while the
+    // dropped bits name exactly the two lanes that kept sending. The next
+    // commit comes 24 samples late, inside a blank block, so the epoch after
+    // the loss is not correlated either.
+    for (int l = 0; l < 3; l++) begin
+      stalled_epoch[l] = lane_epoch(l) + 1;
+      others = ~lane_bit(l);
+      wait_lane_index(l, longint'(stalled_epoch[l]) * SAMPLES + urange(200, 300));
+      read_cause(losses_before, cause);
+      repeat (24) hold_sample(l);
+      wait_lane_index(l, lane_index(l) + 60);
+      for (int other = 0; other < 3; other++)
+        if (other != l)
+          repeat (24) hold_sample(other);
+      wait_lane_index(l, longint'(stalled_epoch[l] + 1) * SAMPLES + 300);
+      read_cause(losses_after, cause);
+      if (losses_after != losses_before + 1 || cause[CAUSE_DROPPED +: 3] != others
+          || cause[CAUSE_EARLY +: 3] == 0 || (cause[CAUSE_EARLY +: 3] & ~others) != 0
+          || cause[CAUSE_MISSING +: 3] != 0 || cause[CAUSE_DOWN +: 3] != 0
+          || cause[CAUSE_WINDOW:CAUSE_HALTED] != 0 || cause[CAUSE_TAG +: 2] != 2'(losses_before + 1))
+        report_error($sformatf("lane %0d stalled: ALIGN_LOSS %0d, ALIGN_CAUSE %h (%s), expected %0d with early bits among %b and dropped %b",
+                               l, losses_after, cause, cause_text(cause), losses_before + 1, others, others));
+      else
+        $display("[%0t] lane %0d stalled: ALIGN_LOSS %0d, ALIGN_CAUSE %h (%s)", $time, l, losses_after, cause,
+                 cause_text(cause));
+      wait_lane_index(l, longint'(stalled_epoch[l] + 2) * SAMPLES + 300);
+    end
+    wait_blocks(2);
+    close_blocks();
+    for (int l = 0; l < 3; l++) begin
+      if (epoch_used(stalled_epoch[l]))
+        report_error($sformatf("epoch %0d, with lane %0d stalled, reached the engines", stalled_epoch[l], l));
+      if (!epoch_used(stalled_epoch[l] + 2))
+        report_error($sformatf("epoch %0d after lane %0d stalled was not correlated", stalled_epoch[l] + 2, l));
+    end
+    check_drops();
+
+    // Drops during the hunt do not count. Lane 0 starts last, so after it
+    // holds back eight samples the other two buffers run 8 to 15 entries
+    // deep, short of full. Lane 0 then loses a marker, and lanes 1 and 2
+    // hold theirs through the window and drop samples, which the window's
+    // loss must not show. They hold back eight samples while nothing is held,
+    // so the skew ends as it began.
+    epoch = lane_epoch(0) + 1;
+    wait_lane_index(0, longint'(epoch) * SAMPLES - 300);
+    read_cause(losses_before, cause);
+    repeat (8) hold_sample(0);
+    lose_marker(0, epoch);
+    wait_lane_index(0, longint'(epoch) * SAMPLES + 30);
+    repeat (8) hold_sample(1);
+    repeat (8) hold_sample(2);
+    wait_lane_index(0, longint'(epoch) * SAMPLES + 300);
+    expect_cause(losses_before + 2, cause_value(0, lane_bit(0), 0, 0, 0, 1, losses_before + 2),
+                 "window run out with lanes 1 and 2 dropping samples");
+    wait_lane_index(0, longint'(epoch + 2) * SAMPLES + 300);
+    expect_cause(losses_before + 2, cause_value(0, lane_bit(0), 0, 0, 0, 1, losses_before + 2),
+                 "realigned after the window");
+    wait_blocks(2);
+    close_blocks();
+    if (!epoch_used(epoch + 1))
+      report_error($sformatf("epoch %0d after the window was not correlated", epoch + 1));
+    check_drops();
   endtask
 
   // All three markers move 19 samples early. The early markers cost the epoch
@@ -1651,6 +2067,7 @@ module aldeburgh_corr_tb;
     close_blocks();
     repeat (100) @(posedge ring_clk);
     expect_register(REG_ALIGN_LOSS, losses + 1, "ALIGN_LOSS after the markers moved");
+    expect_cause(losses + 1, cause_value(3'b111, 0, 0, 0, 0, 0, losses + 1), "markers early on all lanes");
     if (epoch_used(jumped))
       report_error($sformatf("epoch %0d, cut by the early markers, reached the engines", jumped));
     for (int j = jumped + 1; j <= jumped + 3; j++)
@@ -1878,15 +2295,46 @@ module aldeburgh_corr_tb;
     check_drops();
   endtask
 
-  // Ring reset alone, and a ring write during a pending copy
+  // RUN cleared while aligned, ring reset alone, and a ring write during a
+  // pending copy
   task automatic test_ring_reset();
     bit [15:0] value;
     bit [15:0] scale;
     int complete;
+    int epoch;
     bit [7:0] bytes [4];
+    bit [15:0] losses;
+    bit [15:0] cause;
+    bit [7:0] neighbours [7] = '{8'h19, 8'h1a, 8'h1c, 8'h38, 8'h58, 8'h98, 8'h08};
     bring_up(0);
     wait_block(1, CHANNELS);
 
+    // RUN cleared while aligned takes effect at the next commit
+    epoch = lane_epoch(0) + 1;
+    wait_lane_index(0, longint'(epoch) * SAMPLES + 300);
+    ring_write(REG_CONTROL, 16'h0000);
+    wait_lane_index(0, longint'(epoch + 1) * SAMPLES + 200);
+    repeat (60) @(posedge ring_clk);
+    expect_cause(1, cause_value(0, 0, 0, 0, 1, 0, 1), "RUN cleared while aligned");
+    ring_read(REG_STATUS, value);
+    if (value[3:0] != 4'b0111)
+      report_error($sformatf("STATUS reads %h with RUN cleared", value));
+
+    // Addresses one bit away from ALIGN_CAUSE while it holds a cause, and a
+    // write to it, which must change nothing
+    foreach (neighbours[i])
+      ring_read(neighbours[i], value);
+    ring_access(2'd1, 6'd0, REG_ALIGN_CAUSE, 16'hffff, value);
+    if (value != 16'hffff)
+      report_error($sformatf("a write to ALIGN_CAUSE came back with data %h", value));
+    expect_cause(1, cause_value(0, 0, 0, 0, 1, 0, 1), "ALIGN_CAUSE after a write to it");
+    wait_lane_index(0, longint'(epoch + 2) * SAMPLES + 200);
+    read_cause(losses, cause);
+    $display("[%0t] ALIGN_LOSS %0d and ALIGN_CAUSE %h (%s) a whole epoch after RUN was cleared", $time,
+             losses, cause, cause_text(cause));
+    ring_write(REG_CONTROL, 16'h0001);
+    wait_blocks(3);
+
     // Registers
     ring_read(8'h0c, value);
     ring_access(2'd1, 6'd0, REG_ID, 16'h1234, value);
@@ -1918,7 +2366,10 @@ module aldeburgh_corr_tb;
       if (scoreboard.block_source[k] == complete + 2 || scoreboard.block_source[k] == complete + 3)
         $display("epoch %0d used tone version %0d", scoreboard.block_source[k], scoreboard.block_tone[k]);
 
-    // Reset in the middle of a frame
+    // Reset in the middle of a frame, early in an epoch, so the core's
+    // values stand still until the reset values reach it at the next commit
+    read_cause(losses, cause);
+    wait_lane_index(0, longint'(lane_epoch(0) + 1) * SAMPLES + 50);
     bytes[0] = {2'd2, 6'd0};
     bytes[1] = REG_ID;
     bytes[2] = 8'h00;
@@ -1935,18 +2386,27 @@ module aldeburgh_corr_tb;
     complete = complete_epoch();
     @(posedge ring_clk);
     ring_max_gap = 0;
+    ring_read(REG_ALIGN_CAUSE, value);
+    if (value != 0 && value != cause)
+      report_error($sformatf("ALIGN_CAUSE reads %h (%s) right after ring reset, expected 0 or the core's %h",
+                             value, cause_text(value), cause));
+    else
+      $display("[%0t] ALIGN_CAUSE reads %h in the first ring cycle after ring reset", $time, value);
     ring_read(REG_CONTROL, value);
     ring_max_gap = 2;
     if (value != 0)
       report_error($sformatf("CONTROL reads %h right after ring reset", value));
     expect_register(8'h02, 0, "TONE_INCR_0 low after ring reset");
     scoreboard.write_tone(ring_tone(), complete + 1, complete + 3);
+    repeat (60) @(posedge ring_clk);
+    expect_cause(losses, cause, "ring reset alone");
 
     // Reset values reach the core at the next commit, so the lanes drop
     wait_blocks(2);
     ring_read(REG_STATUS, value);
     if (value[3])
       report_error($sformatf("STATUS reads %h with RUN cleared", value));
+    expect_cause(losses + 1, cause_value(0, 0, 0, 0, 1, 0, losses + 1), "RUN cleared by ring reset");
     write_config();
     wait_blocks(3);
     close_blocks();
@@ -2056,25 +2516,32 @@ module aldeburgh_corr_tb;
   //                the sequencer at every block
   //   reset_sweep  twenty full resets with new lane phases and skews of up to
   //                eight samples, one bank address per epoch sample, each
-  //                correction against its own group
+  //                correction against its own group, ALIGN_CAUSE after each
   //   core_reset   core reset alone, cutting a record on each stream, then once
-  //                in each tile engine's part of the state window
+  //                in each tile engine's part of the state window, then after
+  //                drops while aligned, ALIGN_CAUSE read as each reset ends
   //   lane_reset   each lane reset alone while aligned
-  //   lane_marker  a lane reset across its marker, each lane in turn
-  //   slip         one-sample slips, late and early
+  //   lane_marker  a lane reset across its marker, then a lost marker and the
+  //                window that follows, each lane in turn
+  //   slip         one-sample slips, late and early, on each lane, and markers
+  //                lost on all lanes at once
   //   dump_full    dump queue overflow and the last free entries
   //   records      the first and last channel of each tile and memory (0, 32,
   //                33, 65), words 1 for channels 66 and 127, malformed records,
   //                a disabled channel
   //   load_race    word-1 records against the fence and each engine's load
-  //   ring_reset   ring reset alone, a ring write during a pending copy
+  //   ring_reset   RUN cleared while aligned, addresses next to ALIGN_CAUSE,
+  //                ring reset alone, a ring write during a pending copy
   //   gaps         lanes that hold single samples back, then holds longer than
-  //                a buffer absorbs, which run each lane's buffer full in turn
+  //                a buffer absorbs, which run each lane's buffer full in turn,
+  //                then each lane stalled while the others run full
   //   defer        a commit in the last 128 cycles of a blank block, then
   //                tone increment copies while aligned, one band at a time,
   //                then blank_race
   //   blank_race   lanes reset together and back with late clocks, so the
   //                first commit lands 127, then 126 cycles after a due time
+  // Every read of ALIGN_CAUSE between two equal reads of ALIGN_LOSS has its
+  // tag checked against the count.
   task automatic run_test(string name);
     case (name)
       "workload": test_workload();
@@ -2112,6 +2579,7 @@ module aldeburgh_corr_tb;
     case (name)
       "reset_sweep": limit_ns = 1_200_000;
       "core_reset": limit_ns = 800_000;
+      "gaps": limit_ns = 600_000;
       default: limit_ns = 400_000;
     endcase
     void'($value$plusargs("limit_ns=%d", limit_ns));
@@ -2170,6 +2638,7 @@ module aldeburgh_corr_tb;
     $display("test %s, seed %0d, core period %0d ps, lane period %0d ps", test_name, seed, period_ps,
              12 * period_ps);
     run_test(test_name);
+    $display("%0d read sequences of ALIGN_LOSS, ALIGN_CAUSE, ALIGN_LOSS checked", cause_sequences);
 
     if (error_count == 0) begin
       $display("BENCH PASS");
diff --git a/tb/lane_source.sv b/tb/lane_source.sv
index 9a08902..023b907 100644
--- a/tb/lane_source.sv
+++ b/tb/lane_source.sv
@@ -28,6 +28,9 @@ module lane_source #(
   longint start = 64'sh7fff_ffff_ffff;
   int marker_epoch = -1000000;
 
+  // Epochs whose marker the PHY loses
+  bit unmarked [int];
+
   function automatic int floor_div(longint value, int divisor);
     if (value >= 0)
       return int'(value / divisor);
@@ -44,7 +47,7 @@ module lane_source #(
     end
     epoch = floor_div(index, SAMPLES);
     n = int'(index - longint'(epoch) * SAMPLES);
-    return {1'b1, n == 0, source.sample(LANE, epoch, n)};
+    return {1'b1, n == 0 && !unmarked.exists(epoch), source.sample(LANE, epoch, n)};
   endfunction
 
   real launch_ns;
