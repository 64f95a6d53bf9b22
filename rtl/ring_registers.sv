// Ring-side configuration registers and read map
module ring_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [7:0]  address,
  input  logic        write,
  input  logic [15:0] write_data,
  output logic [15:0] read_data,
  output logic        config_written,
  output logic        run,
  output logic [95:0] tone_incr,
  output logic [47:0] tone_scale,
  input  logic        copy_pending,
  input  logic [2:0]  lane_up,
  input  logic        aligned,
  input  logic        time_base_started,
  input  logic [15:0] align_loss_count,
  input  logic [15:0] block_count,
  input  logic [15:0] incr_drop_count,
  input  logic [15:0] dump_drop0_count,
  input  logic [15:0] dump_drop1_count,
  input  logic [15:0] corr_lat_max,
  input  logic [15:0] exit_spread_max
);

  localparam logic [15:0] ID_VALUE = 16'hA1C0;
  localparam int TONE_WORDS = 9;

  logic [16*TONE_WORDS-1:0] tone_words;

  // Configuration writes
  assign config_written = write && address >= 8'h01 && address <= 8'h0A;

  always_ff @(posedge clk) begin
    if (!rst_n)
      run <= 1'b0;
    else if (write && address == 8'h01)
      run <= write_data[0];
  end

  // Tone words at 0x02 to 0x0A, one clock gate each. A gate also opens while
  // in reset, so its word clears like any other register.
  for (genvar index = 0; index < TONE_WORDS; index++) begin : g_tone_word
    logic        word_clk;
    logic [15:0] word;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n || (write && address == 8'(index + 2))),
      .test_enable (test_mode),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (!rst_n)
        word <= '0;
      else
        word <= write_data;
    end

    assign tone_words[16*index +: 16] = word;
  end

  assign tone_incr = tone_words[95:0];
  assign tone_scale = tone_words[143:96];

  // Read map
  always_comb begin
    case (address)
      8'h00: read_data = ID_VALUE;
      8'h01: read_data = {15'd0, run};
      8'h02: read_data = tone_incr[15:0];
      8'h03: read_data = tone_incr[31:16];
      8'h04: read_data = tone_incr[47:32];
      8'h05: read_data = tone_incr[63:48];
      8'h06: read_data = tone_incr[79:64];
      8'h07: read_data = tone_incr[95:80];
      8'h08: read_data = tone_scale[15:0];
      8'h09: read_data = tone_scale[31:16];
      8'h0A: read_data = tone_scale[47:32];
      8'h10: read_data = {10'd0, time_base_started, copy_pending, aligned, lane_up};
      8'h11: read_data = align_loss_count;
      8'h12: read_data = block_count;
      8'h13: read_data = incr_drop_count;
      8'h14: read_data = dump_drop0_count;
      8'h15: read_data = dump_drop1_count;
      8'h16: read_data = corr_lat_max;
      8'h17: read_data = exit_spread_max;
      default: read_data = 16'd0;
    endcase
  end

endmodule
