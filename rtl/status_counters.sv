// Core status event counters, 16 bits, wrapping
module status_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        align_loss,
  input  logic        block_start,
  input  logic        incr_drop,
  input  logic        dump_drop0,
  input  logic        dump_drop1,
  output logic [15:0] align_loss_count,
  output logic [15:0] block_count,
  output logic [15:0] incr_drop_count,
  output logic [15:0] dump_drop0_count,
  output logic [15:0] dump_drop1_count
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_loss_count <= '0;
      block_count <= '0;
      incr_drop_count <= '0;
      dump_drop0_count <= '0;
      dump_drop1_count <= '0;
    end else begin
      if (align_loss)
        align_loss_count <= align_loss_count + 16'd1;
      if (block_start)
        block_count <= block_count + 16'd1;
      if (incr_drop)
        incr_drop_count <= incr_drop_count + 16'd1;
      if (dump_drop0)
        dump_drop0_count <= dump_drop0_count + 16'd1;
      if (dump_drop1)
        dump_drop1_count <= dump_drop1_count + 16'd1;
    end
  end

endmodule
