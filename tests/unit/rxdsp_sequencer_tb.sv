// Unit bench of rxdsp_sequencer: schedule, jobs, credits and point time
`timescale 1ns / 1ps

module rxdsp_sequencer_tb #(
  parameter int LANES = 5
);
  import rxdsp_pkg::*;

  logic clk = 1'b0;
  logic rst_n;

  always #5 clk = !clk;

  // reset asserted after time 0, so that every register sees the edge
  initial begin
    #1 rst_n = 1'b0;
  end

  // unit under test
  logic        run;
  logic        record_full;
  settings_t   settings;
  logic [5:0]  fifo_used;
  logic        result_written;
  logic        swap;
  logic        read_en;
  logic        read_first;
  logic        read_last;
  logic [8:0]  read_addr;
  logic        lane_active [LANES];
  logic [2:0]  lane_channel [LANES];
  logic [2:0]  lane_harmonic_m1 [LANES];
  logic        lane_job [LANES];
  logic [31:0] freq;
  logic        job_valid;
  logic        job_id;
  job_t        job;
  logic [15:0] point_number;
  logic [3:0]  last_point_sequence;
  logic [15:0] first_point_of_sequence;
  logic        busy;

  rxdsp_sequencer #(
    .LANES(LANES)
  ) u_sequencer (
    .clk(clk),
    .rst_n(rst_n),
    .run(run),
    .record_full(record_full),
    .settings(settings),
    .fifo_used(fifo_used),
    .result_written(result_written),
    .swap(swap),
    .read_en(read_en),
    .read_first(read_first),
    .read_last(read_last),
    .read_addr(read_addr),
    .lane_active(lane_active),
    .lane_channel(lane_channel),
    .lane_harmonic_m1(lane_harmonic_m1),
    .lane_job(lane_job),
    .freq(freq),
    .job_valid(job_valid),
    .job_id(job_id),
    .job(job),
    .point_number(point_number),
    .last_point_sequence(last_point_sequence),
    .first_point_of_sequence(first_point_of_sequence),
    .busy(busy)
  );

  // counters
  int passed = 0;
  int failed = 0;
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string text);
    failed++;
    if (failed <= 30) begin
      $display("FAIL L=%0d cycle %0d: %s", LANES, cycle, text);
    end
  endtask

  task automatic check(input logic condition, input string text);
    if (condition) begin
      passed++;
    end else begin
      fail(text);
    end
  endtask

  // scenario controls
  int   harmonics_choice = 8;
  int   fill_cycles = 520;
  int   result_latency_min = 20;
  int   result_latency_max = 60;
  int   host_percent = 100;
  logic host_stall = 1'b0;
  int   commit_permille = 0;

  // Capture: the next record is full fill_cycles after a swap or a start.
  settings_t next_settings;
  int        fill_left = 0;

  function automatic settings_t random_settings(input settings_t previous);
    settings_t value;
    value = previous;
    if ($urandom_range(999) < commit_permille) begin
      value.sequence_number = previous.sequence_number + 4'd1;
    end
    value.freq = $urandom;
    value.grid = 5'($urandom);
    value.freq_point = 4'($urandom);
    if (harmonics_choice == 0) begin
      value.harmonics_m1 = 3'($urandom);
    end else begin
      value.harmonics_m1 = 3'(harmonics_choice - 1);
    end
    return value;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      record_full <= 1'b0;
      next_settings <= '0;
    end else begin
      if (swap) begin
        settings <= next_settings;
        next_settings <= random_settings(next_settings);
        record_full <= 1'b0;
        fill_left <= fill_cycles;
      end else if (!run) begin
        record_full <= 1'b0;
        fill_left <= fill_cycles;
      end else if (fill_left > 0) begin
        fill_left <= fill_left - 1;
      end else begin
        record_full <= 1'b1;
      end
    end
  end

  // expected schedule
  function automatic int pass_count(input int harmonics);
    return (5 * harmonics + LANES - 1) / LANES;
  endfunction

  // Post-processing and FIFO: each job's four results are written some cycles after the
  // end of the pass that completes it, and the host drains the FIFO.
  longint result_due [$];
  int     stored = 0;
  int     in_flight = 0;
  int     results_written = 0;
  int     results_read = 0;
  int     peak_stored = 0;
  int     peak_committed = 0;
  int     reads_recent [3] = '{0, 0, 0};
  int     pass_jobs [$];

  always @(posedge clk) begin
    if (!rst_n) begin
      result_written <= 1'b0;
    end else begin
      int reads;
      reads = 0;
      if (result_written) begin
        stored++;
        in_flight--;
        results_written++;
        if (stored > FIFO_DEPTH) begin
          fail($sformatf("FIFO overflow, %0d results stored", stored));
        end
      end
      if (read_en && read_last) begin
        int jobs;
        longint due;
        jobs = pass_jobs.size() > 0 ? pass_jobs.pop_front() : 0;
        due = cycle + longint'($urandom_range(result_latency_max, result_latency_min));
        for (int r = 0; r < 4 * jobs; r++) begin
          result_due.push_back(due + longint'(r));
        end
      end
      result_written <= result_due.size() > 0 && result_due[0] <= cycle;
      if (result_due.size() > 0 && result_due[0] <= cycle) begin
        void'(result_due.pop_front());
      end
      if (stored > 0 && !host_stall && $urandom_range(99) < host_percent) begin
        stored--;
        results_read++;
        reads = 1;
      end
      if (stored > peak_stored) begin
        peak_stored = stored;
      end
      // the core sees the read pointer three cycles late
      fifo_used <= 6'(stored + reads_recent[0] + reads_recent[1] + reads_recent[2] + reads);
      reads_recent[2] = reads_recent[1];
      reads_recent[1] = reads_recent[0];
      reads_recent[0] = reads;
    end
  end

  // Reads and lanes of each pass against the pair numbering.
  int        point_index = -1;
  int        pass_index = 0;
  int        point_harmonics = 0;
  settings_t point_settings;
  int        expected_addr = 0;
  logic      in_pass = 1'b0;
  int        expected_jobs [$];
  logic      lane_job_of [int];
  logic      last_job_id = 1'b1;
  int        passes_of_point = 0;
  longint    swap_cycle [$];
  int        swap_harmonics [$];
  logic      swap_host_fast [$];
  logic      run_since_swap = 1'b1;
  int        jobs_announced = 0;
  logic [2:0] pass_first_job;

  always @(posedge clk) begin
    if (rst_n) begin
      if (swap) begin
        if (point_index >= 0 && passes_of_point != pass_count(point_harmonics)) begin
          fail($sformatf("point %0d ran %0d passes, expected %0d", point_index, passes_of_point,
            pass_count(point_harmonics)));
        end else if (point_index >= 0) begin
          passed++;
        end
        point_index++;
        pass_index = 0;
        passes_of_point = 0;
        point_settings = next_settings;
        point_harmonics = int'(next_settings.harmonics_m1) + 1;
        swap_cycle.push_back(cycle);
        swap_harmonics.push_back(point_harmonics);
        swap_host_fast.push_back(host_percent == 100 && !host_stall && run_since_swap);
        run_since_swap = 1'b1;
        if (!run) begin
          fail("swap while stopped");
        end
      end
      if (!run) begin
        run_since_swap = 1'b0;
      end

      if (read_en) begin
        if (read_first) begin
          int base;
          int jobs;
          if (in_pass) begin
            fail("pass started before the last one ended");
          end
          in_pass = 1'b1;
          expected_addr = 0;
          base = pass_index * LANES;
          pass_first_job = 3'(base / 5);
          check(freq == point_settings.freq, "freq of the pass");
          for (int l = 0; l < LANES; l++) begin
            int pair;
            pair = base + l;
            check(lane_active[l] == (pair < 5 * point_harmonics), $sformatf("lane %0d active", l));
            if (pair < 5 * point_harmonics) begin
              int key;
              check(lane_channel[l] == 3'(pair % 5) && lane_harmonic_m1[l] == 3'(pair / 5),
                $sformatf("lane %0d pair: channel %0d harmonic %0d, expected pair %0d", l,
                lane_channel[l], lane_harmonic_m1[l], pair));
              key = point_index * 8 + pair / 5;
              if (lane_job_of.exists(key) && lane_job_of[key] != lane_job[l]) begin
                fail("lanes of one harmonic with different job identifiers");
              end
              lane_job_of[key] = lane_job[l];
            end
          end
          jobs = 0;
          for (int k = 0; k < point_harmonics; k++) begin
            if (5 * k + 4 >= base && 5 * k + 4 <= base + LANES - 1) begin
              expected_jobs.push_back(k);
              jobs++;
            end
          end
          pass_jobs.push_back(jobs);
          in_flight += 4 * jobs;
          if (stored + in_flight > peak_committed) begin
            peak_committed = stored + in_flight;
          end
          if (stored + in_flight > FIFO_DEPTH) begin
            fail($sformatf("pass started with %0d results stored or due", stored + in_flight));
          end
          pass_index++;
          passes_of_point++;
        end
        if (!in_pass || read_addr != 9'(expected_addr)) begin
          fail($sformatf("read address %0d, expected %0d", read_addr, expected_addr));
        end
        if (read_last != (expected_addr == 511)) begin
          fail("read_last");
        end
        if (read_first != (expected_addr == 0)) begin
          fail("read_first");
        end
        if (expected_addr == 511) begin
          in_pass = 1'b0;
        end
        expected_addr++;
      end else if (in_pass) begin
        fail("gap inside a pass");
      end

      if (job_valid) begin
        int k;
        int key;
        jobs_announced++;
        if (expected_jobs.size() == 0) begin
          fail("unexpected job");
        end else begin
          k = expected_jobs.pop_front();
          key = point_index * 8 + k;
          check(read_en && read_addr == 9'(256 + (job.harmonic_m1 != pass_first_job ? 1 : 0)),
            $sformatf("job at read address %0d", read_addr));
          check(int'(job.harmonic_m1) == k && job.point == 3'(point_index)
            && job.last == (k == point_harmonics - 1) && job.grid == point_settings.grid
            && job.freq_point == point_settings.freq_point,
            $sformatf("job of harmonic %0d: got harmonic %0d point %0d last %0d", k + 1,
            job.harmonic_m1 + 1, job.point, job.last));
          check(job_id == !last_job_id, "job identifiers alternate");
          if (lane_job_of.exists(key)) begin
            check(lane_job_of[key] == job_id, $sformatf("lane job identifier of harmonic %0d",
              k + 1));
          end else begin
            fail("job of a harmonic that no lane worked on");
          end
          last_job_id = job_id;
        end
      end
    end
  end


  // point numbers and status
  int     sequence_of_last = 0;
  int     first_of_sequence = 0;
  logic   swap_delayed [2] = '{1'b0, 1'b0};

  always @(posedge clk) begin
    swap_delayed[0] <= swap;
    swap_delayed[1] <= swap_delayed[0];
    if (swap_delayed[0]) begin
      check(point_number == 16'(point_index), $sformatf("point_number %0d, expected %0d",
        point_number, point_index));
    end
    if (swap_delayed[1]) begin
      if (point_index == 0 || int'(point_settings.sequence_number) != sequence_of_last) begin
        first_of_sequence = point_index;
      end
      sequence_of_last = int'(point_settings.sequence_number);
      check(last_point_sequence == 4'(sequence_of_last) && first_point_of_sequence ==
        16'(first_of_sequence), "sequence status");
    end
  end

  // Count the cycles in which only the reservation held a pass back.
  int held_by_reservation = 0;

  always @(posedge clk) begin
    if (u_sequencer.pass_due && !u_sequencer.credit_ok
        && int'(fifo_used) + int'(u_sequencer.pass_need) <= FIFO_DEPTH) begin
      held_by_reservation++;
    end
  end

  // busy covers a point and its outstanding results
  always @(posedge clk) begin
    if (rst_n && (read_en || in_flight > 0) && !busy) begin
      fail("busy low with a pass running or results due");
    end
  end

  // Point time: with the record always ready and the host keeping up, P passes take P x 512.
  int point_times_checked = 0;

  task automatic check_point_times(input string name);
    int checked;
    checked = 0;
    for (int n = 2; n < swap_cycle.size(); n++) begin
      int harmonics;
      int expected;
      harmonics = swap_harmonics[n - 1];
      expected = 512 * pass_count(harmonics);
      if (swap_host_fast[n - 1] && swap_host_fast[n] && expected >= fill_cycles + 3) begin
        check(swap_cycle[n] - swap_cycle[n - 1] == longint'(expected), $sformatf(
          "%s: point of %0d harmonics took %0d cycles, expected %0d", name, harmonics,
          swap_cycle[n] - swap_cycle[n - 1], expected));
        checked++;
      end
    end
    point_times_checked += checked;
    if (checked > 0) begin
      $display("  %s: %0d point times of %0d cycles checked", name, checked,
        512 * pass_count(swap_harmonics[swap_cycle.size() - 1]));
    end
    swap_cycle.delete();
    swap_harmonics.delete();
    swap_host_fast.delete();
  endtask

  task automatic drain;
    @(negedge clk) run = 1'b0;
    wait (!busy && result_due.size() == 0 && !result_written);
    repeat (10) @(posedge clk);
    check(!busy, "busy falls when the results are written");
    @(negedge clk) run = 1'b1;
  endtask

  initial begin
    run = 1'b0;
    fifo_used = '0;
    settings = '0;
    repeat (3) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;
    repeat (2) @(posedge clk);
    @(negedge clk) run = 1'b1;

    // each harmonic count with the host keeping up
    for (int h = 1; h <= 8; h++) begin
      harmonics_choice = h;
      commit_permille = 300;
      repeat (6 * 512 * pass_count(h) + 3000) @(posedge clk);
      drain();
      check_point_times($sformatf("H=%0d", h));
    end

    // random harmonics and fill times
    harmonics_choice = 0;
    fill_cycles = 700;
    host_percent = 60;
    repeat (60000) @(posedge clk);
    drain();
    check_point_times("random");

    // A host that takes four results and stalls while a pass's results are still due.
    harmonics_choice = 8;
    fill_cycles = 520;
    host_percent = 100;
    result_latency_min = 200;
    result_latency_max = 500;
    repeat (5000) @(posedge clk);
    begin
      int target;
      target = results_read + 4;
      wait (results_read == target);
    end
    host_stall = 1'b1;
    repeat (30000) @(posedge clk);
    check(peak_stored >= FIFO_DEPTH - 4 && peak_committed <= FIFO_DEPTH,
      $sformatf("the stalled host filled the FIFO (peak %0d)", peak_stored));
    check(read_en == 1'b0, "passes wait while the FIFO is full");
    host_stall = 1'b0;
    repeat (20000) @(posedge clk);
    drain();
    swap_cycle.delete();
    swap_harmonics.delete();
    swap_host_fast.delete();

    // slow host in bursts
    host_percent = 3;
    result_latency_min = 20;
    result_latency_max = 60;
    repeat (40000) @(posedge clk);
    host_percent = 100;
    drain();
    swap_cycle.delete();

    // stop in the middle of a point: the point completes
    wait (pass_index == 2 && read_en);
    @(negedge clk) run = 1'b0;
    repeat (8 * 512 + 2000) @(posedge clk);
    check(pass_index == pass_count(point_harmonics) && !busy,
      $sformatf("the stopped point ran %0d passes of %0d", pass_index,
      pass_count(point_harmonics)));
    @(negedge clk) run = 1'b1;
    repeat (3 * 4096) @(posedge clk);
    drain();

    check(results_written == results_read && stored == 0, "every result written was read");
    check(held_by_reservation > 0, "a pass waited for results still due");
    check(point_times_checked >= 20, $sformatf("%0d point times checked", point_times_checked));
    $display("L=%0d: %0d points, %0d jobs, %0d results, peak FIFO %0d, %0d cycles held by the reservation",
      LANES, point_index + 1, jobs_announced, results_written, peak_stored, held_by_reservation);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $fatal(1, "sequencer bench failed");
    end
    $finish;
  end

endmodule
