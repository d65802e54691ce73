// Unit bench of rxdsp_dump_buffer, for any LANES (-G LANES=n, or
// +define+DUMP_TB_LANES=n where a tool takes no -G on the bench).
//
// Plays points as the sequencer and lanes make them: H harmonics on L lanes
// in ceil(5H/L) passes, pass p giving pair pL + l (harmonic pair / 5 + 1,
// channel pair mod 5) to lane l, every active lane of a pass dumping in the
// same cycle, job identifiers alternating per harmonic across points. Passes
// are a few cycles apart here instead of 512, random values, random H.
//
// Checks, against a plain model of the banks:
//   - every bank word, every cycle
//   - ready and ready_job in each cycle: a harmonic is ready in the cycle
//     after the dump that completes it (cycle D), or in D+1 when two
//     complete in the same cycle and it is the later harmonic
//   - at each ready, the bank holds the five values of that harmonic
// Ends with "N passed, N failed".
`timescale 1ns / 1ps

`ifndef DUMP_TB_LANES
`define DUMP_TB_LANES 5
`endif

module dump_buffer_tb;
  import rxdsp_pkg::*;

  parameter int LANES = `DUMP_TB_LANES;
  parameter int POINTS = 60;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        dump_valid   [LANES];
  logic [2:0]  dump_channel [LANES];
  logic        dump_job     [LANES];
  logic [23:0] dump_i       [LANES];
  logic [23:0] dump_q       [LANES];
  logic        ready, ready_job;
  logic [23:0] bank_i [2][CHANNELS];
  logic [23:0] bank_q [2][CHANNELS];

  rxdsp_dump_buffer #(.LANES(LANES)) dut (.*);

  always #5 clk = ~clk;

  int passed = 0, failed = 0;
  int errors_bank = 0, errors_ready = 0, errors_values = 0;
  int readies = 0, doubles = 0;

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      if (failed <= 20) $display("FAIL %s", what);
    end
  endtask

  // model
  logic [23:0] m_i [2][CHANNELS];
  logic [23:0] m_q [2][CHANNELS];
  bit          m_known [2][CHANNELS];

  // expected readies: cycle and job, and the harmonic's values
  typedef struct {
    int cycle;
    bit job;
    logic [23:0] vi [CHANNELS];
    logic [23:0] vq [CHANNELS];
  } ready_t;
  ready_t due [$];

  int cycle = 0;

  // one cycle: drive at the falling edge, check at the next falling edge
  task automatic idle();
    for (int l = 0; l < LANES; l++) begin
      dump_valid[l] = 1'b0;
      dump_channel[l] = 3'($urandom);
      dump_job[l] = 1'($urandom);
      dump_i[l] = 24'($urandom);
      dump_q[l] = 24'($urandom);
    end
  endtask

  task automatic step();
    @(negedge clk);
    cycle++;
    // outputs of the cycle that just began
    for (int b = 0; b < 2; b++)
      for (int c = 0; c < CHANNELS; c++)
        if (m_known[b][c] && (bank_i[b][c] !== m_i[b][c] || bank_q[b][c] !== m_q[b][c])) begin
          errors_bank++;
          if (errors_bank <= 5)
            $display("FAIL bank %0d channel %0d in cycle %0d: %h %h, expected %h %h", b, c, cycle,
                     bank_i[b][c], bank_q[b][c], m_i[b][c], m_q[b][c]);
        end
    if (due.size() > 0 && due[0].cycle == cycle) begin
      if (ready !== 1'b1 || ready_job !== due[0].job) begin
        errors_ready++;
        if (errors_ready <= 5)
          $display("FAIL cycle %0d: ready %b job %b, expected job %0d", cycle, ready, ready_job, due[0].job);
      end else begin
        readies++;
        for (int c = 0; c < CHANNELS; c++)
          if (bank_i[ready_job][c] !== due[0].vi[c] || bank_q[ready_job][c] !== due[0].vq[c])
            errors_values++;
      end
      void'(due.pop_front());
    end else if (ready !== 1'b0) begin
      errors_ready++;
      if (errors_ready <= 5) $display("FAIL cycle %0d: ready %b with none due", cycle, ready);
    end
  endtask

  initial begin
    int job_count;
    job_count = 0;
    idle();
    for (int b = 0; b < 2; b++)
      for (int c = 0; c < CHANNELS; c++)
        m_known[b][c] = 1'b0;
    repeat (3) step();
    rst_n = 1'b1;
    repeat (2) step();

    for (int pt = 0; pt < POINTS; pt++) begin
      int h, npass;
      bit job_of [8];
      logic [23:0] vi [8][CHANNELS];
      logic [23:0] vq [8][CHANNELS];
      int left [8];
      h = (pt < 8) ? pt + 1 : 1 + ($urandom % 8);
      npass = (5 * h + LANES - 1) / LANES;
      for (int k = 0; k < h; k++) begin
        job_of[k] = 1'(job_count++);
        left[k] = CHANNELS;
      end
      for (int p = 0; p < npass; p++) begin
        int done_now [$];
        done_now.delete();
        idle();
        for (int l = 0; l < LANES; l++) begin
          int pair, k, c;
          pair = p * LANES + l;
          if (pair >= 5 * h) continue;
          k = pair / 5;
          c = pair % 5;
          dump_valid[l] = 1'b1;
          dump_channel[l] = 3'(c);
          dump_job[l] = job_of[k];
          vi[k][c] = 24'($urandom);
          vq[k][c] = 24'($urandom);
          dump_i[l] = vi[k][c];
          dump_q[l] = vq[k][c];
          m_i[job_of[k]][c] = vi[k][c];
          m_q[job_of[k]][c] = vq[k][c];
          m_known[job_of[k]][c] = 1'b1;
          left[k]--;
          if (left[k] == 0) done_now.push_back(k);
        end
        // dumps in this cycle (cycle + 1 once step() has run): ready the next
        // cycle, harmonic order
        if (done_now.size() > 1) doubles++;
        foreach (done_now[i]) begin
          ready_t r;
          r.cycle = cycle + 1 + i;
          r.job = job_of[done_now[i]];
          r.vi = vi[done_now[i]];
          r.vq = vq[done_now[i]];
          due.push_back(r);
        end
        step();
        idle();
        repeat (2 + ($urandom % 6)) step();
      end
    end
    repeat (4) step();

    check(errors_bank == 0, $sformatf("bank words: %0d wrong", errors_bank));
    check(errors_ready == 0, $sformatf("ready: %0d cycles wrong", errors_ready));
    check(errors_values == 0, $sformatf("values at ready: %0d readies wrong", errors_values));
    check(due.size() == 0, $sformatf("%0d readies never came", due.size()));
    check(readies == job_count, $sformatf("%0d readies for %0d jobs", readies, job_count));
    if (LANES > CHANNELS) check(doubles > 0, "no two jobs completed in one cycle");
    $display("dump_buffer_tb: LANES %0d, %0d jobs, %0d cycles with two completions", LANES, job_count, doubles);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
