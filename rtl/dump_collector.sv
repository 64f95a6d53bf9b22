// Collects the dump records of the three engines of a tile into one queue.
// The tile's state port passes each engine's dump beats in its turn, body
// beat 3 and then beats 0 to 3, nine cycles apart, so records come in engine
// order. Body beat 3 gives the header its sequence number and blank flag. A
// record is written whole when five entries are free, and otherwise dropped
// and counted.
module dump_collector #(
  parameter int QUEUE = 0
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        window_active,
  input  logic [5:0]  window,
  input  logic        save_on,
  input  logic [3:0]  dump_slot,
  input  logic [47:0] stamp,

  input  logic [63:0] beat_in,
  input  logic [2:0]  dump_due,

  output logic        queue_wen,
  output logic [6:0]  queue_waddr,
  output logic [63:0] queue_wdata,
  input  logic        read_taken,

  output logic        record_done,
  output logic        drop
);

  localparam int FIRST        = 5;
  localparam int TURN         = 9;
  localparam int DEPTH        = 128;
  localparam int RECORD_BEATS = 5;
  localparam int ENGINES      = 3;
  localparam int CHANNELS     = 11;

  logic [63:0] collected;

  always_ff @(posedge clk) begin
    collected <= beat_in;
  end

  // Dump flags are sampled once the engines' end state has settled
  logic       start;
  logic [2:0] due_in;
  logic [2:0] due;

  assign start = window_active && save_on && window == 6'(FIRST);

  always_ff @(posedge clk) begin
    due_in <= dump_due;
    if (start)
      due <= due_in;
  end

  // Record position. Each engine's turn is nine cycles, of which the first
  // five carry its record.
  logic       collecting;
  logic [1:0] engine;
  logic [3:0] beat;
  logic       last_beat;

  assign last_beat = beat == 4'(RECORD_BEATS - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collecting <= 1'b0;
      engine     <= '0;
      beat       <= '0;
    end else if (start) begin
      collecting <= 1'b1;
      engine     <= '0;
      beat       <= '0;
    end else if (collecting) begin
      if (beat == 4'(TURN - 1)) begin
        beat   <= '0;
        engine <= engine + 2'd1;
      end else begin
        beat <= beat + 4'd1;
      end
      if (last_beat && engine == 2'(ENGINES - 1))
        collecting <= 1'b0;
    end
  end

  // Room check on the header beat
  logic [7:0] used;
  logic       in_record;
  logic       header;
  logic       wanted;
  logic       room;
  logic       taken;
  logic       keep;
  logic       write;

  assign in_record = collecting && beat < 4'(RECORD_BEATS);
  assign header    = collecting && beat == 4'd0;
  assign wanted    = due[engine];
  assign room      = used <= 8'(DEPTH - RECORD_BEATS);
  assign taken     = header && wanted && room;
  assign write     = header ? taken : in_record && keep;

  always_ff @(posedge clk) begin
    if (header)
      keep <= taken;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      used <= '0;
    else
      used <= used + (taken ? 8'(RECORD_BEATS) : 8'd0) - {7'd0, read_taken};
  end

  // Header
  logic [6:0] channel;

  assign channel = 7'(ENGINES * CHANNELS * QUEUE) + 7'(CHANNELS) * {5'd0, engine} + {3'd0, dump_slot};

  // Queue write
  logic [6:0] write_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_wen     <= 1'b0;
      write_pointer <= '0;
      record_done   <= 1'b0;
      drop          <= 1'b0;
    end else begin
      queue_wen   <= write;
      record_done <= collecting && keep && last_beat;
      drop        <= header && wanted && !room;
      if (write)
        write_pointer <= write_pointer + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    queue_waddr <= write_pointer;
    if (header)
      queue_wdata <= {1'b0, collected[62:55], channel, stamp};
    else
      queue_wdata <= collected;
  end

endmodule
