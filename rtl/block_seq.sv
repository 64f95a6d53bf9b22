// The sequencer starts a block one cycle after a commit, or as a blank block
// 128 cycles after a block was due when no commit came. Blocks are due every
// 12,288 cycles after the last one, so blank blocks keep the epoch cadence.
// A block runs 11 slots of 1,088 cycles and a final 64-cycle window for the
// last saves (12,032 cycles). Every action is decoded from the slot and phase
// counters at fixed offsets, so that samples, corrections and slot control
// meet at the engines.
module block_seq (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        commit,
  input  logic        write_set,

  output logic        read_set,
  output logic        samp_req,
  output logic [9:0]  samp_index,
  output logic        samp_zero,

  output logic [1:0]  hist_ren,
  output logic [5:0]  hist_raddr,
  input  logic [15:0] hist_error_0,
  input  logic [15:0] hist_error_1,

  output logic        samp_valid,
  output logic        slot_start,
  output logic        slot_end,
  output logic        group_start,
  output logic        blank,
  output logic        corr_load,
  output logic [15:0] corr_data,

  output logic        state_start,
  output logic        state_save,
  output logic        state_load,
  output logic [3:0]  state_slot,
  output logic [47:0] stamp,

  output logic        block_start,
  output logic        time_base_started
);

  localparam int SLOT_CYCLES    = 1088;
  localparam int LAST_SLOT      = 10;
  localparam int FINAL_WINDOW   = 11;
  localparam int WINDOW_CYCLES  = 64;
  localparam int BLANK_TIMEOUT  = 12288 + 128;
  localparam int BLANK_LATE     = 128;
  localparam int DEFER_FROM     = 1024;
  localparam int BLOCK_CYCLES   = FINAL_WINDOW * SLOT_CYCLES + WINDOW_CYCLES;
  localparam int SWAP_MARGIN    = 128;

  // Phase of each action within a slot. A sample request reaches the engine
  // pins 6 cycles later, a history read 5, an engine control 2.
  localparam int REQUEST_FIRST  = 58;
  localparam int REQUEST_LAST   = REQUEST_FIRST + 1023;
  localparam int CONTROL_FIRST  = 62;
  localparam int CONTROL_LAST   = CONTROL_FIRST + 1023;
  localparam int HISTORY_FIRST  = 47;
  localparam int HISTORY_LAST   = HISTORY_FIRST + 63 * 16;
  localparam int STATE_PHASE    = 16;

  logic        commit_q;
  logic        commit_set;
  logic        running;
  logic [3:0]  slot;
  logic [10:0] phase;
  logic [13:0] since_start;
  logic        pending;
  logic        pending_set;
  logic        blank_block;
  logic [37:0] block_number;

  logic        block_end;
  logic        late_in_block;
  logic        start_commit;
  logic        start_pending;
  logic        start_blank;
  logic        start;

  // Commit input
  always_ff @(posedge clk) begin
    if (!rst_n)
      commit_q <= 1'b0;
    else
      commit_q <= commit;
  end

  // The bank writer toggles its set on the commit, so the set seen with the
  // commit is the one just written.
  always_ff @(posedge clk) begin
    if (commit)
      commit_set <= write_set;
  end

  // Block start
  assign block_end     = running && slot == 4'(FINAL_WINDOW) && phase == 11'(WINDOW_CYCLES - 1);
  assign late_in_block = slot == 4'(FINAL_WINDOW) || (slot == 4'(LAST_SLOT) && phase >= 11'(DEFER_FROM));
  // A commit in the last cycle of the 128 (commit) or one cycle before
  // (commit_q) came in time, so it holds the blank start back and starts its
  // own block.
  assign start_commit  = commit_q && !running;
  assign start_pending = pending && !running;
  assign start_blank   = time_base_started && !running && !pending && !commit && !commit_q
                         && since_start == 14'(BLANK_TIMEOUT);
  assign start         = start_commit || start_pending || start_blank;

  // A commit in the last 128 cycles of a running block waits for its end, so
  // it still finishes before the next commit. An earlier one can only come
  // while a blank block runs after alignment came back. Its epoch is not
  // correlated, but it restarts the blank timer so the next commit finds the
  // engines free.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (start_pending) begin
      pending <= 1'b0;
    end else if (commit_q && running && late_in_block) begin
      pending <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (commit_q && running)
      pending_set <= commit_set;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since_start <= '0;
    end else if (start_blank) begin
      since_start <= 14'(BLANK_LATE + 1);
    end else if (start || (commit_q && running && !late_in_block)) begin
      since_start <= 14'd1;
    end else if (since_start != 14'(BLANK_TIMEOUT)) begin
      since_start <= since_start + 14'd1;
    end
  end

  // Swap margin. A block started by a commit must end at least 128 cycles
  // before the next commit swaps the bank sets, or the epochs and the blocks
  // drift apart. After a blank block the commits may come anywhere, since
  // alignment was lost, so only commits after a committed block are checked.
  always_ff @(posedge clk) begin
    if (rst_n && commit && time_base_started && !blank_block)
      assert (!running && since_start >= 14'(BLOCK_CYCLES + SWAP_MARGIN))
        else $error("block_seq: a block ended %0d cycles before the next swap, fewer than %0d",
                    int'(since_start) - BLOCK_CYCLES, SWAP_MARGIN);
  end

  // Slot and phase counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      slot    <= '0;
      phase   <= '0;
    end else if (start) begin
      running <= 1'b1;
      slot    <= '0;
      phase   <= '0;
    end else if (block_end) begin
      running <= 1'b0;
    end else if (running) begin
      if (phase == 11'(SLOT_CYCLES - 1)) begin
        slot  <= slot + 4'd1;
        phase <= '0;
      end else begin
        phase <= phase + 11'd1;
      end
    end
  end

  // Block number and time base
  // The block count steps one cycle after the start, because the start
  // decode is deep. The first stamp of the block is read much later.
  logic block_advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      time_base_started <= 1'b0;
      block_number      <= '0;
      block_start       <= 1'b0;
      block_advance     <= 1'b0;
    end else begin
      block_start   <= start;
      block_advance <= start && time_base_started;
      if (start)
        time_base_started <= 1'b1;
      if (block_advance)
        block_number <= block_number + 38'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      blank_block <= start_blank;
      if (start_commit)
        read_set <= commit_set;
      else if (start_pending)
        read_set <= pending_set;
    end
  end

  assign stamp = {block_number, 10'h3ff};

  // Phase decode
  logic in_slot;
  logic request_now;
  logic control_now;
  logic history_now;
  logic state_now;

  assign in_slot     = running && slot <= 4'(LAST_SLOT);
  assign request_now = in_slot && phase >= 11'(REQUEST_FIRST) && phase <= 11'(REQUEST_LAST);
  assign control_now = in_slot && phase >= 11'(CONTROL_FIRST) && phase <= 11'(CONTROL_LAST);
  assign history_now = in_slot && phase >= 11'(HISTORY_FIRST) && phase <= 11'(HISTORY_LAST)
                       && phase[3:0] == 4'hf;
  assign state_now   = running && phase == 11'(STATE_PHASE);

  // Bank reader requests
  always_ff @(posedge clk) begin
    if (!rst_n)
      samp_req <= 1'b0;
    else
      samp_req <= request_now;
  end

  always_ff @(posedge clk) begin
    samp_index <= 10'(phase - 11'(REQUEST_FIRST));
    samp_zero  <= blank_block;
  end

  // Engine slot control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      samp_valid  <= 1'b0;
      slot_start  <= 1'b0;
      slot_end    <= 1'b0;
      group_start <= 1'b0;
      blank       <= 1'b0;
    end else begin
      samp_valid  <= control_now;
      slot_start  <= control_now && phase == 11'(CONTROL_FIRST);
      slot_end    <= control_now && phase == 11'(CONTROL_LAST);
      group_start <= control_now && phase[3:0] == 4'(CONTROL_FIRST % 16);
      blank       <= control_now && phase == 11'(CONTROL_FIRST) && blank_block;
    end
  end

  // History reads, one per group, 12 cycles ahead of its group_start at the
  // engines. Entry g is read at phase 47 + 16g.
  logic [5:0]  history_entry;
  logic [2:0]  history_stage;
  logic [15:0] error_0;
  logic [15:0] error_1;

  assign history_entry = phase[9:4] - 6'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hist_ren      <= '0;
      history_stage <= '0;
      corr_load     <= 1'b0;
    end else begin
      hist_ren[0]   <= history_now && !blank_block && !read_set;
      hist_ren[1]   <= history_now && !blank_block && read_set;
      history_stage <= {history_stage[1:0], history_now};
      corr_load     <= history_stage[2];
    end
  end

  always_ff @(posedge clk) begin
    hist_raddr <= history_entry;
  end

  // Both history outputs are captured beside their memories
  always_ff @(posedge clk) begin
    error_0 <= hist_error_0;
    error_1 <= hist_error_1;
  end

  always_ff @(posedge clk) begin
    if (blank_block)
      corr_data <= '0;
    else if (read_set)
      corr_data <= error_1;
    else
      corr_data <= error_0;
  end

  // State port window
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_start <= 1'b0;
    end else begin
      state_start <= state_now;
    end
  end

  always_ff @(posedge clk) begin
    if (state_now) begin
      state_save <= slot != 4'd0;
      state_load <= slot != 4'(FINAL_WINDOW);
      state_slot <= slot;
    end
  end

endmodule
