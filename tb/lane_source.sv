// Model of one band's PHY, with its recovered clock and lane words
`timescale 1ns/1ps

module lane_source #(
  parameter int LANE = 0
) (
  output logic        rclk,
  output logic [17:0] data
);

  import corr_model_pkg::*;

  sample_source source;

  real half_ns = 5.0;
  real phase_ns = 0.0;
  real shift_ns = 0.0;
  real delay_min_ns = 0.5;
  real delay_max_ns = 4.5;
  bit running = 0;

  // Ticks left without a sample. Each one delays the rest of the stream by one
  // sample, as a PHY that holds a sample back.
  int gaps = 0;

  // Rising edges so far. Sample 0 of epoch 0 goes out on tick start.
  longint tick = 0;
  longint start = 64'sh7fff_ffff_ffff;
  int marker_epoch = -1000000;

  function automatic int floor_div(longint value, int divisor);
    if (value >= 0)
      return int'(value / divisor);
    return -int'((-value + divisor - 1) / divisor);
  endfunction

  function automatic bit [17:0] word_at(longint index);
    int epoch;
    int n;
    bit [31:0] noise;
    if (index < 0) begin
      noise = hash4(32'hfeed, LANE, int'(index), int'(index >> 32));
      return {2'b10, noise[15:0]};
    end
    epoch = floor_div(index, SAMPLES);
    n = int'(index - longint'(epoch) * SAMPLES);
    return {1'b1, n == 0, source.sample(LANE, epoch, n)};
  endfunction

  real launch_ns;

  initial begin
    rclk = 1'b0;
    data = '0;
    wait (running);
    #(phase_ns);
    forever begin
      rclk = 1'b1;
      tick++;
      launch_ns = delay_min_ns + (delay_max_ns - delay_min_ns) * real'($urandom % 1001) / 1000.0;
      #(launch_ns);
      if (gaps > 0) begin
        gaps--;
        start++;
        data = {2'b00, 16'(hash4(32'h9a95, LANE, int'(tick), 0))};
      end else begin
        data = word_at(tick - start);
      end
      if (data[16])
        marker_epoch = floor_div(tick - start, SAMPLES);
      #(half_ns - launch_ns);
      rclk = 1'b0;
      #(half_ns);
      if (shift_ns > 0.0) begin
        #(shift_ns);
        shift_ns = 0.0;
      end
    end
  end

endmodule
