// Reference arithmetic of the correlator, tone tracker and records
`timescale 1ns/1ps

package corr_model_pkg;

  localparam int SAMPLES = 1024;
  localparam int GROUPS = 64;
  localparam int ENGINES = 6;
  localparam int SLOTS = 11;
  localparam int CHANNELS = ENGINES * SLOTS;
  localparam int TILE_ENGINES = 3;
  localparam int TILE_CHANNELS = TILE_ENGINES * SLOTS;

  localparam int COS_TABLE [16] = '{7, 6, 4, 1, -1, -4, -6, -7, -7, -6, -4, -1, 1, 4, 6, 7};
  localparam int SIN_TABLE [16] = '{1, 4, 6, 7, 7, 6, 4, 1, -1, -4, -6, -7, -7, -6, -4, -1};
  localparam int ANGLES [14] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1};

  // Sample sources
  localparam int SOURCE_BLANK = -1;
  localparam int SOURCE_UNKNOWN = -2;

  typedef struct {
    bit [31:0] incr [3];
    bit [15:0] scale [3];
  } tone_config_t;

  // Error count shared by the bench
  int error_count = 0;
  int errors_printed = 0;

  function automatic void report_error(string message);
    error_count++;
    errors_printed++;
    if (errors_printed <= 60)
      $display("[%0t] ERROR %s", $time, message);
    else if (errors_printed == 61)
      $display("[%0t] ERROR further errors not printed", $time);
  endfunction

  // Hashing for generated lane data

  function automatic bit [31:0] mix32(bit [31:0] value);
    value = value ^ (value >> 16);
    value = value * 32'h7feb352d;
    value = value ^ (value >> 15);
    value = value * 32'h846ca68b;
    value = value ^ (value >> 16);
    return value;
  endfunction

  function automatic bit [31:0] hash4(bit [31:0] a, bit [31:0] b, bit [31:0] c, bit [31:0] d);
    return mix32(mix32(mix32(mix32(a) ^ b) ^ c) ^ d);
  endfunction

  function automatic int clip8(int value);
    if (value > 127)
      return 127;
    if (value < -128)
      return -128;
    return value;
  endfunction

  // {Q, I} of one generated sample, a tone on the band's tone frequency with
  // a per-group phase offset shared by all bands, plus noise
  function automatic bit [15:0] generated_sample(bit [31:0] stream, int band, int epoch, int n,
                                                 bit [31:0] tone_incr);
    bit [31:0] noise;
    bit [31:0] offset;
    bit [31:0] phase;
    int k;
    int i_value;
    int q_value;
    noise = hash4(stream, band, epoch, n);
    offset = hash4(stream ^ 32'h5bd1e995, 77, epoch, n / 16);
    phase = tone_incr * n + {{3{offset[31]}}, offset[31:3]};
    k = phase[31:28];
    i_value = 9 * COS_TABLE[k] + $signed({{24{noise[4]}}, noise[4:0]}) * 3;
    q_value = 9 * SIN_TABLE[k] + $signed({{24{noise[9]}}, noise[9:5]}) * 3;
    if (noise[31:27] == 0)
      i_value = -128;
    if (noise[26:22] == 0)
      q_value = 127;
    i_value = clip8(i_value);
    q_value = clip8(q_value);
    return {q_value[7:0], i_value[7:0]};
  endfunction

  // Tone tracker

  function automatic int sext18(int value);
    return {{14{value[17]}}, value[17:0]};
  endfunction

  function automatic bit [15:0] cordic_phase(int ai, int aq);
    int x;
    int y;
    int z;
    int x_shift;
    int y_shift;
    if (ai < 0) begin
      x = -ai;
      y = -aq;
      z = 32'h8000;
    end else begin
      x = ai;
      y = aq;
      z = 0;
    end
    for (int i = 0; i < 14; i++) begin
      x_shift = x >>> i;
      y_shift = y >>> i;
      if (y >= 0) begin
        x = x + y_shift;
        y = y - x_shift;
        z = z + ANGLES[i];
      end else begin
        x = x - y_shift;
        y = y + x_shift;
        z = z - ANGLES[i];
      end
      x = sext18(x);
      y = sext18(y);
    end
    return z[15:0];
  endfunction

  function automatic bit [15:0] timing_error(bit [15:0] phase [3], bit [15:0] scale [3]);
    longint total;
    total = 0;
    for (int b = 0; b < 3; b++)
      total += longint'($signed(phase[b])) * longint'($signed(scale[b]));
    total = total >>> 15;
    if (total > 32767)
      total = 32767;
    if (total < -32768)
      total = -32768;
    return total[15:0];
  endfunction

  // One epoch of the three bands, with its history for one tone setting
  class epoch_data;
    bit [15:0] sample [3][SAMPLES];
    bit [63:0] history [GROUPS];
    bit [15:0] error [GROUPS];

    function void track(tone_config_t settings);
      int ai;
      int aq;
      int k;
      int i_value;
      int q_value;
      bit [31:0] phase;
      bit [15:0] band_phase [3];
      for (int g = 0; g < GROUPS; g++) begin
        for (int b = 0; b < 3; b++) begin
          ai = 0;
          aq = 0;
          for (int n = 16 * g; n < 16 * g + 16; n++) begin
            phase = settings.incr[b] * n;
            k = phase[31:28];
            i_value = $signed(sample[b][n][7:0]);
            q_value = $signed(sample[b][n][15:8]);
            ai += i_value * COS_TABLE[k] + q_value * SIN_TABLE[k];
            aq += q_value * COS_TABLE[k] - i_value * SIN_TABLE[k];
          end
          band_phase[b] = cordic_phase(ai, aq);
        end
        error[g] = timing_error(band_phase, settings.scale);
        history[g] = {band_phase[2], band_phase[1], band_phase[0], error[g]};
      end
    endfunction
  endclass

  // Result of one channel slot
  typedef struct {
    bit [255:0] save;
    bit dump;
    bit [63:0] record [5];
  } slot_result_t;

  function automatic bit parity13(bit [12:0] value);
    return ^value;
  endfunction

  // One channel in one block. A null source is a blank block.
  function automatic slot_result_t run_slot(bit [255:0] word0, bit [255:0] word1, epoch_data source,
                                            int block);
    slot_result_t result;
    bit enable;
    int band;
    bit [31:0] carr_incr;
    bit [23:0] code_incr;
    bit [12:0] g1_init;
    bit [12:0] g2_init;
    bit [12:0] g1_poly;
    bit [12:0] g2_poly;
    bit [12:0] g1_mask;
    bit [12:0] g2_mask;
    bit [12:0] code_length;
    bit [4:0] dump_period;
    bit [31:0] carr_phase;
    bit [23:0] code_frac;
    bit [12:0] gidx;
    bit [12:0] g1;
    bit [12:0] g2;
    bit [2:0] win;
    bit [23:0] acc [6];
    bit [4:0] dump_count;
    bit [6:0] seq;
    bit blank_flag;
    bit [31:0] correction;
    bit [31:0] phase;
    bit [24:0] code_sum;
    bit [47:0] product;
    bit [15:0] error;
    bit chip [3];
    bit out;
    int k;
    int i_value;
    int q_value;
    int wipe_i;
    int wipe_q;
    bit [255:0] body;
    bit [47:0] stamp;

    result.dump = 0;
    for (int b = 0; b < 5; b++)
      result.record[b] = 0;

    enable = word1[7];
    band = (word1[9:8] == 3) ? 2 : int'(word1[9:8]);
    carr_incr = word1[41:10];
    code_incr = word1[65:42];
    g1_init = word1[78:66];
    g2_init = word1[91:79];
    g1_poly = word1[104:92];
    g2_poly = word1[117:105];
    g1_mask = word1[130:118];
    g2_mask = word1[143:131];
    code_length = word1[156:144];
    dump_period = word1[161:157];

    if (!enable) begin
      result.save = word0;
      result.save[255] = 1'b0;
      return result;
    end

    if (!word0[255]) begin
      word0 = '0;
      word0[81:69] = g1_init;
      word0[94:82] = g2_init;
      word0[255] = 1'b1;
    end

    carr_phase = word0[31:0];
    code_frac = word0[55:32];
    gidx = word0[68:56];
    g1 = word0[81:69];
    g2 = word0[94:82];
    win = word0[97:95];
    for (int a = 0; a < 6; a++)
      acc[a] = word0[98 + 24 * a +: 24];
    dump_count = word0[246:242];
    seq = word0[253:247];
    blank_flag = word0[254];

    correction = 0;
    for (int n = 0; n < SAMPLES; n++) begin
      if (source == null) begin
        i_value = 0;
        q_value = 0;
        error = 0;
      end else begin
        i_value = $signed(source.sample[band][n][7:0]);
        q_value = $signed(source.sample[band][n][15:8]);
        error = source.error[n / 16];
      end
      if (n % 16 == 0) begin
        product = 48'($signed({{32{error[15]}}, error}) * $signed({16'b0, carr_incr}));
        correction = product[47:16];
      end
      phase = carr_phase - correction;
      k = phase[31:28];
      wipe_i = (i_value * COS_TABLE[k] + q_value * SIN_TABLE[k]) >>> 3;
      wipe_q = (q_value * COS_TABLE[k] - i_value * SIN_TABLE[k]) >>> 3;

      // win[0] is chip k+1, win[1] chip k, win[2] chip k-1
      chip[1] = win[1];
      chip[0] = code_frac[23] ? win[0] : win[1];
      chip[2] = code_frac[23] ? win[1] : win[2];
      for (int x = 0; x < 3; x++) begin
        acc[2 * x] = acc[2 * x] + 24'(chip[x] ? -wipe_i : wipe_i);
        acc[2 * x + 1] = acc[2 * x + 1] + 24'(chip[x] ? -wipe_q : wipe_q);
      end

      carr_phase = carr_phase + carr_incr;
      code_sum = {1'b0, code_frac} + {1'b0, code_incr};
      code_frac = code_sum[23:0];
      if (code_sum[24]) begin
        out = parity13(g1 & g1_mask) ^ parity13(g2 & g2_mask);
        win = {win[1], win[0], out};
        if (gidx + 13'd1 == code_length) begin
          gidx = 0;
          g1 = g1_init;
          g2 = g2_init;
        end else begin
          gidx = gidx + 13'd1;
          g1 = {g1[11:0], parity13(g1 & g1_poly)};
          g2 = {g2[11:0], parity13(g2 & g2_poly)};
        end
      end
    end

    blank_flag = blank_flag | (source == null);
    word0[31:0] = carr_phase;
    word0[55:32] = code_frac;
    word0[68:56] = gidx;
    word0[81:69] = g1;
    word0[94:82] = g2;
    word0[97:95] = win;
    for (int a = 0; a < 6; a++)
      word0[98 + 24 * a +: 24] = acc[a];
    word0[254] = blank_flag;

    if (dump_count != dump_period) begin
      word0[246:242] = dump_count + 5'd1;
      result.save = word0;
      return result;
    end

    body = word0;
    body[31:0] = carr_phase - correction;
    stamp = 48'(block) * 48'd1024 + 48'd1023;
    result.dump = 1;
    result.record[0] = {1'b0, blank_flag, seq, word1[6:0], stamp};
    for (int b = 0; b < 4; b++)
      result.record[b + 1] = body[64 * b +: 64];

    word0[241:98] = '0;
    word0[246:242] = '0;
    word0[254] = 1'b0;
    word0[253:247] = seq + 7'd1;
    result.save = word0;
    return result;
  endfunction

  // Lane samples, case data first and generated data after it
  class sample_source;
    bit [15:0] case_sample [3][$];
    int case_epochs;
    bit [31:0] stream;
    bit [31:0] tone_incr [3];

    function bit [15:0] sample(int band, int epoch, int n);
      if (epoch >= 0 && epoch < case_epochs)
        return case_sample[band][SAMPLES * epoch + n];
      return generated_sample(stream, band, epoch, n, tone_incr[band]);
    endfunction
  endclass

  // Word 1 from its fields
  function automatic bit [255:0] make_word1(int channel, bit enable, int band, bit [31:0] carr_incr,
                                            bit [23:0] code_incr, bit [12:0] g1_init,
                                            bit [12:0] g2_init, bit [12:0] g1_poly,
                                            bit [12:0] g2_poly, bit [12:0] g1_mask,
                                            bit [12:0] g2_mask, bit [12:0] code_length,
                                            bit [4:0] dump_period, bit [93:0] reserved);
    bit [255:0] word;
    word = '0;
    word[6:0] = 7'(channel);
    word[7] = enable;
    word[9:8] = 2'(band);
    word[41:10] = carr_incr;
    word[65:42] = code_incr;
    word[78:66] = g1_init;
    word[91:79] = g2_init;
    word[104:92] = g1_poly;
    word[117:105] = g2_poly;
    word[130:118] = g1_mask;
    word[143:131] = g2_mask;
    word[156:144] = code_length;
    word[161:157] = dump_period;
    word[255:162] = reserved;
    return word;
  endfunction

endpackage
