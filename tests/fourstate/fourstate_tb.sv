// Four-state reset bench of aldeburgh_corr
`timescale 1ns/1fs

module fourstate_tb;

  localparam int RESET_EDGES = 3;
  localparam int POWER_UP_RESET_NS = 100;
  localparam int READY_CYCLES = 400;
  localparam int USED_ENTRIES = 33;
  localparam int DUMP_TIMEOUT_NS = 16000;
  localparam int SETTLE_NS = 1000;

  localparam int CONTROLS = 5;
  localparam int PHASES = 7;
  localparam int PHASE_POWER_UP = 0;
  localparam int PHASE_TRAFFIC = 1;
  localparam int PHASE_LANE = 2;
  localparam int PHASE_RING = 5;
  localparam int PHASE_CORE = 6;

  // Ports
  logic        core_clk;
  logic        core_rst_n;
  logic [2:0]  lane_rclk;
  logic [2:0]  lane_rst_n;
  logic [17:0] lane_data [3];
  logic [63:0] incr_axis_tdata;
  logic        incr_axis_tvalid;
  logic        incr_axis_tlast;
  logic        incr_axis_tready;
  logic [63:0] dump_axis_tdata;
  logic        dump_axis_tvalid;
  logic        dump_axis_tlast;
  logic        dump_axis_tready;
  logic        ring_clk;
  logic        ring_rst_n;
  logic [7:0]  ring_in_data;
  logic        ring_in_valid;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic        test_mode;
  logic        scan_en;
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

  // Options
  bit skip_core_reset;
  bit skip_traffic;

  initial begin
    skip_core_reset = $test$plusargs("skip_core_reset");
    skip_traffic = $test$plusargs("skip_traffic");
  end

  // Clocks
  initial begin
    core_clk = 1'b0;
    forever #0.4165 core_clk = !core_clk;
  end

  for (genvar lane = 0; lane < 3; lane++) begin : g_lane_clock
    initial begin
      lane_rclk[lane] = 1'b0;
      #(1.3 + 3.1 * lane);
      forever #5.0 lane_rclk[lane] = !lane_rclk[lane];
    end
  end

  initial begin
    ring_clk = 1'b0;
    #7.7;
    forever #10.0 ring_clk = !ring_clk;
  end

  longint core_cycle = 0;

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  // Control outputs
  logic [CONTROLS-1:0] controls;
  string control_name [CONTROLS];

  assign controls = {
    ^scan_out,
    ring_out_valid,
    dump_axis_tlast,
    dump_axis_tvalid,
    incr_axis_tready
  };

  initial begin
    control_name[0] = "incr_axis_tready";
    control_name[1] = "dump_axis_tvalid";
    control_name[2] = "dump_axis_tlast";
    control_name[3] = "ring_out_valid";
    control_name[4] = "scan_out";
  end

  // Each output is watched from the edge on which its domain's reset has
  // acted, and every change after that is checked.
  bit [CONTROLS-1:0] armed = '0;
  int phase = PHASE_POWER_UP;
  int unknown_count [PHASES][CONTROLS];
  realtime first_unknown [PHASES][CONTROLS];

  initial begin
    for (int p = 0; p < PHASES; p++)
      for (int c = 0; c < CONTROLS; c++)
        unknown_count[p][c] = 0;
  end

  for (genvar c = 0; c < CONTROLS; c++) begin : g_watch
    always @(controls[c] or armed[c] or phase)
      if (armed[c] && $isunknown(controls[c])) begin
        if (unknown_count[phase][c] == 0)
          first_unknown[phase][c] = $realtime;
        unknown_count[phase][c] += 1;
      end
  end

  initial begin
    repeat (RESET_EDGES) @(posedge core_clk);
    #0.1;
    armed[0] = 1'b1;
    armed[1] = 1'b1;
    armed[2] = 1'b1;
    armed[4] = 1'b1;
  end

  initial begin
    repeat (RESET_EDGES) @(posedge ring_clk);
    #0.1;
    armed[3] = 1'b1;
  end

  // Data outputs with their valid low, for information
  longint dump_data_unknown = 0;
  longint ring_data_unknown = 0;
  longint dump_data_unknown_valid = 0;
  longint ring_data_unknown_valid = 0;

  always @(negedge core_clk)
    if (armed[1]) begin
      if ($isunknown(dump_axis_tdata) && dump_axis_tvalid === 1'b0)
        dump_data_unknown += 1;
      if ($isunknown(dump_axis_tdata) && dump_axis_tvalid === 1'b1)
        dump_data_unknown_valid += 1;
    end

  always @(negedge ring_clk)
    if (armed[3]) begin
      if ($isunknown(ring_out_data) && ring_out_valid === 1'b0)
        ring_data_unknown += 1;
      if ($isunknown(ring_out_data) && ring_out_valid === 1'b1)
        ring_data_unknown_valid += 1;
    end

  // Traffic counts per phase
  longint dump_beats [PHASES];
  longint incr_beats [PHASES];
  longint ring_bytes [PHASES];

  initial begin
    for (int p = 0; p < PHASES; p++) begin
      dump_beats[p] = 0;
      incr_beats[p] = 0;
      ring_bytes[p] = 0;
    end
  end

  always @(posedge core_clk) begin
    if (dump_axis_tvalid === 1'b1 && dump_axis_tready === 1'b1)
      dump_beats[phase] += 1;
    if (incr_axis_tvalid === 1'b1 && incr_axis_tready === 1'b1)
      incr_beats[phase] += 1;
  end

  always @(posedge ring_clk)
    if (ring_out_valid === 1'b1)
      ring_bytes[phase] += 1;

  // Idle inputs
  bit lane_traffic = 0;
  bit incr_traffic = 0;
  bit ring_traffic = 0;
  bit dump_traffic = 0;

  initial begin
    core_rst_n = skip_core_reset;
    lane_rst_n = '0;
    ring_rst_n = 1'b0;
    incr_axis_tdata = '0;
    incr_axis_tvalid = 1'b0;
    incr_axis_tlast = 1'b0;
    dump_axis_tready = 1'b1;
    ring_in_data = '0;
    ring_in_valid = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    for (int lane = 0; lane < 3; lane++)
      lane_data[lane] = '0;
  end

  // Lane sources
  // Samples are launched 1 ns after the lane clock, as the PHY does, and
  // every lane starts its epochs together.
  for (genvar lane = 0; lane < 3; lane++) begin : g_lane_source
    int unsigned count = 0;

    always @(posedge lane_rclk[lane])
      if (lane_traffic) begin
        lane_data[lane] <= #1.0 {1'b1, count % 1024 == 0, 8'(count * 7 + lane), 8'(count * 3 - lane)};
        count <= count + 1;
      end
  end

  // Increment records, one per channel in turn, with word 1 enabled
  function automatic logic [255:0] channel_word(int channel);
    logic [255:0] word;
    word = '0;
    word[6:0] = 7'(channel);
    word[7] = 1'b1;
    word[9:8] = 2'(channel % 3);
    word[41:10] = 32'h0123_4567 + 32'(channel);
    word[65:42] = 24'h10_0000;
    word[78:66] = 13'h0001;
    word[91:79] = 13'h1fff;
    word[104:92] = 13'h1009;
    word[117:105] = 13'h1293;
    word[130:118] = 13'h1000;
    word[143:131] = 13'h1004;
    word[156:144] = 13'd1023;
    word[161:157] = 5'd0;
    return word;
  endfunction

  int incr_channel = 0;
  int incr_beat = 0;

  always @(posedge core_clk) begin
    if (incr_axis_tvalid && incr_axis_tready) begin
      incr_beat = (incr_beat + 1) % 4;
      if (incr_beat == 0)
        incr_channel = (incr_channel + 1) % 88;
    end
    incr_axis_tvalid <= incr_traffic;
    incr_axis_tdata <= channel_word(incr_channel) >> (64 * incr_beat);
    incr_axis_tlast <= incr_beat == 3;
  end

  // Dump sink
  always @(posedge core_clk)
    dump_axis_tready <= !dump_traffic || ($urandom % 4 != 0);

  // Ring source
  // Frames count from ring reset, so the source stops on a ring reset and
  // starts a new frame once the node is out of it. RUN is written first.
  task automatic ring_byte(input logic [7:0] value);
    @(posedge ring_clk);
    ring_in_data <= value;
    ring_in_valid <= 1'b1;
    @(posedge ring_clk);
    ring_in_valid <= 1'b0;
  endtask

  task automatic ring_frame(input logic [7:0] header, input logic [7:0] address, input logic [15:0] data);
    ring_byte(header);
    ring_byte(address);
    ring_byte(data[7:0]);
    ring_byte(data[15:8]);
  endtask

  always begin : ring_source
    ring_in_valid <= 1'b0;
    wait (ring_traffic && ring_rst_n === 1'b1);
    repeat (4) @(posedge ring_clk);
    fork
      begin
        ring_frame(8'h40, 8'h01, 16'h0001);
        forever begin
          ring_frame(8'h80, 8'h10, 16'h0000);
          ring_frame(8'h83, 8'h12, 16'h0000);
        end
      end
      @(negedge ring_rst_n);
    join_any
    disable fork;
  end

  // Reset activity seen during a second reset
  bit [2:0] lane_went_down = '0;
  bit ring_reset_seen = 0;
  bit core_reset_seen = 0;
  bit tready_fell = 0;
  bit tready_back = 0;

  always @(posedge core_clk) begin
    for (int lane = 0; lane < 3; lane++)
      if (phase == PHASE_LANE + lane && dut.lane_up[lane] === 1'b0)
        lane_went_down[lane] = 1'b1;
    if (phase == PHASE_CORE && dut.core_reset_n === 1'b0)
      core_reset_seen = 1'b1;
    if (phase == PHASE_CORE && incr_axis_tready === 1'b0)
      tready_fell = 1'b1;
    if (phase == PHASE_CORE && core_reset_seen && dut.core_reset_n === 1'b1 && incr_axis_tready === 1'b1)
      tready_back = 1'b1;
  end

  always @(posedge ring_clk)
    if (phase == PHASE_RING && dut.u_ring_node.ring_reset_n === 1'b0)
      ring_reset_seen = 1'b1;

  // Results
  int failures = 0;

  task automatic report(input string name, input bit passed, input string detail);
    $display("CHECK %s %s %s", name, passed ? "PASS" : "FAIL", detail);
    if (!passed)
      failures += 1;
  endtask

  function automatic string unknown_detail(int p, int c);
    if (unknown_count[p][c] == 0)
      return "known throughout";
    return $sformatf("X/Z %0d times, first at %0.3f ns", unknown_count[p][c], first_unknown[p][c]);
  endfunction

  function automatic int phase_unknowns(int p);
    int total = 0;
    for (int c = 0; c < CONTROLS; c++)
      total += unknown_count[p][c];
    return total;
  endfunction

  function automatic string phase_detail(int p);
    string text = "";
    for (int c = 0; c < CONTROLS; c++)
      if (unknown_count[p][c] != 0)
        text = {text, $sformatf("%s X/Z %0d times from %0.3f ns, ", control_name[c],
                                unknown_count[p][c], first_unknown[p][c])};
    return text;
  endfunction

  string memory_detail;

  function automatic bit state_memories_clear();
    int unknown = 0;
    int nonzero = 0;
    for (int entry = 0; entry < USED_ENTRIES; entry++) begin
      if ($isunknown(dut.u_state_0.u_macro.storage[entry]))
        unknown += 1;
      else if (dut.u_state_0.u_macro.storage[entry] != '0)
        nonzero += 1;
      if ($isunknown(dut.u_state_1.u_macro.storage[entry]))
        unknown += 1;
      else if (dut.u_state_1.u_macro.storage[entry] != '0)
        nonzero += 1;
      if ($isunknown(dut.u_state_2.u_macro.storage[entry]))
        unknown += 1;
      else if (dut.u_state_2.u_macro.storage[entry] != '0)
        nonzero += 1;
      if ($isunknown(dut.u_state_3.u_macro.storage[entry]))
        unknown += 1;
      else if (dut.u_state_3.u_macro.storage[entry] != '0)
        nonzero += 1;
    end
    memory_detail = $sformatf("%0d of %0d entries unknown, %0d nonzero", unknown, 4 * USED_ENTRIES, nonzero);
    return unknown == 0 && nonzero == 0;
  endfunction

  function automatic string acted_text(bit seen);
    if (seen)
      return "acted";
    return "never acted";
  endfunction

  function automatic string went_down_text(bit seen);
    if (seen)
      return "went down";
    return "never went down";
  endfunction

  // Sequence
  longint release_cycle;
  longint ready_cycle;
  realtime dump_start;
  string ready_detail;
  string tready_detail;

  initial begin
    #(POWER_UP_RESET_NS);
    #0.2;
    core_rst_n = 1'b1;
    lane_rst_n = '1;
    ring_rst_n = 1'b1;
    release_cycle = core_cycle;
    ready_cycle = -1;
    fork
      begin
        wait (incr_axis_tready === 1'b1);
        ready_cycle = core_cycle;
      end
      repeat (READY_CYCLES) @(posedge core_clk);
    join_any
    disable fork;
    repeat (READY_CYCLES - (core_cycle - release_cycle)) @(posedge core_clk);
    #0.1;

    // Power-up reset
    for (int c = 0; c < CONTROLS; c++)
      report($sformatf("power_up.%s", control_name[c]), unknown_count[PHASE_POWER_UP][c] == 0
             && armed[c], unknown_detail(PHASE_POWER_UP, c));
    report("power_up.state_memories_cleared", state_memories_clear(), memory_detail);
    if (ready_cycle >= 0)
      ready_detail = $sformatf("tready high %0d core cycles after release", ready_cycle - release_cycle);
    else
      ready_detail = $sformatf("tready not high within %0d core cycles", READY_CYCLES);
    report("power_up.incr_ready", ready_cycle >= 0, ready_detail);

    // Traffic
    phase = PHASE_TRAFFIC;
    ring_traffic = !skip_traffic;
    incr_traffic = !skip_traffic;
    dump_traffic = !skip_traffic;
    #(SETTLE_NS / 2);
    lane_traffic = !skip_traffic;
    dump_start = -1;
    if (!skip_traffic) begin
      fork
        begin
          wait (dump_beats[PHASE_TRAFFIC] > 20);
          dump_start = $realtime;
        end
        #(DUMP_TIMEOUT_NS);
      join_any
      disable fork;
    end
    $display("INFO traffic: first dump beats at %0.1f ns, %0d dump beats, %0d incr beats, %0d ring bytes",
             dump_start, dump_beats[PHASE_TRAFFIC], incr_beats[PHASE_TRAFFIC], ring_bytes[PHASE_TRAFFIC]);
    report("traffic.controls_known", phase_unknowns(PHASE_TRAFFIC) == 0,
           $sformatf("%s%0d dump beats, %0d incr beats, %0d ring bytes", phase_detail(PHASE_TRAFFIC),
                     dump_beats[PHASE_TRAFFIC], incr_beats[PHASE_TRAFFIC], ring_bytes[PHASE_TRAFFIC]));

    // Second reset of each domain alone
    for (int lane = 0; lane < 3; lane++) begin
      phase = PHASE_LANE + lane;
      lane_rst_n[lane] = 1'b0;
      #50.3;
      lane_rst_n[lane] = 1'b1;
      #(SETTLE_NS);
      report($sformatf("lane%0d_reset.controls_known", lane),
             phase_unknowns(phase) == 0 && lane_went_down[lane],
             $sformatf("%slane %s, %0d dump beats, %0d incr beats, %0d ring bytes", phase_detail(phase),
                       went_down_text(lane_went_down[lane]),
                       dump_beats[phase], incr_beats[phase], ring_bytes[phase]));
    end

    phase = PHASE_RING;
    ring_rst_n = 1'b0;
    #100.3;
    ring_rst_n = 1'b1;
    #(SETTLE_NS);
    report("ring_reset.controls_known", phase_unknowns(PHASE_RING) == 0 && ring_reset_seen,
           $sformatf("%sring reset %s, %0d dump beats, %0d incr beats, %0d ring bytes", phase_detail(PHASE_RING),
                     acted_text(ring_reset_seen),
                     dump_beats[PHASE_RING], incr_beats[PHASE_RING], ring_bytes[PHASE_RING]));

    phase = PHASE_CORE;
    core_rst_n = 1'b0;
    #20.1;
    core_rst_n = 1'b1;
    #(SETTLE_NS);
    if (!tready_fell)
      tready_detail = "never fell";
    else if (!tready_back)
      tready_detail = "fell and never came back";
    else
      tready_detail = "fell and came back";
    report("core_reset.controls_known",
           phase_unknowns(PHASE_CORE) == 0 && core_reset_seen && tready_fell && tready_back,
           $sformatf("%score reset %s, tready %s, %0d dump beats, %0d incr beats, %0d ring bytes",
                     phase_detail(PHASE_CORE), acted_text(core_reset_seen),
                     tready_detail,
                     dump_beats[PHASE_CORE], incr_beats[PHASE_CORE], ring_bytes[PHASE_CORE]));

    $display("INFO dump_axis_tdata X with tvalid low on %0d core cycles, with tvalid high on %0d",
             dump_data_unknown, dump_data_unknown_valid);
    $display("INFO ring_out_data X with ring_out_valid low on %0d ring cycles, with it high on %0d",
             ring_data_unknown, ring_data_unknown_valid);
    $display("DONE %0d failed", failures);
    $finish;
  end

endmodule
