// Finds the epoch marker on all three lanes and then pops them together.
// While hunting, each lane drops samples until a marker reaches its head and
// holds it there, and all three must hold within the window or the held
// markers are dropped. Once aligned, the lanes pop in one cycle whenever all
// three hold a sample, and the sample count checks every marker against the
// epoch boundary.
module lane_aligner (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        cfg_run,
  input  logic        cfg_valid,
  input  logic [2:0]  lane_up,
  input  logic [2:0]  head_valid,
  input  logic [50:0] head_data,
  output logic [2:0]  lane_pop,
  output logic        pop,
  output logic [47:0] pop_data,
  output logic [9:0]  pop_index,
  output logic        commit,
  output logic        abort,
  output logic        aligned,
  output logic [15:0] exit_spread_max
);

  localparam int WINDOW = 120;
  localparam int POP_GAP = 8;

  logic       enabled;
  logic [2:0] marker;
  logic [2:0] idle_lane;
  logic [2:0] holding;
  logic [2:0] plain;
  logic       all_valid;
  logic       expect_marker;
  logic       markers_right;
  logic       pop_now;
  logic       window_open;
  logic [6:0] window_count;
  logic       window_expired;
  logic [2:0] spacing;
  logic [9:0] next_index;
  logic       epoch_open;

  logic [2:0]  lane_pop_next;
  logic        abort_next;

  logic [2:0]  marker_exit;
  logic [2:0]  exited;
  logic [2:0]  exited_next;
  logic [15:0] spread_count;
  logic [15:0] spread;

  assign enabled = cfg_run && cfg_valid && (&lane_up);

  for (genvar lane = 0; lane < 3; lane++) begin : g_lane_view
    assign marker[lane] = head_data[17*lane+16];
  end

  // Lanes with a pop in flight are left out, because they still show the old
  // head for one cycle.
  assign idle_lane = head_valid & ~lane_pop;
  assign holding = idle_lane & marker;
  assign plain = idle_lane & ~marker;

  // Aligned pop decision
  assign all_valid = &head_valid;
  assign expect_marker = (next_index == 10'd0);
  assign markers_right = (marker == {3{expect_marker}});
  assign pop_now = aligned && enabled && all_valid && (spacing == 3'd0) && markers_right;

  assign window_expired = window_open && (window_count == 7'(WINDOW - 1));

  always_comb begin
    lane_pop_next = 3'b000;
    abort_next = 1'b0;

    if (aligned) begin
      if (!enabled) begin
        abort_next = 1'b1;
      end else if (all_valid && (spacing == 3'd0)) begin
        if (markers_right) begin
          lane_pop_next = 3'b111;
        end else begin
          abort_next = 1'b1;
        end
      end
    end else if (!enabled) begin
      lane_pop_next = idle_lane;
      abort_next = window_open;
    end else if (holding != 3'b111) begin
      lane_pop_next = plain;
      if (window_expired) begin
        lane_pop_next = idle_lane;
        abort_next = 1'b1;
      end
    end
  end

  // Hunt and hold
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      aligned      <= 1'b0;
      window_open  <= 1'b0;
      window_count <= '0;
    end else if (aligned) begin
      aligned <= !abort_next;
    end else if (!enabled) begin
      window_open  <= 1'b0;
      window_count <= '0;
    end else if (holding == 3'b111) begin
      aligned      <= 1'b1;
      window_open  <= 1'b0;
      window_count <= '0;
    end else if (window_expired) begin
      window_open  <= 1'b0;
      window_count <= '0;
    end else if (window_open) begin
      window_count <= window_count + 7'd1;
    end else if (holding != 3'b000) begin
      window_open  <= 1'b1;
      window_count <= 7'd1;
    end
  end

  // Sample count
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !aligned) begin
      spacing    <= '0;
      next_index <= '0;
      epoch_open <= 1'b0;
    end else if (pop_now) begin
      spacing    <= 3'(POP_GAP - 1);
      next_index <= next_index + 10'd1;
      epoch_open <= 1'b1;
    end else if (spacing != 3'd0) begin
      spacing <= spacing - 3'd1;
    end
  end

  // Stream outputs
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      lane_pop  <= '0;
      pop       <= 1'b0;
      pop_index <= '0;
      commit    <= 1'b0;
      abort     <= 1'b0;
    end else begin
      lane_pop <= lane_pop_next;
      pop      <= pop_now;
      commit   <= pop_now && expect_marker && epoch_open;
      abort    <= abort_next;
      if (pop_now) begin
        pop_index <= next_index;
      end
    end
  end

  // Loaded every cycle and valid only with pop
  always_ff @(posedge core_clk) begin
    pop_data <= {head_data[49:34], head_data[32:17], head_data[15:0]};
  end

  // Exit spread monitor
  // The lane pops are checked one cycle late, against the head they removed.
  assign marker_exit = {3{pop}} & lane_pop & head_valid & marker;
  assign exited_next = exited | marker_exit;
  assign spread = (exited == 3'b000) ? 16'd0 : spread_count;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !aligned) begin
      exited       <= '0;
      spread_count <= '0;
    end else if (exited_next == 3'b111) begin
      exited       <= '0;
      spread_count <= '0;
    end else if (exited_next != 3'b000) begin
      exited <= exited_next;
      if (spread_count != 16'hFFFF) begin
        spread_count <= spread_count + 16'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      exit_spread_max <= '0;
    end else if ((exited_next == 3'b111) && (spread > exit_spread_max)) begin
      exit_spread_max <= spread;
    end
  end

endmodule
