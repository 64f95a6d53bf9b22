// Sends whole records from the two dump queues, alternating when both hold
// one. A read is issued only when the three-entry output buffer will have
// room for it, counting the read still in flight, so the stream runs at one
// beat a cycle while tready is high. The buffer takes the queue outputs
// directly and shifts toward entry 0, which drives the port, so tdata, tlast
// and tvalid come from flops.
module stream_out (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [1:0]  record_done,
  output logic [1:0]  queue_ren,
  output logic [6:0]  queue_raddr_0,
  output logic [6:0]  queue_raddr_1,
  input  logic [63:0] queue_rdata_0,
  input  logic [63:0] queue_rdata_1,

  output logic [63:0] dump_axis_tdata,
  output logic        dump_axis_tvalid,
  output logic        dump_axis_tlast,
  input  logic        dump_axis_tready
);

  localparam int ENTRIES      = 3;
  localparam int RECORD_BEATS = 5;

  // Whole records waiting in each queue
  logic [4:0] records [2];
  logic [1:0] record_start;

  for (genvar queue = 0; queue < 2; queue++) begin : g_records
    always_ff @(posedge clk) begin
      if (!rst_n)
        records[queue] <= '0;
      else
        records[queue] <= records[queue] + {4'd0, record_done[queue]} - {4'd0, record_start[queue]};
    end
  end

  // Queue choice at the first beat of a record
  logic       in_record;
  logic       current;
  logic       last_sent;
  logic [2:0] beat;
  logic       ready_0;
  logic       ready_1;
  logic       choice;
  logic       source;
  logic       available;

  assign ready_0   = records[0] != 5'd0;
  assign ready_1   = records[1] != 5'd0;
  assign choice    = (ready_0 && ready_1) ? !last_sent : ready_1;
  assign source    = in_record ? current : choice;
  assign available = in_record || ready_0 || ready_1;

  // Output buffer room
  logic [1:0] occupied;
  logic       issue;
  logic       read_stage;
  logic       source_stage;
  logic       last_stage;

  assign issue     = available && {1'b0, occupied} + {2'b0, read_stage} < 3'(ENTRIES);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_record <= 1'b0;
      current   <= 1'b0;
      last_sent <= 1'b1;
      beat      <= '0;
    end else if (issue) begin
      if (!in_record) begin
        current   <= choice;
        last_sent <= choice;
      end
      in_record <= beat != 3'(RECORD_BEATS - 1);
      beat      <= (beat == 3'(RECORD_BEATS - 1)) ? 3'd0 : beat + 3'd1;
    end
  end

  assign record_start[0] = issue && !in_record && !choice;
  assign record_start[1] = issue && !in_record && choice;

  // Queue reads. The read enables are the only path from this logic into
  // the macros, and the addresses come straight from the pointers.
  logic [6:0] read_pointer [2];

  assign queue_ren[0]  = issue && !source;
  assign queue_ren[1]  = issue && source;
  assign queue_raddr_0 = read_pointer[0];
  assign queue_raddr_1 = read_pointer[1];

  for (genvar queue = 0; queue < 2; queue++) begin : g_pointer
    always_ff @(posedge clk) begin
      if (!rst_n)
        read_pointer[queue] <= '0;
      else if (queue_ren[queue])
        read_pointer[queue] <= read_pointer[queue] + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_stage <= 1'b0;
    else
      read_stage <= issue;
  end

  always_ff @(posedge clk) begin
    source_stage <= source;
    last_stage   <= beat == 3'(RECORD_BEATS - 1);
  end

  // Output buffer, placed beside the queues as their capture register. Each
  // entry's next value is formed for both outcomes of the port's handshake,
  // and tready only picks between them at the flop. This leaves the input
  // budget for one AND and the select tree, because tready reaches all 195
  // entry bits.
  logic [64:0] entry [ENTRIES];
  logic [64:0] from_queue;
  logic        push;
  logic        pop;

  assign from_queue = {last_stage, source_stage ? queue_rdata_1 : queue_rdata_0};
  assign push       = read_stage;
  assign pop        = dump_axis_tvalid && dump_axis_tready;

  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic [64:0] stay;
    logic [64:0] advance;
    logic [64:0] next;

    if (index < ENTRIES - 1) begin : g_next
      assign next = entry[index+1];
    end else begin : g_top
      assign next = '0;
    end

    assign stay    = (push && occupied == 2'(index)) ? from_queue : entry[index];
    assign advance = (push && occupied == 2'(index + 1)) ? from_queue : next;

    // The last flag is cleared by reset, so tlast is known from the first
    // cycle even though the data bits are not.
    always_ff @(posedge clk) begin
      entry[index] <= pop ? advance : stay;
      if (!rst_n) begin
        entry[index][64] <= 1'b0;
      end
    end
  end

  logic [1:0] occupied_stay;
  logic [1:0] occupied_advance;

  assign occupied_stay    = occupied + {1'b0, push};
  assign occupied_advance = occupied - {1'b0, !push};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied         <= '0;
      dump_axis_tvalid <= 1'b0;
    end else begin
      occupied         <= pop ? occupied_advance : occupied_stay;
      dump_axis_tvalid <= pop ? occupied_advance != 2'd0 : occupied_stay != 2'd0;
    end
  end

  assign dump_axis_tdata = entry[0][63:0];
  assign dump_axis_tlast = entry[0][64];

endmodule
