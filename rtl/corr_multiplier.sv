// Forms the group correction (e * carr_incr) >>> 16 for a timing error e in
// a radix-4 Booth multiply of eight cycles, least significant digit first.
// Each step adds one digit's multiple of carr_incr and shifts right by two,
// so the 16 bits below the result fall out on the way and only a 33-bit
// partial product is kept. A replay reruns the last error for a new
// carr_incr, and a new error cuts it short unless a group has started since,
// in which case the replay is that group's correction and the error waits.
module corr_multiplier (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        capture,
  input  logic        replay,
  input  logic        group_mark,
  input  logic [15:0] error_in,
  input  logic [31:0] carr_incr,
  input  logic        take,
  output logic [31:0] correction
);

  logic        [15:0] error;
  logic        [15:0] pending;
  logic               previous;
  logic        [3:0]  count;
  logic               busy;
  logic               queued;
  logic               grouped;
  logic               restart;
  logic signed [32:0] partial;
  logic        [31:0] product;

  // Booth digit
  logic [2:0]  digit_bits;
  logic        negative;
  logic        single;
  logic        double;
  logic [34:0] multiple;
  logic [34:0] addend;
  logic signed [34:0] sum;

  assign digit_bits = {pending[1:0], previous};
  assign negative   = digit_bits[2];
  assign single     = digit_bits[1] ^ digit_bits[0];
  assign double     = (digit_bits == 3'b100) | (digit_bits == 3'b011);

  always_comb begin
    multiple = '0;
    if (single)
      multiple = {3'b000, carr_incr};
    else if (double)
      multiple = {2'b00, carr_incr, 1'b0};
  end

  // A zero digit with the sign bit set (111) still adds zero, because ~0 + 1 wraps.
  assign addend = negative ? ~multiple : multiple;
  assign sum    = {{2{partial[32]}}, partial} + addend + 35'(negative);

  assign busy    = ~count[3];
  assign restart = replay | (capture & ~(busy & grouped)) | (queued & ~busy);

  always_ff @(posedge clk) begin
    if (capture)
      error <= error_in;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued  <= 1'b0;
      grouped <= 1'b0;
    end else if (restart) begin
      queued  <= 1'b0;
      grouped <= 1'b0;
    end else begin
      if (capture)
        queued <= 1'b1;
      if (group_mark)
        grouped <= 1'b1;
    end
  end

  // The digits shift out of a copy of the error, so that a restart for a new
  // carr_incr can replay the last error.
  always_ff @(posedge clk) begin
    if (restart) begin
      pending  <= capture ? error_in : error;
      previous <= 1'b0;
    end else begin
      pending  <= {2'b00, pending[15:2]};
      previous <= pending[1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      count <= 4'd8;
    else if (restart)
      count <= 4'd0;
    else if (busy)
      count <= count + 4'd1;
  end

  always_ff @(posedge clk) begin
    if (restart)
      partial <= '0;
    else if (busy)
      partial <= 33'(sum >>> 2);
  end

  // The result has its own register, because the next error may restart the
  // multiply before this group's take.
  always_ff @(posedge clk) begin
    if (!restart && count == 4'd7)
      product <= 32'(sum >>> 2);
  end

  always_ff @(posedge clk) begin
    if (take)
      correction <= product;
  end

endmodule
