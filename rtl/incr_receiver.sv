// Receives the increment records. Four beats with tlast on the last one form
// a word 1, which is held until the state port of its channel's tile writes
// it. Any other length, or a channel of 66 or more, is dropped and counted
// once. The tready output is low while a record waits, and until the
// memories are cleared and the configuration has arrived.
module incr_receiver (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enable,

  input  logic [63:0]  incr_axis_tdata,
  input  logic         incr_axis_tvalid,
  input  logic         incr_axis_tlast,
  output logic         incr_axis_tready,

  output logic         request,
  output logic         target_tile,
  output logic [5:0]   target_entry,
  output logic [255:0] word,
  input  logic         grant,

  output logic         drop
);

  localparam int CHANNELS      = 66;
  localparam int TILE_CHANNELS = 33;

  logic       accept;
  logic [1:0] beat;
  logic       discarding;
  logic [6:0] channel;
  logic       channel_ok;
  logic       last_beat;
  logic       complete;
  logic       reject;

  assign accept    = incr_axis_tvalid && incr_axis_tready;
  assign last_beat = beat == 2'd3;
  assign complete  = accept && !discarding && last_beat && incr_axis_tlast && channel_ok;
  assign reject    = accept && !discarding
                     && (incr_axis_tlast ? (!last_beat || !channel_ok) : last_beat);

  // Beats shift in from the top, so beat k ends in word[64k+63:64k]
  always_ff @(posedge clk) begin
    if (accept)
      word <= {incr_axis_tdata, word[255:64]};
  end

  always_ff @(posedge clk) begin
    if (accept && beat == 2'd0)
      channel <= incr_axis_tdata[6:0];
  end

  // Record framing. A record longer than four beats is counted when its
  // fourth beat comes without tlast, then discarded up to its tlast.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat       <= '0;
      discarding <= 1'b0;
      drop       <= 1'b0;
    end else begin
      drop <= reject;
      if (accept) begin
        if (discarding) begin
          discarding <= !incr_axis_tlast;
        end else if (incr_axis_tlast) begin
          beat <= '0;
        end else if (last_beat) begin
          beat       <= '0;
          discarding <= 1'b1;
        end else begin
          beat <= beat + 2'd1;
        end
      end
    end
  end

  // Channel to tile and entry
  logic       tile;
  logic [5:0] entry;

  always_comb begin
    tile  = channel >= 7'(TILE_CHANNELS);
    entry = tile ? 6'(channel - 7'(TILE_CHANNELS)) : channel[5:0];
  end

  always_ff @(posedge clk) begin
    channel_ok   <= channel < 7'(CHANNELS);
    target_tile  <= tile;
    target_entry <= entry;
  end

  // Hold and handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request          <= 1'b0;
      incr_axis_tready <= 1'b0;
    end else begin
      request          <= complete || (request && !grant);
      incr_axis_tready <= enable && !complete && !(request && !grant);
    end
  end

endmodule
