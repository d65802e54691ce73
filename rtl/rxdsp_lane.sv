// One correlator lane. It multiplies its channel of the read bus by the cosine
// and minus the sine of harmonic k's phase over the 512 samples of a pass, sums
// both products in 38-bit accumulators that start at the rounding constant, and
// dumps their top bits after the last marker. Everything but four control flops
// runs on the lane's gated clock, which opens at the first marker of an active
// pass and closes five edges after the last.
module rxdsp_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        cfg_active,
  input  logic [2:0]  cfg_channel,
  input  logic [2:0]  cfg_harmonic_m1,
  input  logic        cfg_job,
  input  logic [31:0] freq,

  input  logic        bus_valid,
  input  logic        bus_first,
  input  logic        bus_last,
  input  logic [69:0] bus_sample,

  output logic        dump_valid,
  output logic [2:0]  dump_channel,
  output logic        dump_job,
  output logic [23:0] dump_i,
  output logic [23:0] dump_q
);

  localparam int ACC_BITS = 38;
  localparam int PROD_BITS = 29;   // 14 x 16 signed, |x C| < 2^28
  localparam int PP_BITS = 22;     // 14 x 8 partial products
  // edges after the last marker's edge that the lane still needs: B, C, D, E
  // and the one that clears dump_valid
  localparam logic [2:0] DRAIN_EDGES = 3'd5;

  // ---------------------------------------------------------------------------
  // Ungated control: clock gate enable

  logic       start;       // first sample of an active pass is on the bus
  logic       pass_last;   // last sample of an active pass is on the bus
  logic       in_pass_q;   // samples 1 .. 511 of an active pass follow
  logic [2:0] drain_q;     // gated edges still needed after the last marker
  logic       gate_en;
  logic       gclk;

  assign start = bus_valid & bus_first & cfg_active;
  assign pass_last = bus_valid & bus_last & (start | in_pass_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_pass_q <= 1'b0;
      drain_q <= 3'd0;
    end else begin
      if (bus_valid & bus_first)
        in_pass_q <= cfg_active & ~bus_last;
      else if (bus_valid & bus_last)
        in_pass_q <= 1'b0;

      if (pass_last)
        drain_q <= DRAIN_EDGES;
      else if (drain_q != 3'd0)
        drain_q <= drain_q - 3'd1;
    end
  end

  // The gate also opens during the core reset, so the registers behind it see
  // the reset's clock edges even where a simulation starts them at random.
  assign gate_en = start | in_pass_q | (drain_q != 3'd0) | !rst_n;

  rxdsp_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (gate_en),
    .test_enable(scan_en),
    .gated_clock(gclk)
  );

  // ---------------------------------------------------------------------------
  // Configuration, taken at the first marker (gated clock: the gate is open
  // at that edge whenever the pass is active)

  logic [31:0] step_q;     // s = k F mod 2^32
  logic [2:0]  channel_q;
  logic        job_q;
  logic [31:0] step_new;
  logic [2:0]  channel_sel;

  // k F mod 2^32 for k = harmonic_m1 + 1
  assign step_new = freq * ({29'd0, cfg_harmonic_m1} + 32'd1);
  assign channel_sel = bus_first ? cfg_channel : channel_q;

  always_ff @(posedge gclk) begin
    if (start) begin
      step_q <= step_new;
      channel_q <= cfg_channel;
      job_q <= cfg_job;
    end
  end

  // channel and job of the pass whose last sample entered the pipeline: they
  // go out with its dump
  always_ff @(posedge gclk) begin
    if (pass_last) begin
      dump_channel <= bus_first ? cfg_channel : channel_q;
      dump_job <= bus_first ? cfg_job : job_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage A: sample select, NCO phase

  logic signed [13:0] sample_sel;
  logic signed [13:0] x_a;
  logic [31:0]        ph_a;       // phase of the sample in x_a
  logic               first_a, last_a;

  always_comb begin
    case (channel_sel)
      3'd0:    sample_sel = bus_sample[13:0];
      3'd1:    sample_sel = bus_sample[27:14];
      3'd2:    sample_sel = bus_sample[41:28];
      3'd3:    sample_sel = bus_sample[55:42];
      default: sample_sel = bus_sample[69:56];
    endcase
  end

  always_ff @(posedge gclk) begin
    x_a <= sample_sel;
    ph_a <= start ? 32'd0 : ph_a + step_q;
  end

  // ---------------------------------------------------------------------------
  // Stage B: table lookup by quarter-wave symmetry, registered outputs.
  // With quadrant q = j[9:8] and offset m = j[7:0]:
  //   q  COS        -SIN
  //   0  QS[256-m]  -QS[m]
  //   1  -QS[m]     -QS[256-m]
  //   2  -QS[256-m] QS[m]
  //   3  QS[m]      QS[256-m]
  // QS[m] and QS[256-m] are read from the one table as QS[a] and QS[256-a]
  // with a = m for m < 128 and a = 256 - m for m >= 128 (so a <= 128), and
  // swapped back for m >= 128. Folded in with the quadrant's swap of the two:
  //   COS magnitude  = q[0] == m[7] ? QS[256-a] : QS[a]
  //   -SIN magnitude = the other one

  logic [1:0]  quadrant;
  logic [7:0]  offset, folded;
  logic [14:0] qs_offset, qs_mirror, mag_cos, mag_sin;
  logic        mirror_to_cos, neg_cos, neg_nsin;

  assign quadrant = ph_a[31:30];
  assign offset = ph_a[29:22];
  assign folded = offset[7] ? 8'(-offset) : offset;
  assign mirror_to_cos = ~(quadrant[0] ^ offset[7]);
  assign mag_cos = mirror_to_cos ? qs_mirror : qs_offset;
  assign mag_sin = mirror_to_cos ? qs_offset : qs_mirror;
  assign neg_cos = quadrant[0] ^ quadrant[1];
  assign neg_nsin = ~quadrant[1];

  rxdsp_sine_rom u_table (
    .offset   (folded),
    .qs_offset(qs_offset),
    .qs_mirror(qs_mirror)
  );

  logic signed [13:0] x_b;
  logic signed [15:0] cos_b, nsin_b;
  logic               first_b, last_b;

  always_ff @(posedge gclk) begin
    x_b <= x_a;
    cos_b <= neg_cos ? -$signed({1'b0, mag_cos}) : $signed({1'b0, mag_cos});
    nsin_b <= neg_nsin ? -$signed({1'b0, mag_sin}) : $signed({1'b0, mag_sin});
  end

  // ---------------------------------------------------------------------------
  // Stage C: multiplier stage 1, x * C = (x * C[15:8]) 2^8 + x * C[7:0]

  logic signed [PP_BITS-1:0] i_hi_c, i_lo_c, q_hi_c, q_lo_c;
  logic                      first_c, last_c;

  always_ff @(posedge gclk) begin
    i_hi_c <= x_b * $signed(cos_b[15:8]);
    i_lo_c <= x_b * $signed({1'b0, cos_b[7:0]});
    q_hi_c <= x_b * $signed(nsin_b[15:8]);
    q_lo_c <= x_b * $signed({1'b0, nsin_b[7:0]});
  end

  // ---------------------------------------------------------------------------
  // Stage D: multiplier stage 2, the sum (exact modulo 2^29)

  logic signed [PROD_BITS-1:0] i_prod_d, q_prod_d;
  logic                        first_d, last_d;

  always_ff @(posedge gclk) begin
    i_prod_d <= $signed({i_hi_c[PROD_BITS-9:0], 8'd0}) + PROD_BITS'(i_lo_c);
    q_prod_d <= $signed({q_hi_c[PROD_BITS-9:0], 8'd0}) + PROD_BITS'(q_lo_c);
  end

  // ---------------------------------------------------------------------------
  // Stage E: accumulators, starting at the rounding constant 2^14

  localparam logic signed [ACC_BITS-1:0] ROUND = ACC_BITS'(1 << 14);

  logic signed [ACC_BITS-1:0] i_acc_e, q_acc_e;
  logic                       last_e;

  always_ff @(posedge gclk) begin
    i_acc_e <= (first_d ? ROUND : i_acc_e) + ACC_BITS'(i_prod_d);
    q_acc_e <= (first_d ? ROUND : q_acc_e) + ACC_BITS'(q_prod_d);
  end

  // ---------------------------------------------------------------------------
  // Markers through the pipeline (reset: the gate is closed after reset, and a
  // stale marker would otherwise come out at the next pass)

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      {first_a, first_b, first_c, first_d} <= '0;
      {last_a, last_b, last_c, last_d, last_e} <= '0;
    end else begin
      first_a <= start;
      first_b <= first_a;
      first_c <= first_b;
      first_d <= first_c;
      last_a <= pass_last;
      last_b <= last_a;
      last_c <= last_b;
      last_d <= last_c;
      last_e <= last_d;
    end
  end

  // ---------------------------------------------------------------------------
  // Dump

  assign dump_valid = last_e;
  assign dump_i = {i_acc_e[ACC_BITS-1], i_acc_e[ACC_BITS-1:15]};
  assign dump_q = {q_acc_e[ACC_BITS-1], q_acc_e[ACC_BITS-1:15]};

`ifndef SYNTHESIS
  // a pass has no gaps: bus_valid stays high from the first marker to the last
  always_ff @(posedge clk) begin
    if (rst_n && in_pass_q && !bus_valid)
      $error("rxdsp_lane: bus_valid low inside an active pass");
  end
`endif

endmodule
