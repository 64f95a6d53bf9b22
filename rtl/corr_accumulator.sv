// Carrier wipe-off and the early, prompt and late sums of one engine. A
// sample enters with its carrier index and its three chips, and passes
// through the table, the four products and the wipe-off sums before it lands
// in the six 24-bit accumulators four cycles later. The sums sit in one
// vector laid out as in word 0 (acc_ie in the low bits), so that loads and
// saves need no reordering.
module corr_accumulator (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:1]   load_strobe,
  input  logic [63:0]  load_data,
  input  logic         clear,
  input  logic         valid,
  input  logic [15:0]  sample,
  input  logic [3:0]   index,
  input  logic         early,
  input  logic         prompt,
  input  logic         late,
  output logic [143:0] sums
);

  // Carrier table
  logic signed [3:0] cos_now;
  logic signed [3:0] sin_now;
  logic signed [3:0] cos_value;
  logic signed [3:0] sin_value;
  logic        [15:0] sample_table;
  logic        [2:0]  chips_table;
  logic               valid_table;

  carrier_table u_table (
    .index     (index),
    .cos_value (cos_now),
    .sin_value (sin_now)
  );

  always_ff @(posedge clk) begin
    cos_value    <= cos_now;
    sin_value    <= sin_now;
    sample_table <= sample;
    chips_table  <= {late, prompt, early};
  end

  // Products
  logic signed [7:0]  in_phase;
  logic signed [7:0]  quadrature;
  logic signed [11:0] product_ic;
  logic signed [11:0] product_qs;
  logic signed [11:0] product_qc;
  logic signed [11:0] product_is;
  logic        [2:0]  chips_product;
  logic               valid_product;

  assign in_phase   = sample_table[7:0];
  assign quadrature = sample_table[15:8];

  always_ff @(posedge clk) begin
    product_ic    <= in_phase * cos_value;
    product_qs    <= quadrature * sin_value;
    product_qc    <= quadrature * cos_value;
    product_is    <= in_phase * sin_value;
    chips_product <= chips_table;
  end

  // Wipe-off
  logic signed [11:0] mixed_i;
  logic signed [11:0] mixed_q;
  logic        [8:0]  wipe_i;
  logic        [8:0]  wipe_q;
  logic        [2:0]  chips_wipe;
  logic               valid_wipe;

  assign mixed_i = product_ic + product_qs;
  assign mixed_q = product_qc - product_is;

  always_ff @(posedge clk) begin
    wipe_i     <= 9'(mixed_i >>> 3);
    wipe_q     <= 9'(mixed_q >>> 3);
    chips_wipe <= chips_product;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_table   <= 1'b0;
      valid_product <= 1'b0;
      valid_wipe    <= 1'b0;
    end else begin
      valid_table   <= valid;
      valid_product <= valid_table;
      valid_wipe    <= valid_product;
    end
  end

  // Accumulators
  logic [143:0] sums_next;

  for (genvar lane = 0; lane < 6; lane++) begin : g_lane
    logic        negate;
    logic [23:0] term;

    assign negate = chips_wipe[lane / 2];
    assign term   = (lane % 2 == 0) ? {{15{wipe_i[8]}}, wipe_i} : {{15{wipe_q[8]}}, wipe_q};

    assign sums_next[24 * lane +: 24] = sums[24 * lane +: 24] + (negate ? ~term : term) + 24'(negate);
  end

  always_ff @(posedge clk) begin
    if (|load_strobe) begin
      if (load_strobe[1])
        sums[29:0] <= load_data[63:34];
      if (load_strobe[2])
        sums[93:30] <= load_data;
      if (load_strobe[3])
        sums[143:94] <= load_data[49:0];
    end else if (clear) begin
      sums <= '0;
    end else if (valid_wipe) begin
      sums <= sums_next;
    end
  end

endmodule
