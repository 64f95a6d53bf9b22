// Measures the sampling-clock timing error of every 16-sample group from the
// reference tone in each band. One table lookup and one mixer serve the three
// bands in turn, three cycles per sample, and the per-band tone phases and
// group sums rotate through their adders. At the end of a group one CORDIC
// finds the three phases band by band, a shift-add multiplier scales and sums
// them, and the result goes to the history. The tone phases and the error sum
// are kept as two halves with a pending carry between them, so no adder in
// the tracker is wider than 18 bits.
module tone_tracker (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         pop,
  input  logic [47:0]  pop_data,
  input  logic [9:0]   pop_index,
  input  logic         abort,
  input  logic         write_set,
  input  logic [95:0]  cfg_tone_incr,
  input  logic [47:0]  cfg_tone_scale,
  output logic [1:0]   hist_wen,
  output logic [5:0]   hist_waddr,
  output logic [63:0]  hist_wdata,
  output logic [15:0]  corr_lat_max
);

  // Sample capture
  logic [47:0] sample_shift;
  logic [1:0]  mix_band;
  logic        mix_active;
  logic        mix_group_first;
  logic        mix_group_end;
  logic        group_valid;
  logic [5:0]  group_addr;
  logic        group_set;
  logic        group_end_pop;

  // Tone phase ring
  logic [31:0] tone_phase [3];
  logic        tone_carry [3];
  logic [31:0] tone_incr;
  logic [31:0] band_incr;
  logic [16:0] phase_low_sum;
  logic [15:0] phase_high_sum;
  logic        index_carry;
  logic [3:0]  table_index;
  logic signed [3:0] cos_value;
  logic signed [3:0] sin_value;
  logic [2:0]  cos_terms;
  logic [2:0]  sin_terms;

  // Mixer pipeline
  logic              table_valid;
  logic              table_first;
  logic              table_end;
  logic signed [7:0] table_i;
  logic signed [7:0] table_q;
  logic              table_cos_negative;
  logic              table_sin_negative;
  logic [2:0]        table_cos_terms;
  logic [2:0]        table_sin_terms;
  logic               product_valid;
  logic               product_first;
  logic               product_end;
  logic               product_cos_negative;
  logic               product_sin_negative;
  logic signed [10:0] product_ic;
  logic signed [10:0] product_qs;
  logic signed [10:0] product_qc;
  logic signed [10:0] product_is;
  logic [11:0]        term_ic;
  logic [11:0]        term_qs;
  logic [11:0]        term_qc;
  logic [11:0]        term_is;
  logic               mix_valid;
  logic               mix_first;
  logic               mix_end;
  logic signed [11:0] mix_i;
  logic signed [11:0] mix_q;

  // Group sums
  logic signed [15:0] sum_i [3];
  logic signed [15:0] sum_q [3];
  logic signed [15:0] sum_i_base;
  logic signed [15:0] sum_q_base;
  logic               sums_ready;
  logic signed [15:0] hold_i [3];
  logic signed [15:0] hold_q [3];

  // Phase and error sequence
  logic        seq_active;
  logic [6:0]  seq_step;
  logic        seq_finish;
  logic        seq_set;
  logic [5:0]  seq_addr;

  logic               cordic_load;
  logic               cordic_run;
  logic               cordic_done;
  logic               negative;
  logic signed [17:0] start_x;
  logic signed [17:0] start_y;
  logic signed [17:0] cordic_x;
  logic signed [17:0] cordic_y;
  logic [15:0]        cordic_z;
  logic [13:0]        cordic_select;
  logic signed [17:0] shifted_x;
  logic signed [17:0] shifted_y;
  logic signed [17:0] x_plus;
  logic signed [17:0] x_minus;
  logic signed [17:0] y_plus;
  logic signed [17:0] y_minus;
  logic [15:0]        z_plus;
  logic [15:0]        z_minus;
  logic [15:0]        angle;
  logic [15:0]        next_angle;
  logic [47:0]        phase_word;

  logic [1:0]         scale_band;
  logic [15:0]        band_scale;
  logic               multiply_run;
  logic               multiply_last;
  logic [3:0]         multiply_bit;
  logic signed [31:0] multiplicand;
  logic [15:0]        multiplier;
  logic signed [33:0] partial;
  logic signed [33:0] addend;
  logic               carry_in;
  logic signed [33:0] error_sum;
  logic               error_carry;
  logic [17:0]        error_low_sum;
  logic [16:0]        error_high_sum;
  logic               error_fits;
  logic [15:0]        timing_error;

  // Latency monitor
  logic [6:0] latency_count;
  logic [6:0] latency_max;

  // Group bookkeeping
  assign group_end_pop = pop && !abort && group_valid && (pop_index[3:0] == 4'd15);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || abort) begin
      group_valid <= 1'b0;
    end else if (pop) begin
      group_valid <= (pop_index[3:0] != 4'd15) && (group_valid || (pop_index[3:0] == 4'd0));
    end
  end

  always_ff @(posedge core_clk) begin
    if (pop && (pop_index[3:0] == 4'd0)) begin
      group_addr <= pop_index[9:4];
    end
  end

  // Sample capture
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      mix_active <= 1'b0;
      mix_band   <= '0;
    end else if (pop) begin
      mix_active <= 1'b1;
      mix_band   <= '0;
    end else if (mix_active) begin
      mix_active <= (mix_band != 2'd2);
      mix_band   <= mix_band + 2'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (pop) begin
      sample_shift    <= pop_data;
      mix_group_first <= (pop_index[3:0] == 4'd0);
      mix_group_end   <= group_end_pop;
    end else if (mix_active) begin
      sample_shift <= sample_shift >> 16;
    end
  end

  // The write set toggles on the commit pop itself, so it is read one cycle
  // after the group's first sample.
  always_ff @(posedge core_clk) begin
    if (mix_active && mix_group_first && (mix_band == 2'd0)) begin
      group_set <= write_set;
    end
  end

  // Tone phase ring
  // Band 0 advances in the cycle after its pop and reads its increment from
  // the configuration copy, which a copy taken at the commit pop has reached
  // by then. The increments of bands 1 and 2 are selected a cycle ahead.
  always_ff @(posedge core_clk) begin
    if (mix_band == 2'd0) begin
      tone_incr <= cfg_tone_incr[63:32];
    end else begin
      tone_incr <= cfg_tone_incr[95:64];
    end
  end

  assign band_incr = (mix_band == 2'd0) ? cfg_tone_incr[31:0] : tone_incr;

  // The carry out of the low half is held and added into the high half on
  // the band's next advance, so the true phase is the stored word plus
  // tone_carry at bit 16. The table index adds it back in.
  assign phase_low_sum = {1'b0, tone_phase[0][15:0]} + {1'b0, band_incr[15:0]};
  assign phase_high_sum = tone_phase[0][31:16] + band_incr[31:16] + 16'(tone_carry[0]);
  assign index_carry = tone_carry[0] && (&tone_phase[0][27:16]);
  assign table_index = tone_phase[0][31:28] + 4'(index_carry);

  always_ff @(posedge core_clk) begin
    if (pop && (pop_index == 10'd0)) begin
      tone_phase[0] <= '0;
      tone_phase[1] <= '0;
      tone_phase[2] <= '0;
      tone_carry[0] <= 1'b0;
      tone_carry[1] <= 1'b0;
      tone_carry[2] <= 1'b0;
    end else if (mix_active) begin
      tone_phase[0] <= tone_phase[1];
      tone_phase[1] <= tone_phase[2];
      tone_phase[2] <= {phase_high_sum, phase_low_sum[15:0]};
      tone_carry[0] <= tone_carry[1];
      tone_carry[1] <= tone_carry[2];
      tone_carry[2] <= phase_low_sum[16];
    end
  end

  carrier_table u_table (
    .index     (table_index),
    .cos_value (cos_value),
    .sin_value (sin_value)
  );

  // Table magnitudes as shift terms (4, 2, 1)
  always_comb begin
    case (cos_value)
      4'sd7, -4'sd7: cos_terms = 3'b111;
      4'sd6, -4'sd6: cos_terms = 3'b110;
      4'sd4, -4'sd4: cos_terms = 3'b100;
      default:       cos_terms = 3'b001;
    endcase
  end

  always_comb begin
    case (sin_value)
      4'sd7, -4'sd7: sin_terms = 3'b111;
      4'sd6, -4'sd6: sin_terms = 3'b110;
      4'sd4, -4'sd4: sin_terms = 3'b100;
      default:       sin_terms = 3'b001;
    endcase
  end

  // Table stage
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      table_valid <= 1'b0;
    end else begin
      table_valid <= mix_active;
    end
  end

  always_ff @(posedge core_clk) begin
    if (mix_active) begin
      table_first <= mix_group_first;
      table_end   <= mix_group_end && (mix_band == 2'd2);
      table_i     <= sample_shift[7:0];
      table_q     <= sample_shift[15:8];
      table_cos_negative <= cos_value[3];
      table_sin_negative <= sin_value[3];
      table_cos_terms    <= cos_terms;
      table_sin_terms    <= sin_terms;
    end
  end

  // Product stage
  // Products are formed on the table magnitudes, and the signs are applied in
  // the mix stage as an inversion plus a carry.
  function automatic logic signed [10:0] scale_sample(input logic signed [7:0] sample, input logic [2:0] terms);
    logic signed [10:0] wide;
    wide = 11'(sample);
    return ((terms[2] ? wide : 11'sd0) <<< 2) + ((terms[1] ? wide : 11'sd0) <<< 1) + (terms[0] ? wide : 11'sd0);
  endfunction

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= table_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (table_valid) begin
      product_first <= table_first;
      product_end   <= table_end;
      product_cos_negative <= table_cos_negative;
      product_sin_negative <= table_sin_negative;
      product_ic    <= scale_sample(table_i, table_cos_terms);
      product_qs    <= scale_sample(table_q, table_sin_terms);
      product_qc    <= scale_sample(table_q, table_cos_terms);
      product_is    <= scale_sample(table_i, table_sin_terms);
    end
  end

  // Mix stage
  assign term_ic = 12'(product_ic) ^ {12{product_cos_negative}};
  assign term_qs = 12'(product_qs) ^ {12{product_sin_negative}};
  assign term_qc = 12'(product_qc) ^ {12{product_cos_negative}};
  assign term_is = 12'(product_is) ^ {12{!product_sin_negative}};

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      mix_valid <= 1'b0;
    end else begin
      mix_valid <= product_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (product_valid) begin
      mix_first <= product_first;
      mix_end   <= product_end;
      mix_i     <= term_ic + term_qs + 12'(product_cos_negative) + 12'(product_sin_negative);
      mix_q     <= term_qc + term_is + 12'(product_cos_negative) + 12'(!product_sin_negative);
    end
  end

  // Group sums, rotating one band per cycle
  assign sum_i_base = mix_first ? 16'sd0 : sum_i[0];
  assign sum_q_base = mix_first ? 16'sd0 : sum_q[0];

  always_ff @(posedge core_clk) begin
    if (mix_valid) begin
      sum_i[0] <= sum_i[1];
      sum_i[1] <= sum_i[2];
      sum_i[2] <= sum_i_base + 16'(mix_i);
      sum_q[0] <= sum_q[1];
      sum_q[1] <= sum_q[2];
      sum_q[2] <= sum_q_base + 16'(mix_q);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      sums_ready <= 1'b0;
    end else begin
      sums_ready <= mix_valid && mix_end;
    end
  end

  // Sequence control
  // Each band takes a 16-cycle slot. The CORDIC loads in the first cycle and
  // iterates 14 times, and the phase then moves to the multiplier, which
  // works through the next slot. The finish waits one cycle after the last
  // addend for the error sum's pending carry. All strobes are registered.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      seq_active <= 1'b0;
      seq_step   <= '0;
      seq_finish <= 1'b0;
    end else begin
      seq_finish <= seq_active && (seq_step == 7'd65);
      if (sums_ready) begin
        seq_active <= 1'b1;
        seq_step   <= '0;
      end else if (seq_finish) begin
        seq_active <= 1'b0;
      end else if (seq_active) begin
        seq_step <= seq_step + 7'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cordic_load <= 1'b0;
    end else begin
      cordic_load <= sums_ready || (seq_active && ((seq_step == 7'd15) || (seq_step == 7'd31)));
    end
  end

  always_ff @(posedge core_clk) begin
    if (sums_ready) begin
      seq_set  <= group_set;
      seq_addr <= group_addr;
    end
  end

  // Sums held for the CORDIC
  always_ff @(posedge core_clk) begin
    if (sums_ready) begin
      hold_i[0] <= sum_i[0];
      hold_i[1] <= sum_i[1];
      hold_i[2] <= sum_i[2];
      hold_q[0] <= sum_q[0];
      hold_q[1] <= sum_q[1];
      hold_q[2] <= sum_q[2];
    end else if (cordic_load) begin
      hold_i[0] <= hold_i[1];
      hold_i[1] <= hold_i[2];
      hold_q[0] <= hold_q[1];
      hold_q[1] <= hold_q[2];
    end
  end

  // CORDIC
  assign negative = hold_i[0][15];
  assign start_x = negative ? -18'(hold_i[0]) : 18'(hold_i[0]);
  assign start_y = negative ? -18'(hold_q[0]) : 18'(hold_q[0]);

  // Shift by one-hot select
  always_comb begin
    shifted_x = '0;
    shifted_y = '0;
    for (int i = 0; i < 14; i++) begin
      shifted_x = shifted_x | ((cordic_x >>> i) & $signed({18{cordic_select[i]}}));
      shifted_y = shifted_y | ((cordic_y >>> i) & $signed({18{cordic_select[i]}}));
    end
  end

  // Angle for the next iteration
  always_comb begin
    case (cordic_select)
      14'h0001: next_angle = 16'd4836;
      14'h0002: next_angle = 16'd2555;
      14'h0004: next_angle = 16'd1297;
      14'h0008: next_angle = 16'd651;
      14'h0010: next_angle = 16'd326;
      14'h0020: next_angle = 16'd163;
      14'h0040: next_angle = 16'd81;
      14'h0080: next_angle = 16'd41;
      14'h0100: next_angle = 16'd20;
      14'h0200: next_angle = 16'd10;
      14'h0400: next_angle = 16'd5;
      14'h0800: next_angle = 16'd3;
      default:  next_angle = 16'd1;
    endcase
  end

  // Both directions, picked by the sign of y
  assign x_plus  = cordic_x + shifted_y;
  assign x_minus = cordic_x - shifted_y;
  assign y_plus  = cordic_y + shifted_x;
  assign y_minus = cordic_y - shifted_x;
  assign z_plus  = cordic_z + angle;
  assign z_minus = cordic_z - angle;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cordic_run  <= 1'b0;
      cordic_done <= 1'b0;
    end else begin
      cordic_done <= cordic_run && cordic_select[13];
      if (cordic_load) begin
        cordic_run <= 1'b1;
      end else if (cordic_select[13]) begin
        cordic_run <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (cordic_load) begin
      cordic_x     <= start_x;
      cordic_y     <= start_y;
      cordic_z     <= negative ? 16'h8000 : 16'h0000;
      cordic_select <= 14'd1;
      angle        <= 16'd8192;
    end else if (cordic_run) begin
      cordic_select <= cordic_select << 1;
      angle        <= next_angle;
      if (!cordic_y[17]) begin
        cordic_x <= x_plus;
        cordic_y <= y_minus;
        cordic_z <= z_plus;
      end else begin
        cordic_x <= x_minus;
        cordic_y <= y_plus;
        cordic_z <= z_minus;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (cordic_done) begin
      phase_word <= {cordic_z, phase_word[47:16]};
    end
  end

  // Scale and combine
  always_ff @(posedge core_clk) begin
    if (sums_ready) begin
      scale_band <= '0;
    end else if (cordic_done) begin
      scale_band <= scale_band + 2'd1;
    end
  end

  // A configuration copy lands on the commit pop, while group 63 of the
  // ending epoch is still being scaled, so each group keeps the scales that
  // were in force at its last sample.
  logic [47:0] group_scale;

  always_ff @(posedge core_clk) begin
    if (group_end_pop) begin
      group_scale <= cfg_tone_scale;
    end
  end

  always_comb begin
    case (scale_band)
      2'd0:    band_scale = group_scale[15:0];
      2'd1:    band_scale = group_scale[31:16];
      default: band_scale = group_scale[47:32];
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      multiply_run <= 1'b0;
    end else if (cordic_done) begin
      multiply_run <= 1'b1;
    end else if (multiply_last) begin
      multiply_run <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (cordic_done) begin
      multiplicand <= 32'($signed(cordic_z));
      multiplier   <= band_scale;
      multiply_bit <= '0;
    end else if (multiply_run) begin
      multiplicand <= multiplicand <<< 1;
      multiplier   <= multiplier >> 1;
      multiply_bit <= multiply_bit + 4'd1;
    end
  end

  // The scale's top bit weighs -2^15, so its partial product goes in
  // inverted with a carry. The addend is registered to keep the gating out
  // of the 34-bit adder.
  assign multiply_last = multiply_run && (multiply_bit == 4'd15);
  assign partial = multiplier[0] ? 34'(multiplicand) : 34'sd0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !multiply_run) begin
      addend   <= '0;
      carry_in <= 1'b0;
    end else begin
      addend   <= multiply_last ? ~partial : partial;
      carry_in <= multiply_last;
    end
  end

  // Error sum in two 17-bit halves
  // The low half's carry out is added into the high half a cycle later. The
  // addend is zero once the multiplier stops, so the sum is exact one cycle
  // after the last addend.
  assign error_low_sum = {1'b0, error_sum[16:0]} + {1'b0, addend[16:0]} + 18'(carry_in);
  assign error_high_sum = error_sum[33:17] + addend[33:17] + 17'(error_carry);

  always_ff @(posedge core_clk) begin
    if (sums_ready) begin
      error_sum   <= '0;
      error_carry <= 1'b0;
    end else begin
      error_sum   <= {error_high_sum, error_low_sum[16:0]};
      error_carry <= error_low_sum[17];
    end
  end

  assign error_fits = (error_sum[33:30] == 4'b0000) || (error_sum[33:30] == 4'b1111);
  assign timing_error = error_fits ? error_sum[30:15] : (error_sum[33] ? 16'h8000 : 16'h7FFF);

  // History write
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      hist_wen <= '0;
    end else if (seq_finish) begin
      hist_wen <= seq_set ? 2'b10 : 2'b01;
    end else begin
      hist_wen <= '0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (seq_finish) begin
      hist_waddr <= seq_addr;
      hist_wdata <= {phase_word, timing_error};
    end
  end

  // Latency monitor
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      latency_count <= '0;
    end else if (group_end_pop) begin
      latency_count <= 7'd1;
    end else if (latency_count != 7'h7F) begin
      latency_count <= latency_count + 7'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      latency_max <= '0;
    end else if ((hist_wen != 2'b00) && (latency_count > latency_max)) begin
      latency_max <= latency_count;
    end
  end

  assign corr_lat_max = {9'd0, latency_max};

endmodule
