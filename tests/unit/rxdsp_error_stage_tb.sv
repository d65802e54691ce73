// Unit bench of rxdsp_error_stage against vectors from post_vectors.py
`timescale 1ns / 1ps

module rxdsp_error_stage_tb;
  import rxdsp_pkg::*;

  localparam int WORDS_PER_JOB = 25;
  localparam int MAX_JOBS = 2000;
  localparam int LATENCY_LIMIT = 16;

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
  logic [31:0] terms [2][2][4];
  logic        corrected_valid;
  logic        corrected_job;
  logic [23:0] corrected_i [4];
  logic [23:0] corrected_q [4];

  rxdsp_error_stage dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .ready(ready),
    .ready_job(ready_job),
    .bank_i(bank_i),
    .bank_q(bank_q),
    .terms(terms),
    .corrected_valid(corrected_valid),
    .corrected_job(corrected_job),
    .corrected_i(corrected_i),
    .corrected_q(corrected_q)
  );

  // vectors
  logic [31:0] vectors [WORDS_PER_JOB * MAX_JOBS + 1];
  int          jobs;
  string       vector_file;

  initial begin
    vector_file = "build/post/vectors/error.hex";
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

  // stimulus
  int   ready_cycle [MAX_JOBS];
  int   cycle = 0;
  int   issued = 0;
  int   checked = 0;
  int   passed = 0;
  int   failed = 0;
  int   latest = 0;

  always @(posedge clk) cycle <= cycle + 1;

  int reported = 0;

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
      for (int port = 0; port < 2; port++) begin
        for (int index = 0; index < 4; index++) begin
          terms[job][port][index] = '0;
        end
      end
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    for (int job = 0; job < jobs; job++) begin
      automatic int delay = int'(word(job, 24));
      automatic int id = job % 2;
      // A job that does not follow right behind waits for the ones before it.
      if (delay > 5) begin
        while (checked < job) @(negedge clk);
      end
      repeat (delay - 1) @(negedge clk);
      for (int channel = 0; channel < 4; channel++) begin
        bank_i[id][channel] = word(job, 2 * channel)[23:0];
        bank_q[id][channel] = word(job, 2 * channel + 1)[23:0];
      end
      bank_i[id][CH_COMB] = 24'($urandom);
      bank_q[id][CH_COMB] = 24'($urandom);
      for (int port = 0; port < 2; port++) begin
        for (int index = 0; index < 4; index++) begin
          terms[id][port][index] = word(job, 8 + 4 * port + index);
        end
      end
      ready = 1'b1;
      ready_job = id[0];
      ready_cycle[job] = cycle;
      issued++;
      @(negedge clk);
      ready = 1'b0;
    end
  end

  // checks
  logic [23:0] held_i [4];
  logic [23:0] held_q [4];
  logic        seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n && corrected_valid) begin
      if (checked >= issued) begin
        fail($sformatf("corrected_valid without a job in cycle %0d", cycle));
      end else begin
        automatic bit ok = 1'b1;
        automatic int latency = cycle - ready_cycle[checked];
        if (corrected_job != 1'(checked % 2)) begin
          report($sformatf("job %0d: corrected_job %0d", checked, corrected_job));
          ok = 1'b0;
        end
        if (latency > LATENCY_LIMIT) begin
          report($sformatf("job %0d: corrected at D+%0d", checked, latency));
          ok = 1'b0;
        end
        latest = (latency > latest) ? latency : latest;
        for (int wave = 0; wave < 4; wave++) begin
          automatic logic [23:0] want_i = word(checked, 16 + 2 * wave)[23:0];
          automatic logic [23:0] want_q = word(checked, 17 + 2 * wave)[23:0];
          if (corrected_i[wave] !== want_i || corrected_q[wave] !== want_q) begin
            report($sformatf("job %0d wave %0d: got %h %h, expected %h %h", checked, wave,
                           corrected_i[wave], corrected_q[wave], want_i, want_q));
            ok = 1'b0;
          end
        end
        if (ok) begin
          passed++;
        end else begin
          failed++;
        end
        checked++;
      end
      held_i <= corrected_i;
      held_q <= corrected_q;
      seen <= 1'b1;
    end else if (rst_n && seen) begin
      for (int wave = 0; wave < 4; wave++) begin
        if (corrected_i[wave] !== held_i[wave] || corrected_q[wave] !== held_q[wave]) begin
          fail($sformatf("wave %0d changed without corrected_valid in cycle %0d", wave, cycle));
        end
      end
    end
  end

  // end and watchdog
  initial begin
    wait (jobs > 0);
    fork
      wait (checked == jobs);
      begin
        repeat (60 * MAX_JOBS) @(posedge clk);
        fail("watchdog: not all jobs were corrected");
      end
    join_any
    repeat (20) @(posedge clk);
    if (checked != jobs) begin
      fail($sformatf("%0d of %0d jobs corrected", checked, jobs));
    end
    $display("latest corrected_valid at D+%0d", latest);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
