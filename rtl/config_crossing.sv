// Copies the configuration from the ring registers into the core shadows.
// The ring side loads its holding register as it raises request and leaves
// it alone until acknowledge has come back, so the core always takes a whole
// copy. The core takes it at once while not aligned, otherwise on a commit.
// The core also reports whether its shadows are valid, so that after a core
// reset the ring sends a copy without waiting for a write.
module config_crossing #(
  parameter int WIDTH = 145
) (
  input  logic             ring_clk,
  input  logic             ring_rst_n,
  input  logic [WIDTH-1:0] ring_config,
  input  logic             ring_config_written,
  output logic             ring_copy_pending,
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             test_mode,
  input  logic             aligned,
  input  logic             commit,
  output logic             cfg_valid,
  output logic [WIDTH-1:0] cfg_data
);

  logic             copy_wanted;
  logic             request;
  logic             acknowledge_ring;
  logic             shadows_valid_ring;
  logic             start;
  logic             holding_clk;
  logic [WIDTH-1:0] holding;

  logic             request_core;
  logic             acknowledge;
  logic             take;
  logic             shadow_clk;

  // Ring side
  sync_2ff u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_ring)
  );

  sync_2ff u_valid_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (cfg_valid),
    .q     (shadows_valid_ring)
  );

  assign start = !request && !acknowledge_ring && (copy_wanted || !shadows_valid_ring);

  // A write in the same cycle as start misses this copy, so it stays wanted.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      copy_wanted <= 1'b1;
      request <= 1'b0;
    end else begin
      copy_wanted <= ring_config_written || (copy_wanted && !start);
      if (start)
        request <= 1'b1;
      else if (acknowledge_ring)
        request <= 1'b0;
    end
  end

  // A ring reset withdraws request on its first edge and reloads holding one
  // ring cycle later, 20 ns on, when the core's synchronizer has long dropped
  // request_core (three core cycles), so no take meets the reload.
  clock_gate u_holding_gate (
    .clk         (ring_clk),
    .enable      (start),
    .test_enable (test_mode),
    .gated_clk   (holding_clk)
  );

  always_ff @(posedge holding_clk) begin
    holding <= ring_config;
  end

  assign ring_copy_pending = copy_wanted || request || !shadows_valid_ring;

  // Core side
  sync_2ff u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_core)
  );

  assign take = request_core && !acknowledge && (!aligned || commit);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      acknowledge <= 1'b0;
      cfg_valid <= 1'b0;
    end else if (take) begin
      acknowledge <= 1'b1;
      cfg_valid <= 1'b1;
    end else if (!request_core) begin
      acknowledge <= 1'b0;
    end
  end

  // Holding register crosses unsynchronized, qualified by take
  clock_gate u_shadow_gate (
    .clk         (core_clk),
    .enable      (take),
    .test_enable (test_mode),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    cfg_data <= holding;
  end

endmodule
