// Packs four samples per band into a bank word and writes it to the write
// set. Each band group has two register stages between the packing and its
// four banks, because the banks are spread along the north edge. The write
// set toggles on every commit.
module bank_writer (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         pop,
  input  logic [47:0]  pop_data,
  input  logic [9:0]   pop_index,
  input  logic         commit,
  output logic         write_set,
  output logic [11:0]  bank_wen,
  output logic [83:0]  bank_waddr,
  output logic [767:0] bank_wdata
);

  logic [1:0] lane;
  logic       word_done;

  assign lane = pop_index[1:0];
  assign word_done = pop && (lane == 2'd3);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_set <= 1'b0;
    end else if (pop && commit) begin
      write_set <= !write_set;
    end
  end

  for (genvar band = 0; band < 3; band++) begin : g_band
    logic [47:0] packed_samples;
    logic        launch_wen;
    logic [1:0]  launch_bank;
    logic [6:0]  launch_addr;
    logic [63:0] launch_data;
    logic [3:0]  out_wen;
    logic [6:0]  out_addr;
    logic [63:0] out_data;

    // Samples 0 to 2 of a word
    // Each slot is written by its own compare rather than an indexed part
    // select, which synthesis read wrongly here.
    always_ff @(posedge core_clk) begin
      if (pop && (lane == 2'd0)) begin
        packed_samples[15:0] <= pop_data[16*band +: 16];
      end
      if (pop && (lane == 2'd1)) begin
        packed_samples[31:16] <= pop_data[16*band +: 16];
      end
      if (pop && (lane == 2'd2)) begin
        packed_samples[47:32] <= pop_data[16*band +: 16];
      end
    end

    // Launch stage
    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        launch_wen <= 1'b0;
      end else begin
        launch_wen <= word_done;
      end
    end

    always_ff @(posedge core_clk) begin
      if (word_done) begin
        launch_bank <= {write_set, pop_index[9]};
        launch_addr <= pop_index[8:2];
        launch_data <= {pop_data[16*band +: 16], packed_samples};
      end
    end

    // Output stage, placed partway along the bank row
    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        out_wen <= '0;
      end else begin
        out_wen <= {3'b000, launch_wen} << launch_bank;
      end
    end

    always_ff @(posedge core_clk) begin
      if (launch_wen) begin
        out_addr <= launch_addr;
        out_data <= launch_data;
      end
    end

    assign bank_wen[4*band +: 4] = out_wen;

    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
      assign bank_waddr[7*(4*band+bank) +: 7] = out_addr;
      assign bank_wdata[64*(4*band+bank) +: 64] = out_data;
    end
  end

endmodule
