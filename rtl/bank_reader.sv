// Reads the engine samples from the banks of the read set. Every fourth
// sample request reads one word per band, from half A for samples 0 to 511
// and from half B for the rest. Each bank's output is captured in flops
// beside the bank, and the band's sample is picked from them one cycle
// later, four cycles after its request.
module bank_reader (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         read_set,
  input  logic         samp_req,
  input  logic [9:0]   samp_index,
  input  logic         samp_zero,

  output logic [11:0]  bank_ren,
  output logic [83:0]  bank_raddr,
  input  logic [767:0] bank_rdata,

  output logic [47:0]  samp_data
);

  localparam int BANDS = 3;
  localparam int BANKS = 12;

  // Read issue
  logic       word_read;
  logic [6:0] band_address [BANDS];

  assign word_read = samp_req && samp_index[1:0] == 2'd0 && !samp_zero;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_read
    localparam bit SET  = bank[1];
    localparam bit HALF = bank[0];

    always_ff @(posedge clk) begin
      if (!rst_n)
        bank_ren[bank] <= 1'b0;
      else
        bank_ren[bank] <= word_read && read_set == SET && samp_index[9] == HALF;
    end

    assign bank_raddr[7*bank +: 7] = band_address[bank / 4];
  end

  // One address register per band, so each sits by its own four banks
  for (genvar band = 0; band < BANDS; band++) begin : g_address
    always_ff @(posedge clk) begin
      if (word_read)
        band_address[band] <= samp_index[8:2];
    end
  end

  // Request pipeline
  logic [2:0] zero_stage;
  logic [1:0] lane_stage [3];
  logic       half_stage [3];

  always_ff @(posedge clk) begin
    zero_stage    <= {zero_stage[1:0], samp_zero};
    lane_stage[0] <= samp_index[1:0];
    half_stage[0] <= samp_index[9];
    for (int stage = 1; stage < 3; stage++) begin
      lane_stage[stage] <= lane_stage[stage-1];
      half_stage[stage] <= half_stage[stage-1];
    end
  end

  // Capture beside the banks. Read data holds until the next read, so the
  // flops load every cycle and need no enable.
  logic [63:0] captured [BANKS];

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_capture
    always_ff @(posedge clk) begin
      captured[bank] <= bank_rdata[64*bank +: 64];
    end
  end

  // Sample select. The lane of a word is picked in the cycle after its
  // capture and the three that follow, before the next read lands.
  logic [1:0] word_bank;
  logic [1:0] lane;

  assign word_bank = {read_set, half_stage[2]};
  assign lane      = lane_stage[2];

  for (genvar band = 0; band < BANDS; band++) begin : g_select
    logic [63:0] word;

    assign word = captured[band*4 + int'(word_bank)];

    always_ff @(posedge clk) begin
      if (zero_stage[2])
        samp_data[16*band +: 16] <= '0;
      else
        samp_data[16*band +: 16] <= word[16*lane +: 16];
    end
  end

endmodule
