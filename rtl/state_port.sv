// Channel-state port of one tile of three engines and its two memories. In
// each slot window every engine's dump body goes to the dump collector and
// its word 0 through the save chain to the word-0 memory, and the next cycle
// reads both words of its next channel into the load register, which sends
// them as eight beats while the later engines still dump and save. Engine j
// takes its turn nine cycles after engine j-1, and every step is decoded from
// the common window counter. Word-1 writes use any cycle of the word-1
// memory that the loads leave free.
module state_port (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         window_active,
  input  logic [5:0]   window,
  input  logic         save_on,
  input  logic         load_on,
  input  logic [3:0]   slot,

  input  logic         init_write,
  input  logic [5:0]   init_entry,

  input  logic         incr_request,
  input  logic         incr_fence,
  input  logic [5:0]   incr_entry,
  input  logic [255:0] incr_word,
  output logic         incr_grant,

  output logic         word0_cen,
  output logic         word0_wen,
  output logic [5:0]   word0_addr,
  output logic [255:0] word0_wdata,
  input  logic [255:0] word0_rdata,

  output logic         word1_cen,
  output logic         word1_wen,
  output logic [5:0]   word1_addr,
  output logic [255:0] word1_wdata,
  input  logic [255:0] word1_rdata,

  output logic [2:0]   xfer_sel,
  input  logic [63:0]  xfer_data_0,
  input  logic [63:0]  xfer_data_1,
  input  logic [63:0]  xfer_data_2,
  output logic [63:0]  xfer_beat,
  output logic [2:0]   ld_valid,
  output logic [2:0]   ld_beat,
  output logic [63:0]  ld_data
);

  localparam int TURN       = 9;
  localparam int SHIFT_LAG  = 4;
  localparam int WRITE_AT   = SHIFT_LAG + TURN - 1;
  localparam int READ_AT    = WRITE_AT + 1;
  localparam int BEATS_AT   = READ_AT + 2;
  localparam int CHANNELS   = 11;

  typedef struct packed {
    logic       valid;
    logic [1:0] engine;
    logic [3:0] step;
  } turn_t;

  // Engine and step of a turn, counted from the window cycle of its first
  // select. Cycles before it wrap to large values and decode as no turn.
  function automatic turn_t turn_at(input logic [5:0] position);
    turn_t turn;
    turn.valid = 1'b1;
    if (position < 6'(TURN)) begin
      turn.engine = 2'd0;
      turn.step   = position[3:0];
    end else if (position < 6'(2 * TURN)) begin
      turn.engine = 2'd1;
      turn.step   = 4'(position - 6'(TURN));
    end else if (position < 6'(3 * TURN)) begin
      turn.engine = 2'd2;
      turn.step   = 4'(position - 6'(2 * TURN));
    end else begin
      turn.valid  = 1'b0;
      turn.engine = 2'd0;
      turn.step   = 4'd0;
    end
    return turn;
  endfunction

  turn_t take_turn;
  turn_t read_turn;
  turn_t beat_turn;

  // The select is common to the tile, so its engine field has no use
  /* verilator lint_off UNUSEDSIGNAL */
  turn_t select_turn;
  /* verilator lint_on UNUSEDSIGNAL */

  assign select_turn = turn_at(window);
  assign take_turn   = turn_at(window - 6'(SHIFT_LAG));
  assign read_turn   = turn_at(window - 6'(READ_AT));
  assign beat_turn   = turn_at(window - 6'(BEATS_AT));

  // Transfer select, common to the tile. Steps 0 to 4 read the dump body
  // from beat 3 on, so that the collector has the sequence number and blank
  // flag for the header. Steps 5 to 8 read word 0 for the save.
  logic       selecting;
  logic [2:0] next_sel;

  assign selecting = window_active && save_on && select_turn.valid;

  always_comb begin
    case (select_turn.step)
      4'd1:    next_sel = 3'd4;
      4'd2:    next_sel = 3'd5;
      4'd3:    next_sel = 3'd6;
      4'd5:    next_sel = 3'd0;
      4'd6:    next_sel = 3'd1;
      4'd7:    next_sel = 3'd2;
      4'd8:    next_sel = 3'd3;
      default: next_sel = 3'd7;
    endcase
  end

  always_ff @(posedge clk) begin
    if (selecting)
      xfer_sel <= next_sel;
  end

  // Returned beats, SHIFT_LAG cycles after their select, from the engine
  // whose turn it is
  logic taking;
  logic take_0;
  logic take_1;
  logic take_2;

  assign taking = window_active && save_on && take_turn.valid;
  assign take_0 = taking && take_turn.engine == 2'd0;
  assign take_1 = taking && take_turn.engine == 2'd1;
  assign take_2 = taking && take_turn.engine == 2'd2;

  always_ff @(posedge clk) begin
    xfer_beat <= ({64{take_0}} & xfer_data_0) | ({64{take_1}} & xfer_data_1)
               | ({64{take_2}} & xfer_data_2);
  end

  // Save chain from xfer_beat through chain[2] and chain[1] to chain[0]. It
  // shifts every cycle, and the write takes it when the fourth save beat is
  // in xfer_beat.
  logic [63:0] chain [3];

  always_ff @(posedge clk) begin
    chain[2] <= xfer_beat;
    chain[1] <= chain[2];
    chain[0] <= chain[1];
  end

  // Memory schedule. Engine j saves word 0 of the slot just ended when its
  // last save beat is taken, and reads both words of its next channel in
  // the cycle after.
  logic       save_write;
  logic       engine_read;
  logic [3:0] saved_slot;
  logic [5:0] save_entry;
  logic [5:0] read_entry;

  assign save_write  = taking && take_turn.step == 4'(TURN - 1);
  assign engine_read = window_active && load_on && read_turn.valid && read_turn.step == 4'd0;
  assign saved_slot  = slot - 4'd1;

  always_comb begin
    case (take_turn.engine)
      2'd1:    save_entry = 6'(saved_slot) + 6'(CHANNELS);
      2'd2:    save_entry = 6'(saved_slot) + 6'(2 * CHANNELS);
      default: save_entry = 6'(saved_slot);
    endcase
    case (read_turn.engine)
      2'd1:    read_entry = 6'(slot) + 6'(CHANNELS);
      2'd2:    read_entry = 6'(slot) + 6'(2 * CHANNELS);
      default: read_entry = 6'(slot);
    endcase
  end

  // A word-1 write never meets a load, and waits out the fence
  assign incr_grant = incr_request && !incr_fence && !engine_read && !init_write;

  logic write_save;
  logic write_incr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word0_cen  <= 1'b0;
      word0_wen  <= 1'b0;
      word1_cen  <= 1'b0;
      word1_wen  <= 1'b0;
      write_save <= 1'b0;
      write_incr <= 1'b0;
    end else begin
      word0_cen  <= init_write || save_write || engine_read;
      word0_wen  <= init_write || save_write;
      word1_cen  <= init_write || engine_read || incr_grant;
      word1_wen  <= init_write || incr_grant;
      write_save <= save_write;
      write_incr <= incr_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (init_write)
      word0_addr <= init_entry;
    else if (save_write)
      word0_addr <= save_entry;
    else
      word0_addr <= read_entry;

    if (init_write)
      word1_addr <= init_entry;
    else if (engine_read)
      word1_addr <= read_entry;
    else
      word1_addr <= incr_entry;
  end

  // Neither select is set during the clearing after reset, so it writes zero
  assign word0_wdata = {256{write_save}} & {xfer_beat, chain[2], chain[1], chain[0]};
  assign word1_wdata = {256{write_incr}} & incr_word;

  // Load register. It takes both words the cycle after the read and shifts
  // them out toward beat 0. Load and shift have their own flops, so each bit
  // needs a single AND-OR.
  logic        load_next;
  logic        load_take;
  logic        load_shift;
  logic [63:0] load [8];

  assign load_next = word0_cen && !word0_wen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_take  <= 1'b0;
      load_shift <= 1'b1;
    end else begin
      load_take  <= load_next;
      load_shift <= !load_next;
    end
  end

  for (genvar beat = 0; beat < 8; beat++) begin : g_load
    logic [63:0] read_beat;
    logic [63:0] next_beat;

    if (beat < 4) begin : g_word0
      assign read_beat = word0_rdata[64*beat +: 64];
    end else begin : g_word1
      assign read_beat = word1_rdata[64*(beat-4) +: 64];
    end

    if (beat < 7) begin : g_next
      assign next_beat = load[beat+1];
    end else begin : g_top
      assign next_beat = '0;
    end

    always_ff @(posedge clk) begin
      load[beat] <= ({64{load_take}} & read_beat) | ({64{load_shift}} & next_beat);
    end
  end

  assign ld_data = load[0];

  // Load beats, each engine on its own valid
  logic beating;

  assign beating = window_active && load_on && beat_turn.valid && beat_turn.step < 4'd8;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ld_valid <= '0;
    end else begin
      ld_valid[0] <= beating && beat_turn.engine == 2'd0;
      ld_valid[1] <= beating && beat_turn.engine == 2'd1;
      ld_valid[2] <= beating && beat_turn.engine == 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    ld_beat <= beat_turn.step[2:0];
  end

endmodule
