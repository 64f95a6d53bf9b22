// Self-checking testbench of one correlator engine against the reference model
`timescale 1ns/1ps

module corr_engine_tb;

  localparam int SLOT_WORDS = 17;
  localparam int MAX_SLOTS = 80;
  localparam int POOL_BLOCKS = 9;
  localparam int SAMPLES = 1024;
  localparam int GROUPS = 64;
  localparam longint RESET_CYCLES = 4;
  localparam longint LOAD_LEAD = 30;

  // Clock and cycle count
  real period_ns = 0.833;
  logic core_clk = 1'b0;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // Engine
  logic core_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic scan_in = 1'b0;
  logic scan_out;
  logic samp_valid = 1'b0;
  logic [47:0] samp_data = '0;
  logic slot_start = 1'b0;
  logic slot_end = 1'b0;
  logic group_start = 1'b0;
  logic blank = 1'b0;
  logic corr_load = 1'b0;
  logic [15:0] corr_data = '0;
  logic ld_valid = 1'b0;
  logic [2:0] ld_beat = '0;
  logic [63:0] ld_data = '0;
  logic [2:0] xfer_sel = '0;
  logic [63:0] xfer_data;
  logic dump_due;

  // Fields that the engine must ignore carry random data
  bit junk_blank = 1'b0;
  logic [63:0] junk = '0;
  logic [47:0] samp_pin;
  logic blank_pin;
  logic [15:0] corr_pin;
  logic [63:0] ld_pin;

  assign samp_pin = samp_valid ? samp_data : junk[47:0];
  assign blank_pin = slot_start ? blank : junk_blank & junk[48];
  assign corr_pin = corr_load ? corr_data : junk[63:48];
  assign ld_pin = ld_valid ? ld_data : ~junk;

  corr_engine dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .samp_valid (samp_valid),
    .samp_data  (samp_pin),
    .slot_start (slot_start),
    .slot_end   (slot_end),
    .group_start(group_start),
    .blank      (blank_pin),
    .corr_load  (corr_load),
    .corr_data  (corr_pin),
    .ld_valid   (ld_valid),
    .ld_beat    (ld_beat),
    .ld_data    (ld_pin),
    .xfer_sel   (xfer_sel),
    .xfer_data  (xfer_data),
    .dump_due   (dump_due)
  );

  // Cases
  logic [63:0] slot_words [0:SLOT_WORDS*MAX_SLOTS];
  logic [47:0] pool_samples [0:POOL_BLOCKS*SAMPLES-1];
  logic [15:0] pool_corr [0:POOL_BLOCKS*GROUPS-1];
  int slot_count;

  // Run settings
  string test_name = "basic";
  string case_name = "basic";
  int slot_period = 1088;
  longint read_offset = 16;
  int read_repeats = 1;
  bit shuffle = 1'b0;
  bit edge_corrections = 1'b0;
  bit loads_late = 1'b0;
  bit meet = 1'b0;
  longint first_start = 64;

  int errors = 0;
  int slots_checked = 0;
  int dumps_checked = 0;
  bit [31:0] random_state = 32'h1234_5678;

  function automatic bit [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  // Slot fields
  function automatic logic [63:0] control(int slot);
    return slot_words[1 + SLOT_WORDS * slot];
  endfunction

  function automatic int pool_block(int slot);
    return int'(control(slot)[15:0]);
  endfunction

  function automatic bit slot_blank(int slot);
    return control(slot)[16];
  endfunction

  function automatic bit slot_dump(int slot);
    return control(slot)[17];
  endfunction

  function automatic bit slot_reset(int slot);
    return control(slot)[18];
  endfunction

  function automatic bit reset_held(int slot);
    return control(slot)[19];
  endfunction

  function automatic longint reset_offset(int slot);
    return longint'(control(slot)[35:20]);
  endfunction

  function automatic logic [63:0] slot_word(int slot, int index);
    return slot_words[1 + SLOT_WORDS * slot + index];
  endfunction

  function automatic longint start_of(int slot);
    return first_start + longint'(slot) * slot_period;
  endfunction

  // A slot cut by reset stops driving at its reset cycle
  function automatic longint cut_at(int slot);
    return slot_reset(slot) ? reset_offset(slot) : 64'd1 << 40;
  endfunction

  // Meeting orders, one per slot in turn:
  //   0  beat 4, then the group 0 correction 1 to 8 cycles later (1 on every other pass)
  //   1  beat 4 last before slot_start, the group 1 correction 1 to 8 cycles after it
  //   2  beat 4 and the group 0 correction in one cycle
  //   3  the group 0 correction 1 to 8 cycles before beat 4
  // Beat 4 reruns the multiply for the new carr_incr, so each order overlaps
  // the correction and the rerun differently. Every order still loads beat 4
  // before slot_start and each correction at least 8 cycles ahead of its group.
  function automatic int meet_order(int slot);
    return slot % 4;
  endfunction

  function automatic longint meet_step(int slot);
    return longint'(slot) / 4;
  endfunction

  // First load beat, cycles before slot_start
  function automatic longint load_lead(int slot);
    longint step;
    step = meet_step(slot);
    if (loads_late) begin
      return 8;
    end
    if (!meet) begin
      return LOAD_LEAD;
    end
    case (meet_order(slot))
      0: return 13 + ((step % 2 == 0) ? 0 : 1 + (step / 2) % 7);
      1: return 8;
      2: return 13 + step % 8;
      default: return 13;
    endcase
  endfunction

  function automatic bit beat_four_last(int slot);
    return meet && meet_order(slot) == 1;
  endfunction

  // Cycle of load beat 4
  function automatic longint beat_four_at(int slot);
    if (beat_four_last(slot)) begin
      return start_of(slot) - 1;
    end
    return start_of(slot) - load_lead(slot) + 4;
  endfunction

  // Fixed correction cycle of groups 0 and 1, or -1 for a random one
  function automatic longint meet_correction(int slot, int group);
    longint step;
    step = meet_step(slot);
    if (!meet) begin
      return -1;
    end
    if (group == 0) begin
      case (meet_order(slot))
        0: return start_of(slot) - 8;
        2: return beat_four_at(slot);
        3: return beat_four_at(slot) - 1 - step % 8;
        default: return -1;
      endcase
    end
    if (group == 1 && meet_order(slot) == 1) begin
      return start_of(slot) + 1 + step % 8;
    end
    return -1;
  endfunction

  // First cycle out of reset. A held reset ends with the first load beat of the next slot.
  function automatic longint release_of(int slot);
    if (reset_held(slot)) begin
      return start_of(slot + 1) - load_lead(slot + 1);
    end
    return start_of(slot) + reset_offset(slot) + RESET_CYCLES;
  endfunction

  task automatic wait_cycle(longint target);
    while (cycle < target) begin
      @(negedge core_clk);
    end
  endtask

  // Word 0 field report
  task automatic report_field(string name, int low, int width, logic [255:0] got, logic [255:0] want);
    logic [255:0] mask;
    mask = ((256'd1 << width) - 256'd1) << low;
    if ((got & mask) !== (want & mask)) begin
      $display("    %-10s got %h expected %h", name, (got & mask) >> low, (want & mask) >> low);
    end
  endtask

  task automatic compare_word(string what, int slot, logic [255:0] got, logic [255:0] want);
    if (got === want) begin
      return;
    end
    errors++;
    if (errors > 12) begin
      return;
    end
    $display("ERROR slot %0d %s differs at cycle %0d", slot, what, cycle);
    report_field("carr_phase", 0, 32, got, want);
    report_field("code_frac", 32, 24, got, want);
    report_field("gidx", 56, 13, got, want);
    report_field("g1", 69, 13, got, want);
    report_field("g2", 82, 13, got, want);
    report_field("win", 95, 3, got, want);
    report_field("acc_ie", 98, 24, got, want);
    report_field("acc_qe", 122, 24, got, want);
    report_field("acc_ip", 146, 24, got, want);
    report_field("acc_qp", 170, 24, got, want);
    report_field("acc_il", 194, 24, got, want);
    report_field("acc_ql", 218, 24, got, want);
    report_field("dump_count", 242, 5, got, want);
    report_field("seq", 247, 7, got, want);
    report_field("blank", 254, 1, got, want);
    report_field("active", 255, 1, got, want);
  endtask

  // Samples and slot control
  event start_drivers;
  int drivers_done = 0;

  initial begin
    @(start_drivers);
    drive_resets();
    drivers_done++;
  end

  initial begin
    @(start_drivers);
    drive_samples();
    drivers_done++;
  end

  initial begin
    @(start_drivers);
    drive_corrections();
    drivers_done++;
  end

  initial begin
    @(start_drivers);
    drive_state_port();
    drivers_done++;
  end

  task automatic drive_samples();
    for (int slot = 0; slot < slot_count; slot++) begin
      wait_cycle(start_of(slot));
      for (int n = 0; n < SAMPLES; n++) begin
        if (longint'(n) >= cut_at(slot)) begin
          break;
        end
        samp_valid = 1'b1;
        samp_data = pool_samples[pool_block(slot) * SAMPLES + n];
        slot_start = n == 0;
        slot_end = n == SAMPLES - 1;
        group_start = n % 16 == 0;
        blank = slot_blank(slot);
        @(negedge core_clk);
      end
      samp_valid = 1'b0;
      slot_start = 1'b0;
      slot_end = 1'b0;
      group_start = 1'b0;
      blank = 1'b0;
    end
  endtask

  always @(negedge core_clk) begin
    junk <= {next_random(), next_random()};
  end

  // Corrections, each between the previous group_start and 8 cycles before its own
  task automatic drive_corrections();
    longint low;
    longint high;
    longint when;
    longint release_cycle;
    for (int slot = 0; slot < slot_count; slot++) begin
      for (int group = 0; group < GROUPS; group++) begin
        high = start_of(slot) + 16 * longint'(group) - 8;
        if (group > 0) begin
          low = high - 7;
        end else if (slot == 0) begin
          low = high - 32;
        end else begin
          low = start_of(slot - 1) + longint'(16 * GROUPS - 15);
          release_cycle = release_of(slot - 1) + 2;
          if (slot_reset(slot - 1) && low < release_cycle) begin
            low = release_cycle;
          end
        end
        if (edge_corrections) begin
          when = (group % 2 == 0) ? low : high;
        end else begin
          when = low + longint'(pick(0, int'(high - low)));
        end
        if (meet_correction(slot, group) >= 0) begin
          when = meet_correction(slot, group);
        end
        if (16 * longint'(group) + 8 >= cut_at(slot)) begin
          break;
        end
        wait_cycle(when);
        corr_load = 1'b1;
        corr_data = pool_corr[pool_block(slot) * GROUPS + group];
        @(negedge core_clk);
        corr_load = 1'b0;
      end
    end
  endtask

  // Core resets cutting slots
  task automatic drive_resets();
    repeat (8) @(negedge core_clk);
    core_rst_n = 1'b1;
    for (int slot = 0; slot < slot_count; slot++) begin
      if (slot_reset(slot)) begin
        wait_cycle(start_of(slot) + reset_offset(slot));
        core_rst_n = 1'b0;
        wait_cycle(release_of(slot));
        core_rst_n = 1'b1;
      end
    end
  endtask

  // Load beats, in beat order or shuffled
  task automatic load_slot(int slot);
    int order [8];
    int swap;
    int other;
    for (int beat = 0; beat < 8; beat++) begin
      order[beat] = beat;
    end
    if (beat_four_last(slot)) begin
      order = '{0, 1, 2, 3, 5, 6, 7, 4};
    end
    if (shuffle) begin
      for (int beat = 7; beat > 0; beat--) begin
        other = pick(0, beat);
        swap = order[beat];
        order[beat] = order[other[2:0]];
        order[other[2:0]] = swap;
      end
    end
    wait_cycle(start_of(slot) - load_lead(slot));
    for (int beat = 0; beat < 8; beat++) begin
      ld_valid = 1'b1;
      ld_beat = 3'(order[beat]);
      ld_data = slot_word(slot, 1 + order[beat]);
      @(negedge core_clk);
    end
    ld_valid = 1'b0;
    ld_beat = 3'(next_random());
  endtask

  // Read the end state through xfer_sel and check it, with dump_due, until the next load
  task automatic check_slot(int slot, longint next_load);
    logic [255:0] save;
    logic [255:0] body;
    logic [2:0] selects [$];
    logic [2:0] pending [2];
    bit pending_valid [2];
    longint ready;
    int reads;

    for (int round = 0; round < read_repeats; round++) begin
      for (int beat = 0; beat < 8; beat++) begin
        selects.push_back(3'(beat));
      end
    end
    if (shuffle) begin
      selects.shuffle();
      for (int extra = 0; extra < 4; extra++) begin
        selects.push_back(3'(pick(0, 7)));
      end
    end

    ready = start_of(slot) + longint'(SAMPLES) + 15;
    wait_cycle(ready + read_offset - 16);
    pending_valid[0] = 1'b0;
    pending_valid[1] = 1'b0;
    reads = selects.size();
    while (reads > 0 || pending_valid[0] || pending_valid[1] || cycle < next_load) begin
      if (cycle >= ready && dump_due !== slot_dump(slot)) begin
        errors++;
        if (errors <= 12) begin
          $display("ERROR slot %0d dump_due %b expected %b at cycle %0d", slot, dump_due, slot_dump(slot), cycle);
        end
      end
      if (pending_valid[1]) begin
        if (pending[1] < 4) begin
          save[64 * pending[1] +: 64] = xfer_data;
        end else begin
          body[64 * (int'(pending[1]) - 4) +: 64] = xfer_data;
        end
      end
      pending[1] = pending[0];
      pending_valid[1] = pending_valid[0];
      pending_valid[0] = reads > 0;
      if (reads > 0) begin
        pending[0] = selects.pop_front();
        reads--;
      end else begin
        pending[0] = 3'(next_random());
      end
      xfer_sel = pending[0];
      @(negedge core_clk);
    end

    compare_word("save", slot, save,
                 {slot_word(slot, 12), slot_word(slot, 11), slot_word(slot, 10), slot_word(slot, 9)});
    if (slot_dump(slot)) begin
      compare_word("dump body", slot, body,
                   {slot_word(slot, 16), slot_word(slot, 15), slot_word(slot, 14), slot_word(slot, 13)});
      dumps_checked++;
    end
    slots_checked++;
  endtask

  // State port: results of the previous slot, then the loads of the next
  task automatic drive_state_port();
    longint next_load;
    for (int slot = 0; slot < slot_count; slot++) begin
      if (slot > 0 && !slot_reset(slot - 1)) begin
        next_load = start_of(slot) - load_lead(slot);
        check_slot(slot - 1, next_load);
      end
      load_slot(slot);
    end
    if (!slot_reset(slot_count - 1)) begin
      check_slot(slot_count - 1, start_of(slot_count) - load_lead(slot_count));
    end
  endtask

  // Watchdog
  initial begin
    longint limit;
    wait (slot_count > 0);
    limit = start_of(slot_count + 2);
    wait_cycle(limit);
    $display("ERROR watchdog after %0d cycles", cycle);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "basic": begin
        case_name = "basic";
      end
      "order": begin
        case_name = "basic";
        read_offset = 14;
        shuffle = 1'b1;
        edge_corrections = 1'b1;
        junk_blank = 1'b1;
        random_state = 32'h0bad_cafe;
      end
      "late_load": begin
        case_name = "basic";
        loads_late = 1'b1;
      end
      "meet": begin
        case_name = "basic";
        meet = 1'b1;
        random_state = 32'h5eed_0f0e;
      end
      "states": begin
        case_name = "states";
      end
      "hold": begin
        case_name = "states";
        slot_period = 1488;
        read_offset = 300;
        read_repeats = 2;
      end
      "codes": begin
        case_name = "codes";
      end
      "extremes": begin
        case_name = "extremes";
      end
      "reset": begin
        case_name = "reset";
      end
      default: begin
        $display("ERROR unknown test %s", test_name);
        $display("BENCH FAIL");
        $finish;
      end
    endcase

    $readmemh({"tests/cases/engine_", case_name, "_slots.hex"}, slot_words);
    $readmemh("tests/cases/engine_samples.hex", pool_samples);
    $readmemh("tests/cases/engine_corr.hex", pool_corr);
    slot_count = int'(slot_words[0]);
    $display("test %s: %0d slots from engine_%s_slots.hex", test_name, slot_count, case_name);

    // A fork/join here loses its sync variable once the simulator splits
    // its C++ functions, so the four drivers run as processes of their own.
    -> start_drivers;
    wait (drivers_done == 4);

    $display("checked %0d slots and %0d dumps, %0d errors", slots_checked, dumps_checked, errors);
    if (errors == 0 && slots_checked > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
