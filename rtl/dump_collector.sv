// Dump collector for one queue and its four engines.
// The two state ports of the queue pass dump beats in a fixed order, each
// engine as body beat 3 and then beats 0 to 3, so records come in engine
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

  input  logic [63:0] beat_even,
  input  logic [63:0] beat_odd,
  input  logic [3:0]  dump_due,

  output logic        queue_wen,
  output logic [6:0]  queue_waddr,
  output logic [63:0] queue_wdata,
  input  logic        read_taken,

  output logic        record_done,
  output logic        drop
);

  localparam int EVEN_FIRST   = 5;
  localparam int ODD_FIRST    = 15;
  localparam int DEPTH        = 128;
  localparam int RECORD_BEATS = 5;

  // Dump beats from the ports
  logic        from_even;
  logic        from_odd;
  logic [63:0] collected;

  assign from_even = window >= 6'(EVEN_FIRST) && window < 6'(ODD_FIRST);
  assign from_odd  = window >= 6'(ODD_FIRST) && window < 6'(ODD_FIRST + 10);

  always_ff @(posedge clk) begin
    collected <= ({64{from_even}} & beat_even) | ({64{from_odd}} & beat_odd);
  end

  // Dump flags are sampled once the engines' end state has settled
  logic       start;
  logic [3:0] due_in;
  logic [3:0] due;

  assign start = window_active && save_on && window == 6'(EVEN_FIRST);

  always_ff @(posedge clk) begin
    due_in <= dump_due;
    if (start)
      due <= due_in;
  end

  // Record position
  logic       collecting;
  logic [1:0] engine;
  logic [2:0] beat;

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
      if (beat == 3'(RECORD_BEATS - 1)) begin
        beat       <= '0;
        engine     <= engine + 2'd1;
        collecting <= engine != 2'd3;
      end else begin
        beat <= beat + 3'd1;
      end
    end
  end

  // Room check on the header beat
  logic [7:0] used;
  logic       header;
  logic       wanted;
  logic       room;
  logic       taken;
  logic       keep;
  logic       write;

  assign header = collecting && beat == 3'd0;
  assign wanted = due[engine];
  assign room   = used <= 8'(DEPTH - RECORD_BEATS);
  assign taken  = header && wanted && room;
  assign write  = header ? taken : collecting && keep;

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

  assign channel = 7'(11 * 4 * QUEUE) + 7'(11) * {5'd0, engine} + {3'd0, dump_slot};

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
      record_done <= collecting && keep && beat == 3'(RECORD_BEATS - 1);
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
