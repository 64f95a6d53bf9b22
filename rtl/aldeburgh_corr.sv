// The top level aligns three lanes into the sample banks and the tone
// tracker, and the engines correlate every committed epoch as one block.
// Samples, corrections, slot control and the state-port buses leave their
// source through one register and enter each engine tile through one more,
// so that all engines see them in the same cycle.
module aldeburgh_corr #(
  parameter int ENGINES = 6
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        lane0_rclk,
  input  logic        lane0_rst_n,
  input  logic [17:0] lane0_data,
  input  logic        lane1_rclk,
  input  logic        lane1_rst_n,
  input  logic [17:0] lane1_data,
  input  logic        lane2_rclk,
  input  logic        lane2_rst_n,
  input  logic [17:0] lane2_data,

  input  logic [63:0] incr_axis_tdata,
  input  logic        incr_axis_tvalid,
  input  logic        incr_axis_tlast,
  output logic        incr_axis_tready,

  output logic [63:0] dump_axis_tdata,
  output logic        dump_axis_tvalid,
  output logic        dump_axis_tlast,
  input  logic        dump_axis_tready,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  input  logic        test_mode,
  input  logic        scan_en,
  // Only the engines' chains are connected here. The upper scan inputs feed
  // the top level's own chains, which are stitched in layout.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  localparam int TILES = ENGINES / 3;

  // Core reset
  logic core_reset_n;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .test_mode (test_mode),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_reset_n)
  );

  // Lanes
  logic [2:0]  lane_up;
  logic [2:0]  head_valid;
  logic [50:0] head_data;
  logic [2:0]  lane_pop;

  // The aligner watches the lane status, so the lane overflow flags have no
  // other use here.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0]  lane_overflow;
  /* verilator lint_on UNUSEDSIGNAL */

  lane_rx u_lane_rx_0 (
    .rclk       (lane0_rclk),
    .lane_rst_n (lane0_rst_n),
    .lane_data  (lane0_data),
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .test_mode  (test_mode),
    .pop        (lane_pop[0]),
    .lane_up    (lane_up[0]),
    .head_valid (head_valid[0]),
    .head_data  (head_data[16:0]),
    .overflow   (lane_overflow[0])
  );

  lane_rx u_lane_rx_1 (
    .rclk       (lane1_rclk),
    .lane_rst_n (lane1_rst_n),
    .lane_data  (lane1_data),
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .test_mode  (test_mode),
    .pop        (lane_pop[1]),
    .lane_up    (lane_up[1]),
    .head_valid (head_valid[1]),
    .head_data  (head_data[33:17]),
    .overflow   (lane_overflow[1])
  );

  lane_rx u_lane_rx_2 (
    .rclk       (lane2_rclk),
    .lane_rst_n (lane2_rst_n),
    .lane_data  (lane2_data),
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .test_mode  (test_mode),
    .pop        (lane_pop[2]),
    .lane_up    (lane_up[2]),
    .head_valid (head_valid[2]),
    .head_data  (head_data[50:34]),
    .overflow   (lane_overflow[2])
  );

  // Configuration and status
  logic        cfg_valid;
  logic        cfg_run;
  logic [95:0] cfg_tone_incr;
  logic [47:0] cfg_tone_scale;
  logic        chan_ready;

  // Alignment
  logic        pop;
  logic [47:0] pop_data;
  logic [9:0]  pop_index;
  logic        commit;
  logic        abort;
  logic        aligned;
  logic [15:0] exit_spread_max;

  // No alignment starts until the channel-state memories are clear
  lane_aligner u_lane_aligner (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .cfg_run         (cfg_run),
    .cfg_valid       (cfg_valid && chan_ready),
    .lane_up         (lane_up),
    .head_valid      (head_valid),
    .head_data       (head_data),
    .lane_pop        (lane_pop),
    .pop             (pop),
    .pop_data        (pop_data),
    .pop_index       (pop_index),
    .commit          (commit),
    .abort           (abort),
    .aligned         (aligned),
    .exit_spread_max (exit_spread_max)
  );

  // Sample banks
  logic         write_set;
  logic [11:0]  bank_wen;
  logic [83:0]  bank_waddr;
  logic [767:0] bank_wdata;
  logic [11:0]  bank_ren;
  logic [83:0]  bank_raddr;
  logic [767:0] bank_rdata;

  bank_writer u_bank_writer (
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .pop        (pop),
    .pop_data   (pop_data),
    .pop_index  (pop_index),
    .commit     (commit),
    .write_set  (write_set),
    .bank_wen   (bank_wen),
    .bank_waddr (bank_waddr),
    .bank_wdata (bank_wdata)
  );

  mem_bank u_bank_l1_s0_a (
    .clk   (core_clk),
    .wen   (bank_wen[0]),
    .waddr (bank_waddr[6:0]),
    .wdata (bank_wdata[63:0]),
    .ren   (bank_ren[0]),
    .raddr (bank_raddr[6:0]),
    .rdata (bank_rdata[63:0])
  );

  mem_bank u_bank_l1_s0_b (
    .clk   (core_clk),
    .wen   (bank_wen[1]),
    .waddr (bank_waddr[13:7]),
    .wdata (bank_wdata[127:64]),
    .ren   (bank_ren[1]),
    .raddr (bank_raddr[13:7]),
    .rdata (bank_rdata[127:64])
  );

  mem_bank u_bank_l1_s1_a (
    .clk   (core_clk),
    .wen   (bank_wen[2]),
    .waddr (bank_waddr[20:14]),
    .wdata (bank_wdata[191:128]),
    .ren   (bank_ren[2]),
    .raddr (bank_raddr[20:14]),
    .rdata (bank_rdata[191:128])
  );

  mem_bank u_bank_l1_s1_b (
    .clk   (core_clk),
    .wen   (bank_wen[3]),
    .waddr (bank_waddr[27:21]),
    .wdata (bank_wdata[255:192]),
    .ren   (bank_ren[3]),
    .raddr (bank_raddr[27:21]),
    .rdata (bank_rdata[255:192])
  );

  mem_bank u_bank_l2_s0_a (
    .clk   (core_clk),
    .wen   (bank_wen[4]),
    .waddr (bank_waddr[34:28]),
    .wdata (bank_wdata[319:256]),
    .ren   (bank_ren[4]),
    .raddr (bank_raddr[34:28]),
    .rdata (bank_rdata[319:256])
  );

  mem_bank u_bank_l2_s0_b (
    .clk   (core_clk),
    .wen   (bank_wen[5]),
    .waddr (bank_waddr[41:35]),
    .wdata (bank_wdata[383:320]),
    .ren   (bank_ren[5]),
    .raddr (bank_raddr[41:35]),
    .rdata (bank_rdata[383:320])
  );

  mem_bank u_bank_l2_s1_a (
    .clk   (core_clk),
    .wen   (bank_wen[6]),
    .waddr (bank_waddr[48:42]),
    .wdata (bank_wdata[447:384]),
    .ren   (bank_ren[6]),
    .raddr (bank_raddr[48:42]),
    .rdata (bank_rdata[447:384])
  );

  mem_bank u_bank_l2_s1_b (
    .clk   (core_clk),
    .wen   (bank_wen[7]),
    .waddr (bank_waddr[55:49]),
    .wdata (bank_wdata[511:448]),
    .ren   (bank_ren[7]),
    .raddr (bank_raddr[55:49]),
    .rdata (bank_rdata[511:448])
  );

  mem_bank u_bank_l5_s0_a (
    .clk   (core_clk),
    .wen   (bank_wen[8]),
    .waddr (bank_waddr[62:56]),
    .wdata (bank_wdata[575:512]),
    .ren   (bank_ren[8]),
    .raddr (bank_raddr[62:56]),
    .rdata (bank_rdata[575:512])
  );

  mem_bank u_bank_l5_s0_b (
    .clk   (core_clk),
    .wen   (bank_wen[9]),
    .waddr (bank_waddr[69:63]),
    .wdata (bank_wdata[639:576]),
    .ren   (bank_ren[9]),
    .raddr (bank_raddr[69:63]),
    .rdata (bank_rdata[639:576])
  );

  mem_bank u_bank_l5_s1_a (
    .clk   (core_clk),
    .wen   (bank_wen[10]),
    .waddr (bank_waddr[76:70]),
    .wdata (bank_wdata[703:640]),
    .ren   (bank_ren[10]),
    .raddr (bank_raddr[76:70]),
    .rdata (bank_rdata[703:640])
  );

  mem_bank u_bank_l5_s1_b (
    .clk   (core_clk),
    .wen   (bank_wen[11]),
    .waddr (bank_waddr[83:77]),
    .wdata (bank_wdata[767:704]),
    .ren   (bank_ren[11]),
    .raddr (bank_raddr[83:77]),
    .rdata (bank_rdata[767:704])
  );

  // Tone tracker and correction history
  logic [1:0]  hist_wen;
  logic [5:0]  hist_waddr;
  logic [63:0] hist_wdata;
  logic [15:0] corr_lat_max;
  logic [1:0]  hist_ren;
  logic [5:0]  hist_raddr;

  // The engines take only the timing error from a history entry
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] hist_rdata_0;
  logic [63:0] hist_rdata_1;
  /* verilator lint_on UNUSEDSIGNAL */

  tone_tracker u_tone_tracker (
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .pop            (pop),
    .pop_data       (pop_data),
    .pop_index      (pop_index),
    .abort          (abort),
    .write_set      (write_set),
    .cfg_tone_incr  (cfg_tone_incr),
    .cfg_tone_scale (cfg_tone_scale),
    .hist_wen       (hist_wen),
    .hist_waddr     (hist_waddr),
    .hist_wdata     (hist_wdata),
    .corr_lat_max   (corr_lat_max)
  );

  mem_hist u_hist_0 (
    .clk   (core_clk),
    .wen   (hist_wen[0]),
    .waddr (hist_waddr),
    .wdata (hist_wdata),
    .ren   (hist_ren[0]),
    .raddr (hist_raddr),
    .rdata (hist_rdata_0)
  );

  mem_hist u_hist_1 (
    .clk   (core_clk),
    .wen   (hist_wen[1]),
    .waddr (hist_waddr),
    .wdata (hist_wdata),
    .ren   (hist_ren[1]),
    .raddr (hist_raddr),
    .rdata (hist_rdata_1)
  );

  // Block schedule and sample reads
  logic        read_set;
  logic        samp_req;
  logic [9:0]  samp_index;
  logic        samp_zero;
  logic [47:0] samp_data;
  logic        samp_valid;
  logic        slot_start;
  logic        slot_end;
  logic        group_start;
  logic        blank;
  logic        corr_load;
  logic [15:0] corr_data;
  logic        state_start;
  logic        state_save;
  logic        state_load;
  logic [3:0]  state_slot;
  logic [47:0] stamp;
  logic        block_start;
  logic        time_base_started;

  block_seq u_block_seq (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .commit            (commit),
    .write_set         (write_set),
    .read_set          (read_set),
    .samp_req          (samp_req),
    .samp_index        (samp_index),
    .samp_zero         (samp_zero),
    .hist_ren          (hist_ren),
    .hist_raddr        (hist_raddr),
    .hist_error_0      (hist_rdata_0[15:0]),
    .hist_error_1      (hist_rdata_1[15:0]),
    .samp_valid        (samp_valid),
    .slot_start        (slot_start),
    .slot_end          (slot_end),
    .group_start       (group_start),
    .blank             (blank),
    .corr_load         (corr_load),
    .corr_data         (corr_data),
    .state_start       (state_start),
    .state_save        (state_save),
    .state_load        (state_load),
    .state_slot        (state_slot),
    .stamp             (stamp),
    .block_start       (block_start),
    .time_base_started (time_base_started)
  );

  bank_reader u_bank_reader (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .read_set   (read_set),
    .samp_req   (samp_req),
    .samp_index (samp_index),
    .samp_zero  (samp_zero),
    .bank_ren   (bank_ren),
    .bank_raddr (bank_raddr),
    .bank_rdata (bank_rdata),
    .samp_data  (samp_data)
  );

  // Channel manager and channel-state memories. Tile t keeps word 0 in
  // u_state_{2t} and word 1 in u_state_{2t+1}.
  logic [3:0]            state_cen;
  logic [3:0]            state_wen;
  logic [23:0]           state_addr;
  logic [1023:0]         state_wdata;
  logic [1023:0]         state_rdata;
  logic [3*TILES-1:0]    port_xfer_sel;
  logic [64*ENGINES-1:0] xfer_data;
  logic [ENGINES-1:0]    dump_due;
  logic [ENGINES-1:0]    port_ld_valid;
  logic [3*TILES-1:0]    port_ld_beat;
  logic [64*TILES-1:0]   port_ld_data;
  logic                  incr_drop;
  logic                  dump_drop0;
  logic                  dump_drop1;

  chan_mgr u_chan_mgr (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .config_valid     (cfg_valid),
    .incr_axis_tdata  (incr_axis_tdata),
    .incr_axis_tvalid (incr_axis_tvalid),
    .incr_axis_tlast  (incr_axis_tlast),
    .incr_axis_tready (incr_axis_tready),
    .state_start      (state_start),
    .state_save       (state_save),
    .state_load       (state_load),
    .state_slot       (state_slot),
    .stamp            (stamp),
    .state_cen        (state_cen),
    .state_wen        (state_wen),
    .state_addr       (state_addr),
    .state_wdata      (state_wdata),
    .state_rdata      (state_rdata),
    .xfer_sel         (port_xfer_sel),
    .xfer_data        (xfer_data),
    .dump_due         (dump_due),
    .ld_valid         (port_ld_valid),
    .ld_beat          (port_ld_beat),
    .ld_data          (port_ld_data),
    .dump_axis_tdata  (dump_axis_tdata),
    .dump_axis_tvalid (dump_axis_tvalid),
    .dump_axis_tlast  (dump_axis_tlast),
    .dump_axis_tready (dump_axis_tready),
    .ready            (chan_ready),
    .incr_drop        (incr_drop),
    .dump_drop0       (dump_drop0),
    .dump_drop1       (dump_drop1)
  );

  mem_state u_state_0 (
    .clk   (core_clk),
    .cen   (state_cen[0]),
    .wen   (state_wen[0]),
    .addr  (state_addr[5:0]),
    .wdata (state_wdata[255:0]),
    .rdata (state_rdata[255:0])
  );

  mem_state u_state_1 (
    .clk   (core_clk),
    .cen   (state_cen[1]),
    .wen   (state_wen[1]),
    .addr  (state_addr[11:6]),
    .wdata (state_wdata[511:256]),
    .rdata (state_rdata[511:256])
  );

  mem_state u_state_2 (
    .clk   (core_clk),
    .cen   (state_cen[2]),
    .wen   (state_wen[2]),
    .addr  (state_addr[17:12]),
    .wdata (state_wdata[767:512]),
    .rdata (state_rdata[767:512])
  );

  mem_state u_state_3 (
    .clk   (core_clk),
    .cen   (state_cen[3]),
    .wen   (state_wen[3]),
    .addr  (state_addr[23:18]),
    .wdata (state_wdata[1023:768]),
    .rdata (state_rdata[1023:768])
  );

  // Tile registers, one set per tile of three engines
  logic        tile_samp_valid  [TILES];
  logic [47:0] tile_samp_data   [TILES];
  logic        tile_slot_start  [TILES];
  logic        tile_slot_end    [TILES];
  logic        tile_group_start [TILES];
  logic        tile_blank       [TILES];
  logic        tile_corr_load   [TILES];
  logic [15:0] tile_corr_data   [TILES];
  logic [2:0]  tile_xfer_sel    [TILES];
  logic [2:0]  tile_ld_valid    [TILES];
  logic [2:0]  tile_ld_beat     [TILES];
  logic [63:0] tile_ld_data     [TILES];

  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
    always_ff @(posedge core_clk) begin
      if (!core_reset_n) begin
        tile_samp_valid[tile]  <= 1'b0;
        tile_slot_start[tile]  <= 1'b0;
        tile_slot_end[tile]    <= 1'b0;
        tile_group_start[tile] <= 1'b0;
        tile_corr_load[tile]   <= 1'b0;
        tile_ld_valid[tile]    <= '0;
      end else begin
        tile_samp_valid[tile]  <= samp_valid;
        tile_slot_start[tile]  <= slot_start;
        tile_slot_end[tile]    <= slot_end;
        tile_group_start[tile] <= group_start;
        tile_corr_load[tile]   <= corr_load;
        tile_ld_valid[tile]    <= port_ld_valid[3*tile +: 3];
      end
    end

    always_ff @(posedge core_clk) begin
      tile_samp_data[tile] <= samp_data;
      tile_blank[tile]     <= blank;
      tile_corr_data[tile] <= corr_data;
      tile_xfer_sel[tile]  <= port_xfer_sel[3*tile +: 3];
      tile_ld_beat[tile]   <= port_ld_beat[3*tile +: 3];
      tile_ld_data[tile]   <= port_ld_data[64*tile +: 64];
    end
  end

  // Engines
  logic [ENGINES-1:0] engine_scan_out;

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_engine
    localparam int TILE = engine / 3;

    corr_engine u_engine (
      .core_clk    (core_clk),
      .core_rst_n  (core_reset_n),
      .test_mode   (test_mode),
      .scan_en     (scan_en),
      .scan_in     (scan_in[engine]),
      .scan_out    (engine_scan_out[engine]),
      .samp_valid  (tile_samp_valid[TILE]),
      .samp_data   (tile_samp_data[TILE]),
      .slot_start  (tile_slot_start[TILE]),
      .slot_end    (tile_slot_end[TILE]),
      .group_start (tile_group_start[TILE]),
      .blank       (tile_blank[TILE]),
      .corr_load   (tile_corr_load[TILE]),
      .corr_data   (tile_corr_data[TILE]),
      .ld_valid    (tile_ld_valid[TILE][engine % 3]),
      .ld_beat     (tile_ld_beat[TILE]),
      .ld_data     (tile_ld_data[TILE]),
      .xfer_sel    (tile_xfer_sel[TILE]),
      .xfer_data   (xfer_data[64*engine +: 64]),
      .dump_due    (dump_due[engine])
    );
  end

  assign scan_out = {{(16 - ENGINES){1'b0}}, engine_scan_out};

  // Register ring
  ring_node u_ring_node (
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .ring_in_data      (ring_in_data),
    .ring_in_valid     (ring_in_valid),
    .ring_out_data     (ring_out_data),
    .ring_out_valid    (ring_out_valid),
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_n),
    .test_mode         (test_mode),
    .cfg_valid         (cfg_valid),
    .cfg_run           (cfg_run),
    .cfg_tone_incr     (cfg_tone_incr),
    .cfg_tone_scale    (cfg_tone_scale),
    .aligned           (aligned),
    .commit            (commit),
    .lane_up           (lane_up),
    .align_loss        (abort),
    .block_start       (block_start),
    .time_base_started (time_base_started),
    .incr_drop         (incr_drop),
    .dump_drop0        (dump_drop0),
    .dump_drop1        (dump_drop1),
    .corr_lat_max      (corr_lat_max),
    .exit_spread_max   (exit_spread_max)
  );

endmodule
