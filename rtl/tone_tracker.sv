// Measures the sampling-clock timing error of every 16-sample group from the
// reference tone in each band. One table lookup and one mixer serve the three
// bands in turn, three cycles per sample, and the per-band tone phases and
// group sums rotate through their adders. At the end of a group one CORDIC
// finds the three phases band by band, a shift-add multiplier scales and sums
// them, and the result goes to the history.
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
  logic [31:0] tone_incr;
  logic [3:0]  table_index;
  logic signed [3:0] cos_value;
  logic signed [3:0] sin_value;

  // Mixer pipeline
  logic              table_valid;
  logic              table_first;
  logic              table_end;
  logic signed [7:0] table_i;
  logic signed [7:0] table_q;
  logic signed [3:0] table_cos;
  logic signed [3:0] table_sin;
  logic               product_valid;
  logic               product_first;
  logic               product_end;
  logic signed [11:0] product_ic;
  logic signed [11:0] product_qs;
  logic signed [11:0] product_qc;
  logic signed [11:0] product_is;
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
  logic [3:0]         cordic_shift;
  logic signed [17:0] shifted_x;
  logic signed [17:0] shifted_y;
  logic [15:0]        angle;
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
  // The increment for the next band is selected a cycle ahead to leave the
  // 32-bit adder alone in its cycle.
  always_ff @(posedge core_clk) begin
    if (pop) begin
      tone_incr <= cfg_tone_incr[31:0];
    end else if (mix_band == 2'd0) begin
      tone_incr <= cfg_tone_incr[63:32];
    end else begin
      tone_incr <= cfg_tone_incr[95:64];
    end
  end

  assign table_index = tone_phase[0][31:28];

  always_ff @(posedge core_clk) begin
    if (pop && (pop_index == 10'd0)) begin
      tone_phase[0] <= '0;
      tone_phase[1] <= '0;
      tone_phase[2] <= '0;
    end else if (mix_active) begin
      tone_phase[0] <= tone_phase[1];
      tone_phase[1] <= tone_phase[2];
      tone_phase[2] <= tone_phase[0] + tone_incr;
    end
  end

  carrier_table u_table (
    .index     (table_index),
    .cos_value (cos_value),
    .sin_value (sin_value)
  );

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
      table_cos   <= cos_value;
      table_sin   <= sin_value;
    end
  end

  // Product stage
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
      product_ic    <= 12'(table_i) * 12'(table_cos);
      product_qs    <= 12'(table_q) * 12'(table_sin);
      product_qc    <= 12'(table_q) * 12'(table_cos);
      product_is    <= 12'(table_i) * 12'(table_sin);
    end
  end

  // Mix stage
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
      mix_i     <= product_ic + product_qs;
      mix_q     <= product_qc - product_is;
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
  // works through the next slot. All strobes are registered.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      seq_active <= 1'b0;
      seq_step   <= '0;
      seq_finish <= 1'b0;
    end else begin
      seq_finish <= seq_active && (seq_step == 7'd64);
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
  assign shifted_x = cordic_x >>> cordic_shift;
  assign shifted_y = cordic_y >>> cordic_shift;

  always_comb begin
    case (cordic_shift)
      4'd0:    angle = 16'd8192;
      4'd1:    angle = 16'd4836;
      4'd2:    angle = 16'd2555;
      4'd3:    angle = 16'd1297;
      4'd4:    angle = 16'd651;
      4'd5:    angle = 16'd326;
      4'd6:    angle = 16'd163;
      4'd7:    angle = 16'd81;
      4'd8:    angle = 16'd41;
      4'd9:    angle = 16'd20;
      4'd10:   angle = 16'd10;
      4'd11:   angle = 16'd5;
      4'd12:   angle = 16'd3;
      default: angle = 16'd1;
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cordic_run  <= 1'b0;
      cordic_done <= 1'b0;
    end else begin
      cordic_done <= cordic_run && (cordic_shift == 4'd13);
      if (cordic_load) begin
        cordic_run <= 1'b1;
      end else if (cordic_shift == 4'd13) begin
        cordic_run <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (cordic_load) begin
      cordic_x     <= start_x;
      cordic_y     <= start_y;
      cordic_z     <= negative ? 16'h8000 : 16'h0000;
      cordic_shift <= '0;
    end else if (cordic_run) begin
      cordic_shift <= cordic_shift + 4'd1;
      if (!cordic_y[17]) begin
        cordic_x <= cordic_x + shifted_y;
        cordic_y <= cordic_y - shifted_x;
        cordic_z <= cordic_z + angle;
      end else begin
        cordic_x <= cordic_x - shifted_y;
        cordic_y <= cordic_y + shifted_x;
        cordic_z <= cordic_z - angle;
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

  always_ff @(posedge core_clk) begin
    if (sums_ready) begin
      error_sum <= '0;
    end else begin
      error_sum <= error_sum + addend + 34'(carry_in);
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
