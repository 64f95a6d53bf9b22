// The engine correlates one channel per slot over all 1,024 samples of the
// block. We load both channel words before the slot and keep word 0 in the
// NCO, accumulator and flag registers, which step once per sample. After the
// slot these registers stay put, and the word 0 to save and the dump body are
// both formed from them on the way to xfer_data, so the dump bookkeeping
// never writes them back. A sample reaches its NCO step nine cycles after its
// input flop and its accumulators four cycles later.
module corr_engine (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        scan_in,
  output logic        scan_out,
  input  logic        samp_valid,
  input  logic [47:0] samp_data,
  input  logic        slot_start,
  input  logic        slot_end,
  input  logic        group_start,
  input  logic        blank,
  input  logic        corr_load,
  input  logic [15:0] corr_data,
  input  logic        ld_valid,
  input  logic [2:0]  ld_beat,
  input  logic [63:0] ld_data,
  input  logic [2:0]  xfer_sel,
  output logic [63:0] xfer_data,
  output logic        dump_due
);

  // The test ports have no load in the RTL, because scan is stitched after
  // placement and the engine has no clock gate.
  /* verilator lint_off UNUSEDSIGNAL */
  logic test_unused;
  assign test_unused = test_mode ^ scan_en ^ scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_out = 1'b0;

  // Input flops
  logic        samp_valid_q;
  logic [47:0] samp_data_q;
  logic        slot_start_q;
  logic        slot_end_q;
  logic        group_start_q;
  logic        blank_q;
  logic        corr_load_q;
  logic [15:0] corr_data_q;
  logic        ld_valid_q;
  logic [2:0]  ld_beat_q;
  logic [63:0] ld_data_q;
  logic [2:0]  xfer_sel_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      samp_valid_q  <= 1'b0;
      slot_start_q  <= 1'b0;
      slot_end_q    <= 1'b0;
      group_start_q <= 1'b0;
      corr_load_q   <= 1'b0;
      ld_valid_q    <= 1'b0;
    end else begin
      samp_valid_q  <= samp_valid;
      slot_start_q  <= slot_start;
      slot_end_q    <= slot_end;
      group_start_q <= group_start;
      corr_load_q   <= corr_load;
      ld_valid_q    <= ld_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    samp_data_q <= samp_data;
    blank_q     <= blank;
    corr_data_q <= corr_data;
    ld_beat_q   <= ld_beat;
    ld_data_q   <= ld_data;
    xfer_sel_q  <= xfer_sel;
  end

  // Word 1 settings
  logic         enable;
  logic [161:8] settings;
  logic         settings_load;

  assign settings_load = ld_valid_q & ld_beat_q[2];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      enable <= 1'b0;
    else if (settings_load && ld_beat_q[1:0] == 2'd0)
      enable <= ld_data_q[7];
  end

  always_ff @(posedge core_clk) begin
    if (settings_load) begin
      case (ld_beat_q[1:0])
        2'd0:    settings[63:8]    <= ld_data_q[63:8];
        2'd1:    settings[127:64]  <= ld_data_q;
        2'd2:    settings[161:128] <= ld_data_q[33:0];
        default: ;
      endcase
    end
  end

  logic [1:0]  band;
  logic [31:0] carr_incr;
  logic [23:0] code_incr;
  logic [12:0] g1_init;
  logic [12:0] g2_init;
  logic [12:0] g1_poly;
  logic [12:0] g2_poly;
  logic [12:0] g1_mask;
  logic [12:0] g2_mask;
  logic [12:0] code_length;
  logic [4:0]  dump_period;

  assign band        = settings[9:8];
  assign carr_incr   = settings[41:10];
  assign code_incr   = settings[65:42];
  assign g1_init     = settings[78:66];
  assign g2_init     = settings[91:79];
  assign g1_poly     = settings[104:92];
  assign g2_poly     = settings[117:105];
  assign g1_mask     = settings[130:118];
  assign g2_mask     = settings[143:131];
  assign code_length = settings[156:144];
  assign dump_period = settings[161:157];

  // Word 0 load strobes
  logic [3:0] state_load;

  for (genvar beat = 0; beat < 4; beat++) begin : g_state_load
    assign state_load[beat] = ld_valid_q & (ld_beat_q == 3'(beat));
  end

  // Slot control
  logic        active;
  logic        start;
  logic        running;
  logic        valid_nco;
  logic        valid_table;
  logic [15:0] sample_nco;
  logic [15:0] sample_table;

  assign start = slot_start_q & enable & ~active;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      running <= 1'b0;
    else if (slot_start_q)
      running <= enable;
    else if (slot_end_q)
      running <= 1'b0;
  end

  // Samples and group starts wait in an eight-stage line after the input
  // flops, because a word 1 may arrive in the cycle before slot_start and the
  // group 0 correction for its carr_incr still needs eight cycles of multiply.
  localparam int WAIT = 8;

  logic [15:0] sample_wait [WAIT];
  logic        valid_wait [WAIT];
  logic        group_wait [WAIT];

  always_ff @(posedge core_clk) begin
    case (band)
      2'd0:    sample_wait[0] <= samp_data_q[15:0];
      2'd1:    sample_wait[0] <= samp_data_q[31:16];
      default: sample_wait[0] <= samp_data_q[47:32];
    endcase
    for (int stage = 1; stage < WAIT; stage++)
      sample_wait[stage] <= sample_wait[stage - 1];
    sample_nco   <= sample_wait[WAIT - 1];
    sample_table <= sample_nco;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      for (int stage = 0; stage < WAIT; stage++) begin
        valid_wait[stage] <= 1'b0;
        group_wait[stage] <= 1'b0;
      end
      valid_nco   <= 1'b0;
      valid_table <= 1'b0;
    end else begin
      valid_wait[0] <= samp_valid_q & (slot_start_q ? enable : running);
      group_wait[0] <= group_start_q;
      for (int stage = 1; stage < WAIT; stage++) begin
        valid_wait[stage] <= valid_wait[stage - 1];
        group_wait[stage] <= group_wait[stage - 1];
      end
      valid_nco   <= valid_wait[WAIT - 1];
      valid_table <= valid_nco;
    end
  end

  // Group correction
  logic [31:0] correction;
  logic        correction_replay;

  assign correction_replay = settings_load && ld_beat_q[1:0] == 2'd0;

  corr_multiplier u_multiplier (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .capture    (corr_load_q),
    .replay     (correction_replay),
    .group_mark (group_start_q),
    .error_in   (corr_data_q),
    .carr_incr  (carr_incr),
    .take       (group_wait[WAIT - 1]),
    .correction (correction)
  );

  // NCOs
  logic [31:0] carr_phase;
  logic [23:0] code_frac;
  logic [12:0] gidx;
  logic [12:0] g1;
  logic [12:0] g2;
  logic [2:0]  win;
  logic [31:0] phase_corrected;
  logic        early;
  logic        prompt;
  logic        late;

  corr_nco u_nco (
    .clk             (core_clk),
    .load_strobe     (state_load[1:0]),
    .load_data       (ld_data_q),
    .start           (start),
    .step            (valid_nco),
    .carr_incr       (carr_incr),
    .code_incr       (code_incr),
    .g1_init         (g1_init),
    .g2_init         (g2_init),
    .g1_poly         (g1_poly),
    .g2_poly         (g2_poly),
    .g1_mask         (g1_mask),
    .g2_mask         (g2_mask),
    .code_length     (code_length),
    .correction      (correction),
    .carr_phase      (carr_phase),
    .code_frac       (code_frac),
    .gidx            (gidx),
    .g1              (g1),
    .g2              (g2),
    .win             (win),
    .phase_corrected (phase_corrected),
    .early           (early),
    .prompt          (prompt),
    .late            (late)
  );

  // Accumulators
  logic [143:0] sums;

  corr_accumulator u_accumulator (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .load_strobe (state_load[3:1]),
    .load_data   (ld_data_q),
    .clear       (start),
    .valid       (valid_table),
    .sample      (sample_table),
    .index       (phase_corrected[31:28]),
    .early       (early),
    .prompt      (prompt),
    .late        (late),
    .sums        (sums)
  );

  // Flags
  logic [4:0] dump_count;
  logic [6:0] seq;
  logic       blank_seen;

  always_ff @(posedge core_clk) begin
    if (state_load[3]) begin
      dump_count <= ld_data_q[54:50];
      seq        <= ld_data_q[61:55];
      blank_seen <= ld_data_q[62];
      active     <= ld_data_q[63];
    end else if (slot_start_q) begin
      if (!enable) begin
        active <= 1'b0;
      end else if (!active) begin
        dump_count <= '0;
        seq        <= '0;
        blank_seen <= blank_q;
        active     <= 1'b1;
      end else begin
        blank_seen <= blank_seen | blank_q;
      end
    end
  end

  // End state
  logic         dump;
  logic [4:0]   count_saved;
  logic [255:0] word_saved;
  logic [255:0] word_body;
  logic [255:0] word_selected;
  logic [63:0]  beat_selected;
  logic [63:0]  sums_in_beat;

  assign dump = enable & (dump_count == dump_period);

  always_comb begin
    count_saved = dump_count;
    if (dump)
      count_saved = '0;
    else if (enable)
      count_saved = dump_count + 5'd1;
  end

  assign word_saved = {active, blank_seen & ~dump, seq + 7'(dump), count_saved,
                       sums, win, g2, g1, gidx, code_frac, carr_phase};
  assign word_body  = {active, blank_seen, seq, dump_count,
                       sums, win, g2, g1, gidx, code_frac, phase_corrected};

  assign word_selected = xfer_sel_q[2] ? word_body : word_saved;
  assign beat_selected = word_selected[64 * xfer_sel_q[1:0] +: 64];

  // Clear the saved sums after the beat select, where a dump needs 64 gates
  // rather than 144.
  always_comb begin
    case (xfer_sel_q[1:0])
      2'd0:    sums_in_beat = '0;
      2'd1:    sums_in_beat = {{30{1'b1}}, 34'd0};
      2'd2:    sums_in_beat = '1;
      default: sums_in_beat = {14'd0, {50{1'b1}}};
    endcase
  end

  always_ff @(posedge core_clk) begin
    xfer_data <= beat_selected & ~(sums_in_beat & {64{dump & ~xfer_sel_q[2]}});
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      dump_due <= 1'b0;
    else
      dump_due <= dump;
  end

endmodule
