// Register ring node. Bytes pass from ring_in to ring_out through one
// register stage, and a frame addressed to this node reads or writes a
// register on its way through. Every configuration write, ring reset and core
// reset sends a full copy of the configuration to the core shadows, and the
// core sends a snapshot of its status and counters back without pause.
module ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_mode,
  output logic        cfg_valid,
  output logic        cfg_run,
  output logic [95:0] cfg_tone_incr,
  output logic [47:0] cfg_tone_scale,
  input  logic        aligned,
  input  logic        commit,
  input  logic [2:0]  lane_up,
  input  logic        align_loss,
  input  logic        block_start,
  input  logic        time_base_started,
  input  logic        incr_drop,
  input  logic        dump_drop0,
  input  logic        dump_drop1,
  input  logic [15:0] corr_lat_max,
  input  logic [15:0] exit_spread_max
);

  localparam int CONFIG_WIDTH = 1 + 96 + 48;
  localparam int STATUS_WIDTH = 5 + 7 * 16;

  logic                    ring_reset_n;

  logic [7:0]              register_address;
  logic [15:0]             register_read_data;
  logic                    register_write;
  logic [15:0]             register_write_data;

  logic                    run;
  logic [95:0]             tone_incr;
  logic [47:0]             tone_scale;
  logic                    config_written;
  logic                    copy_pending;
  logic [CONFIG_WIDTH-1:0] shadow;

  logic [15:0]             align_loss_count;
  logic [15:0]             block_count;
  logic [15:0]             incr_drop_count;
  logic [15:0]             dump_drop0_count;
  logic [15:0]             dump_drop1_count;
  logic [STATUS_WIDTH-1:0] core_status;
  logic [STATUS_WIDTH-1:0] ring_status;

  logic [2:0]              ring_lane_up;
  logic                    ring_aligned;
  logic                    ring_time_base_started;
  logic [15:0]             ring_align_loss_count;
  logic [15:0]             ring_block_count;
  logic [15:0]             ring_incr_drop_count;
  logic [15:0]             ring_dump_drop0_count;
  logic [15:0]             ring_dump_drop1_count;
  logic [15:0]             ring_corr_lat_max;
  logic [15:0]             ring_exit_spread_max;

  // Ring reset
  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .test_mode (test_mode),
    .rst_in_n  (ring_rst_n),
    .rst_out_n (ring_reset_n)
  );

  // Frames and registers
  ring_frame u_frame (
    .clk                 (ring_clk),
    .rst_n               (ring_reset_n),
    .in_data             (ring_in_data),
    .in_valid            (ring_in_valid),
    .out_data            (ring_out_data),
    .out_valid           (ring_out_valid),
    .register_address    (register_address),
    .register_read_data  (register_read_data),
    .register_write      (register_write),
    .register_write_data (register_write_data)
  );

  ring_registers u_registers (
    .clk               (ring_clk),
    .rst_n             (ring_reset_n),
    .test_mode         (test_mode),
    .address           (register_address),
    .write             (register_write),
    .write_data        (register_write_data),
    .read_data         (register_read_data),
    .config_written    (config_written),
    .run               (run),
    .tone_incr         (tone_incr),
    .tone_scale        (tone_scale),
    .copy_pending      (copy_pending),
    .lane_up           (ring_lane_up),
    .aligned           (ring_aligned),
    .time_base_started (ring_time_base_started),
    .align_loss_count  (ring_align_loss_count),
    .block_count       (ring_block_count),
    .incr_drop_count   (ring_incr_drop_count),
    .dump_drop0_count  (ring_dump_drop0_count),
    .dump_drop1_count  (ring_dump_drop1_count),
    .corr_lat_max      (ring_corr_lat_max),
    .exit_spread_max   (ring_exit_spread_max)
  );

  // Configuration copy
  config_crossing #(
    .WIDTH (CONFIG_WIDTH)
  ) u_config (
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_reset_n),
    .ring_config         ({tone_scale, tone_incr, run}),
    .ring_config_written (config_written),
    .ring_copy_pending   (copy_pending),
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .test_mode           (test_mode),
    .aligned             (aligned),
    .commit              (commit),
    .cfg_valid           (cfg_valid),
    .cfg_data            (shadow)
  );

  // The shadows have no reset, so RUN is held low until the first copy lands.
  assign cfg_run = cfg_valid && shadow[0];
  assign cfg_tone_incr = shadow[96:1];
  assign cfg_tone_scale = shadow[144:97];

  // Status counters and copy
  status_counters u_counters (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .align_loss       (align_loss),
    .block_start      (block_start),
    .incr_drop        (incr_drop),
    .dump_drop0       (dump_drop0),
    .dump_drop1       (dump_drop1),
    .align_loss_count (align_loss_count),
    .block_count      (block_count),
    .incr_drop_count  (incr_drop_count),
    .dump_drop0_count (dump_drop0_count),
    .dump_drop1_count (dump_drop1_count)
  );

  assign core_status = {
    exit_spread_max,
    corr_lat_max,
    dump_drop1_count,
    dump_drop0_count,
    incr_drop_count,
    block_count,
    align_loss_count,
    time_base_started,
    aligned,
    lane_up
  };

  status_crossing #(
    .WIDTH (STATUS_WIDTH)
  ) u_status (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .test_mode   (test_mode),
    .core_status (core_status),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_reset_n),
    .ring_status (ring_status)
  );

  assign {
    ring_exit_spread_max,
    ring_corr_lat_max,
    ring_dump_drop1_count,
    ring_dump_drop0_count,
    ring_incr_drop_count,
    ring_block_count,
    ring_align_loss_count,
    ring_time_base_started,
    ring_aligned,
    ring_lane_up
  } = ring_status;

endmodule
