// Top-level testbench of aldeburgh_corr
`timescale 1ns/1ps

module aldeburgh_corr_tb;

  import corr_model_pkg::*;
  import corr_scoreboard_pkg::*;

  // Register map
  localparam bit [7:0] REG_ID = 8'h00;
  localparam bit [7:0] REG_CONTROL = 8'h01;
  localparam bit [7:0] REG_TONE_SCALE_0 = 8'h08;
  localparam bit [7:0] REG_STATUS = 8'h10;
  localparam bit [7:0] REG_ALIGN_LOSS = 8'h11;
  localparam bit [7:0] REG_BLOCKS = 8'h12;
  localparam bit [7:0] REG_INCR_DROPS = 8'h13;
  localparam bit [7:0] REG_DUMP_DROPS0 = 8'h14;
  localparam bit [7:0] REG_DUMP_DROPS1 = 8'h15;
  localparam bit [7:0] REG_CORR_LAT_MAX = 8'h16;
  localparam bit [7:0] REG_EXIT_SPREAD_MAX = 8'h17;

  localparam int CASE_EPOCHS = 9;
  localparam int CASE_BLOCKS = 8;
  localparam int SLOT_CYCLES = 1088;
  localparam int BLOCK_CYCLES = 12288;

  // Ports
  logic core_clk;
  logic core_rst_n;
  logic [2:0] lane_rclk;
  logic [2:0] lane_rst_n;
  logic [17:0] lane_data [3];
  logic [63:0] incr_axis_tdata;
  logic incr_axis_tvalid;
  logic incr_axis_tlast;
  logic incr_axis_tready;
  logic [63:0] dump_axis_tdata;
  logic dump_axis_tvalid;
  logic dump_axis_tlast;
  logic dump_axis_tready;
  logic ring_clk;
  logic ring_rst_n;
  logic [7:0] ring_in_data;
  logic ring_in_valid;
  logic [7:0] ring_out_data;
  logic ring_out_valid;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  aldeburgh_corr dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .lane0_rclk       (lane_rclk[0]),
    .lane0_rst_n      (lane_rst_n[0]),
    .lane0_data       (lane_data[0]),
    .lane1_rclk       (lane_rclk[1]),
    .lane1_rst_n      (lane_rst_n[1]),
    .lane1_data       (lane_data[1]),
    .lane2_rclk       (lane_rclk[2]),
    .lane2_rst_n      (lane_rst_n[2]),
    .lane2_data       (lane_data[2]),
    .incr_axis_tdata  (incr_axis_tdata),
    .incr_axis_tvalid (incr_axis_tvalid),
    .incr_axis_tlast  (incr_axis_tlast),
    .incr_axis_tready (incr_axis_tready),
    .dump_axis_tdata  (dump_axis_tdata),
    .dump_axis_tvalid (dump_axis_tvalid),
    .dump_axis_tlast  (dump_axis_tlast),
    .dump_axis_tready (dump_axis_tready),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .ring_in_data     (ring_in_data),
    .ring_in_valid    (ring_in_valid),
    .ring_out_data    (ring_out_data),
    .ring_out_valid   (ring_out_valid),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  lane_source #(.LANE(0)) lane0 (.rclk(lane_rclk[0]), .data(lane_data[0]));
  lane_source #(.LANE(1)) lane1 (.rclk(lane_rclk[1]), .data(lane_data[1]));
  lane_source #(.LANE(2)) lane2 (.rclk(lane_rclk[2]), .data(lane_data[2]));

  sample_source source;
  corr_scoreboard scoreboard;

  string test_name;
  int seed;
  real period_ns;
  int period_ps;
  real core_high_ns;
  real core_low_ns;
  longint cycle = 0;
  bit verbose = 0;

  // Case files
  bit [17:0] case_lane0 [CASE_EPOCHS * SAMPLES];
  bit [17:0] case_lane1 [CASE_EPOCHS * SAMPLES];
  bit [17:0] case_lane2 [CASE_EPOCHS * SAMPLES];
  bit [23:0] case_ring [10];
  bit [63:0] case_incr [CHANNELS * 4];
  bit [63:0] case_history [CASE_BLOCKS * GROUPS];
  bit [63:0] case_dumps [CASE_BLOCKS * CHANNELS * 5];
  bit [63:0] case_dumps_blank [CASE_BLOCKS * CASE_BLOCKS * CHANNELS * 5];
  bit case_check = 0;
  int case_compared = 0;

  function automatic int urange(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  // Clocks

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.833;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    core_high_ns = real'((period_ps + 1) / 2) / 1000.0;
    core_low_ns = real'(period_ps / 2) / 1000.0;
    core_clk = 1'b0;
    #(1.0);
    forever begin
      core_clk = 1'b1;
      #(core_high_ns);
      core_clk = 1'b0;
      #(core_low_ns);
    end
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  real ring_offset_ns;

  initial begin
    ring_clk = 1'b0;
    #(0.001);
    ring_offset_ns = 3.0 + real'($urandom % 7000) / 1000.0 + 0.0371;
    #(ring_offset_ns);
    forever begin
      ring_clk = 1'b1;
      #(10.0);
      ring_clk = 1'b0;
      #(10.0);
    end
  end

  // Newest epoch that all three lanes have sent whole
  function automatic int complete_epoch();
    int newest;
    newest = lane0.marker_epoch;
    if (lane1.marker_epoch < newest)
      newest = lane1.marker_epoch;
    if (lane2.marker_epoch < newest)
      newest = lane2.marker_epoch;
    return newest - 1;
  endfunction

  // Cycle at which all three lanes had sent each epoch whole
  longint epoch_sent [int];
  int epoch_sent_newest = -1000000;

  always @(posedge core_clk) begin
    int complete;
    complete = complete_epoch();
    if (complete != epoch_sent_newest) begin
      epoch_sent_newest = complete;
      if (complete >= 0 && !epoch_sent.exists(complete))
        epoch_sent[complete] = cycle;
    end
  end

  function automatic longint lane_index(int lane);
    case (lane)
      0: return lane0.tick - lane0.start;
      1: return lane1.tick - lane1.start;
      default: return lane2.tick - lane2.start;
    endcase
  endfunction

  function automatic void set_lane_start(int lane, longint start);
    case (lane)
      0: lane0.start = start;
      1: lane1.start = start;
      default: lane2.start = start;
    endcase
  endfunction

  function automatic void hold_sample(int lane);
    case (lane)
      0: lane0.gaps++;
      1: lane1.gaps++;
      default: lane2.gaps++;
    endcase
  endfunction

  function automatic longint lane_start(int lane);
    case (lane)
      0: return lane0.start;
      1: return lane1.start;
      default: return lane2.start;
    endcase
  endfunction

  // Start every lane's epoch 0 a number of samples from now, each lane with
  // its own skew.
  int lane_skew [3];
  int bring_up_skew = 8;
  bit lane0_last = 0;

  function automatic void start_streams(int lead, int max_skew);
    for (int l = 0; l < 3; l++)
      lane_skew[l] = urange(0, max_skew);
    if (lane0_last)
      lane_skew[0] = ((lane_skew[1] > lane_skew[2]) ? lane_skew[1] : lane_skew[2]) + 1;
    lane0.marker_epoch = -1000000;
    lane1.marker_epoch = -1000000;
    lane2.marker_epoch = -1000000;
    lane0.start = lane0.tick + lead + lane_skew[0];
    lane1.start = lane1.tick + lead + lane_skew[1];
    lane2.start = lane2.tick + lead + lane_skew[2];
  endfunction

  task automatic wait_lane_index(int lane, longint index);
    while (lane_index(lane) < index)
      case (lane)
        0: @(posedge lane_rclk[0]);
        1: @(posedge lane_rclk[1]);
        default: @(posedge lane_rclk[2]);
      endcase
  endtask

  // Reset edge counts, for the windows in which a handshake output must be low

  int core_low_edges = 0;
  int core_high_edges = 100;
  int ring_low_edges = 0;
  int ring_high_edges = 100;
  logic core_quiet;
  logic ring_quiet;
  bit powered = 0;

  // Counts are updated after the edge, so every check at an edge sees the
  // counts of the edges before it.
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_low_edges <= core_low_edges + 1;
      core_high_edges <= 0;
    end else begin
      core_high_edges <= core_high_edges + 1;
      core_low_edges <= 0;
    end
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_low_edges <= ring_low_edges + 1;
      ring_high_edges <= 0;
    end else begin
      ring_high_edges <= ring_high_edges + 1;
      ring_low_edges <= 0;
    end
  end

  assign core_quiet = (!core_rst_n && core_low_edges >= 3) || (core_rst_n && core_high_edges <= 1);
  assign ring_quiet = (!ring_rst_n && ring_low_edges >= 3) || (ring_rst_n && ring_high_edges <= 1);

  // Handshake outputs: known after reset, low while their domain is in reset
  always @(posedge core_clk) begin
    if (powered) begin
      if ($isunknown({incr_axis_tready, dump_axis_tvalid}))
        report_error("a core handshake output is unknown after reset");
      if (core_quiet && (incr_axis_tready || dump_axis_tvalid))
        report_error("incr_axis_tready or dump_axis_tvalid is high while the core is in reset");
    end
  end

  always @(posedge ring_clk) begin
    if (powered) begin
      if ($isunknown(ring_out_valid))
        report_error("ring_out_valid is unknown after reset");
      if (ring_quiet && ring_out_valid)
        report_error("ring_out_valid is high while the ring is in reset");
    end
  end

  // Increment stream

  longint incr_accept_cycle;

  initial begin
    incr_axis_tvalid = 1'b0;
    incr_axis_tdata = '0;
    incr_axis_tlast = 1'b0;
  end

  // Inputs change a little after the clock edge, as from a real driver, so
  // that no flop behind a clock gate can see the new value at that edge.
  localparam real CORE_DRIVE_NS = 0.1;
  localparam real RING_DRIVE_NS = 2.0;

  task automatic incr_stop();
    #(CORE_DRIVE_NS);
    incr_axis_tvalid = 1'b0;
  endtask

  task automatic incr_beat(bit [63:0] data, bit last);
    #(CORE_DRIVE_NS);
    incr_axis_tvalid = 1'b1;
    incr_axis_tdata = data;
    incr_axis_tlast = last;
    do
      @(posedge core_clk);
    while (incr_axis_tready !== 1'b1);
    incr_accept_cycle = cycle;
  endtask

  task automatic incr_idle(int cycles);
    #(CORE_DRIVE_NS);
    incr_axis_tvalid = 1'b0;
    incr_axis_tdata = {$urandom, $urandom};
    incr_axis_tlast = $urandom % 2;
    repeat (cycles)
      @(posedge core_clk);
  endtask

  // A record of the given length, tlast on its last beat, random gaps
  task automatic send_record(bit [255:0] word1, int length, int max_gap);
    for (int b = 0; b < length; b++) begin
      if (max_gap > 0)
        incr_idle(urange(0, max_gap));
      incr_beat(word1[64 * (b % 4) +: 64], b == length - 1);
    end
    incr_stop();
  endtask

  // Block estimate from dump arrivals, for choosing when a word-1 write lands
  longint block_start_estimate = -1;
  int block_estimate_index = -1;

  function automatic void word1_effect(int channel, longint accept, output int first,
                                       output int last);
    longint load_next;
    int slot;
    int block;
    slot = channel % SLOTS;
    if (block_estimate_index < 0) begin
      first = 0;
      last = 0;
      return;
    end
    block = block_estimate_index;
    load_next = block_start_estimate + slot * SLOT_CYCLES;
    while (load_next <= accept) begin
      load_next += BLOCK_CYCLES;
      block++;
    end
    while (load_next - BLOCK_CYCLES > accept) begin
      load_next -= BLOCK_CYCLES;
      block--;
    end
    if (load_next - accept < 250) begin
      first = block;
      last = block + 1;
    end else if (accept - (load_next - BLOCK_CYCLES) < 250) begin
      first = block - 1;
      last = block;
    end else begin
      first = block;
      last = block;
    end
  endfunction

  // Write a word 1 and tell the scoreboard. Setup writes after a core reset
  // reach block 0.
  task automatic write_word1(bit [255:0] word1, bit setup);
    int first;
    int last;
    send_record(word1, 4, setup ? 0 : 2);
    if (setup) begin
      first = 0;
      last = 0;
    end else begin
      word1_effect(word1[6:0], incr_accept_cycle, first, last);
    end
    if (verbose)
      $display("[%0t] word 1 of channel %0d accepted at cycle %0d, first used in block %0d to %0d", $time,
               word1[6:0], incr_accept_cycle, first, last);
    scoreboard.write_word1(word1[6:0], word1, first, last);
  endtask

  // Dump stream

  int dump_ready_percent = 100;
  bit dump_hold = 0;
  bit [63:0] dump_beats [$];
  bit dump_cut_possible = 0;
  int dump_cuts = 0;
  int dump_cuts_expected = 0;
  int dump_records = 0;
  bit dump_stalled = 0;
  bit [63:0] stalled_data;
  bit stalled_last;
  int dump_queue_order [$];
  int queue_last_key [2];
  int newest_dump_block = -1;
  int block_dump_count [int];
  longint last_dump_cycle = -1;
  longint block_first_arrival [int];
  longint block_last_arrival [int];
  int last_dump_slot = -1;
  int last_dump_block = -1;

  always @(posedge core_clk) begin
    #(CORE_DRIVE_NS);
    if (dump_hold)
      dump_axis_tready = 1'b0;
    else
      dump_axis_tready = (urange(1, 100) <= dump_ready_percent);
  end

  function automatic void deliver_dump(bit [63:0] beat [5]);
    int channel;
    int block;
    int engine;
    int slot;
    int queue;
    int key;
    longint start;
    channel = beat[0][54:48];
    block = int'(beat[0][47:0] >> 10);
    engine = channel / SLOTS;
    slot = channel % SLOTS;
    queue = engine / TILE_ENGINES;
    dump_records++;

    // Order within a queue
    key = (block * SLOTS + slot) * 8 + engine;
    if (key <= queue_last_key[queue] && channel < CHANNELS)
      report_error($sformatf("queue %0d sent channel %0d of block %0d out of engine order", queue,
                             channel, block));
    queue_last_key[queue] = key;
    dump_queue_order.push_back(queue);

    if (!block_dump_count.exists(block))
      block_dump_count[block] = 0;
    block_dump_count[block]++;
    last_dump_cycle = cycle;
    last_dump_slot = slot;
    last_dump_block = block;
    if (!block_first_arrival.exists(block))
      block_first_arrival[block] = cycle;
    block_last_arrival[block] = cycle;
    if (block > newest_dump_block)
      newest_dump_block = block;

    // Start of the block, for timing word-1 writes
    start = cycle - longint'(SLOT_CYCLES) * (slot + 1) - 40;
    if (block > block_estimate_index) begin
      block_estimate_index = block;
      block_start_estimate = start;
    end else if (block == block_estimate_index && start < block_start_estimate) begin
      block_start_estimate = start;
    end

    if (case_check && block < CASE_BLOCKS && channel < CHANNELS)
      check_case_dump(beat, block, channel);
    scoreboard.add_dump(beat, complete_epoch(), cycle);
  endfunction

  always @(posedge core_clk) begin
    bit [63:0] record [5];
    if (powered) begin
      if (!core_rst_n && dump_beats.size() > 0)
        dump_cut_possible = 1;
      if (dump_stalled && core_rst_n && core_high_edges >= 3) begin
        if (!dump_axis_tvalid)
          report_error("dump_axis_tvalid fell before its beat was taken");
        else if (dump_axis_tdata != stalled_data || dump_axis_tlast != stalled_last)
          report_error("dump beat changed while stalled");
      end
      if (dump_axis_tvalid && dump_axis_tready) begin
        dump_beats.push_back(dump_axis_tdata);
        if (dump_axis_tlast) begin
          if (dump_beats.size() == 5 || (dump_beats.size() > 5 && dump_cut_possible)) begin
            if (dump_beats.size() > 5)
              dump_cuts++;
            for (int b = 0; b < 5; b++)
              record[b] = dump_beats[dump_beats.size() - 5 + b];
            deliver_dump(record);
          end else begin
            report_error($sformatf("dump record of %0d beats", dump_beats.size()));
          end
          dump_beats.delete();
          dump_cut_possible = 0;
        end else if (dump_beats.size() == 5 && !dump_cut_possible) begin
          report_error("dump record without tlast on its fifth beat");
        end
      end
      if (!core_rst_n && core_low_edges == 2 && dump_beats.size() > 0)
        dump_cuts_expected++;
      dump_stalled = dump_axis_tvalid && !dump_axis_tready;
      stalled_data = dump_axis_tdata;
      stalled_last = dump_axis_tlast;
    end
  end

  // Case data

  function automatic void check_case_dump(bit [63:0] beat [5], int block, int channel);
    int base;
    bit differs;
    base = 5 * (CHANNELS * block + channel);
    if (case_dumps[base] == 0)
      return;
    for (int b = 0; b < 4; b++)
      if (channel_word[channel][64 * b +: 64] != case_incr[4 * channel + b])
        return;
    case_compared++;
    differs = 0;
    for (int b = 0; b < 5; b++)
      if (beat[b] != case_dumps[base + b])
        differs = 1;
    if (differs)
      report_error($sformatf("record of channel %0d in block %0d differs from the case file: header %h, expected %h",
                             channel, block, beat[0], case_dumps[base]));
  endfunction

  // Reference arithmetic against the case files, before any simulation
  task automatic check_model_against_cases();
    epoch_data data;
    tone_config_t settings;
    bit [255:0] word0 [CHANNELS];
    bit [255:0] word1 [CHANNELS];
    slot_result_t result;
    int errors_before;
    int base;
    errors_before = error_count;
    settings = case_tone();
    for (int c = 0; c < CHANNELS; c++)
      for (int b = 0; b < 4; b++)
        word1[c][64 * b +: 64] = case_incr[4 * c + b];

    for (int blank = -1; blank < CASE_BLOCKS; blank++) begin
      for (int c = 0; c < CHANNELS; c++)
        word0[c] = '0;
      for (int k = 0; k < CASE_BLOCKS; k++) begin
        data = new();
        for (int b = 0; b < 3; b++)
          for (int n = 0; n < SAMPLES; n++)
            data.sample[b][n] = source.sample(b, k, n);
        data.track(settings);
        if (blank < 0)
          for (int g = 0; g < GROUPS; g++)
            if (data.history[g] != case_history[GROUPS * k + g])
              report_error($sformatf("model history of epoch %0d group %0d is %h, the case file has %h",
                                     k, g, data.history[g], case_history[GROUPS * k + g]));
        for (int c = 0; c < CHANNELS; c++) begin
          result = run_slot(word0[c], word1[c], (k == blank) ? null : data, k);
          word0[c] = result.save;
          for (int b = 0; b < 5; b++) begin
            base = 5 * (CHANNELS * k + c) + b;
            if (blank >= 0)
              base += 5 * CHANNELS * CASE_BLOCKS * blank;
            if ((blank < 0 ? case_dumps[base] : case_dumps_blank[base]) != result.record[b])
              report_error($sformatf("model record of channel %0d block %0d (blank %0d) beat %0d is %h, the case file has %h",
                                     c, k, blank, b, result.record[b],
                                     blank < 0 ? case_dumps[base] : case_dumps_blank[base]));
          end
        end
      end
    end
    $display("model check against the case files: %0d errors", error_count - errors_before);
  endtask

  function automatic tone_config_t case_tone();
    tone_config_t settings;
    bit [15:0] value [256];
    for (int a = 0; a < 256; a++)
      value[a] = 0;
    for (int w = 0; w < 10; w++)
      value[case_ring[w][23:16]] = case_ring[w][15:0];
    for (int b = 0; b < 3; b++) begin
      settings.incr[b] = {value[3 + 2 * b], value[2 + 2 * b]};
      settings.scale[b] = value[8 + b];
    end
    return settings;
  endfunction

  // Register ring

  bit [15:0] ring_register [256];
  int ring_position = 0;
  bit [7:0] ring_frame_op;
  bit [7:0] ring_frame_address;
  bit [7:0] ring_frame_low;
  bit [7:0] ring_expected;
  bit ring_expect_known = 1;
  bit ring_last_accepted = 0;
  int ring_frames_done = 0;
  bit [15:0] ring_response;
  bit [7:0] ring_response_low;

  function automatic bit is_rw(bit [7:0] address);
    return address >= 8'h01 && address <= 8'h0a;
  endfunction

  function automatic bit is_status(bit [7:0] address);
    return address >= 8'h10 && address <= 8'h17;
  endfunction

  function automatic void ring_registers_reset();
    for (int a = 0; a < 256; a++)
      ring_register[a] = 0;
    ring_register[REG_ID] = 16'ha1c0;
  endfunction

  function automatic tone_config_t ring_tone();
    tone_config_t settings;
    for (int b = 0; b < 3; b++) begin
      settings.incr[b] = {ring_register[3 + 2 * b], ring_register[2 + 2 * b]};
      settings.scale[b] = ring_register[8 + b];
    end
    return settings;
  endfunction

  // Register read value known to the bench, or -1 for a status register
  function automatic int known_value(bit [7:0] address);
    if (is_status(address))
      return -1;
    return int'(ring_register[address]);
  endfunction

  // Expected output byte for an accepted input byte, advancing the frame
  function automatic void ring_accept(bit [7:0] value);
    int known;
    ring_expect_known = 1;
    case (ring_position)
      0: begin
        ring_frame_op = value;
        if ((value[7:6] == 2'd1 || value[7:6] == 2'd2) && value[5:0] != 0)
          ring_expected = {value[7:6], value[5:0] - 6'd1};
        else if (value[7:6] == 2'd1 || value[7:6] == 2'd2)
          ring_expected = {2'd3, 6'd0};
        else
          ring_expected = value;
      end
      1: begin
        ring_frame_address = value;
        ring_expected = value;
      end
      default: begin
        ring_expected = value;
        if (ring_frame_op == {2'd2, 6'd0}) begin
          known = known_value(ring_frame_address);
          if (known < 0)
            ring_expect_known = 0;
          else
            ring_expected = (ring_position == 2) ? known[7:0] : known[15:8];
        end
        if (ring_position == 2)
          ring_frame_low = value;
        if (ring_position == 3 && ring_frame_op == {2'd1, 6'd0} && is_rw(ring_frame_address))
          ring_register[ring_frame_address] = (ring_frame_address == REG_CONTROL)
                                             ? {15'd0, ring_frame_low[0]} : {value, ring_frame_low};
      end
    endcase
  endfunction

  int ring_out_position = 0;

  always @(posedge ring_clk) begin
    if (powered) begin
      // Output of the byte taken at the previous edge
      if (ring_last_accepted) begin
        if (!ring_out_valid) begin
          if (ring_rst_n)
            report_error("ring byte was not passed on");
        end else begin
          if (ring_expect_known && ring_out_data != ring_expected)
            report_error($sformatf("ring byte %0d of a frame is %h, expected %h", ring_out_position,
                                   ring_out_data, ring_expected));
          if (ring_out_position == 2)
            ring_response_low = ring_out_data;
          if (ring_out_position == 3) begin
            ring_response = {ring_out_data, ring_response_low};
            ring_frames_done++;
          end
          ring_out_position = (ring_out_position + 1) % 4;
        end
      end else if (ring_out_valid && ring_rst_n && ring_high_edges >= 3) begin
        report_error("ring_out_valid without a byte in");
      end

      // Byte taken now
      if (!ring_rst_n) begin
        ring_position = 0;
        ring_out_position = 0;
        ring_registers_reset();
        ring_last_accepted = 0;
      end else if (ring_in_valid && ring_high_edges >= 2) begin
        ring_accept(ring_in_data);
        ring_position = (ring_position + 1) % 4;
        ring_last_accepted = 1;
      end else begin
        ring_last_accepted = 0;
      end
    end
  end

  task automatic ring_send(bit [7:0] bytes [4], int max_gap);
    for (int b = 0; b < 4; b++) begin
      for (int g = urange(0, max_gap); g > 0; g--) begin
        @(posedge ring_clk);
        #(RING_DRIVE_NS);
        ring_in_valid = 1'b0;
        ring_in_data = $urandom;
      end
      @(posedge ring_clk);
      #(RING_DRIVE_NS);
      ring_in_valid = 1'b1;
      ring_in_data = bytes[b];
    end
    @(posedge ring_clk);
    #(RING_DRIVE_NS);
    ring_in_valid = 1'b0;
  endtask

  int ring_max_gap = 2;

  task automatic ring_access(bit [1:0] op, bit [5:0] hop, bit [7:0] address, bit [15:0] data,
                             output bit [15:0] value);
    bit [7:0] bytes [4];
    int done;
    done = ring_frames_done;
    bytes[0] = {op, hop};
    bytes[1] = address;
    bytes[2] = data[7:0];
    bytes[3] = data[15:8];
    ring_send(bytes, ring_max_gap);
    @(posedge ring_clk);
    @(posedge ring_clk);
    if (ring_frames_done != done + 1)
      report_error($sformatf("ring frame to address %h came back %0d times", address,
                             ring_frames_done - done));
    value = ring_response;
  endtask

  // Writes that change the tone settings reach the core at a commit, so
  // the scoreboard gets the epoch range in which they may first be used.
  task automatic ring_write(bit [7:0] address, bit [15:0] data);
    bit [15:0] value;
    int complete;
    complete = complete_epoch();
    ring_access(2'd1, 6'd0, address, data, value);
    if (is_rw(address))
      scoreboard.write_tone(ring_tone(), complete + 1, complete + 3);
  endtask

  task automatic ring_read(bit [7:0] address, output bit [15:0] value);
    ring_access(2'd2, 6'd0, address, 16'h0000, value);
  endtask

  function automatic int read_status_field(bit [15:0] value, int low, int width);
    return int'((value >> low) & ((1 << width) - 1));
  endfunction

  task automatic wait_copy_done();
    bit [15:0] status;
    int tries;
    tries = 0;
    // The status view lags the core by about a microsecond
    repeat (4) @(posedge ring_clk);
    do begin
      repeat (60) @(posedge ring_clk);
      ring_read(REG_STATUS, status);
      tries++;
    end while (status[4] && tries < 40);
    if (status[4])
      report_error("configuration copy still pending");
  endtask

  // Resets

  task automatic core_reset(int cycles);
    #(real'($urandom % 800) / 1000.0);
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #(real'($urandom % 800) / 1000.0);
    new_generation();
    core_rst_n = 1'b1;
  endtask

  task automatic lane_edge(int lane);
    case (lane)
      0: @(posedge lane_rclk[0]);
      1: @(posedge lane_rclk[1]);
      default: @(posedge lane_rclk[2]);
    endcase
  endtask

  task automatic lane_reset(int lane, int cycles);
    #(real'($urandom % 9000) / 1000.0);
    lane_rst_n[lane] = 1'b0;
    repeat (cycles) lane_edge(lane);
    #(real'($urandom % 9000) / 1000.0);
    lane_rst_n[lane] = 1'b1;
  endtask

  // Stimulus settings

  bit [255:0] channel_word [CHANNELS];

  function automatic bit [255:0] random_word1(int channel);
    bit [12:0] length;
    int pick;
    pick = urange(0, 9);
    length = (pick == 0) ? 13'(urange(1, 3)) : 13'(urange(4, 8191));
    return make_word1(channel, 1'b1, urange(0, 3), $urandom, 24'(urange(1 << 18, (1 << 24) - 1)),
                      13'($urandom), 13'($urandom), 13'($urandom), 13'($urandom), 13'($urandom),
                      13'($urandom), length, 5'd0, {$urandom, $urandom, $urandom});
  endfunction

  function automatic void case_channels();
    for (int c = 0; c < CHANNELS; c++) begin
      for (int b = 0; b < 4; b++)
        channel_word[c][64 * b +: 64] = case_incr[4 * c + b];
      channel_word[c][7] = 1'b1;
      channel_word[c][161:157] = 5'd0;
    end
  endfunction

  function automatic void random_channels();
    for (int c = 0; c < CHANNELS; c++)
      channel_word[c] = random_word1(c);
  endfunction

  bit [23:0] config_writes [$];

  function automatic void random_tone();
    bit [31:0] incr;
    config_writes.delete();
    for (int b = 0; b < 3; b++) begin
      incr = $urandom;
      source.tone_incr[b] = incr;
      config_writes.push_back({8'(2 + 2 * b), incr[15:0]});
      config_writes.push_back({8'(3 + 2 * b), incr[31:16]});
    end
    for (int b = 0; b < 3; b++)
      config_writes.push_back({8'(8 + b), 16'(urange(3000, 20000) * ((b == 1) ? -1 : 1))});
    config_writes.push_back({REG_CONTROL, 16'h0001});
  endfunction

  function automatic void case_config();
    config_writes.delete();
    for (int w = 0; w < 10; w++)
      config_writes.push_back(case_ring[w]);
  endfunction

  task automatic write_config();
    foreach (config_writes[w])
      ring_write(config_writes[w][23:16], config_writes[w][15:0]);
  endtask

  // Power-up with every domain reset, then configuration, channels and lanes
  task automatic bring_up(bit use_case);
    bit [15:0] value;
    source.case_epochs = use_case ? CASE_EPOCHS : 0;
    if (use_case) begin
      case_config();
      case_channels();
    end else begin
      random_tone();
      random_channels();
    end

    for (int l = 0; l < 3; l++)
      lane_skew[l] = urange(0, 8);
    lane0.phase_ns = real'($urandom % 10000) / 1000.0;
    lane1.phase_ns = real'($urandom % 10000) / 1000.0;
    lane2.phase_ns = real'($urandom % 10000) / 1000.0;
    lane0.running = 1;
    lane1.running = 1;
    lane2.running = 1;

    repeat (6) @(posedge ring_clk);
    powered = 1;
    #(3.3);
    ring_rst_n = 1'b1;
    #(7.1);
    lane_rst_n = 3'b111;
    #(1.3);
    new_generation();
    core_rst_n = 1'b1;

    repeat (3) @(posedge ring_clk);
    ring_read(REG_ID, value);
    if (value != 16'ha1c0)
      report_error($sformatf("ID reads %h", value));
    write_config();

    while (!(incr_axis_tready === 1'b1))
      @(posedge core_clk);
    for (int c = 0; c < CHANNELS; c++)
      write_word1(channel_word[c], 1);
    wait_copy_done();
    start_streams(urange(20, 200), bring_up_skew);
  endtask

  // Wait until the records of a block have arrived (or a later block has)
  task automatic wait_block(int block, int records);
    longint limit;
    limit = cycle + BLOCK_CYCLES * (((block > newest_dump_block + 1) ? block - newest_dump_block : 1) + 3);
    while (cycle < limit && newest_dump_block <= block
           && !(block_dump_count.exists(block) && block_dump_count[block] >= records))
      @(posedge core_clk);
    if (cycle >= limit)
      report_error($sformatf("records of block %0d did not arrive", block));
  endtask

  task automatic wait_blocks(int count);
    int target;
    longint limit;
    target = newest_dump_block + count;
    limit = cycle + longint'(count + 2) * BLOCK_CYCLES;
    while (newest_dump_block < target && cycle < limit)
      @(posedge core_clk);
    if (newest_dump_block < target)
      report_error($sformatf("records of block %0d did not arrive", target));
  endtask

  task automatic read_status(string label);
    bit [15:0] status;
    bit [15:0] losses;
    bit [15:0] blocks;
    bit [15:0] incr_drops;
    ring_read(REG_STATUS, status);
    ring_read(REG_ALIGN_LOSS, losses);
    ring_read(REG_BLOCKS, blocks);
    ring_read(REG_INCR_DROPS, incr_drops);
    $display("[%0t] %s: STATUS %h ALIGN_LOSS %0d BLOCKS %0d INCR_DROPS %0d", $time, label, status,
             losses, blocks, incr_drops);
  endtask

  task automatic expect_register(bit [7:0] address, int expected, string what);
    bit [15:0] value;
    ring_read(address, value);
    if (int'(value) != expected)
      report_error($sformatf("%s reads %0d, expected %0d", what, value, expected));
  endtask

  // Drop counters against the records that never arrived
  task automatic check_drops();
    bit [15:0] drops [2];
    repeat (150) @(posedge ring_clk);
    ring_read(REG_DUMP_DROPS0, drops[0]);
    ring_read(REG_DUMP_DROPS1, drops[1]);
    for (int q = 0; q < 2; q++)
      if (int'(drops[q]) != scoreboard.missing[q])
        report_error($sformatf("DUMP_DROPS%0d reads %0d, but %0d records are missing", q, drops[q],
                               scoreboard.missing[q]));
  endtask

  // Latency and spread limits
  task automatic check_limits(output int latency, output int spread);
    bit [15:0] value;
    ring_read(REG_CORR_LAT_MAX, value);
    latency = value;
    ring_read(REG_EXIT_SPREAD_MAX, value);
    spread = value;
    if (latency > 90 || latency == 0)
      report_error($sformatf("CORR_LAT_MAX reads %0d", latency));
    if (spread != 0)
      report_error($sformatf("EXIT_SPREAD_MAX reads %0d", spread));
  endtask

  // A core reset starts a new time base and a new set of channel states
  function automatic void new_generation();
    scoreboard.core_reset();
    newest_dump_block = -1;
    block_dump_count.delete();
    block_first_arrival.delete();
    block_last_arrival.delete();
    block_estimate_index = -1;
    queue_last_key[0] = -1;
    queue_last_key[1] = -1;
  endfunction

  // Close every block before the newest, and every one when asked
  function automatic void close_blocks();
    while (scoreboard.processed + 1 < scoreboard.newest_block)
      scoreboard.resolve(scoreboard.processed + 1);
  endfunction

  // Slot frame

  // Slot cycles of the word-1 fence and of the state window (engine j of a
  // tile starts its transfer at WINDOW_FIRST + ENGINE_STEP * j)
  localparam int FENCE_FIRST = 24;
  localparam int FENCE_LAST = 49;
  localparam int FENCE_WRITE = 52;
  localparam int FENCE_WAIT_MAX = 27;
  localparam int WINDOW_FIRST = 18;
  localparam int ENGINE_STEP = 9;
  localparam int LOAD_READ = 32;

  longint frame_origin;
  int frame_slot;
  int frame_block;
  int record_gap = -1;

  // Last beat of a record at an exact cycle, and the first cycle after it in
  // which the stream takes a beat again
  task automatic record_at(bit [255:0] word, longint target, output longint accept,
                           output longint ready);
    while (cycle < target - 40)
      @(posedge core_clk);
    for (int b = 0; b < 3; b++)
      incr_beat(word[64 * b +: 64], 1'b0);
    incr_stop();
    while (cycle < target - 1)
      @(posedge core_clk);
    incr_beat(word[255:192], 1'b1);
    incr_stop();
    accept = incr_accept_cycle;
    do
      @(posedge core_clk);
    while (incr_axis_tready !== 1'b1);
    ready = cycle;
    if (ready - accept - 1 > FENCE_WAIT_MAX)
      report_error($sformatf("incr_axis_tready stayed low for %0d cycles after a record",
                             ready - accept - 1));
  endtask

  // Find cycle 0 of a slot from the word-1 fence. Probe records repeat a
  // channel's newest word, so they change nothing. A record held by the fence
  // lets the stream go on at cycle 52 of its slot, and one that is not held
  // after record_gap cycles. The slot and block come from the records that the
  // window sends. Those of slot s - 1 arrive after cycle 0 of slot s, and slot
  // 0 follows the records of slot 10. The dump stream must be ready.
  task automatic find_slot_frame(int probe_channel);
    bit [255:0] word;
    longint accept;
    longint ready;
    longint held_ready;
    int normal;
    int tries;
    word = scoreboard.history[probe_channel].words[scoreboard.history[probe_channel].words.size() - 1];
    held_ready = -1;
    normal = 0;
    tries = 0;
    while ((held_ready < 0 || normal < 2) && tries < 200) begin
      send_record(word, 4, 0);
      accept = incr_accept_cycle;
      do
        @(posedge core_clk);
      while (incr_axis_tready !== 1'b1);
      ready = cycle;
      if (ready - accept - 1 > FENCE_WAIT_MAX)
        report_error($sformatf("incr_axis_tready stayed low for %0d cycles after a record",
                               ready - accept - 1));
      if (ready - accept >= 8) begin
        if (held_ready < 0)
          held_ready = ready;
      end else begin
        if (record_gap < 0 || ready - accept < record_gap)
          record_gap = ready - accept;
        normal++;
      end
      tries++;
      incr_idle(urange(4, 12));
    end
    if (held_ready < 0 || record_gap < 0) begin
      report_error("no record was held by the word-1 fence");
      frame_origin = cycle;
      frame_slot = SLOTS;
      frame_block = newest_dump_block + 1;
      return;
    end
    frame_origin = held_ready - (record_gap - 2) - FENCE_WRITE;

    while (cycle < frame_origin + 400)
      @(posedge core_clk);
    if (last_dump_cycle > frame_origin) begin
      frame_slot = last_dump_slot + 1;
      frame_block = last_dump_block;
    end else begin
      frame_slot = 0;
      frame_block = last_dump_block + 1;
      if (last_dump_slot != SLOTS - 1)
        report_error($sformatf("no records in the window before cycle %0d, yet slot %0d sent the last ones",
                               frame_origin, last_dump_slot));
    end
    if (verbose)
      $display("[%0t] slot %0d of block %0d starts at cycle %0d, records continue %0d cycles after their last beat",
               $time, frame_slot, frame_block, frame_origin, record_gap);
  endtask

  function automatic longint slot_start(int slot);
    return frame_origin + longint'(slot - frame_slot) * SLOT_CYCLES;
  endfunction

  // Tests

  int figure_channels;

  task automatic summarize_blocks(int first, int last, output int least);
    least = CHANNELS;
    for (int k = first; k <= last; k++) begin
      if (!scoreboard.block_matched.exists(k)) begin
        least = 0;
        continue;
      end
      if (scoreboard.block_matched[k] < least)
        least = scoreboard.block_matched[k];
    end
  endtask

  // Every channel on over many blocks, with records rewritten all the time
  // and light back-pressure on the dump stream. Block k holds samples 1024k
  // to 1024k + 1023 of epoch k, so its records must leave after the lanes
  // have sent that epoch and within one more epoch of it.
  task automatic test_workload();
    int blocks;
    int latency;
    int spread;
    int late;
    bit stop_load;
    blocks = 12;
    void'($value$plusargs("blocks=%d", blocks));
    source.case_epochs = CASE_EPOCHS;
    check_model_against_cases();
    case_check = 1;
    source.tone_incr[0] = case_tone().incr[0];
    source.tone_incr[1] = case_tone().incr[1];
    source.tone_incr[2] = case_tone().incr[2];
    dump_ready_percent = 85;
    bring_up(1);
    stop_load = 0;
    fork
      begin
        int channel;
        channel = 0;
        while (!stop_load) begin
          write_word1(channel_word[channel], 0);
          channel = (channel + 7) % CHANNELS;
          incr_idle(urange(10, 120));
        end
      end
    join_none
    wait_block(blocks, 1);
    stop_load = 1;
    close_blocks();
    summarize_blocks(0, blocks - 1, figure_channels);
    for (int k = 0; k < blocks; k++)
      if (scoreboard.block_source.exists(k) && scoreboard.block_source[k] != k)
        report_error($sformatf("block %0d correlated source %0d", k, scoreboard.block_source[k]));

    late = 0;
    for (int k = 0; k < blocks; k++) begin
      if (!block_first_arrival.exists(k) || !epoch_sent.exists(k)) begin
        report_error($sformatf("no time for block %0d against epoch %0d", k, k));
        continue;
      end
      if (block_first_arrival[k] < epoch_sent[k] || block_last_arrival[k] > epoch_sent[k] + BLOCK_CYCLES + 400)
        report_error($sformatf("records of block %0d (stamp %0d) arrived from cycle %0d to %0d, the lanes sent epoch %0d by cycle %0d",
                               k, 1024 * k + 1023, block_first_arrival[k], block_last_arrival[k], k, epoch_sent[k]));
      if (block_last_arrival[k] - epoch_sent[k] > late)
        late = int'(block_last_arrival[k] - epoch_sent[k]);
    end
    $display("blocks 0 to %0d, last record at most %0d cycles after its epoch was sent", blocks - 1, late);
    check_limits(latency, spread);
    check_drops();
    $display("records checked %0d, matched %0d, compared with the case file %0d",
             scoreboard.records_checked, scoreboard.records_matched, case_compared);
    $display("FIGURE channels_per_block %0d", figure_channels);
    $display("FIGURE correction_latency_cycles %0d", latency);
    $display("FIGURE epoch_exit_spread_cycles %0d", spread);
    if (figure_channels != CHANNELS)
      report_error($sformatf("only %0d channels complete a correlation in some block", figure_channels));
  endtask

  // Twenty resets with new lane phases and skews
  task automatic test_reset_sweep();
    int passed;
    int runs;
    int hold;
    int errors_before;
    int epoch;
    int nonzero;
    bit ring_too;
    epoch_data data;
    int lane_period_ps;
    int shift_ps [3];
    int phase_ps [3];
    runs = 20;
    void'($value$plusargs("runs=%d", runs));
    bring_up(0);
    wait_block(0, CHANNELS);
    passed = 0;

    // The lane clocks never restart. Each shift delays one edge and moves the
    // whole edge grid, so we keep the phase as a running sum modulo the period.
    lane_period_ps = $rtoi(2000.0 * lane0.half_ns + 0.5);
    phase_ps[0] = $rtoi(1000.0 * lane0.phase_ns + 0.5);
    phase_ps[1] = $rtoi(1000.0 * lane1.phase_ns + 0.5);
    phase_ps[2] = $rtoi(1000.0 * lane2.phase_ns + 0.5);
    for (int run = 0; run < runs; run++) begin
      errors_before = error_count;
      ring_too = (run % 5 == 4);
      hold = urange(60, 160);

      #(real'($urandom % 800) / 1000.0);
      core_rst_n = 1'b0;
      lane_rst_n = 3'b000;
      if (ring_too)
        ring_rst_n = 1'b0;

      // New phases, skews and data while everything is held
      scoreboard.allow_missing = 1;
      scoreboard.finish();
      lane0.shift_ns = real'($urandom % 10000) / 1000.0;
      lane1.shift_ns = real'($urandom % 10000) / 1000.0;
      lane2.shift_ns = real'($urandom % 10000) / 1000.0;
      shift_ps[0] = $rtoi(1000.0 * lane0.shift_ns + 0.5);
      shift_ps[1] = $rtoi(1000.0 * lane1.shift_ns + 0.5);
      shift_ps[2] = $rtoi(1000.0 * lane2.shift_ns + 0.5);
      for (int l = 0; l < 3; l++)
        phase_ps[l] = (phase_ps[l] + shift_ps[l]) % lane_period_ps;
      source.stream = hash4(seed, run, 32'h5eed, 0);
      scoreboard.new_stream();
      start_streams(hold / 12 + urange(-12, 1023), 8);
      repeat (hold) @(posedge core_clk);

      if (ring_too) begin
        ring_rst_n = 1'b1;
        repeat (3) @(posedge ring_clk);
        write_config();
      end
      for (int l = 0; l < 3; l++) begin
        #(real'($urandom % 5000) / 1000.0);
        lane_rst_n[l] = 1'b1;
      end
      repeat (urange(0, 30)) @(posedge core_clk);
      new_generation();
      core_rst_n = 1'b1;

      while (!(incr_axis_tready === 1'b1))
        @(posedge core_clk);
      for (int c = 0; c < CHANNELS; c++)
        write_word1(channel_word[c], 1);
      wait_block(0, CHANNELS);
      scoreboard.finish();

      epoch = scoreboard.block_source.exists(0) ? scoreboard.block_source[0] : SOURCE_UNKNOWN;
      nonzero = 0;
      if (epoch >= 0) begin
        data = scoreboard.epoch(epoch, scoreboard.block_tone[0]);
        for (int g = 0; g < GROUPS; g++)
          if (data.error[g] != 0)
            nonzero++;
      end
      if (epoch < 0)
        report_error($sformatf("sweep run %0d: block 0 was not an epoch", run));
      if (scoreboard.block_matched[0] != CHANNELS)
        report_error($sformatf("sweep run %0d: %0d records of block 0 match", run,
                               scoreboard.block_matched[0]));
      if (nonzero < GROUPS / 2)
        report_error($sformatf("sweep run %0d: only %0d groups have a timing error", run, nonzero));
      if (error_count == errors_before)
        passed++;
      $display("sweep run %0d: skews %0d %0d %0d, ring %0d, block 0 is epoch %0d, %0d records match, %0d groups corrected, seed %0d, data 0x%h, lane shifts %.3f %.3f %.3f ns, lane phases %.3f %.3f %.3f ns, %s",
               run, lane_skew[0], lane_skew[1], lane_skew[2], ring_too, epoch,
               scoreboard.block_matched[0], nonzero, seed, source.stream,
               shift_ps[0] / 1000.0, shift_ps[1] / 1000.0, shift_ps[2] / 1000.0,
               phase_ps[0] / 1000.0, phase_ps[1] / 1000.0, phase_ps[2] / 1000.0,
               error_count == errors_before ? "pass" : "FAIL");
    end
    $display("sweep: %0d of %0d runs pass", passed, runs);
    if (passed != runs)
      report_error("reset sweep has failing runs");
  endtask

  bit remainder_done;
  int unwritten [$];

  // Core reset with a record cut on the increment stream. Its first two beats
  // go in before the reset and the other two wait on the stream through it,
  // so they arrive afterwards as a short record.
  task automatic cut_reset(bit [255:0] word, longint clear_cycle);
    incr_beat(word[63:0], 1'b0);
    incr_beat(word[127:64], 1'b0);
    incr_stop();

    // The core is cleared on the third edge after the port falls
    if (clear_cycle < 0) begin
      do
        @(posedge core_clk);
      while (!(dump_axis_tvalid && dump_axis_tready && dump_beats.size() == 0));
    end else begin
      while (cycle < clear_cycle - 3)
        @(posedge core_clk);
    end
    #(0.05 + real'($urandom % 700) / 1000.0);
    core_rst_n = 1'b0;
    repeat (3) @(posedge core_clk);

    remainder_done = 0;
    fork
      begin
        incr_beat(word[191:128], 1'b0);
        incr_beat(word[255:192], 1'b1);
        incr_stop();
        remainder_done = 1;
      end
    join_none
    repeat (urange(4, 20)) @(posedge core_clk);
    #(real'($urandom % 800) / 1000.0);
    new_generation();
    core_rst_n = 1'b1;

    while (!remainder_done)
      @(posedge core_clk);
    for (int c = 0; c < CHANNELS; c++)
      if (!(c inside {unwritten}))
        write_word1(channel_word[c], 1);
    wait_block(1, CHANNELS - unwritten.size());
    wait_block(2, 1);
    close_blocks();
  endtask

  task automatic check_after_reset(string what);
    bit [15:0] value;
    for (int k = 0; k <= 1; k++)
      if (!scoreboard.block_matched.exists(k) || scoreboard.block_matched[k] != CHANNELS - unwritten.size())
        report_error($sformatf("block %0d after %s is not correct", k, what));
    repeat (60) @(posedge ring_clk);
    expect_register(REG_INCR_DROPS, 1, $sformatf("INCR_DROPS after %s", what));
    expect_register(REG_ALIGN_LOSS, 0, $sformatf("ALIGN_LOSS after %s", what));
    ring_read(REG_STATUS, value);
    if (value[5:0] != 6'b101111)
      report_error($sformatf("STATUS reads %h after %s", value, what));
    check_drops();
  endtask

  // A core reset as a dump header is taken, then one in the middle of each
  // tile engine's part of the state window. Both tiles run one schedule, so
  // engines j and j + 3 are cut together. After the second reset the first
  // and last channel of each tile are left unwritten, and the clear must have
  // disabled them.
  task automatic test_core_reset();
    int offset;
    int slot;
    bring_up(0);
    dump_ready_percent = 100;
    wait_block(1, CHANNELS);

    cut_reset(random_word1(7), -1);
    check_after_reset("a reset during a dump record");

    for (int engine = 0; engine < TILE_ENGINES; engine++) begin
      wait_block(newest_dump_block + 1, CHANNELS);
      find_slot_frame(SLOTS - 1);
      slot = frame_slot + 1;
      if (slot >= SLOTS) begin
        wait_block(newest_dump_block + 1, CHANNELS);
        find_slot_frame(SLOTS - 1);
        slot = frame_slot + 1;
      end
      offset = WINDOW_FIRST + ENGINE_STEP * engine + urange(2, 22);
      $display("core reset at cycle %0d of slot %0d, in engine %0d's transfer", offset, slot, engine);
      unwritten.delete();
      if (engine == 1)
        unwritten = '{0, TILE_CHANNELS - 1, TILE_CHANNELS, CHANNELS - 1};
      cut_reset(random_word1(7), slot_start(slot) + offset);
      check_after_reset($sformatf("a reset in engine %0d's transfer", engine));
    end
    unwritten.delete();

    if (dump_cuts != dump_cuts_expected || dump_cuts == 0)
      report_error($sformatf("%0d cut dump records seen, expected %0d", dump_cuts, dump_cuts_expected));
  endtask

  function automatic int lane_epoch(int lane);
    longint index;
    index = lane_index(lane);
    return (index < 0) ? -1 : int'(index / SAMPLES);
  endfunction

  function automatic bit epoch_used(int epoch);
    foreach (scoreboard.block_source[k])
      if (scoreboard.block_source[k] == epoch)
        return 1;
    return 0;
  endfunction

  // Each lane reset alone while aligned
  task automatic test_lane_reset();
    int lost [3];
    bit [15:0] value;
    bit [15:0] losses;
    bring_up(0);
    wait_block(1, CHANNELS);
    for (int l = 0; l < 3; l++) begin
      lost[l] = lane_epoch(l) + 1;
      wait_lane_index(l, longint'(lost[l]) * SAMPLES + urange(150, 600));
      ring_read(REG_ALIGN_LOSS, losses);
      if (l == 0) begin
        // Long enough to see the lane down in STATUS
        fork
          lane_reset(l, 300);
        join_none
        repeat (80) @(posedge ring_clk);
        ring_read(REG_STATUS, value);
        if (value[0] || value[3])
          report_error($sformatf("STATUS reads %h during lane 0 reset", value));
        while (!(lane_rst_n[0] === 1'b1))
          @(posedge core_clk);
      end else begin
        lane_reset(l, 4);
      end
      repeat (100) @(posedge ring_clk);
      expect_register(REG_ALIGN_LOSS, losses + 1, $sformatf("ALIGN_LOSS after lane %0d reset", l));
      wait_lane_index(l, longint'(lost[l] + 2) * SAMPLES + 100);
    end
    wait_blocks(2);
    close_blocks();
    for (int l = 0; l < 3; l++) begin
      if (epoch_used(lost[l]))
        report_error($sformatf("epoch %0d cut by lane %0d reset reached the engines", lost[l], l));
      if (!epoch_used(lost[l] + 1))
        report_error($sformatf("epoch %0d after lane %0d reset was not correlated", lost[l] + 1, l));
    end
    if (scoreboard.blank_blocks < 3)
      report_error($sformatf("%0d blank blocks for three lane resets", scoreboard.blank_blocks));
    check_drops();
  endtask

  // A lane reset across its marker, each lane in turn
  task automatic test_lane_marker();
    int lost [3];
    bit [15:0] losses;
    bring_up(0);
    wait_block(1, CHANNELS);
    for (int l = 0; l < 3; l++) begin
      ring_read(REG_ALIGN_LOSS, losses);
      lost[l] = int'((lane_index(l) + 100) / SAMPLES);
      wait_lane_index(l, longint'(lost[l] + 1) * SAMPLES - 4);
      lane_rst_n[l] = 1'b0;
      if (verbose)
        $display("[%0t] lane %0d reset at index %0d, lanes at %0d %0d %0d", $time, l, lane_index(l),
                 lane_index(0), lane_index(1), lane_index(2));
      wait_lane_index(l, longint'(lost[l] + 1) * SAMPLES + 6);
      #(real'($urandom % 9000) / 1000.0);
      lane_rst_n[l] = 1'b1;
      if (verbose)
        $display("[%0t] lane %0d released at index %0d", $time, l, lane_index(l));
      repeat (100) @(posedge ring_clk);
      expect_register(REG_ALIGN_LOSS, losses + 1, $sformatf("ALIGN_LOSS after lane %0d reset", l));
      wait_lane_index(l, longint'(lost[l] + 3) * SAMPLES + 300);
    end
    wait_blocks(2);
    close_blocks();
    for (int l = 0; l < 3; l++) begin
      if (epoch_used(lost[l]) || epoch_used(lost[l] + 1))
        report_error($sformatf("an epoch around lane %0d reset reached the engines", l));
      if (!epoch_used(lost[l] + 2))
        report_error($sformatf("epoch %0d after lane %0d reset was not correlated", lost[l] + 2, l));
    end
    check_drops();
  endtask

  // One-sample slips, late then early, on one lane
  task automatic test_slip();
    int lane;
    int slipped [2];
    bit [15:0] losses;
    bring_up(0);
    wait_block(1, CHANNELS);
    lane = urange(0, 2);
    for (int s = 0; s < 2; s++) begin
      slipped[s] = lane_epoch(lane) + 1;
      wait_lane_index(lane, longint'(slipped[s]) * SAMPLES + urange(100, 900));
      ring_read(REG_ALIGN_LOSS, losses);
      set_lane_start(lane, lane_start(lane) + ((s == 0) ? 1 : -1));
      wait_lane_index(lane, longint'(slipped[s] + 1) * SAMPLES + 200);
      repeat (100) @(posedge ring_clk);
      expect_register(REG_ALIGN_LOSS, losses + 1,
                      $sformatf("ALIGN_LOSS after a %s slip", (s == 0) ? "late" : "early"));
      wait_lane_index(lane, longint'(slipped[s] + 2) * SAMPLES + 300);
    end
    wait_blocks(2);
    close_blocks();
    for (int s = 0; s < 2; s++) begin
      if (epoch_used(slipped[s]))
        report_error($sformatf("epoch %0d with a slip on lane %0d reached the engines", slipped[s], lane));
      if (scoreboard.block_source.exists(slipped[s] - scoreboard.offset)
          && scoreboard.block_source[slipped[s] - scoreboard.offset] != SOURCE_BLANK)
        report_error($sformatf("block of slipped epoch %0d is not blank", slipped[s]));
    end
    $display("slips on lane %0d in epochs %0d and %0d", lane, slipped[0], slipped[1]);
    check_drops();
  endtask

  // Dump queues overflow while the stream is held
  task automatic test_dump_full();
    int first;
    bring_up(0);
    wait_block(0, CHANNELS);
    scoreboard.allow_missing = 1;
    dump_hold = 1;
    repeat (10 * SLOT_CYCLES) @(posedge core_clk);
    first = dump_queue_order.size();
    dump_hold = 0;
    wait_blocks(2);
    close_blocks();
    for (int i = first + 1; i < first + 40 && i < dump_queue_order.size(); i++)
      if (dump_queue_order[i] == dump_queue_order[i - 1])
        report_error($sformatf("records %0d and %0d after the stall come from one queue", i - first - 1,
                               i - first));
    if (scoreboard.missing[0] == 0 || scoreboard.missing[1] == 0)
      report_error($sformatf("no drops in a queue (%0d, %0d)", scoreboard.missing[0], scoreboard.missing[1]));
    $display("dropped records per queue: %0d %0d", scoreboard.missing[0], scoreboard.missing[1]);
    check_drops();

    // Fill both queues with three records a slot until 125 entries are used,
    // then let single beats out, each a little over a slot apart. Each beat
    // frees one entry of the queue whose record is being sent, so that queue
    // is offered records with three, four and five entries free and takes a
    // record only into the last five.
    dump_hold = 1;
    repeat (9 * SLOT_CYCLES) @(posedge core_clk);
    for (int beat = 0; beat < 12; beat++) begin
      dump_hold = 0;
      @(posedge core_clk);
      dump_hold = 1;
      repeat (urange(SLOT_CYCLES + 100, SLOT_CYCLES + 400)) @(posedge core_clk);
    end

    // The queues first send what they held, so the newest block is known
    // only after they have drained.
    dump_hold = 0;
    repeat (2 * SLOT_CYCLES) @(posedge core_clk);
    wait_blocks(2);
    close_blocks();
    $display("dropped records per queue after the single beats: %0d %0d", scoreboard.missing[0],
             scoreboard.missing[1]);
    check_drops();
  endtask

  // Lanes that hold a sample back now and then. Each lane in turn skips one
  // tick, so the skew moves by a sample and comes back. A round takes at least
  // 180 samples, so an epoch grows by at most 6 sample periods (72 cycles) and
  // its commit stays inside the 128 cycles before a blank block. None of this
  // may cost alignment. Lane 0 starts last and skips first, so the common pops
  // wait for its samples and would read any entry not yet written.
  task automatic test_gaps();
    int rounds;
    bit [15:0] losses_before;
    bit [15:0] losses_after;
    int first_block;
    int held_epoch [3];
    rounds = 12;
    void'($value$plusargs("rounds=%d", rounds));
    bring_up_skew = 4;
    lane0_last = 1;
    bring_up(0);
    wait_block(1, CHANNELS);
    ring_read(REG_ALIGN_LOSS, losses_before);
    first_block = newest_dump_block + 1;
    for (int round = 0; round < rounds; round++) begin
      for (int l = 0; l < 3; l++) begin
        wait_lane_index(l, lane_index(l) + urange(60, 120));
        hold_sample(l);
      end
      if (verbose)
        $display("[%0t] gap round %0d, lanes at %0d %0d %0d", $time, round, lane_index(0),
                 lane_index(1), lane_index(2));
    end
    wait_blocks(2);
    close_blocks();
    repeat (100) @(posedge ring_clk);
    ring_read(REG_ALIGN_LOSS, losses_after);
    if (losses_after != losses_before)
      report_error($sformatf("ALIGN_LOSS went from %0d to %0d while lanes held samples back",
                             losses_before, losses_after));
    if (scoreboard.blank_blocks != 0)
      report_error($sformatf("%0d blank blocks while lanes held samples back", scoreboard.blank_blocks));
    for (int k = first_block; k <= scoreboard.processed; k++)
      if (scoreboard.block_matched.exists(k) && scoreboard.block_matched[k] != CHANNELS)
        report_error($sformatf("only %0d records of block %0d match", scoreboard.block_matched[k], k));
    $display("gaps: %0d rounds, blocks %0d to %0d checked", rounds, first_block, scoreboard.processed);
    check_drops();

    // Holds longer than a buffer absorbs, one lane's buffer at a time. The
    // other two lanes hold back 18 samples, so this lane's buffer runs full,
    // and a little later this lane holds back 18 samples too, so the skew
    // ends as it began. The lane has lost samples of the epoch all the same,
    // so the next marker must cost alignment, and the epoch must never reach
    // the engines with samples out of place.
    for (int l = 0; l < 3; l++) begin
      held_epoch[l] = lane_epoch(l) + 1;
      wait_lane_index(l, longint'(held_epoch[l]) * SAMPLES + urange(200, 300));
      ring_read(REG_ALIGN_LOSS, losses_before);
      for (int other = 0; other < 3; other++)
        if (other != l)
          repeat (18) hold_sample(other);
      wait_lane_index(l, lane_index(l) + 60);
      repeat (18) hold_sample(l);
      wait_lane_index(l, longint'(held_epoch[l] + 1) * SAMPLES + 300);
      ring_read(REG_ALIGN_LOSS, losses_after);
      if (losses_after == losses_before)
        report_error($sformatf("ALIGN_LOSS did not count the samples lost to lane %0d's full buffer", l));
      if (verbose)
        $display("[%0t] lane %0d ran full in epoch %0d, ALIGN_LOSS %0d to %0d", $time, l, held_epoch[l],
                 losses_before, losses_after);
      wait_lane_index(l, longint'(held_epoch[l] + 4) * SAMPLES + 300);
    end
    wait_blocks(2);
    close_blocks();
    for (int l = 0; l < 3; l++) begin
      if (epoch_used(held_epoch[l]))
        report_error($sformatf("epoch %0d, with samples lost to lane %0d's full buffer, reached the engines",
                               held_epoch[l], l));
      if (!epoch_used(held_epoch[l] + 3))
        report_error($sformatf("epoch %0d after lane %0d ran full was not correlated", held_epoch[l] + 3, l));
    end
    check_drops();
  endtask

  // All three markers move 19 samples early. The early markers cost the epoch
  // being written, and a blank block runs in its place. The next commit then
  // falls inside the last 128 cycles of that blank block, about 100 cycles
  // before its end, so it must wait for the end and still be correlated.
  task automatic test_defer();
    int jumped;
    bit [15:0] losses;
    bring_up(0);
    wait_block(1, CHANNELS);
    jumped = lane_epoch(0) + 1;
    wait_lane_index(0, longint'(jumped) * SAMPLES + urange(300, 700));
    ring_read(REG_ALIGN_LOSS, losses);
    for (int l = 0; l < 3; l++)
      set_lane_start(l, lane_start(l) - 19);
    wait_lane_index(0, longint'(jumped + 3) * SAMPLES + 300);
    wait_blocks(2);
    close_blocks();
    repeat (100) @(posedge ring_clk);
    expect_register(REG_ALIGN_LOSS, losses + 1, "ALIGN_LOSS after the markers moved");
    if (epoch_used(jumped))
      report_error($sformatf("epoch %0d, cut by the early markers, reached the engines", jumped));
    for (int j = jumped + 1; j <= jumped + 3; j++)
      if (!epoch_used(j))
        report_error($sformatf("epoch %0d after the early markers was not correlated", j));
    if (scoreboard.blank_blocks != 1)
      report_error($sformatf("%0d blank blocks for one lost epoch", scoreboard.blank_blocks));
    $display("defer: markers moved in epoch %0d, %0d blank blocks", jumped, scoreboard.blank_blocks);
    check_drops();
  endtask

  function automatic int block_of_epoch(int epoch);
    foreach (scoreboard.block_source[k])
      if (scoreboard.block_source[k] == epoch)
        return k;
    return -1;
  endfunction

  // Tone increments written while aligned, one band per copy: band 0 is moved
  // off its tone and back, then bands 1 and 2 are moved. Each write lands in
  // the middle of an epoch, so its copy is taken at that epoch's closing
  // commit and the next epoch is the first one tracked with it, from the
  // advance after sample 0.
  task automatic test_tone_copy();
    int bands [4] = '{0, 0, 1, 2};
    int epochs [4];
    int versions [4];
    bit [31:0] incr_before [4];
    bit [31:0] incr_after [4];
    bit [15:0] high;
    bit [15:0] value;
    int epoch;
    int block;
    int moved;
    epoch_data data;
    epoch_data previous;

    epoch = lane_epoch(0) + 1;
    foreach (bands[s]) begin
      wait_lane_index(0, longint'(epoch) * SAMPLES + urange(300, 600));
      ring_read(REG_STATUS, value);
      if (value[4])
        report_error($sformatf("STATUS reads %h before the TONE_INCR_%0d write in epoch %0d", value,
                               bands[s], epoch));

      incr_before[s] = ring_tone().incr[bands[s]];
      high = (s == 1) ? incr_before[0][31:16] : incr_before[s][31:16] + 16'ha595;
      ring_access(2'd1, 6'd0, 8'(3 + 2 * bands[s]), high, value);
      incr_after[s] = ring_tone().incr[bands[s]];
      scoreboard.write_tone(ring_tone(), epoch + 1, epoch + 1);
      versions[s] = scoreboard.tone_versions.size() - 1;
      epochs[s] = epoch + 1;

      ring_read(REG_STATUS, value);
      if (!value[4])
        report_error($sformatf("STATUS reads %h after the TONE_INCR_%0d write while aligned", value,
                               bands[s]));
      epoch++;
    end

    // Blocks through the last copy's epoch
    wait_block(epochs[3] - scoreboard.offset + 1, 1);
    close_blocks();
    ring_read(REG_STATUS, value);
    if (value[4])
      report_error($sformatf("STATUS reads %h after the last tone copy", value));

    // Each epoch against its own copy, and that copy must matter
    foreach (bands[s]) begin
      block = block_of_epoch(epochs[s]);
      data = scoreboard.epoch(epochs[s], versions[s]);
      previous = scoreboard.epoch(epochs[s], versions[s] - 1);
      moved = 0;
      for (int g = 0; g < GROUPS; g++)
        if (data.error[g] != previous.error[g])
          moved++;
      $display("tone copy: TONE_INCR_%0d %h to %h for epoch %0d (block %0d), e of groups 0 to 3 %0d %0d %0d %0d, %0d groups moved, %0d records match",
               bands[s], incr_before[s], incr_after[s], epochs[s], block, $signed(data.error[0]),
               $signed(data.error[1]), $signed(data.error[2]), $signed(data.error[3]), moved,
               (block < 0) ? 0 : scoreboard.block_matched[block]);
      if (block < 0)
        report_error($sformatf("epoch %0d, the first with TONE_INCR_%0d = %h, was not correlated",
                               epochs[s], bands[s], incr_after[s]));
      else if (scoreboard.block_matched[block] != CHANNELS)
        report_error($sformatf("%0d of %0d records of block %0d match epoch %0d with TONE_INCR_%0d = %h",
                               scoreboard.block_matched[block], CHANNELS, block, epochs[s], bands[s],
                               incr_after[s]));
      if (moved < GROUPS / 2)
        report_error($sformatf("the TONE_INCR_%0d write moves e in only %0d groups of epoch %0d", bands[s],
                               moved, epochs[s]));
    end
  endtask

  // The first and last channel of each tile (entries 0 and 32 of all four
  // channel-state memories), malformed records, words 1 for channels 66 and
  // 127, and a disabled channel. A word 1 past the last channel that is
  // written anyway puts its own channel number into the records of whichever
  // channel it lands on.
  task automatic test_records();
    bit [255:0] word;
    int edges [4] = '{0, TILE_CHANNELS - 1, TILE_CHANNELS, CHANNELS - 1};
    int beyond [2] = '{CHANNELS, 127};
    bring_up(0);
    wait_block(1, CHANNELS);

    foreach (edges[i]) begin
      word = random_word1(edges[i]);
      word[161:157] = 5'(i);
      channel_word[edges[i]] = word;
      write_word1(word, 0);
    end

    word = channel_word[TILE_CHANNELS];
    word[7] = 1'b0;
    write_word1(word, 0);

    send_record(random_word1(3), 3, 1);
    write_word1(random_word1(6), 0);
    send_record(random_word1(4), 5, 1);
    write_word1(random_word1(6), 0);
    foreach (beyond[i])
      send_record(random_word1(beyond[i]), 4, 1);
    write_word1(random_word1(6), 0);
    wait_blocks(2);

    word = random_word1(TILE_CHANNELS);
    write_word1(word, 0);
    wait_blocks(3);
    close_blocks();
    repeat (60) @(posedge ring_clk);
    expect_register(REG_INCR_DROPS, 4, "INCR_DROPS after four bad records");
    foreach (edges[i])
      if (scoreboard.word1_used[edges[i]] == 1)
        report_error($sformatf("new word of channel %0d never took effect", edges[i]));
    for (int k = scoreboard.processed - 1; k <= scoreboard.processed; k++)
      if (!scoreboard.block_checked.exists(k) || scoreboard.block_checked[k] == 0)
        report_error($sformatf("no records checked in block %0d after the bad records", k));
    check_drops();
  endtask

  // Word-1 records whose last beat lands around the fence and around each
  // engine's load read, in both tiles. A record for channel c accepted before
  // cycle 24 of slot c mod 11 reaches that load, and a later one the next
  // block's. Records accepted in cycles 24 to 49 are held until cycle 52, and
  // the others go on after record_gap cycles.
  task automatic test_load_race();
    int rounds;
    int index;
    int engine;
    int load;
    int offset;
    int channel;
    bit [255:0] word;
    longint accept;
    longint ready;
    bit held;
    int tried_channel [$];
    int tried_offset [$];
    int tried_block [$];
    int tried_version [$];
    int used;
    int expected;
    rounds = 3;
    void'($value$plusargs("rounds=%d", rounds));
    bring_up(0);
    dump_ready_percent = 100;
    wait_block(1, CHANNELS);
    index = 0;
    for (int round = 0; round < rounds; round++) begin
      find_slot_frame(round);
      for (int slot = frame_slot + 1; slot < SLOTS; slot++) begin
        engine = index % ENGINES;
        load = LOAD_READ + ENGINE_STEP * (engine % TILE_ENGINES);
        case (index % 11)
          0: offset = -100;
          1: offset = FENCE_FIRST - 2;
          2: offset = FENCE_FIRST - 1;
          3: offset = FENCE_FIRST;
          4: offset = FENCE_FIRST + 1;
          5: offset = load - 1;
          6: offset = load;
          7: offset = load + 1;
          8: offset = FENCE_LAST;
          9: offset = FENCE_LAST + 1;
          default: offset = 60;
        endcase
        index++;
        channel = SLOTS * engine + slot;
        word = random_word1(channel);
        word[161:157] = 5'd0;
        record_at(word, slot_start(slot) + offset, accept, ready);
        held = (ready - accept != record_gap);
        if (accept != slot_start(slot) + offset)
          report_error($sformatf("record for slot %0d cycle %0d was taken at cycle %0d", slot, offset,
                                 accept - slot_start(slot)));
        else if (held != (offset >= FENCE_FIRST && offset <= FENCE_LAST))
          report_error($sformatf("record taken at slot cycle %0d was %s", offset, held ? "held" : "not held"));
        else if (held && ready - (record_gap - 2) != slot_start(slot) + FENCE_WRITE)
          report_error($sformatf("record taken at slot cycle %0d was held until cycle %0d", offset,
                                 ready - (record_gap - 2) - slot_start(slot)));
        scoreboard.write_word1(channel, word, frame_block, frame_block + 1);
        tried_channel.push_back(channel);
        tried_offset.push_back(offset);
        tried_block.push_back(frame_block);
        tried_version.push_back(scoreboard.history[channel].words.size() - 1);
      end
      wait_block(frame_block + 1, CHANNELS);
    end
    wait_blocks(1);
    close_blocks();

    foreach (tried_channel[i]) begin
      channel = tried_channel[i];
      expected = (tried_offset[i] < FENCE_FIRST) ? 0 : 1;
      used = scoreboard.history[channel].first_use.exists(tried_version[i])
           ? scoreboard.history[channel].first_use[tried_version[i]] - tried_block[i] : -1;
      $display("load race: channel %0d (engine %0d), last beat at slot cycle %0d, used from block +%0d",
               channel, channel / SLOTS, tried_offset[i], used);
      if (used != expected)
        report_error($sformatf("record for channel %0d taken at slot cycle %0d took effect in block +%0d, expected +%0d",
                               channel, tried_offset[i], used, expected));
    end
    if (tried_channel.size() < 2 * rounds)
      report_error($sformatf("only %0d records were timed", tried_channel.size()));
    check_drops();
  endtask

  // Ring reset alone, and a ring write during a pending copy
  task automatic test_ring_reset();
    bit [15:0] value;
    bit [15:0] scale;
    int complete;
    bit [7:0] bytes [4];
    bring_up(0);
    wait_block(1, CHANNELS);

    // Registers
    ring_read(8'h0c, value);
    ring_access(2'd1, 6'd0, REG_ID, 16'h1234, value);
    ring_read(REG_ID, value);
    ring_write(REG_CONTROL, 16'hfffd);
    ring_access(2'd0, 6'd0, 8'h55, 16'h6789, value);
    ring_access(2'd3, 6'd7, REG_ID, 16'h1111, value);
    ring_access(2'd2, 6'd3, REG_ID, 16'h2222, value);
    ring_access(2'd1, 6'd1, REG_CONTROL, 16'h0000, value);
    expect_register(REG_CONTROL, 1, "CONTROL");

    // Second write while the first copy waits for a commit
    wait_blocks(1);
    complete = complete_epoch();
    scale = ring_register[REG_TONE_SCALE_0] + 16'd1500;
    ring_access(2'd1, 6'd0, REG_TONE_SCALE_0, scale, value);
    scoreboard.write_tone(ring_tone(), complete + 2, complete + 2);
    repeat (150) @(posedge ring_clk);
    ring_read(REG_STATUS, value);
    if (!value[4])
      report_error("STATUS shows no pending copy after a write while aligned");
    scale = scale - 16'd4000;
    ring_access(2'd1, 6'd0, REG_TONE_SCALE_0, scale, value);
    scoreboard.write_tone(ring_tone(), complete + 3, complete + 3);
    expect_register(REG_TONE_SCALE_0, int'(scale), "TONE_SCALE_0 during a pending copy");
    wait_blocks(3);
    close_blocks();
    foreach (scoreboard.block_source[k])
      if (scoreboard.block_source[k] == complete + 2 || scoreboard.block_source[k] == complete + 3)
        $display("epoch %0d used tone version %0d", scoreboard.block_source[k], scoreboard.block_tone[k]);

    // Reset in the middle of a frame
    bytes[0] = {2'd2, 6'd0};
    bytes[1] = REG_ID;
    bytes[2] = 8'h00;
    bytes[3] = 8'h00;
    fork
      ring_send(bytes, 0);
    join_none
    repeat (2) @(posedge ring_clk);
    #(3.7);
    ring_rst_n = 1'b0;
    repeat (5) @(posedge ring_clk);
    #(6.1);
    ring_rst_n = 1'b1;
    complete = complete_epoch();
    @(posedge ring_clk);
    ring_max_gap = 0;
    ring_read(REG_CONTROL, value);
    ring_max_gap = 2;
    if (value != 0)
      report_error($sformatf("CONTROL reads %h right after ring reset", value));
    expect_register(8'h02, 0, "TONE_INCR_0 low after ring reset");
    scoreboard.write_tone(ring_tone(), complete + 1, complete + 3);

    // Reset values reach the core at the next commit, so the lanes drop
    wait_blocks(2);
    ring_read(REG_STATUS, value);
    if (value[3])
      report_error($sformatf("STATUS reads %h with RUN cleared", value));
    write_config();
    wait_blocks(3);
    close_blocks();
    if (scoreboard.blank_blocks == 0)
      report_error("no blank block while RUN was cleared");
    check_drops();
  endtask

  // All three lanes reset together while aligned, and their clocks come back
  // 9 or 8 core periods late, as after a PHY relock. Each stream also moves
  // 10 samples (120 cycles). Frequency-locked commits come 2 cycles ahead of
  // the next due time, so the first commit after realignment lands 127 or 126
  // cycles after one. Both are in time, so only the epoch cut by the resets
  // may run blank. The block frames are taken from the word-1 fence. We run
  // 127 first because a sequencer that loses that epoch still leaves a clean
  // cadence for the 126 case.
  localparam int RACE_SAMPLES = 10;

  task automatic test_blank_race();
    int late [2] = '{127, 126};
    int lost;
    int block;
    int base_block;
    int blanks;
    longint base_start;
    longint due;
    longint start;
    real delay_ns;
    bit [15:0] losses;
    bit [15:0] value;
    foreach (late[r]) begin
      // Cycle 0 of a committed block
      close_blocks();
      blanks = scoreboard.blank_blocks;
      find_slot_frame(0);
      base_block = frame_block;
      base_start = slot_start(0);

      // Resets, late clocks and moved streams
      lost = lane_epoch(0) + 1;
      wait_lane_index(0, longint'(lost) * SAMPLES + urange(200, 400));
      ring_read(REG_ALIGN_LOSS, losses);
      #(real'($urandom % 9000) / 1000.0);
      lane_rst_n = 3'b000;
      repeat (4) lane_edge(0);
      delay_ns = real'((late[r] + 2 - 12 * RACE_SAMPLES) * period_ps) / 1000.0;
      lane0.shift_ns = delay_ns;
      lane1.shift_ns = delay_ns;
      lane2.shift_ns = delay_ns;
      for (int l = 0; l < 3; l++)
        set_lane_start(l, lane_start(l) + RACE_SAMPLES);
      repeat (8) lane_edge(0);
      #(real'($urandom % 9000) / 1000.0);
      lane_rst_n = 3'b111;
      repeat (100) @(posedge ring_clk);
      expect_register(REG_ALIGN_LOSS, losses + 1, "ALIGN_LOSS after the lane resets");

      // First block after realignment
      block = lost + 1 - scoreboard.offset;
      due = base_start + longint'(block - base_block) * BLOCK_CYCLES;
      wait_lane_index(0, longint'(lost + 2) * SAMPLES + 200);
      find_slot_frame(0);
      start = slot_start(0);
      if (frame_block != block)
        report_error($sformatf("the block running after realignment is block %0d, expected block %0d",
                               frame_block, block));
      else if (start - due != late[r] + 2)
        report_error($sformatf("block %0d starts %0d cycles after its due time, expected %0d for a commit %0d cycles after it",
                               block, start - due, late[r] + 2, late[r]));

      // Cadence from that block
      wait_lane_index(0, longint'(lost + 4) * SAMPLES + 200);
      find_slot_frame(0);
      if (frame_block != block + 2 || slot_start(0) != start + 2 * BLOCK_CYCLES)
        report_error($sformatf("block %0d starts %0d cycles after block %0d, expected block %0d %0d cycles after it",
                               frame_block, slot_start(0) - start, block, block + 2, 2 * BLOCK_CYCLES));
      wait_blocks(1);
      close_blocks();

      if (!scoreboard.block_source.exists(base_block) || scoreboard.block_source[base_block] < 0)
        report_error($sformatf("block %0d, timed as a committed block, was not committed", base_block));
      if (epoch_used(lost))
        report_error($sformatf("epoch %0d, cut by the lane resets, reached the engines", lost));
      for (int k = block; k <= block + 2; k++) begin
        if (!scoreboard.block_source.exists(k) || scoreboard.block_source[k] != k + scoreboard.offset)
          report_error($sformatf("block %0d did not correlate epoch %0d (source %0d)", k, k + scoreboard.offset,
                                 scoreboard.block_source.exists(k) ? scoreboard.block_source[k] : SOURCE_UNKNOWN));
        else if (scoreboard.block_matched[k] != CHANNELS)
          report_error($sformatf("%0d of %0d records of block %0d match", scoreboard.block_matched[k], CHANNELS, k));
      end
      if (scoreboard.blank_blocks - blanks != 1)
        report_error($sformatf("%0d blank blocks for one epoch cut by the lane resets, next commit aimed at due + %0d",
                               scoreboard.blank_blocks - blanks, late[r]));
      ring_read(REG_STATUS, value);
      if (value[3:0] != 4'hf)
        report_error($sformatf("STATUS reads %h after the lanes came back", value));
      $display("blank race: lanes reset in epoch %0d, next commit aimed at due + %0d, block %0d at due + %0d, %0d blank blocks",
               lost, late[r], block, start - due, scoreboard.blank_blocks - blanks);
    end
    check_drops();
  endtask

  // Tests and what each covers
  //   workload     66 channels in every block over twelve blocks, stamps against
  //                the time the lanes sent each epoch, correction latency and
  //                exit spread (the FIGURE lines), the block-end assertion in
  //                the sequencer at every block
  //   reset_sweep  twenty full resets with new lane phases and skews of up to
  //                eight samples, one bank address per epoch sample, each
  //                correction against its own group
  //   core_reset   core reset alone, cutting a record on each stream, then once
  //                in each tile engine's part of the state window
  //   lane_reset   each lane reset alone while aligned
  //   lane_marker  a lane reset across its marker, each lane in turn
  //   slip         one-sample slips, late and early
  //   dump_full    dump queue overflow and the last free entries
  //   records      the first and last channel of each tile and memory (0, 32,
  //                33, 65), words 1 for channels 66 and 127, malformed records,
  //                a disabled channel
  //   load_race    word-1 records against the fence and each engine's load
  //   ring_reset   ring reset alone, a ring write during a pending copy
  //   gaps         lanes that hold single samples back, then holds longer than
  //                a buffer absorbs, which run each lane's buffer full in turn
  //   defer        a commit in the last 128 cycles of a blank block, then
  //                tone increment copies while aligned, one band at a time,
  //                then blank_race
  //   blank_race   lanes reset together and back with late clocks, so the
  //                first commit lands 127, then 126 cycles after a due time
  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "reset_sweep": test_reset_sweep();
      "core_reset": test_core_reset();
      "lane_reset": test_lane_reset();
      "lane_marker": test_lane_marker();
      "slip": test_slip();
      "dump_full": test_dump_full();
      "records": test_records();
      "load_race": test_load_race();
      "ring_reset": test_ring_reset();
      "gaps": test_gaps();
      "defer": begin
        test_defer();
        test_tone_copy();
        test_blank_race();
      end
      "blank_race": begin
        bring_up_skew = 0;
        bring_up(0);
        wait_block(1, CHANNELS);
        test_blank_race();
      end
      default: report_error({"unknown test ", name});
    endcase
  endtask

  // Watchdog
  initial begin
    longint limit_ns;
    string name;
    if (!$value$plusargs("test=%s", name))
      name = "workload";
    case (name)
      "reset_sweep": limit_ns = 1_200_000;
      "core_reset": limit_ns = 800_000;
      default: limit_ns = 400_000;
    endcase
    void'($value$plusargs("limit_ns=%d", limit_ns));
    #(real'(limit_ns));
    report_error("watchdog: the test did not finish");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    core_rst_n = 1'b0;
    lane_rst_n = 3'b000;
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    dump_axis_tready = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    queue_last_key[0] = -1;
    queue_last_key[1] = -1;
    ring_registers_reset();

    verbose = $test$plusargs("verbose");
    scoreboard_verbose = verbose;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    source = new();
    source.stream = 32'h1000 + seed;
    $readmemh("tests/cases/lane0.hex", case_lane0);
    $readmemh("tests/cases/lane1.hex", case_lane1);
    $readmemh("tests/cases/lane2.hex", case_lane2);
    $readmemh("tests/cases/ring_writes.hex", case_ring);
    $readmemh("tests/cases/incr_records.hex", case_incr);
    $readmemh("tests/cases/corrections.hex", case_history);
    $readmemh("tests/cases/dumps.hex", case_dumps);
    $readmemh("tests/cases/dumps_blank.hex", case_dumps_blank);
    for (int i = 0; i < CASE_EPOCHS * SAMPLES; i++) begin
      source.case_sample[0].push_back(case_lane0[i][15:0]);
      source.case_sample[1].push_back(case_lane1[i][15:0]);
      source.case_sample[2].push_back(case_lane2[i][15:0]);
    end
    source.case_epochs = 0;
    lane0.source = source;
    lane1.source = source;
    lane2.source = source;
    lane0.half_ns = 6.0 * real'(period_ps) / 1000.0;
    lane1.half_ns = 6.0 * real'(period_ps) / 1000.0;
    lane2.half_ns = 6.0 * real'(period_ps) / 1000.0;
    scoreboard = new(source);

    $display("test %s, seed %0d, core period %0d ps, lane period %0d ps", test_name, seed, period_ps,
             12 * period_ps);
    run_test(test_name);

    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
