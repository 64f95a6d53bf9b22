// Channel-state port for one engine pair and its memory.
// In each slot window the pair's word 0 is saved and its dump bodies are
// passed to the dump collector, then both words of the next channels are
// read and streamed to the engines as eight beats each. All of it is timed
// from the common window counter. One 256-bit shift chain serves both ways:
// xfer beats shift in to form a word to write, and read words load in
// parallel and shift out as load beats. Word-1 writes from the receiver use
// any memory cycle that the window leaves free.
module state_port #(
  parameter bit DUMP_FIRST = 1'b1
) (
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

  output logic         mem_cen,
  output logic         mem_wen,
  output logic [5:0]   mem_addr,
  output logic [255:0] mem_wdata,
  input  logic [255:0] mem_rdata,

  output logic [2:0]   xfer_sel,
  input  logic [63:0]  xfer_data_0,
  input  logic [63:0]  xfer_data_1,
  output logic [63:0]  xfer_beat,
  output logic [1:0]   ld_valid,
  output logic [2:0]   ld_beat,
  output logic [63:0]  ld_data
);

  // Window schedule. The collector takes dump beats from the even port of a
  // queue in cycles 5 to 14 and from the odd one in 15 to 24, so the even
  // port dumps first and saves second, and the odd port the other way round.
  localparam int DUMP_AT   = DUMP_FIRST ? 0 : 10;
  localparam int SAVE_AT   = DUMP_FIRST ? 10 : 0;
  localparam int READ_AT   = 22;
  localparam int SHIFT_LAG = 4;

  logic [5:0] save_step;
  logic [5:0] dump_step;
  logic [5:0] read_step;
  logic       saving;
  logic       dumping;
  logic       reading;
  logic       engine_read;

  assign save_step = window - 6'(SAVE_AT);
  assign dump_step = window - 6'(DUMP_AT);
  assign read_step = window - 6'(READ_AT);
  assign saving    = window_active && save_on && save_step < 6'd8;
  assign dumping   = window_active && save_on && dump_step < 6'd10;
  assign reading   = window_active && load_on && read_step < 6'd16;

  // Transfer select, common to the pair. A dump starts with body beat 3, so
  // the collector has the sequence number and blank flag for the header.
  logic [2:0] dump_sel;

  always_comb begin
    case (dump_step)
      6'd0, 6'd4, 6'd5, 6'd9: dump_sel = 3'd7;
      6'd1, 6'd6:             dump_sel = 3'd4;
      6'd2, 6'd7:             dump_sel = 3'd5;
      default:                dump_sel = 3'd6;
    endcase
  end

  always_ff @(posedge clk) begin
    if (saving)
      xfer_sel <= {1'b0, save_step[1:0]};
    else if (dumping)
      xfer_sel <= dump_sel;
  end

  // Returned beats reach the chain four cycles after their select
  logic [5:0] take_save_step;
  logic [5:0] take_dump_step;
  logic       take_0;
  logic       take_1;
  logic       load_next;
  logic       chain_load;
  logic       chain_shift;

  assign take_save_step = window - 6'(SAVE_AT + SHIFT_LAG);
  assign take_dump_step = window - 6'(DUMP_AT + SHIFT_LAG);

  always_comb begin
    take_0 = 1'b0;
    take_1 = 1'b0;
    if (window_active && save_on) begin
      if (take_save_step < 6'd4)
        take_0 = 1'b1;
      else if (take_save_step < 6'd8)
        take_1 = 1'b1;
      if (take_dump_step < 6'd5)
        take_0 = 1'b1;
      else if (take_dump_step < 6'd10)
        take_1 = 1'b1;
    end
  end

  // The chain loads when read data arrives, the cycle after the read. Load
  // and shift have their own flops so each chain bit needs a single AND-OR.
  assign load_next = mem_cen && !mem_wen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_load  <= 1'b0;
      chain_shift <= 1'b1;
    end else begin
      chain_load  <= load_next;
      chain_shift <= !load_next;
    end
  end

  // Shift chain: xfer_beat, then chain[2], chain[1], chain[0]
  logic [63:0] chain [3];

  always_ff @(posedge clk) begin
    xfer_beat <= ({64{take_0}} & xfer_data_0) | ({64{take_1}} & xfer_data_1)
               | ({64{chain_load}} & mem_rdata[255:192]);
    chain[2]  <= ({64{chain_shift}} & xfer_beat) | ({64{chain_load}} & mem_rdata[191:128]);
    chain[1]  <= ({64{chain_shift}} & chain[2]) | ({64{chain_load}} & mem_rdata[127:64]);
    chain[0]  <= ({64{chain_shift}} & chain[1]) | ({64{chain_load}} & mem_rdata[63:0]);
  end

  assign ld_data = chain[0];

  // Load beats, engine 0 of the pair first
  logic [5:0] beat_step;

  assign beat_step = window - 6'(READ_AT + 2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ld_valid <= '0;
    end else begin
      ld_valid[0] <= window_active && load_on && beat_step < 6'd8;
      ld_valid[1] <= window_active && load_on && beat_step >= 6'd8 && beat_step < 6'd16;
    end
  end

  always_ff @(posedge clk) begin
    ld_beat <= beat_step[2:0];
  end

  // Memory schedule. Saves write word 0 of the previous slot's channels when
  // the last beat sits in xfer_beat; loads read word 0 and word 1 of engine 0
  // then engine 1, one read every four cycles.
  logic [3:0] saved_slot;
  logic       save_write;
  logic [5:0] engine_entry;

  assign saved_slot  = slot - 4'd1;
  assign save_write  = window_active && save_on
                       && (save_step == 6'(SHIFT_LAG + 3) || save_step == 6'(SHIFT_LAG + 7));
  assign engine_read = reading && read_step[1:0] == 2'd0;

  always_comb begin
    if (save_write)
      engine_entry = {1'b0, saved_slot, 1'b0} + (save_step[3] ? 6'd22 : 6'd0);
    else
      engine_entry = {1'b0, slot, read_step[2]} + (read_step[3] ? 6'd22 : 6'd0);
  end

  // A word-1 write never meets an engine access, and waits out the fence
  assign incr_grant = incr_request && !incr_fence && !save_write && !engine_read && !init_write;

  logic write_save;
  logic write_incr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_cen    <= 1'b0;
      mem_wen    <= 1'b0;
      write_save <= 1'b0;
      write_incr <= 1'b0;
    end else begin
      mem_cen    <= init_write || save_write || engine_read || incr_grant;
      mem_wen    <= init_write || save_write || incr_grant;
      write_save <= save_write;
      write_incr <= incr_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (init_write)
      mem_addr <= init_entry;
    else if (save_write || engine_read)
      mem_addr <= engine_entry;
    else
      mem_addr <= incr_entry;
  end

  // Neither select is set during the clearing after reset, so it writes zero
  assign mem_wdata = ({256{write_save}} & {xfer_beat, chain[2], chain[1], chain[0]})
                   | ({256{write_incr}} & incr_word);

endmodule
