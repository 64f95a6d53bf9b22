// Carrier and code NCOs, code generator and chip window of one engine. Both
// NCOs advance once per step. To keep the chip carry off the long paths,
// code_sum holds the next code_frac + code_incr one cycle ahead, and gen_out
// and at_last hold the generator's next chip and its wrap test. While no step
// runs they are recomputed from the current state every cycle, so a load or
// a channel start needs one idle cycle before the first step.
module corr_nco (
  input  logic        clk,
  input  logic [1:0]  load_strobe,
  input  logic [63:0] load_data,
  input  logic        start,
  input  logic        step,
  input  logic [31:0] carr_incr,
  input  logic [23:0] code_incr,
  input  logic [12:0] g1_init,
  input  logic [12:0] g2_init,
  input  logic [12:0] g1_poly,
  input  logic [12:0] g2_poly,
  input  logic [12:0] g1_mask,
  input  logic [12:0] g2_mask,
  input  logic [12:0] code_length,
  input  logic [31:0] correction,
  output logic [31:0] carr_phase,
  output logic [23:0] code_frac,
  output logic [12:0] gidx,
  output logic [12:0] g1,
  output logic [12:0] g2,
  output logic [2:0]  win,
  output logic [31:0] phase_corrected,
  output logic        early,
  output logic        prompt,
  output logic        late
);

  logic [24:0] code_sum;
  logic        gen_out;
  logic        at_last;

  // Generator step
  logic        feedback1;
  logic        feedback2;
  logic [12:0] g1_stepped;
  logic [12:0] g2_stepped;
  logic [12:0] gidx_stepped;
  logic        out_now;
  logic        out_init;
  logic        out_stepped;
  logic        at_last_now;
  logic        at_last_stepped;
  logic        chip_step;

  assign feedback1 = ^(g1 & g1_poly);
  assign feedback2 = ^(g2 & g2_poly);

  assign g1_stepped   = at_last ? g1_init : {g1[11:0], feedback1};
  assign g2_stepped   = at_last ? g2_init : {g2[11:0], feedback2};
  assign gidx_stepped = at_last ? 13'd0 : gidx + 13'd1;

  assign out_now  = ^(g1 & g1_mask) ^ ^(g2 & g2_mask);
  assign out_init = ^(g1_init & g1_mask) ^ ^(g2_init & g2_mask);

  // Take the stepped output apart so that the feedback parity meets only one
  // more XOR on its way to gen_out.
  assign out_stepped = at_last ? out_init
                               : ^(g1[11:0] & g1_mask[12:1]) ^ (feedback1 & g1_mask[0])
                               ^ ^(g2[11:0] & g2_mask[12:1]) ^ (feedback2 & g2_mask[0]);

  assign at_last_now     = (gidx + 13'd1) == code_length;
  assign at_last_stepped = at_last ? (code_length == 13'd1) : ((gidx + 13'd2) == code_length);

  assign chip_step = step & code_sum[24];

  // NCO and generator state
  always_ff @(posedge clk) begin
    if (load_strobe[0] | load_strobe[1]) begin
      if (load_strobe[0]) begin
        carr_phase <= load_data[31:0];
        code_frac  <= load_data[55:32];
        gidx[7:0]  <= load_data[63:56];
      end
      if (load_strobe[1]) begin
        gidx[12:8] <= load_data[4:0];
        g1         <= load_data[17:5];
        g2         <= load_data[30:18];
        win        <= load_data[33:31];
      end
    end else if (start) begin
      carr_phase <= '0;
      code_frac  <= '0;
      gidx       <= '0;
      g1         <= g1_init;
      g2         <= g2_init;
      win        <= '0;
    end else if (step) begin
      carr_phase <= carr_phase + carr_incr;
      code_frac  <= code_sum[23:0];
      if (code_sum[24]) begin
        win  <= {win[1:0], gen_out};
        g1   <= g1_stepped;
        g2   <= g2_stepped;
        gidx <= gidx_stepped;
      end
    end
  end

  // Lookahead
  always_ff @(posedge clk) begin
    code_sum <= {1'b0, step ? code_sum[23:0] : code_frac} + {1'b0, code_incr};
    gen_out  <= chip_step ? out_stepped : out_now;
    at_last  <= chip_step ? at_last_stepped : at_last_now;
  end

  // Outputs
  always_ff @(posedge clk) begin
    phase_corrected <= carr_phase - correction;
    prompt          <= win[1];
    early           <= code_frac[23] ? win[0] : win[1];
    late            <= code_frac[23] ? win[1] : win[2];
  end

endmodule
