// Copies a status snapshot from the core to the ring side, without pause.
// The core loads its holding register as it raises request, only once the
// previous acknowledge has fallen, and keeps it still until acknowledge rises.
// The ring side captures the snapshot on the synchronized request. After a
// core reset the holding register stays still for 127 core cycles, so that a
// capture on a request that the reset withdrew ends before it reloads.
module status_crossing #(
  parameter int WIDTH = 117
) (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             test_mode,
  input  logic [WIDTH-1:0] core_status,
  input  logic             ring_clk,
  input  logic             ring_rst_n,
  output logic [WIDTH-1:0] ring_status
);

  logic             request;
  logic             acknowledge_core;
  logic             start;
  logic [6:0]       settle_count;
  logic             holding_clk;
  logic [WIDTH-1:0] holding;

  logic             request_ring;
  logic             acknowledge;
  logic             capture;
  logic             copy_clk;

  // Core side
  sync_2ff u_acknowledge_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_core)
  );

  // A request that the reset withdraws can still be captured on the ring
  // side's next three edges, 60 ns at 50 MHz. The count holds start low for
  // the first 127 core cycles after the reset ends, 106 ns at 1.2 GHz.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      settle_count <= '1;
    else if (settle_count != '0)
      settle_count <= settle_count - 7'd1;
  end

  assign start = !request && !acknowledge_core && (settle_count == '0);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      request <= 1'b0;
    else if (start)
      request <= 1'b1;
    else if (acknowledge_core)
      request <= 1'b0;
  end

  clock_gate u_holding_gate (
    .clk         (core_clk),
    .enable      (start),
    .test_enable (test_mode),
    .gated_clk   (holding_clk)
  );

  always_ff @(posedge holding_clk) begin
    holding <= core_status;
  end

  // Holding still while the ring side can capture it
  always_ff @(posedge core_clk) begin
    if (start && !test_mode)
      assert (!request_ring || acknowledge)
        else $error("status_crossing: holding reloaded while the ring side can still capture it");
  end

  // Ring side
  sync_2ff u_request_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (request),
    .q     (request_ring)
  );

  assign capture = request_ring && !acknowledge;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      acknowledge <= 1'b0;
    else if (capture)
      acknowledge <= 1'b1;
    else if (!request_ring)
      acknowledge <= 1'b0;
  end

  // Holding register crosses unsynchronized, qualified by capture. The gate
  // also opens while in reset, so the copy clears.
  clock_gate u_copy_gate (
    .clk         (ring_clk),
    .enable      (capture || !ring_rst_n),
    .test_enable (test_mode),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (!ring_rst_n)
      ring_status <= '0;
    else
      ring_status <= holding;
  end

endmodule
