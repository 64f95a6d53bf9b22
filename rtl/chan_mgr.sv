// The channel manager clears both words of every used channel-state entry
// after reset. It then takes increment records into word 1, runs the state
// port of each tile through every slot window, and collects each tile's dump
// records into its queue for dump_axis. The window counter times every port
// and collector in step with the block sequencer.
module chan_mgr (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          config_valid,

  input  logic [63:0]   incr_axis_tdata,
  input  logic          incr_axis_tvalid,
  input  logic          incr_axis_tlast,
  output logic          incr_axis_tready,

  input  logic          state_start,
  input  logic          state_save,
  input  logic          state_load,
  input  logic [3:0]    state_slot,
  input  logic [47:0]   stamp,

  output logic [3:0]    state_cen,
  output logic [3:0]    state_wen,
  output logic [23:0]   state_addr,
  output logic [1023:0] state_wdata,
  input  logic [1023:0] state_rdata,

  output logic [5:0]    xfer_sel,
  input  logic [383:0]  xfer_data,
  input  logic [5:0]    dump_due,
  output logic [5:0]    ld_valid,
  output logic [5:0]    ld_beat,
  output logic [127:0]  ld_data,

  output logic [63:0]   dump_axis_tdata,
  output logic          dump_axis_tvalid,
  output logic          dump_axis_tlast,
  input  logic          dump_axis_tready,

  output logic          ready,
  output logic          incr_drop,
  output logic          dump_drop0,
  output logic          dump_drop1
);

  localparam int TILES       = 2;
  localparam int USED        = 33;
  localparam int WINDOW_LAST = 40;
  localparam int FENCE_FIRST = 7;
  localparam int FENCE_LAST  = 32;

  // Clearing after reset
  logic [5:0] init_entry;
  logic       init_write;

  assign init_write = !ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_entry <= '0;
      ready      <= 1'b0;
    end else if (init_write) begin
      init_entry <= init_entry + 6'd1;
      ready      <= init_entry == 6'(USED - 1);
    end
  end

  // Slot window
  logic       window_active;
  logic [5:0] window;
  logic       save_on;
  logic       load_on;
  logic [3:0] slot;
  logic       incr_fence;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_active <= 1'b0;
      window        <= '0;
    end else if (state_start) begin
      window_active <= 1'b1;
      window        <= '0;
    end else if (window_active) begin
      window_active <= window != 6'(WINDOW_LAST);
      window        <= window + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (state_start) begin
      save_on <= state_save;
      load_on <= state_load;
      slot    <= state_slot;
    end
  end

  // A record completed from 8 cycles before the first load read until the
  // last one is held until they are over. Its channel may be one of those
  // being loaded, and this gives a fixed rule for the block it reaches.
  assign incr_fence = window_active && load_on
                      && window >= 6'(FENCE_FIRST) && window <= 6'(FENCE_LAST);

  // Increment records
  logic         incr_request;
  logic         incr_tile;
  logic [5:0]   incr_entry;
  logic [255:0] incr_word;
  logic [1:0]   incr_grant;

  incr_receiver u_incr_receiver (
    .clk              (clk),
    .rst_n            (rst_n),
    .enable           (ready && config_valid),
    .incr_axis_tdata  (incr_axis_tdata),
    .incr_axis_tvalid (incr_axis_tvalid),
    .incr_axis_tlast  (incr_axis_tlast),
    .incr_axis_tready (incr_axis_tready),
    .request          (incr_request),
    .target_tile      (incr_tile),
    .target_entry     (incr_entry),
    .word             (incr_word),
    .grant            (|incr_grant),
    .drop             (incr_drop)
  );

  // State ports, one per tile. Memory 2t holds word 0 and 2t+1 word 1.
  logic [63:0] port_beat [TILES];

  for (genvar port = 0; port < TILES; port++) begin : g_port
    state_port u_state_port (
      .clk           (clk),
      .rst_n         (rst_n),
      .window_active (window_active),
      .window        (window),
      .save_on       (save_on),
      .load_on       (load_on),
      .slot          (slot),
      .init_write    (init_write),
      .init_entry    (init_entry),
      .incr_request  (incr_request && incr_tile == 1'(port)),
      .incr_fence    (incr_fence),
      .incr_entry    (incr_entry),
      .incr_word     (incr_word),
      .incr_grant    (incr_grant[port]),
      .word0_cen     (state_cen[2*port]),
      .word0_wen     (state_wen[2*port]),
      .word0_addr    (state_addr[12*port +: 6]),
      .word0_wdata   (state_wdata[512*port +: 256]),
      .word0_rdata   (state_rdata[512*port +: 256]),
      .word1_cen     (state_cen[2*port + 1]),
      .word1_wen     (state_wen[2*port + 1]),
      .word1_addr    (state_addr[12*port + 6 +: 6]),
      .word1_wdata   (state_wdata[512*port + 256 +: 256]),
      .word1_rdata   (state_rdata[512*port + 256 +: 256]),
      .xfer_sel      (xfer_sel[3*port +: 3]),
      .xfer_data_0   (xfer_data[192*port +: 64]),
      .xfer_data_1   (xfer_data[192*port + 64 +: 64]),
      .xfer_data_2   (xfer_data[192*port + 128 +: 64]),
      .xfer_beat     (port_beat[port]),
      .ld_valid      (ld_valid[3*port +: 3]),
      .ld_beat       (ld_beat[3*port +: 3]),
      .ld_data       (ld_data[64*port +: 64])
    );
  end

  // Dump collectors and queues, one per tile
  logic [3:0]  dump_slot;
  logic [1:0]  queue_wen;
  logic [6:0]  queue_waddr [2];
  logic [63:0] queue_wdata [2];
  logic [1:0]  queue_ren;
  logic [6:0]  queue_raddr [2];
  logic [63:0] queue_rdata [2];
  logic [1:0]  record_done;
  logic [1:0]  dump_drop;

  assign dump_slot  = slot - 4'd1;
  assign dump_drop0 = dump_drop[0];
  assign dump_drop1 = dump_drop[1];

  for (genvar queue = 0; queue < TILES; queue++) begin : g_collector
    dump_collector #(
      .QUEUE (queue)
    ) u_dump_collector (
      .clk           (clk),
      .rst_n         (rst_n),
      .window_active (window_active),
      .window        (window),
      .save_on       (save_on),
      .dump_slot     (dump_slot),
      .stamp         (stamp),
      .beat_in       (port_beat[queue]),
      .dump_due      (dump_due[3*queue +: 3]),
      .queue_wen     (queue_wen[queue]),
      .queue_waddr   (queue_waddr[queue]),
      .queue_wdata   (queue_wdata[queue]),
      .read_taken    (queue_ren[queue]),
      .record_done   (record_done[queue]),
      .drop          (dump_drop[queue])
    );
  end

  mem_bank u_queue_0 (
    .clk   (clk),
    .wen   (queue_wen[0]),
    .waddr (queue_waddr[0]),
    .wdata (queue_wdata[0]),
    .ren   (queue_ren[0]),
    .raddr (queue_raddr[0]),
    .rdata (queue_rdata[0])
  );

  mem_bank u_queue_1 (
    .clk   (clk),
    .wen   (queue_wen[1]),
    .waddr (queue_waddr[1]),
    .wdata (queue_wdata[1]),
    .ren   (queue_ren[1]),
    .raddr (queue_raddr[1]),
    .rdata (queue_rdata[1])
  );

  // Stream out
  stream_out u_stream_out (
    .clk              (clk),
    .rst_n            (rst_n),
    .record_done      (record_done),
    .queue_ren        (queue_ren),
    .queue_raddr_0    (queue_raddr[0]),
    .queue_raddr_1    (queue_raddr[1]),
    .queue_rdata_0    (queue_rdata[0]),
    .queue_rdata_1    (queue_rdata[1]),
    .dump_axis_tdata  (dump_axis_tdata),
    .dump_axis_tvalid (dump_axis_tvalid),
    .dump_axis_tlast  (dump_axis_tlast),
    .dump_axis_tready (dump_axis_tready)
  );

endmodule
