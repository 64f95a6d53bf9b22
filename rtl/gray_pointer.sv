// FIFO pointer with a registered Gray copy for the clock crossing
module gray_pointer #(
  parameter int WIDTH = 5
) (
  input  logic             clk,
  input  logic             clear,
  input  logic             increment,
  output logic [WIDTH-2:0] address,
  output logic [WIDTH-1:0] gray
);

  logic [WIDTH-1:0] binary;
  logic [WIDTH-1:0] binary_next;

  assign binary_next = binary + WIDTH'(1);

  // The Gray copy is registered in its own flops, because the synchronizer in
  // the other domain must see at most one bit change per increment.
  always_ff @(posedge clk) begin
    if (clear) begin
      binary <= '0;
      gray   <= '0;
    end else if (increment) begin
      binary <= binary_next;
      gray   <= binary_next ^ (binary_next >> 1);
    end
  end

  assign address = binary[WIDTH-2:0];

endmodule
