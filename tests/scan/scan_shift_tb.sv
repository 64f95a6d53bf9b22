// Scan shift bench for a placed or routed netlist of either level
`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 16;
`else
  localparam int CHAINS = 1;
`endif
  localparam int MAX_CYCLES = 65536;

  logic              clk;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  // Every clock at 100 MHz, in phase
  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

`ifdef SCAN_TOP
  aldeburgh_corr dut (
    .core_clk         (clk),
    .core_rst_n       (1'b1),
    .lane0_rclk       (clk),
    .lane0_rst_n      (1'b1),
    .lane0_data       (18'd0),
    .lane1_rclk       (clk),
    .lane1_rst_n      (1'b1),
    .lane1_data       (18'd0),
    .lane2_rclk       (clk),
    .lane2_rst_n      (1'b1),
    .lane2_data       (18'd0),
    .incr_axis_tdata  (64'd0),
    .incr_axis_tvalid (1'b0),
    .incr_axis_tlast  (1'b0),
    .incr_axis_tready (),
    .dump_axis_tdata  (),
    .dump_axis_tvalid (),
    .dump_axis_tlast  (),
    .dump_axis_tready (1'b1),
    .ring_clk         (clk),
    .ring_rst_n       (1'b1),
    .ring_in_data     (8'd0),
    .ring_in_valid    (1'b0),
    .ring_out_data    (),
    .ring_out_valid   (),
    .test_mode        (1'b1),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );
`else
  corr_engine dut (
    .core_clk    (clk),
    .core_rst_n  (1'b1),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .samp_valid  (1'b0),
    .samp_data   (48'd0),
    .slot_start  (1'b0),
    .slot_end    (1'b0),
    .group_start (1'b0),
    .blank       (1'b0),
    .corr_load   (1'b0),
    .corr_data   (16'd0),
    .ld_valid    (1'b0),
    .ld_beat     (3'd0),
    .ld_data     (64'd0),
    .xfer_sel    (3'd0),
    .xfer_data   (),
    .dump_due    ()
  );
`endif

  // Shift
  // Each cycle's scan_in is set at the falling edge, and scan_out is
  // recorded there before it changes.
  logic [CHAINS-1:0] pattern [MAX_CYCLES];
  string pattern_file;
  string output_file;
  int cycles;
  int output_handle;

  initial begin
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("outputs=%s", output_file)
        || !$value$plusargs("cycles=%d", cycles) || cycles >= MAX_CYCLES) begin
      $display("ERROR bench needs +patterns=FILE +outputs=FILE +cycles=N (N < %0d)", MAX_CYCLES);
      $finish;
    end
    $readmemb(pattern_file, pattern, 0, cycles);
    output_handle = $fopen(output_file, "w");
    scan_in = pattern[0];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      @(negedge clk);
      $fdisplay(output_handle, "%b", scan_out);
      scan_in = pattern[cycle + 1];
    end
    $fclose(output_handle);
    $display("DONE %0d cycles", cycles);
    $finish;
  end

endmodule
