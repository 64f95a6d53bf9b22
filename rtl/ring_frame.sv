// Decodes ring frames and passes every valid byte on one cycle later. We
// count the bytes of a frame from ring reset, and a frame with hop 0 reads or
// writes the register named by its address byte. A read takes both bytes of
// the register on the data-low byte, so a status value cannot change between
// the two halves.
module ring_frame (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  in_data,
  input  logic        in_valid,
  output logic [7:0]  out_data,
  output logic        out_valid,
  output logic [7:0]  register_address,
  input  logic [15:0] register_read_data,
  output logic        register_write,
  output logic [15:0] register_write_data
);

  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;
  localparam logic [1:0] OP_RESPONSE = 2'd3;

  logic [1:0] position;
  logic [1:0] op;
  logic [5:0] hop;
  logic       request_frame;
  logic       addressed;
  logic       frame_read;
  logic       frame_write;
  logic [7:0] held_byte;
  logic [7:0] next_byte;

  // Header fields
  assign op = in_data[7:6];
  assign hop = in_data[5:0];
  assign request_frame = op == OP_WRITE || op == OP_READ;
  assign addressed = request_frame && hop == 6'd0;

  // Outgoing byte
  always_comb begin
    next_byte = in_data;
    case (position)
      2'd0: begin
        if (addressed)
          next_byte = {OP_RESPONSE, hop};
        else if (request_frame)
          next_byte = {op, hop - 6'd1};
      end
      2'd2: begin
        if (frame_read)
          next_byte = register_read_data[7:0];
      end
      2'd3: begin
        if (frame_read)
          next_byte = held_byte;
      end
      default: ;
    endcase
  end

  // Byte position and frame type
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= 2'd0;
    end else if (in_valid) begin
      position <= position + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && position == 2'd0) begin
      frame_read <= addressed && op == OP_READ;
      frame_write <= addressed && op == OP_WRITE;
    end
  end

  // Address, then data low or the high half of the read value
  always_ff @(posedge clk) begin
    if (in_valid && position == 2'd1)
      register_address <= in_data;
    if (in_valid && position == 2'd2)
      held_byte <= frame_read ? register_read_data[15:8] : in_data;
  end

  assign register_write = in_valid && position == 2'd3 && frame_write;
  assign register_write_data = {in_data, held_byte};

  // Output stage
  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    if (in_valid)
      out_data <= next_byte;
  end

endmodule
