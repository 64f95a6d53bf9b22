// Elastic buffer of 16 entries that carries one lane's samples from rclk
// into core_clk, with Gray pointers crossing each way. The buffer restarts
// as one unit. The core drops core_open whenever either side is in reset,
// the lane clears its write pointer only after it has seen that, and the
// core reopens once the lane has acknowledged the clear and both sides are
// out of reset.
module lane_rx (
  input  logic        rclk,
  input  logic        lane_rst_n,
  input  logic [17:0] lane_data,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        pop,
  output logic        lane_up,
  output logic        head_valid,
  output logic [16:0] head_data,
  output logic        overflow
);

  localparam int DEPTH = 16;
  localparam int PTR_WIDTH = 5;

  // Lane side
  logic                 lane_alive;
  logic                 open_at_lane;
  logic                 lane_open;
  logic [PTR_WIDTH-2:0] write_address;
  logic [PTR_WIDTH-1:0] write_gray;
  logic [PTR_WIDTH-1:0] read_gray_at_lane;
  logic                 full;
  logic                 sample_in;
  logic                 write_entry;
  logic                 overflow_toggle;
  logic [16:0]          entries [DEPTH];

  // Core side
  logic                 core_open;
  logic                 run;
  logic                 lane_alive_at_core;
  logic                 open_at_core;
  logic [PTR_WIDTH-1:0] write_gray_at_core;
  logic [PTR_WIDTH-2:0] read_address;
  logic [PTR_WIDTH-1:0] read_gray;
  logic                 read_entry;
  logic                 overflow_at_core;
  logic                 overflow_seen;

  reset_sync u_lane_reset (
    .clk       (rclk),
    .test_mode (test_mode),
    .rst_in_n  (lane_rst_n),
    .rst_out_n (lane_alive)
  );

  // Core state into the lane domain
  // These synchronizers are left out of the lane reset because the write
  // pointer must hold still until the core has stopped reading.
  sync_2ff u_open_sync (
    .clk   (rclk),
    .rst_n (1'b1),
    .d     (core_open),
    .q     (open_at_lane)
  );

  for (genvar bit_index = 0; bit_index < PTR_WIDTH; bit_index++) begin : g_read_sync
    sync_2ff u_sync (
      .clk   (rclk),
      .rst_n (1'b1),
      .d     (read_gray[bit_index]),
      .q     (read_gray_at_lane[bit_index])
    );
  end

  // Clear acknowledge
  always_ff @(posedge rclk) begin
    lane_open <= open_at_lane;
  end

  // Write side
  assign full = (write_gray == {~read_gray_at_lane[4:3], read_gray_at_lane[2:0]});
  assign sample_in = lane_data[17] && lane_alive && lane_open;
  assign write_entry = sample_in && !full;

  gray_pointer #(
    .WIDTH (PTR_WIDTH)
  ) u_write_pointer (
    .clk       (rclk),
    .clear     (!open_at_lane),
    .increment (write_entry),
    .address   (write_address),
    .gray      (write_gray)
  );

  always_ff @(posedge rclk) begin
    if (write_entry) begin
      entries[write_address] <= lane_data[16:0];
    end
  end

  // Dropped sample
  always_ff @(posedge rclk) begin
    if (!lane_alive) begin
      overflow_toggle <= 1'b0;
    end else if (sample_in && full) begin
      overflow_toggle <= !overflow_toggle;
    end
  end

  // Lane state into the core domain
  sync_2ff u_alive_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (lane_alive),
    .q     (lane_alive_at_core)
  );

  // Resets to "still open". A short core reset then waits for the lane to
  // see the stop before the core reopens.
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (lane_open),
    .q     (open_at_core)
  );

  for (genvar bit_index = 0; bit_index < PTR_WIDTH; bit_index++) begin : g_write_sync
    sync_2ff u_sync (
      .clk   (core_clk),
      .rst_n (core_rst_n),
      .d     (write_gray[bit_index]),
      .q     (write_gray_at_core[bit_index])
    );
  end

  sync_2ff u_overflow_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (overflow_toggle),
    .q     (overflow_at_core)
  );

  // Stop, clear and reopen
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !lane_alive_at_core) begin
      core_open <= 1'b0;
      run       <= 1'b0;
    end else if (!core_open) begin
      core_open <= !open_at_core;
    end else begin
      run <= open_at_core;
    end
  end

  assign lane_up = run && lane_alive_at_core;

  // Read side
  assign head_valid = lane_up && (write_gray_at_core != read_gray);
  assign head_data = entries[read_address];
  assign read_entry = pop && head_valid;

  gray_pointer #(
    .WIDTH (PTR_WIDTH)
  ) u_read_pointer (
    .clk       (core_clk),
    .clear     (!core_rst_n || !core_open),
    .increment (read_entry),
    .address   (read_address),
    .gray      (read_gray)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      overflow_seen <= 1'b0;
    end else begin
      overflow_seen <= overflow_at_core;
    end
  end

  assign overflow = lane_up && (overflow_at_core != overflow_seen);

endmodule
