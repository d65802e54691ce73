// Dump banks and harmonic completion. Each of the two banks, chosen by the job
// identifier, holds DI and DQ of the five channels and the set of channels
// dumped into it since its last ready. When a cycle's dumps complete a set,
// ready pulses with ready_job in the next cycle (cycle D) and the set is
// cleared, and where both banks complete together the older job goes first.
module rxdsp_dump_buffer
  import rxdsp_pkg::*;
#(
  parameter int LANES = 5
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        dump_valid   [LANES],
  input  logic [2:0]  dump_channel [LANES],
  input  logic        dump_job     [LANES],
  input  logic [23:0] dump_i       [LANES],
  input  logic [23:0] dump_q       [LANES],

  output logic        ready,
  output logic        ready_job,
  output logic [23:0] bank_i [2][CHANNELS],
  output logic [23:0] bank_q [2][CHANNELS]
);

  if (!(LANES >= 1 && (LANES <= 6 || LANES == 10))) begin : g_lanes_unsupported
    $error("rxdsp_dump_buffer: LANES = %0d puts three jobs into one pass", LANES);
  end

  // can lane l ever dump channel c
  function automatic bit lane_reaches(int l, int c);
    return (LANES % CHANNELS != 0) || (l % CHANNELS == c);
  endfunction

  // ---------------------------------------------------------------------------
  // Writes
  //
  // Lanes 5g to 5g+4 (group g) hold five consecutive pairs in every pass, so
  // they dump five different channels: within a group the data of channel c
  // is picked by channel alone (group_i, group_q), and only between groups
  // does the bank matter (LANES = 6: lane 5 shares lane 0's channel, for the
  // other job). Where a group has one lane that can reach channel c, there is
  // no selection at all (LANES = 5: lane c).

  localparam int GROUPS = (LANES + CHANNELS - 1) / CHANNELS;

  logic                hit    [2][CHANNELS][LANES];   // lane l dumps bank b, channel c
  logic [CHANNELS-1:0] arrive [2];                    // bank b, channel c written this cycle
  logic                group_hit [GROUPS][2][CHANNELS];
  logic [23:0]         group_i   [GROUPS][CHANNELS];
  logic [23:0]         group_q   [GROUPS][CHANNELS];
  logic [23:0]         wr_i [2][CHANNELS];
  logic [23:0]         wr_q [2][CHANNELS];

  // lanes of group g that can reach channel c
  function automatic int reach_count(int g, int c);
    int n = 0;
    for (int l = g * CHANNELS; l < LANES && l < (g + 1) * CHANNELS; l++)
      if (lane_reaches(l, c)) n++;
    return n;
  endfunction

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        arrive[b][c] = 1'b0;
        for (int l = 0; l < LANES; l++) begin
          hit[b][c][l] = lane_reaches(l, c) && dump_valid[l]
                         && (dump_job[l] == b[0]) && (dump_channel[l] == c[2:0]);
          arrive[b][c] = arrive[b][c] | hit[b][c][l];
        end
      end
    end

    for (int g = 0; g < GROUPS; g++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        group_hit[g][0][c] = 1'b0;
        group_hit[g][1][c] = 1'b0;
        group_i[g][c] = '0;
        group_q[g][c] = '0;
        for (int l = g * CHANNELS; l < LANES && l < (g + 1) * CHANNELS; l++) begin
          if (lane_reaches(l, c)) begin
            group_hit[g][0][c] = group_hit[g][0][c] | hit[0][c][l];
            group_hit[g][1][c] = group_hit[g][1][c] | hit[1][c][l];
            if (reach_count(g, c) == 1) begin
              group_i[g][c] = dump_i[l];
              group_q[g][c] = dump_q[l];
            end else if (dump_valid[l] && dump_channel[l] == c[2:0]) begin
              group_i[g][c] = group_i[g][c] | dump_i[l];
              group_q[g][c] = group_q[g][c] | dump_q[l];
            end
          end
        end
      end
    end

    // between groups: the later group that writes bank b, channel c wins
    // (two never do: (job, channel) is one pair)
    for (int b = 0; b < 2; b++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        wr_i[b][c] = group_i[0][c];
        wr_q[b][c] = group_q[0][c];
        for (int g = 1; g < GROUPS; g++) begin
          if (group_hit[g][b][c]) begin
            wr_i[b][c] = group_i[g][c];
            wr_q[b][c] = group_q[g][c];
          end
        end
      end
    end
  end

  // bank data has no reset
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (arrive[b][c]) begin
          bank_i[b][c] <= wr_i[b][c];
          bank_q[b][c] <= wr_q[b][c];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Completion

  logic [CHANNELS-1:0] seen_q [2];   // channels dumped since the bank's last ready
  logic [CHANNELS-1:0] seen_all [2];
  logic [1:0]          done;         // bank complete with this cycle's dumps
  logic                pend_q;       // a second job is ready in the next cycle
  logic                pend_job_q;
  logic                older;        // of two banks completing together, the older

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      seen_all[b] = seen_q[b] | arrive[b];
      done[b] = &seen_all[b];
    end
    older = 1'b0;
    for (int l = LANES - 1; l >= 0; l--)
      if (dump_valid[l]) older = dump_job[l];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen_q[0] <= '0;
      seen_q[1] <= '0;
      ready <= 1'b0;
      ready_job <= 1'b0;
      pend_q <= 1'b0;
      pend_job_q <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++)
        seen_q[b] <= done[b] ? '0 : seen_all[b];

      pend_q <= 1'b0;
      if (done[0] && done[1]) begin
        ready <= 1'b1;
        ready_job <= older;
        pend_q <= 1'b1;
        pend_job_q <= ~older;
      end else if (done[0] || done[1]) begin
        ready <= 1'b1;
        ready_job <= done[1];
      end else if (pend_q) begin
        ready <= 1'b1;
        ready_job <= pend_job_q;
      end else begin
        ready <= 1'b0;
      end
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int l = 0; l < LANES; l++) begin
        if (dump_valid[l] && dump_channel[l] >= CHANNELS)
          $error("rxdsp_dump_buffer: lane %0d dumps channel %0d", l, dump_channel[l]);
        else if (dump_valid[l] && !lane_reaches(l, int'(dump_channel[l])))
          $error("rxdsp_dump_buffer: lane %0d dumps channel %0d outside the lane map",
                 l, dump_channel[l]);
      end
      for (int b = 0; b < 2; b++)
        for (int c = 0; c < CHANNELS; c++) begin
          automatic int writers = 0;
          for (int l = 0; l < LANES; l++)
            if (dump_valid[l] && dump_job[l] == b[0] && dump_channel[l] == c[2:0]) writers++;
          if (writers > 1)
            $error("rxdsp_dump_buffer: %0d lanes dump bank %0d channel %0d at once", writers, b, c);
        end
      for (int l = 0; l < LANES; l++)
        for (int m = l + 1; m < LANES && m < (l / CHANNELS + 1) * CHANNELS; m++)
          if (dump_valid[l] && dump_valid[m] && dump_channel[l] == dump_channel[m])
            $error("rxdsp_dump_buffer: lanes %0d and %0d of one group dump channel %0d", l, m,
                   dump_channel[l]);
      for (int b = 0; b < 2; b++)
        if ((seen_q[b] & arrive[b]) != '0)
          $error("rxdsp_dump_buffer: bank %0d channel dumped twice before ready", b);
      if (pend_q && (done[0] || done[1]))
        $error("rxdsp_dump_buffer: a job completes while another waits for its ready");
    end
  end
`endif

endmodule
