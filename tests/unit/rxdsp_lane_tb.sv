// Unit bench of rxdsp_lane.
//
// Reads the vectors that tests/unit/lane_vectors.py writes (folder given by
// +vec=DIR, default build/lane/vec) and plays the passes on the read bus the
// way the capture and sequencer do: samples every cycle of a pass, passes back
// to back or with gaps, cfg_* and freq changed three cycles before a pass's
// first marker (so inside the previous pass when the gap is short) and held
// until the next change. Garbage on the bus between passes.
//
// Checks:
//   - every dump of an active pass, in order: channel, job, DI, DQ against
//     the reference, and its cycle (LATENCY cycles after the last marker)
//   - the exact 38-bit sums in the accumulators at each dump (the rounded
//     dump alone would hide an error of a few LSBs in a product)
//   - every table read: COS and -SIN registered in stage B against QS for the
//     index that stage A held, and all 1024 indices read at least once
//   - no dump for an inactive pass, none left over, none missing
//   - the clock gate: the gated clock passes exactly the edges that close
//     cycles t0 .. t0 + GATE_SPAN of each active pass (t0: its first marker)
//     and no other edge; scan_en opens it
// Ends with "N passed, N failed".
`timescale 1ns / 1ps

module rxdsp_lane_tb;

  localparam int RECORD = 512;
  localparam int MAXP = 256;
  localparam int MAXD = 256;
  localparam int LATENCY = 5;            // dump_valid cycle after the last marker's cycle
  localparam int GATE_SPAN = 516;        // gate open for cycles t0 .. t0 + GATE_SPAN

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        cfg_active, cfg_job;
  logic [2:0]  cfg_channel, cfg_harmonic_m1;
  logic [31:0] freq;
  logic        bus_valid, bus_first, bus_last;
  logic [69:0] bus_sample;
  logic        dump_valid, dump_job;
  logic [2:0]  dump_channel;
  logic [23:0] dump_i, dump_q;

  rxdsp_lane dut (.*);

  always #5 clk = ~clk;

  // ---------------------------------------------------------------------------
  // vectors

  logic [31:0] meta [2];
  logic [31:0] pass_words [MAXP * 6];
  logic [69:0] samples [MAXP * RECORD];
  logic [63:0] expect_words [MAXD * 6];
  logic [15:0] qs [257];
  int npass, ndump;
  int first_cycle [MAXP];
  int end_cycle;

  int passed = 0, failed = 0;
  int cycle = -1;
  int dumps_seen = 0;
  bit gclk_seen = 1'b0;
  int gate_errors = 0;
  int gate_edges = 0;

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      if (failed <= 20) $display("FAIL %s", what);
    end
  endtask

  function automatic int pw(int p, int field);
    return int'(pass_words[p * 6 + field]);
  endfunction

  // is the gate due to pass the edge that closes cycle t
  function automatic bit gate_due(int t);
    // open while the reset is held, cycles 0 to 2
    if (t < 3)
      return 1'b1;
    for (int p = 0; p < npass; p++)
      if (pw(p, 1) != 0 && t >= first_cycle[p] && t <= first_cycle[p] + GATE_SPAN)
        return 1'b1;
    return 1'b0;
  endfunction

  // ---------------------------------------------------------------------------
  // table reads: called at each falling edge with gated_edge telling whether
  // the edge that closed the previous cycle reached the lane

  bit [1023:0] j_read = '0;
  int table_errors = 0;
  int table_reads = 0;
  logic [9:0] j_prev;
  bit j_prev_valid = 1'b0;

  function automatic logic signed [15:0] cos_of(logic [9:0] j);
    logic [7:0] m;
    m = j[7:0];
    case (j[9:8])
      2'd0: return $signed(qs[256 - m]);
      2'd1: return -$signed(qs[m]);
      2'd2: return -$signed(qs[256 - m]);
      default: return $signed(qs[m]);
    endcase
  endfunction

  function automatic logic signed [15:0] nsin_of(logic [9:0] j);
    logic [7:0] m;
    m = j[7:0];
    case (j[9:8])
      2'd0: return -$signed(qs[m]);
      2'd1: return -$signed(qs[256 - m]);
      2'd2: return $signed(qs[m]);
      default: return $signed(qs[256 - m]);
    endcase
  endfunction

  task automatic table_check(input bit gated_edge);
    if (gated_edge && j_prev_valid) begin
      table_reads++;
      j_read[j_prev] = 1'b1;
      if (dut.cos_b != cos_of(j_prev) || dut.nsin_b != nsin_of(j_prev)) begin
        table_errors++;
        if (table_errors <= 5)
          $display("FAIL table j %0d: COS %0d -SIN %0d, expected %0d %0d", j_prev,
                   dut.cos_b, dut.nsin_b, cos_of(j_prev), nsin_of(j_prev));
      end
    end
    // the index now in stage A is read at the next gated edge
    j_prev = dut.ph_a[31:22];
    j_prev_valid = rst_n && !$isunknown(dut.ph_a);
  endtask

  // ---------------------------------------------------------------------------
  // monitor, called at each falling edge before new stimulus: the bus still
  // shows the previous cycle, the lane's outputs show this cycle

  int last_cycle [$];      // cycles of last markers of active passes, in order

  task automatic monitor(input int t);
    // last marker of an active pass in cycle t - 1
    if (bus_valid && bus_last) begin
      for (int p = 0; p < npass; p++)
        if (t - 1 == first_cycle[p] + RECORD - 1 && pw(p, 1) != 0)
          last_cycle.push_back(t - 1);
    end
    if (rst_n && dump_valid) begin
      if (dumps_seen >= ndump) begin
        check(1'b0, $sformatf("unexpected dump at cycle %0d", t));
      end else begin
        int lc;
        logic [2:0] e_ch;
        logic e_job;
        logic [23:0] e_i, e_q;
        e_ch = 3'(expect_words[dumps_seen * 6]);
        e_job = expect_words[dumps_seen * 6 + 1][0];
        e_i = expect_words[dumps_seen * 6 + 2][23:0];
        e_q = expect_words[dumps_seen * 6 + 3][23:0];
        check(dut.i_acc_e == expect_words[dumps_seen * 6 + 4][37:0]
              && dut.q_acc_e == expect_words[dumps_seen * 6 + 5][37:0],
              $sformatf("dump %0d: sums %0d %0d, expected %0d %0d", dumps_seen,
                        dut.i_acc_e, dut.q_acc_e,
                        $signed(expect_words[dumps_seen * 6 + 4][37:0]),
                        $signed(expect_words[dumps_seen * 6 + 5][37:0])));
        lc = (last_cycle.size() > 0) ? last_cycle.pop_front() : -1000;
        check(t == lc + LATENCY,
              $sformatf("dump %0d in cycle %0d, last marker in %0d", dumps_seen, t, lc));
        check(dump_channel == e_ch && dump_job == e_job,
              $sformatf("dump %0d: channel %0d job %0d, expected %0d %0d",
                        dumps_seen, dump_channel, dump_job, e_ch, e_job));
        check(dump_i == e_i && dump_q == e_q,
              $sformatf("dump %0d: DI %0d DQ %0d, expected %0d %0d", dumps_seen,
                        $signed(dump_i), $signed(dump_q), $signed(e_i), $signed(e_q)));
      end
      dumps_seen++;
    end
  endtask

  // ---------------------------------------------------------------------------
  // stimulus, driven at the falling edge; cycle t ends with the rising edge
  // that samples what was driven at its falling edge


  always @(posedge dut.gclk) begin
    gclk_seen <= 1'b1;
    gate_edges++;
  end

  initial begin
    string dir;
    int t, cfg_pass;
    if (!$value$plusargs("vec=%s", dir)) dir = "build/lane/vec";
    $readmemh({dir, "/meta.hex"}, meta);
    npass = int'(meta[0]);
    ndump = int'(meta[1]);
    if (npass > MAXP || ndump > MAXD || npass == 0) $fatal(1, "bad vector counts %0d %0d", npass, ndump);
    $readmemh({dir, "/passes.hex"}, pass_words, 0, npass * 6 - 1);
    $readmemh({dir, "/samples.hex"}, samples, 0, npass * RECORD - 1);
    if (ndump > 0) $readmemh({dir, "/expect.hex"}, expect_words, 0, ndump * 6 - 1);
    $readmemh({dir, "/qs.hex"}, qs);

    // bus schedule
    t = 8;
    for (int p = 0; p < npass; p++) begin
      t += pw(p, 0);
      first_cycle[p] = t;
      t += RECORD;
    end
    if (first_cycle[0] < 3) $fatal(1, "first pass too early");
    end_cycle = t + 40;

    cfg_active = 1'b0;
    cfg_channel = 3'd0;
    cfg_harmonic_m1 = 3'd0;
    cfg_job = 1'b0;
    freq = 32'd0;
    bus_valid = 1'b0;
    bus_first = 1'b0;
    bus_last = 1'b0;
    bus_sample = '0;
    cfg_pass = -1;

    for (t = 0; t < end_cycle; t++) begin
      @(negedge clk);
      // checks of the edge that closed the previous cycle
      if (cycle >= 0) begin
        if (gclk_seen != gate_due(cycle)) begin
          gate_errors++;
          if (gate_errors <= 5)
            $display("FAIL gate at cycle %0d: passed %0b, due %0b", cycle, gclk_seen, gate_due(cycle));
        end
      end
      table_check(gclk_seen);
      gclk_seen = 1'b0;
      cycle = t;
      monitor(t);
      if (t == 3) rst_n = 1'b1;

      // configuration: from three cycles before the pass's first marker
      while (cfg_pass + 1 < npass && t >= first_cycle[cfg_pass + 1] - 3) begin
        cfg_pass++;
        cfg_active = pw(cfg_pass, 1) != 0;
        cfg_channel = 3'(pw(cfg_pass, 2));
        cfg_harmonic_m1 = 3'(pw(cfg_pass, 3));
        cfg_job = pw(cfg_pass, 4) != 0;
        freq = pass_words[cfg_pass * 6 + 5];
      end

      // read bus
      bus_valid = 1'b0;
      bus_first = 1'b0;
      bus_last = 1'b0;
      bus_sample = 70'({$urandom, $urandom, $urandom});
      for (int p = 0; p < npass; p++) begin
        if (t >= first_cycle[p] && t < first_cycle[p] + RECORD) begin
          bus_valid = 1'b1;
          bus_first = (t == first_cycle[p]);
          bus_last = (t == first_cycle[p] + RECORD - 1);
          bus_sample = samples[p * RECORD + (t - first_cycle[p])];
        end
      end
    end

    check(gate_errors == 0, $sformatf("clock gate: %0d cycles wrong", gate_errors));
    check(table_errors == 0, $sformatf("table: %0d of %0d reads wrong", table_errors, table_reads));
    check(&j_read, $sformatf("table: %0d of 1024 indices read", $countones(j_read)));

    // scan_en opens the gate with the lane idle
    begin
      int edges0;
      edges0 = gate_edges;
      @(negedge clk) scan_en = 1'b1;
      repeat (3) @(negedge clk);
      scan_en = 1'b0;
      check(gate_edges - edges0 == 3, $sformatf("scan_en: %0d gated edges in 3 cycles", gate_edges - edges0));
      edges0 = gate_edges;
      repeat (3) @(negedge clk);
      check(gate_edges - edges0 == 0, "gate closed again after scan_en");
    end

    check(dumps_seen == ndump, $sformatf("dumps: %0d seen, %0d expected", dumps_seen, ndump));
    $display("rxdsp_lane_tb: %0d passes, %0d dumps, %0d gated edges", npass, ndump, gate_edges);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
