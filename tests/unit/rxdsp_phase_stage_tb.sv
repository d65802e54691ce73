// Unit bench of rxdsp_phase_stage against vectors from post_vectors.py
`timescale 1ns / 1ps

module rxdsp_phase_stage_tb;
  import rxdsp_pkg::*;

  localparam int WORDS_PER_JOB = 23;
  localparam int MAX_JOBS = 1000;
  localparam int FINISHED = 1000;
  localparam int LATENCY_LIMIT = 64;
  localparam int CORRECTED_LIMIT = 16;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b0;

  always #5.5555 clk = !clk;

  // reset from an edge, ahead of the first clock
  initial #1 rst_n = 1'b0;

  // unit under test
  logic        ready;
  logic        ready_job;
  logic [23:0] bank_i [2][CHANNELS];
  logic [23:0] bank_q [2][CHANNELS];
  logic        corrected_valid;
  logic        corrected_job;
  logic [23:0] corrected_i [4];
  logic [23:0] corrected_q [4];
  job_t        desc [2];
  logic [31:0] cal [2];
  logic        result_valid;
  logic [39:0] result_data;
  logic        point_done;
  logic        psi_valid;
  logic [2:0]  psi_harmonic_m1;
  logic [19:0] psi_value;
  logic        busy;

  rxdsp_phase_stage dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .ready(ready),
    .ready_job(ready_job),
    .bank_i(bank_i),
    .bank_q(bank_q),
    .corrected_valid(corrected_valid),
    .corrected_job(corrected_job),
    .corrected_i(corrected_i),
    .corrected_q(corrected_q),
    .desc(desc),
    .cal(cal),
    .result_valid(result_valid),
    .result_data(result_data),
    .point_done(point_done),
    .psi_valid(psi_valid),
    .psi_harmonic_m1(psi_harmonic_m1),
    .psi_value(psi_value),
    .busy(busy)
  );

  // vectors
  logic [31:0] vectors [WORDS_PER_JOB * MAX_JOBS + 1];
  int          jobs;
  string       vector_file;

  initial begin
    vector_file = "build/post/vectors/phase.hex";
    void'($value$plusargs("vectors=%s", vector_file));
    $readmemh(vector_file, vectors);
    jobs = int'(vectors[0]);
    if (jobs < 1 || jobs > MAX_JOBS) begin
      $fatal(1, "no vectors in %s", vector_file);
    end
  end

  function automatic logic [31:0] word(int job, int index);
    return vectors[1 + job * WORDS_PER_JOB + index];
  endfunction

  function automatic job_t descriptor(int job);
    return job_t'(word(job, 0)[15:0]);
  endfunction

  function automatic logic [39:0] expected_result(int job, int wave);
    return {word(job, 16 + 2 * wave)[7:0], word(job, 15 + 2 * wave)};
  endfunction

  // counters
  int cycle = 0;
  int issued = 0;
  int corrected_sent = 0;
  int psi_checked = 0;
  int results_checked = 0;
  int passed = 0;
  int failed = 0;
  int reported = 0;
  int latest = 0;
  int ready_cycle [MAX_JOBS];
  bit job_ok [MAX_JOBS];

  always @(posedge clk) cycle <= cycle + 1;

  task automatic report(string message);
    reported++;
    if (reported <= 10) begin
      $display("FAIL %s", message);
    end
  endtask

  task automatic fail(string message);
    failed++;
    report(message);
  endtask

  // Inputs change on the falling edge, away from the edge that samples them.
  initial begin
    ready = 1'b0;
    ready_job = 1'b0;
    for (int job = 0; job < 2; job++) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        bank_i[job][channel] = '0;
        bank_q[job][channel] = '0;
      end
      desc[job] = '0;
      cal[job] = '0;
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    for (int job = 0; job < jobs; job++) begin
      automatic int delay = int'(word(job, 12));
      automatic int id = job % 2;
      if (delay >= FINISHED) begin
        while (results_checked < 4 * job || busy) @(negedge clk);
        repeat (delay - FINISHED) @(negedge clk);
      end else begin
        repeat (delay - 1) @(negedge clk);
      end
      for (int channel = 0; channel < CH_COMB; channel++) begin
        bank_i[id][channel] = 24'($urandom);
        bank_q[id][channel] = 24'($urandom);
      end
      bank_i[id][CH_COMB] = word(job, 2)[23:0];
      bank_q[id][CH_COMB] = word(job, 3)[23:0];
      desc[id] = descriptor(job);
      cal[id] = word(job, 1);
      ready = 1'b1;
      ready_job = id[0];
      ready_cycle[job] = cycle;
      issued++;
      @(negedge clk);
      ready = 1'b0;
    end
  end

  // error stage: corrected_valid a set delay after ready, in order
  initial begin
    corrected_valid = 1'b0;
    corrected_job = 1'b0;
    for (int wave = 0; wave < 4; wave++) begin
      corrected_i[wave] = '0;
      corrected_q[wave] = '0;
    end
    wait (rst_n);
    for (int job = 0; job < jobs; job++) begin
      automatic int due;
      while (issued <= job) @(negedge clk);
      due = ready_cycle[job] + int'(word(job, 13));
      while (cycle < due) @(negedge clk);
      corrected_valid = 1'b1;
      corrected_job = 1'(job % 2);
      for (int wave = 0; wave < 4; wave++) begin
        corrected_i[wave] = word(job, 4 + 2 * wave)[23:0];
        corrected_q[wave] = word(job, 5 + 2 * wave)[23:0];
      end
      if (cycle - ready_cycle[job] > CORRECTED_LIMIT) begin
        fail($sformatf("bench: corrected of job %0d at D+%0d", job, cycle - ready_cycle[job]));
      end
      corrected_sent++;
      @(negedge clk);
      corrected_valid = 1'b0;
    end
  end

  // checks
  always @(posedge clk) begin
    if (rst_n && psi_valid) begin
      if (psi_checked >= issued) begin
        fail($sformatf("psi_valid without a job in cycle %0d", cycle));
      end else begin
        automatic job_t job_desc = descriptor(psi_checked);
        automatic logic [19:0] want = word(psi_checked, 14)[19:0];
        if (psi_harmonic_m1 !== job_desc.harmonic_m1 || psi_value !== want) begin
          report($sformatf("job %0d: psi k-1 %0d %h, expected %0d %h", psi_checked, psi_harmonic_m1,
                           psi_value, job_desc.harmonic_m1, want));
          job_ok[psi_checked] = 1'b0;
        end
        psi_checked++;
      end
    end
    if (rst_n && result_valid) begin
      if (results_checked >= 4 * issued) begin
        fail($sformatf("result_valid without a job in cycle %0d", cycle));
      end else begin
        automatic int job = results_checked / 4;
        automatic int wave = results_checked % 4;
        automatic logic [39:0] want = expected_result(job, wave);
        automatic bit last = wave == 3 && descriptor(job).last;
        if (result_data !== want) begin
          report($sformatf("job %0d wave %0d: result %h, expected %h", job, wave, result_data, want));
          job_ok[job] = 1'b0;
        end
        if (point_done !== last) begin
          report($sformatf("job %0d wave %0d: point_done %b", job, wave, point_done));
          job_ok[job] = 1'b0;
        end
        if (wave == 3) begin
          automatic int latency = cycle - ready_cycle[job];
          latest = (latency > latest) ? latency : latest;
          if (latency > LATENCY_LIMIT) begin
            report($sformatf("job %0d: last result at D+%0d", job, latency));
            job_ok[job] = 1'b0;
          end
          if (job_ok[job]) begin
            passed++;
          end else begin
            failed++;
          end
        end
        results_checked++;
      end
    end else if (rst_n && point_done) begin
      fail($sformatf("point_done without a result in cycle %0d", cycle));
    end
  end

  // end and watchdog
  initial begin
    wait (jobs > 0);
    for (int job = 0; job < jobs; job++) begin
      job_ok[job] = 1'b1;
    end
    fork
      wait (results_checked == 4 * jobs);
      begin
        repeat (200 * MAX_JOBS) @(posedge clk);
        fail("watchdog: not all results came");
      end
    join_any
    repeat (20) @(posedge clk);
    if (results_checked != 4 * jobs || psi_checked != jobs) begin
      fail($sformatf("%0d of %0d results and %0d of %0d psi values", results_checked, 4 * jobs,
                     psi_checked, jobs));
    end
    if (busy) begin
      fail("busy after the last result");
    end
    $display("latest last result at D+%0d", latest);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
