// Self-checking top-level bench of rxdsp
`timescale 1ns/1ps

module rxdsp_tb;
  import rxdsp_pkg::*;

  localparam real SB_PERIOD = 15.625;
  localparam real HOST_PERIOD = 20.0;
  localparam real SCAN_PERIOD = 50.0;
  localparam real DRIVE_DELAY = 1.0;
  localparam real ADC_DELAY = 1.3;
  localparam real RESET_NS = 100.0;
  // Added to a delay that could otherwise end exactly on a host edge or drive
  // instant, where the order of the bench's processes is not defined. Those
  // instants lie whole nanoseconds apart, and each delay given STAGGER then
  // ends off that grid.
  localparam real STAGGER = 0.125;
  localparam int ROTATIONS = 64;
  localparam int MAX_ERRORS = 20;
  localparam int TRANSFER_LIMIT = 3000;
  localparam logic [39:0] POINT_BITS_MASK = 40'h1F_FFFF_FFFF;

  // ports, and host_clock, on which the host side of the bench runs
  logic        clk_sa = 1'b0;
  logic        clk_sb = 1'b0;
  logic        clk_host = 1'b0;
  logic        clk_scan = 1'b0;
  logic        host_clock = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_host_n = 1'b1;
  logic [13:0] sample_a1 = '0;
  logic [13:0] sample_b1 = '0;
  logic [13:0] sample_a2 = '0;
  logic [13:0] sample_b2 = '0;
  logic [13:0] sample_comb = '0;
  logic        sample_valid = 1'b0;
  logic        result_valid;
  logic        result_ready = 1'b0;
  logic [39:0] result_data;
  logic        reg_req = 1'b0;
  logic        reg_ack;
  logic        reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [5:0]  scan_in = '0;
  logic [5:0]  scan_out;

  rxdsp dut (
    .clk_sa(clk_sa),
    .clk_sb(clk_sb),
    .clk_host(clk_host),
    .clk_scan(clk_scan),
    .rst_core_n(rst_core_n),
    .rst_host_n(rst_host_n),
    .sample_a1(sample_a1),
    .sample_b1(sample_b1),
    .sample_a2(sample_a2),
    .sample_b2(sample_b2),
    .sample_comb(sample_comb),
    .sample_valid(sample_valid),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_data(result_data),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run control

  string       test_name = "workload";
  string       case_root = "tests/cases";
  int unsigned seed = 1;
  int unsigned random_state = 32'h1234_5678;
  real         sa_period = 11.111;
  real         host_period = HOST_PERIOD;
  real         slow_period = SB_PERIOD;
  real         watchdog_ns = 4_000_000.0;
  int          errors = 0;
  bit          random_phase = 1'b0;
  bit          clk_sb_absent = 1'b0;
  bit          finished = 1'b0;
  bit          startup_done = 1'b0;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d error(s) in test %s", errors, test_name);
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("NOTE %0.3f ns: %s", $realtime, message);
  endfunction

  // test case data

  logic [69:0] samples [ROTATIONS];
  logic [31:0] error0_words [512];
  logic [31:0] error1_words [512];
  logic [31:0] phase_words [256];
  logic [15:0] point_cycles_by_lanes [8];
  int          set_count;
  logic [31:0] set_freq [2];
  logic [31:0] set_setup [2];
  int          set_harmonics [2];
  logic [39:0] expected0 [2048];
  logic [39:0] expected1 [2048];
  logic [19:0] psi0 [512];
  logic [19:0] psi1 [512];

  function automatic logic [39:0] expected_result(int set, int rotation, int index);
    int position = rotation * 4 * set_harmonics[set] + index;
    return set == 0 ? expected0[position] : expected1[position];
  endfunction

  function automatic logic [19:0] expected_psi(int set, int rotation, int harmonic_m1);
    int position = rotation * set_harmonics[set] + harmonic_m1;
    return set == 0 ? psi0[position] : psi1[position];
  endfunction

  // The listing gives each case's number of settings sets.
  function automatic int listed_sets(string name);
    int    handle;
    int    count;
    int    fields;
    string line;
    string listed;
    handle = $fopen({case_root, "/cases.txt"}, "r");
    if (handle == 0) begin
      fail({"cannot open ", case_root, "/cases.txt"});
      return 0;
    end
    while (!$feof(handle)) begin
      line = "";
      void'($fgets(line, handle));
      fields = $sscanf(line, "%s %d", listed, count);
      if (fields == 2 && listed == name) begin
        $fclose(handle);
        return count;
      end
    end
    $fclose(handle);
    fail($sformatf("case %s is not listed in %s/cases.txt", name, case_root));
    return 0;
  endfunction

  task automatic load_case(string name);
    string       folder;
    logic [31:0] words [4];
    folder = {case_root, "/", name};
    set_count = listed_sets(name);
    if (set_count < 1 || set_count > 2) begin
      fail($sformatf("case %s lists %0d settings sets", name, set_count));
      finish_run();
    end
    $readmemh({folder, "/samples.hex"}, samples);
    $readmemh({folder, "/error0.hex"}, error0_words);
    $readmemh({folder, "/error1.hex"}, error1_words);
    $readmemh({folder, "/phase.hex"}, phase_words);
    for (int set = 0; set < set_count; set++) begin
      words = '{default: 'x};
      $readmemh($sformatf("%s/set%0d_settings.hex", folder, set), words);
      set_freq[set] = words[0];
      set_setup[set] = words[1];
      set_harmonics[set] = int'(words[2]);
      if (words[2] < 1 || words[2] > 8 || words[3] != 4 * words[2] || words[1][2:0] != 3'(words[2] - 1))
        fail($sformatf("case %s set %0d: inconsistent settings %h %h %h %h", name, set, words[0], words[1], words[2], words[3]));
      if (set == 0) begin
        expected0 = '{default: 'x};
        psi0 = '{default: 'x};
        $readmemh($sformatf("%s/set0_expected.hex", folder), expected0);
        $readmemh($sformatf("%s/set0_psi.hex", folder), psi0);
      end else begin
        expected1 = '{default: 'x};
        psi1 = '{default: 'x};
        $readmemh($sformatf("%s/set1_expected.hex", folder), expected1);
        $readmemh($sformatf("%s/set1_psi.hex", folder), psi1);
      end
      for (int index = 0; index < ROTATIONS * 4 * set_harmonics[set]; index++)
        if ($isunknown(expected_result(set, 0, index))) begin
          fail($sformatf("case %s set %0d: expected results end at line %0d", name, set, index));
          break;
        end
    end
    foreach (samples[index])
      if ($isunknown(samples[index]))
        fail($sformatf("case %s: samples end at line %0d", name, index));
    note($sformatf("case %s, %0d settings set(s), H = %0d", name, set_count, set_harmonics[0]));
  endtask

  // clocks

  real sa_offset = 1.7;
  real sb_offset = 4.3;
  real host_offset = 7.9;
  bit  clocks_go = 1'b0;
  bit  functional_in_test = 1'b0;

  function automatic real high_time(real period);
    return $floor(period * 500.0 + 0.5) / 1000.0;
  endfunction

  // In test mode only clk_scan runs at first, so that a block still working
  // on a functional clock stops. The scan test then starts clk_sa, clk_sb and
  // clk_host at their own periods, which the block must ignore.
  initial begin : clock_a
    real high;
    wait (clocks_go && (!test_mode || functional_in_test));
    high = high_time(sa_period);
    #(sa_offset);
    forever begin
      clk_sa = 1'b1;
      #(high);
      clk_sa = 1'b0;
      #(sa_period - high);
    end
  end

  initial begin : clock_b
    real high;
    wait (clocks_go && (!test_mode || functional_in_test) && !clk_sb_absent);
    high = high_time(SB_PERIOD);
    #(sb_offset);
    forever begin
      clk_sb = 1'b1;
      #(high);
      clk_sb = 1'b0;
      #(SB_PERIOD - high);
    end
  end

  initial begin : clock_host
    wait (clocks_go);
    #(host_offset);
    forever begin
      host_clock = 1'b1;
      if (test_mode)
        clk_scan = 1'b1;
      else
        clk_host = 1'b1;
      #(host_period / 2.0);
      host_clock = 1'b0;
      if (test_mode)
        clk_scan = 1'b0;
      else
        clk_host = 1'b0;
      #(host_period / 2.0);
    end
  end

  initial begin : clock_host_in_test
    wait (clocks_go && test_mode && functional_in_test);
    #(host_offset);
    forever begin
      clk_host = 1'b1;
      #(HOST_PERIOD / 2.0);
      clk_host = 1'b0;
      #(HOST_PERIOD / 2.0);
    end
  end

  // ADC, whose n-th valid sample is samples[n mod 64]

  bit     adc_on_b = 1'b0;
  bit     adc_running = 1'b0;
  int     gap_percent = 0;
  int     long_gap_per_mille = 0;
  int     gap_left = 0;
  longint sample_count = 0;

  task automatic adc_cycle();
    logic [69:0] word;
    bit          valid;
    #(ADC_DELAY);
    valid = adc_running;
    if (valid && gap_left > 0) begin
      gap_left--;
      valid = 1'b0;
    end else if (valid && long_gap_per_mille > 0 && random_below(1000) < long_gap_per_mille) begin
      gap_left = 50 + random_below(2000);
      valid = 1'b0;
    end else if (valid && gap_percent > 0 && random_below(100) < gap_percent) begin
      valid = 1'b0;
    end
    if (valid) begin
      word = samples[int'(sample_count % ROTATIONS)];
      sample_count++;
    end else begin
      word = {6'(random_word()), random_word(), random_word()};
    end
    sample_valid = valid;
    {sample_comb, sample_b2, sample_a2, sample_b1, sample_a1} = word;
  endtask

  always @(posedge clk_sa)
    if (!adc_on_b && !test_mode)
      adc_cycle();

  always @(posedge clk_sb)
    if (adc_on_b && !test_mode)
      adc_cycle();

  always @(posedge clk_scan)
    if (test_mode)
      adc_cycle();

  // register port master, four-phase on the host clock

  int  transfer_cycles;
  real ack_time;
  real core_reset_end = -1.0;

  function automatic bit core_served(logic [11:0] address);
    return address >= 12'h100 || address == ADDR_CLK_SEL;
  endfunction

  function automatic bit mapped(logic [11:0] address);
    return address <= ADDR_POINT_COUNT || (address >= ADDR_CONTROL && address <= ADDR_POINT_INFO)
           || (address >= ADDR_PSI && address <= ADDR_PSI + 12'd7) || (address >= ADDR_ERROR_TABLE0 && address <= 12'h8FF);
  endfunction

  // Requests go to one master process, which keeps each call site small.
  bit          request_pending = 1'b0;
  bit          request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic [31:0] response_data;
  bit          response_completed;

  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output bit completed);
    request_write = write;
    request_address = address;
    request_data = data;
    request_pending = 1'b1;
    wait (!request_pending);
    read_data = response_data;
    completed = response_completed;
  endtask

  // The master sees reg_ack one edge after it rose, so it judges the core
  // reset as it stood at that earlier edge.
  initial begin : register_master
    int cycles;
    bit core_reset_before;
    forever begin
      wait (request_pending);
      response_completed = 1'b0;
      response_data = 'x;
      ack_time = -1.0;
      cycles = 0;
      @(posedge host_clock);
      while (!rst_host_n || reg_ack !== 1'b0) begin
        @(posedge host_clock);
        if (++cycles > TRANSFER_LIMIT) begin
          fail("register port never became idle");
          break;
        end
      end
      #(DRIVE_DELAY);
      reg_req = 1'b1;
      reg_write = request_write;
      reg_addr = request_address;
      reg_wdata = request_data;
      cycles = 0;
      core_reset_before = !rst_core_n;

      // request phase, abandoned on a host reset
      forever begin
        @(posedge host_clock or negedge rst_host_n);
        if (!rst_host_n)
          break;
        cycles++;
        if (reg_ack === 1'b1) begin
          if (core_reset_before && !rst_core_n && core_served(request_address))
            fail($sformatf("reg_ack for address 0x%03h rose while rst_core_n was low", request_address));
          response_data = reg_rdata;
          ack_time = $realtime;
          response_completed = 1'b1;
          break;
        end
        if (cycles > TRANSFER_LIMIT) begin
          fail($sformatf("no reg_ack for %s of address 0x%03h after %0d cycles", request_write ? "a write" : "a read",
                         request_address, cycles));
          break;
        end
        core_reset_before = !rst_core_n;
      end

      // release phase, with the other inputs scrambled
      if (rst_host_n && response_completed)
        #(DRIVE_DELAY);
      reg_req = 1'b0;
      reg_write = 1'(random_word());
      reg_addr = 12'(random_word());
      reg_wdata = random_word();
      while (rst_host_n && response_completed) begin
        @(posedge host_clock or negedge rst_host_n);
        if (!rst_host_n)
          break;
        cycles++;
        if (reg_ack === 1'b0)
          break;
        if (!request_write && reg_rdata !== response_data)
          fail($sformatf("reg_rdata of address 0x%03h changed while reg_ack was high", request_address));
        if (cycles > TRANSFER_LIMIT) begin
          fail($sformatf("reg_ack stayed high after a transfer of address 0x%03h", request_address));
          break;
        end
      end
      transfer_cycles = cycles;
      request_pending = 1'b0;
    end
  end

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    logic [31:0] ignored;
    bit          completed;
    transfer(1'b1, address, data, ignored, completed);
    if (!completed)
      fail($sformatf("write of address 0x%03h did not complete", address));
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    bit completed;
    transfer(1'b0, address, 32'(random_word()), data, completed);
    if (!completed)
      fail($sformatf("read of address 0x%03h did not complete", address));
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: address 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, address, data, value, mask));
  endtask

  task automatic poll_register(logic [11:0] address, logic [31:0] mask, logic [31:0] value, int limit, string what);
    logic [31:0] data;
    for (int attempt = 0; attempt < limit; attempt++) begin
      read_register(address, data);
      if ((data & mask) === (value & mask))
        return;
    end
    fail($sformatf("%s: address 0x%03h still reads 0x%08h after %0d reads, waiting for 0x%08h under mask 0x%08h",
                   what, address, data, limit, value, mask));
  endtask

  // result stream, with ready, protocol checks and monitor

  typedef enum {READY_HIGH, READY_LOW, READY_RANDOM, READY_STALL_AFTER_FIRST} ready_mode_t;

  ready_mode_t ready_mode = READY_HIGH;
  int          ready_percent = 50;
  bit          result_held = 1'b0;
  logic [39:0] result_held_data;
  logic        ack_before = 1'b0;
  logic        req_before = 1'b0;
  bit          scan_out_reported = 1'b0;

  always @(posedge host_clock) begin
    if (rst_host_n && rst_core_n && result_held) begin
      if (result_valid !== 1'b1)
        fail("result_valid fell before the result was taken");
      else if (result_data !== result_held_data)
        fail($sformatf("result_data changed from %010h to %010h before it was taken", result_held_data, result_data));
    end
    result_held = startup_done && rst_host_n && result_valid === 1'b1 && result_ready === 1'b0;
    result_held_data = result_data;
    if (startup_done && !rst_host_n && (result_valid !== 1'b0 || reg_ack !== 1'b0))
      fail($sformatf("reg_ack is %b and result_valid %b while rst_host_n is low", reg_ack, result_valid));
    if (startup_done && rst_host_n && reg_ack === 1'b1 && ack_before === 1'b0 && !reg_req && !req_before)
      fail("reg_ack rose without a request");
    ack_before = reg_ack;
    req_before = reg_req;
    if (startup_done && !test_mode && scan_out !== 6'b0 && !scan_out_reported && rst_core_n && rst_host_n) begin
      fail($sformatf("scan_out is %b with test_mode low", scan_out));
      scan_out_reported = 1'b1;
    end
    if (startup_done && rst_host_n && result_valid === 1'b1 && result_ready === 1'b1)
      take_result(result_data);

    #(DRIVE_DELAY);
    case (ready_mode)
      READY_HIGH:
        result_ready = 1'b1;
      READY_LOW:
        result_ready = 1'b0;
      READY_RANDOM:
        result_ready = random_below(100) < ready_percent;
      READY_STALL_AFTER_FIRST:
        if (current_results.size() == 4) begin
          ready_mode = READY_LOW;
          result_ready = 1'b0;
        end else begin
          result_ready = 1'b1;
        end
    endcase
  end

  // result checker, each point against the 64 rotations of its allowed sets

  bit [1:0]    allowed_sets = 2'b01;
  bit [1:0]    current_allowed;
  int          expected_point = 0;
  bit          await_start = 1'b0;
  logic [39:0] current_results [$];
  logic [63:0] alive [2];
  real         current_first_time;
  int          points_completed = 0;
  int          points_started = 0;
  int          skipped_results = 0;
  int          tails_checked = 0;
  int          current_offset = 0;
  bit          after_host_reset = 1'b0;
  int          received_before_reset = 0;
  int          last_results_seen = 0;
  int          first_waves_seen = 0;
  real         first_wave_time;
  int          first_wave_harmonic;
  real         last_first_time;
  int          last_first_point;

  int          done_number [$];
  int          done_set [$];
  logic [63:0] done_rotations [$];
  real         done_first_time [$];
  real         done_last_time [$];

  function automatic string wave_name(int wave);
    case (wave)
      0: return "a1";
      1: return "b1";
      2: return "a2";
      default: return "b2";
    endcase
  endfunction

  function automatic int lowest_bit(logic [63:0] mask);
    for (int bit_index = 0; bit_index < 64; bit_index++)
      if (mask[bit_index])
        return bit_index;
    return -1;
  endfunction

  function automatic void abandon_point();
    current_results.delete();
    current_offset = 0;
    expected_point++;
    await_start = 1'b1;
  endfunction

  function automatic void take_result(logic [39:0] word);
    logic [2:0]  point_bits;
    logic [1:0]  wave;
    logic [2:0]  harmonic_m1;
    logic [63:0] alive_before [2];
    int          index;
    int          set;
    int          rotation;
    point_bits = word[39:37];
    wave = word[36:35];
    harmonic_m1 = word[34:32];
    if (wave == 2'd3 && int'(harmonic_m1) == set_harmonics[0] - 1)
      last_results_seen++;

    // After a host reset the stream goes on with the rest of the point in
    // progress or with a later one, as far as the discarded FIFO reached.
    // After a mismatch we skip to the next point.
    index = 4 * int'(harmonic_m1) + int'(wave);
    if (await_start && after_host_reset) begin
      if (point_bits == expected_point[2:0] && index >= received_before_reset) begin
        current_offset = index;
      end else if (point_bits == 3'(expected_point + 1)) begin
        expected_point++;
        current_offset = index;
      end else if (point_bits == 3'(expected_point + 2) && index == 0) begin
        expected_point += 2;
        current_offset = 0;
      end else begin
        fail($sformatf("result %010h after the host reset neither continues point %0d from result %0d nor starts a later point",
                       word, expected_point, received_before_reset));
        after_host_reset = 1'b0;
        abandon_point();
        return;
      end
      await_start = 1'b0;
      after_host_reset = 1'b0;
    end else if (await_start) begin
      if (index != 0) begin
        skipped_results++;
        return;
      end
      for (int step = 0; step < 8 && expected_point[2:0] != point_bits; step++)
        expected_point++;
      current_offset = 0;
      await_start = 1'b0;
    end

    index = current_offset + current_results.size();
    if (current_results.size() == 0) begin
      current_allowed = allowed_sets;
      current_first_time = $realtime;
      alive[0] = current_allowed[0] ? '1 : '0;
      alive[1] = current_allowed[1] && set_count > 1 ? '1 : '0;
      if (current_offset == 0) begin
        points_started++;
        last_first_time = $realtime;
        last_first_point = expected_point;
      end
    end
    if (point_bits != expected_point[2:0] || int'(wave) != index % 4 || int'(harmonic_m1) != index / 4) begin
      fail({$sformatf("result %010h has tag point %0d, wave %0d, harmonic %0d; ", word, point_bits, wave, harmonic_m1 + 1),
            $sformatf("expected point %0d (mod 8 = %0d), wave %0d, harmonic %0d", expected_point, expected_point % 8,
                      index % 4, index / 4 + 1)});
      abandon_point();
      return;
    end

    alive_before = alive;
    for (set = 0; set < 2; set++)
      for (rotation = 0; rotation < ROTATIONS; rotation++)
        if (alive[set][rotation] && (index >= 4 * set_harmonics[set]
                                     || (word & POINT_BITS_MASK) !== expected_result(set, rotation, index)))
          alive[set][rotation] = 1'b0;
    if (alive[0] == '0 && alive[1] == '0) begin
      set = alive_before[0] != '0 ? 0 : 1;
      rotation = lowest_bit(alive_before[set]);
      fail({$sformatf("point %0d, harmonic %0d, wave %s (result %0d): got %010h; ", expected_point, index / 4 + 1,
                      wave_name(index % 4), index, word),
            $sformatf("%0d rotation(s) of set(s) %b matched so far, the first (set %0d, rotation %0d) expects %010h",
                      $countones(alive_before[0]) + $countones(alive_before[1]), current_allowed, set, rotation,
                      expected_result(set, rotation, index) | {expected_point[2:0], 37'b0})});
      abandon_point();
      return;
    end
    current_results.push_back(word);
    if (wave == 0) begin
      first_waves_seen++;
      first_wave_time = $realtime;
      first_wave_harmonic = int'(harmonic_m1);
    end

    for (set = 0; set < 2; set++)
      if (alive[set] != '0 && index + 1 == 4 * set_harmonics[set]) begin
        if (current_offset == 0) begin
          done_number.push_back(expected_point);
          done_set.push_back(set);
          done_rotations.push_back(alive[set]);
          done_first_time.push_back(current_first_time);
          done_last_time.push_back($realtime);
          points_completed++;
        end else begin
          note($sformatf("the tail of point %0d from result %0d on matches after the reset", expected_point, current_offset));
          tails_checked++;
        end
        expected_point++;
        current_results.delete();
        current_offset = 0;
        return;
      end
  endfunction

  function automatic void note_core_reset();
    if (current_results.size() != 0)
      note($sformatf("reset drops point %0d after %0d results", expected_point, current_results.size()));
    current_results.delete();
    current_offset = 0;
    expected_point = 0;
    await_start = 1'b0;
    after_host_reset = 1'b0;
    result_held = 1'b0;
    adc_on_b = 1'b0;
    commit_sequence = 0;
  endfunction

  function automatic void note_host_reset();
    if (current_results.size() != 0)
      note($sformatf("reset drops point %0d after %0d results", expected_point, current_results.size()));
    received_before_reset = current_offset + current_results.size();
    current_results.delete();
    current_offset = 0;
    await_start = 1'b1;
    after_host_reset = 1'b1;
    result_held = 1'b0;
  endfunction

  // common procedures

  int lanes = 5;
  int commit_sequence = 0;

  function automatic int point_cycles(int harmonics);
    return (5 * harmonics + lanes - 1) / lanes * RECORD_WORDS;
  endfunction

  // time allowed for one point at the slowest core clock, with room for stalls
  function automatic real point_allowance();
    int harmonics = set_harmonics[0];
    if (set_count > 1 && set_harmonics[1] > harmonics)
      harmonics = set_harmonics[1];
    return 3.0 * (point_cycles(harmonics) + 2 * RECORD_WORDS) * slow_period;
  endfunction

  task automatic reset_pulse(bit core, bit host, real length);
    if (host) begin
      rst_host_n = 1'b0;
      note_host_reset();
    end
    if (core) begin
      rst_core_n = 1'b0;
      note_core_reset();
    end
    #(length);
    if (core) begin
      rst_core_n = 1'b1;
      core_reset_end = $realtime;
    end
    if (host)
      rst_host_n = 1'b1;
  endtask

  // assert a reset at a sub-cycle offset after a host edge
  task automatic reset_after_edge(bit core, bit host, real length);
    @(posedge host_clock);
    #(DRIVE_DELAY + 0.37 + random_below(1700) / 100.0);
    reset_pulse(core, host, length);
  endtask

  task automatic start_up();
    logic [31:0] value;
    poll_register(ADDR_HOST_STATUS, 32'h7, 32'h2, 50, "side A running after reset");
    read_register(ADDR_CONFIG, value);
    lanes = int'(value[3:0]);
    if (lanes < 1 || lanes > 8) begin
      fail($sformatf("CONFIG gives %0d lanes", lanes));
      lanes = 5;
    end
  endtask

  // table writes, with the contents kept for read-back
  logic [31:0] table_shadow [logic [11:0]];

  task automatic write_table(logic [11:0] address, logic [31:0] data);
    write_register(address, data);
    table_shadow[address] = data;
  endtask

  task automatic load_tables(int set);
    logic [3:0]  freq_point;
    logic [4:0]  grid;
    logic [8:0]  error_address;
    logic [7:0]  phase_address;
    freq_point = set_setup[set][11:8];
    grid = set_setup[set][20:16];
    for (int harmonic_m1 = 0; harmonic_m1 < 8; harmonic_m1++) begin
      for (int term = 0; term < 4; term++) begin
        error_address = {freq_point, 3'(harmonic_m1), 2'(term)};
        write_table(ADDR_ERROR_TABLE0 + 12'(error_address), error0_words[error_address]);
        write_table(ADDR_ERROR_TABLE1 + 12'(error_address), error1_words[error_address]);
      end
      phase_address = {grid, 3'(harmonic_m1)};
      write_table(ADDR_PHASE_TABLE + 12'(phase_address), phase_words[phase_address]);
    end
  endtask

  task automatic commit_set(int set);
    write_register(ADDR_FREQ, set_freq[set]);
    write_register(ADDR_SETUP, set_setup[set]);
    write_register(ADDR_COMMIT, 32'(random_word()));
    commit_sequence = (commit_sequence + 1) % 16;
  endtask

  task automatic set_run(bit run);
    write_register(ADDR_CONTROL, {31'b0, run});
  endtask

  // start a case from a stopped sequencer
  task automatic start_case(string name, int set);
    load_case(name);
    for (int other = 0; other < set_count; other++)
      load_tables(other);
    commit_set(set);
    allowed_sets = 2'b01 << set;
    sample_count = 0;
    adc_running = 1'b1;
    set_run(1'b1);
  endtask

  task automatic wait_points(int count);
    int  target;
    real deadline;
    target = points_completed + count;
    deadline = $realtime + (count + 1) * point_allowance() + gap_percent * count * 200.0 * slow_period;
    while (points_completed < target) begin
      @(posedge host_clock);
      if ($realtime > deadline) begin
        fail($sformatf("%0d of %0d points arrived in time", count - (target - points_completed), count));
        return;
      end
    end
  endtask

  task automatic wait_results_in_point(int count);
    real deadline;
    deadline = $realtime + 2 * point_allowance();
    while (current_results.size() < count) begin
      @(posedge host_clock);
      if ($realtime > deadline) begin
        fail($sformatf("no point reached %0d results", count));
        return;
      end
    end
  endtask

  task automatic wait_next_first_result(output int point, output real first_time);
    int  started;
    real deadline;
    started = points_started;
    deadline = $realtime + 2 * point_allowance();
    while (points_started == started) begin
      @(posedge host_clock);
      if ($realtime > deadline) begin
        fail("no point started in time");
        break;
      end
    end
    point = last_first_point;
    first_time = last_first_time;
  endtask

  task automatic wait_host_cycles(int count);
    repeat (count) @(posedge host_clock);
  endtask

  // stop, let the point in progress finish, and take every result
  task automatic stop_and_drain();
    int          quiet;
    set_run(1'b0);
    ready_mode = READY_HIGH;
    poll_register(ADDR_CORE_STATUS, 32'h7, 32'h0, 2000, "sequencer idle after stop");
    quiet = 0;
    while (quiet < 40) begin
      @(posedge host_clock);
      quiet = result_valid === 1'b1 ? 0 : quiet + 1;
    end
    if (current_results.size() != 0) begin
      fail($sformatf("point %0d ended after %0d results", expected_point, current_results.size()));
      current_results.delete();
    end
  endtask

  // switch the sample clock, with or without stopping the sequencer first
  task automatic switch_clock(bit to_b, bit documented);
    if (documented)
      set_run(1'b0);
    adc_on_b = to_b;
    write_register(ADDR_CLK_SEL, {31'b0, to_b});
    poll_register(ADDR_HOST_STATUS, 32'h7, to_b ? 32'h4 : 32'h2, 100, "side running after the switch");
    expect_register(ADDR_CORE_STATUS, 32'h8, {28'b0, to_b, 3'b0}, "running side in CORE_STATUS");
    if (documented)
      set_run(1'b1);
  endtask

  // poll until a new point starts, so that a fresh record is being captured
  task automatic wait_point_start();
    logic [31:0] value;
    logic [15:0] previous;
    read_register(ADDR_POINT_INFO, value);
    previous = value[15:0];
    poll_register(ADDR_POINT_INFO, 32'h0000_FFFF, {16'b0, previous + 16'd1}, 1000, "next point start");
  endtask

  // each point from its first on uses the set committed last before it
  task automatic check_set_sequence(int first_transition [$], int transition_set [$]);
    int expected;
    for (int position = 0; position < done_number.size(); position++) begin
      expected = 0;
      foreach (first_transition[index])
        if (done_number[position] >= first_transition[index])
          expected = transition_set[index];
      if (done_set[position] != expected)
        fail($sformatf("point %0d used set %0d, expected set %0d", done_number[position], done_set[position], expected));
    end
  endtask

  // tests

  task automatic test_workload();
    int  first;
    int  intervals;
    real span;
    int  measured;
    int  expected_cycles;
    int  first_transition [$];
    int  transition_set [$];
    logic [31:0] value;
    start_case("workload", 0);
    wait_points(10);

    // point time from the last results of successive points
    first = done_number.size() > 9 ? done_number.size() - 9 : 1;
    intervals = 0;
    span = 0.0;
    for (int position = first; position < done_number.size(); position++)
      if (done_number[position] == done_number[position - 1] + 1) begin
        span += done_last_time[position] - done_last_time[position - 1];
        intervals++;
      end
    measured = intervals == 0 ? 0 : $rtoi(span / intervals / sa_period + 0.5);
    note($sformatf("%0d intervals, %0.3f core cycles per point", intervals, intervals == 0 ? 0.0 : span / intervals / sa_period));
    $display("FIGURE point_cycles %0d", measured);
    $readmemh({case_root, "/workload/point_cycles.hex"}, point_cycles_by_lanes);
    expected_cycles = int'(point_cycles_by_lanes[lanes - 1]);
    if (measured != expected_cycles || measured != point_cycles(8))
      fail($sformatf("a point of eight harmonics takes %0d core cycles, expected %0d for %0d lanes", measured, expected_cycles,
                     lanes));

    // then set 1 for a few points
    allowed_sets = 2'b11;
    commit_set(1);
    poll_register(ADDR_CORE_STATUS, 32'h0F00, commit_sequence << 8, 1000, "first point of set 1");
    read_register(ADDR_POINT_INFO, value);
    first_transition.push_back(int'(value[31:16]));
    transition_set.push_back(1);
    wait_points(3);
    stop_and_drain();
    check_set_sequence(first_transition, transition_set);
  endtask

  task automatic test_regs();
    logic [31:0] value;
    logic [11:0] address;
    logic [11:0] unmapped [$];
    logic [11:0] registers [$];
    int          last;
    int          set;
    int          rotation;
    bit          psi_match;
    logic [63:0] rotations;
    logic [31:0] psi_read [8];

    load_case("workload");

    // identity and reset values
    expect_register(ADDR_ID, '1, ID_VALUE, "ID");
    read_register(ADDR_CONFIG, value);
    if (value[3:0] != 4'd5 && value[3:0] != 4'd6)
      fail($sformatf("CONFIG gives %0d lanes, expected 5 or 6", value[3:0]));
    expect_register(ADDR_CLK_SEL, 32'h1, 32'h0, "CLK_SEL after reset");
    expect_register(ADDR_POINT_COUNT, 32'hFFFF, 32'h0, "POINT_COUNT after reset");
    expect_register(ADDR_CONTROL, 32'h1, 32'h0, "CONTROL after reset");
    expect_register(ADDR_FREQ, '1, 32'h0, "FREQ after reset");
    expect_register(ADDR_SETUP, 32'h001F_0F07, 32'h0, "SETUP after reset");
    expect_register(ADDR_CORE_STATUS, 32'h0FFF, 32'h0, "CORE_STATUS after reset");
    for (int harmonic_m1 = 0; harmonic_m1 < 8; harmonic_m1++)
      expect_register(ADDR_PSI + 12'(harmonic_m1), '1, 32'h0, "PSI after reset");

    // read-write registers, each read twice, since the read's own data must not write it
    write_register(ADDR_FREQ, 32'hA5C3_5A3C);
    expect_register(ADDR_FREQ, '1, 32'hA5C3_5A3C, "FREQ");
    write_register(ADDR_FREQ, 32'h5A3C_A5C3);
    expect_register(ADDR_FREQ, '1, 32'h5A3C_A5C3, "FREQ");
    expect_register(ADDR_FREQ, '1, 32'h5A3C_A5C3, "FREQ read again");
    write_register(ADDR_SETUP, '1);
    expect_register(ADDR_SETUP, 32'h001F_0F07, 32'h001F_0F07, "SETUP");
    write_register(ADDR_SETUP, 32'h0010_0A05);
    expect_register(ADDR_SETUP, 32'h001F_0F07, 32'h0010_0A05, "SETUP");
    expect_register(ADDR_SETUP, 32'h001F_0F07, 32'h0010_0A05, "SETUP read again");
    write_register(ADDR_CONTROL, 32'hFFFF_FFFE);
    expect_register(ADDR_CONTROL, 32'h1, 32'h0, "CONTROL");
    expect_register(ADDR_CONTROL, 32'h1, 32'h0, "CONTROL read again");
    expect_register(ADDR_CORE_STATUS, 32'h1, 32'h0, "CORE_STATUS run");
    expect_register(ADDR_FREQ, '1, 32'h5A3C_A5C3, "FREQ after other accesses");
    expect_register(ADDR_SETUP, 32'h001F_0F07, 32'h0010_0A05, "SETUP after other accesses");

    // COMMIT is write-only and counts modulo 16
    expect_register(ADDR_COMMIT, '1, 32'h0, "read of COMMIT");
    expect_register(ADDR_CORE_STATUS, 32'hF0, 32'h0, "commit sequence after a read of COMMIT");
    for (int count = 1; count <= 17; count++) begin
      write_register(ADDR_COMMIT, 32'(count));
      commit_sequence = (commit_sequence + 1) % 16;
      if (count == 1 || count >= 15)
        expect_register(ADDR_CORE_STATUS, 32'hF0, commit_sequence << 4, "commit sequence");
    end
    expect_register(ADDR_FREQ, '1, 32'h5A3C_A5C3, "FREQ after commits");

    // read-only registers keep their values
    begin
      logic [11:0] read_only [$];
      logic [31:0] original;
      read_only = '{ADDR_ID, ADDR_CONFIG, ADDR_HOST_STATUS, ADDR_POINT_COUNT, ADDR_CORE_STATUS, ADDR_POINT_INFO};
      for (int harmonic_m1 = 0; harmonic_m1 < 8; harmonic_m1++)
        read_only.push_back(ADDR_PSI + 12'(harmonic_m1));
      foreach (read_only[index]) begin
        read_register(read_only[index], original);
        write_register(read_only[index], ~original);
        expect_register(read_only[index], '1, original, "read-only register after a write");
      end
    end

    // CLK_SEL with the sequencer stopped
    adc_running = 1'b1;
    switch_clock(1'b1, 1'b0);
    expect_register(ADDR_CLK_SEL, 32'h1, 32'h1, "CLK_SEL");
    switch_clock(1'b0, 1'b0);
    expect_register(ADDR_CLK_SEL, 32'h1, 32'h0, "CLK_SEL");

    // all three tables, written with a pattern and read back
    for (int word = 0; word < 1280; word++)
      write_table(ADDR_ERROR_TABLE0 + 12'(word), random_word());
    for (int word = 0; word < 1280; word++)
      expect_register(ADDR_ERROR_TABLE0 + 12'(word), '1, table_shadow[ADDR_ERROR_TABLE0 + 12'(word)], "table word");

    // points, then the status registers and PSI of the last one
    for (int other = 0; other < set_count; other++)
      load_tables(other);
    commit_set(0);
    allowed_sets = 2'b01;
    sample_count = 0;
    set_run(1'b1);
    expect_register(ADDR_CORE_STATUS, 32'h1, 32'h1, "CORE_STATUS run");
    expect_register(ADDR_CONTROL, 32'h1, 32'h1, "CONTROL");
    wait_points(2);
    expect_register(ADDR_CORE_STATUS, 32'h2, 32'h2, "CORE_STATUS busy during points");
    stop_and_drain();
    last = done_number.size() - 1;
    if (last < 0) begin
      fail("no point completed");
      return;
    end
    read_register(ADDR_POINT_INFO, value);
    if (int'(value[15:0]) != done_number[last] || value[31:16] != 16'd0)
      fail($sformatf("POINT_INFO reads 0x%08h after point %0d, the first of sequence %0d", value, done_number[last],
                     commit_sequence));
    expect_register(ADDR_CORE_STATUS, 32'hFFF, {20'b0, 4'(commit_sequence), 4'(commit_sequence), 4'b0},
                    "CORE_STATUS after the points");
    expect_register(ADDR_POINT_COUNT, 32'hFFFF, 32'(points_completed), "POINT_COUNT");
    set = done_set[last];
    rotations = done_rotations[last];
    for (int harmonic_m1 = 0; harmonic_m1 < set_harmonics[set]; harmonic_m1++)
      read_register(ADDR_PSI + 12'(harmonic_m1), psi_read[harmonic_m1]);
    psi_match = 1'b0;
    for (rotation = 0; rotation < ROTATIONS && !psi_match; rotation++)
      if (rotations[rotation]) begin
        psi_match = 1'b1;
        for (int harmonic_m1 = 0; harmonic_m1 < set_harmonics[set]; harmonic_m1++)
          if (psi_read[harmonic_m1] !== 32'(signed'(expected_psi(set, rotation, harmonic_m1))))
            psi_match = 1'b0;
        if (psi_match)
          note($sformatf("PSI after point %0d matches rotation %0d of set %0d", done_number[last], rotation, set));
      end
    if (!psi_match) begin
      rotation = lowest_bit(rotations);
      for (int harmonic_m1 = 0; harmonic_m1 < set_harmonics[set]; harmonic_m1++)
        fail($sformatf("PSI(%0d) reads 0x%08h after point %0d; rotation %0d of set %0d gives 0x%05h",
                       harmonic_m1 + 1, psi_read[harmonic_m1], done_number[last], rotation, set,
                       expected_psi(set, rotation, harmonic_m1)));
    end

    // Unmapped addresses, each register's one-bit aliases among them, read 0
    // and ignore writes. The status registers are not zero by now, which
    // shows an alias that reads them.
    unmapped = '{12'h005, 12'h007, 12'h0FF, 12'h106, 12'h107, 12'h1FF, 12'h2C0, 12'h3FF, 12'h9A5, 12'hFFF};
    registers = '{ADDR_ID, ADDR_CONFIG, ADDR_CLK_SEL, ADDR_HOST_STATUS, ADDR_POINT_COUNT, ADDR_CONTROL, ADDR_FREQ,
                  ADDR_SETUP, ADDR_COMMIT, ADDR_CORE_STATUS, ADDR_POINT_INFO};
    for (int harmonic_m1 = 0; harmonic_m1 < 8; harmonic_m1++)
      registers.push_back(ADDR_PSI + 12'(harmonic_m1));
    foreach (registers[index])
      for (int bit_index = 0; bit_index < 12; bit_index++) begin
        address = registers[index] ^ (12'd1 << bit_index);
        if (!mapped(address) && !(address inside {unmapped}))
          unmapped.push_back(address);
      end
    write_register(ADDR_FREQ, 32'h5A3C_A5C3);
    write_register(ADDR_SETUP, 32'h0010_0A05);
    foreach (unmapped[index]) begin
      address = unmapped[index];
      expect_register(address, '1, 32'h0, "unmapped address");
      write_register(address, 32'hDEAD_BEEF ^ 32'(address));
      expect_register(address, '1, 32'h0, "unmapped address after a write");
      expect_register(ADDR_ERROR_TABLE0 + 12'(address[8:0]), '1, table_shadow[ADDR_ERROR_TABLE0 + 12'(address[8:0])],
                      "error table 0 after an unmapped write");
      expect_register(ADDR_ERROR_TABLE1 + 12'(address[8:0]), '1, table_shadow[ADDR_ERROR_TABLE1 + 12'(address[8:0])],
                      "error table 1 after an unmapped write");
      expect_register(ADDR_PHASE_TABLE + 12'(address[7:0]), '1, table_shadow[ADDR_PHASE_TABLE + 12'(address[7:0])],
                      "phase table after an unmapped write");
    end
    note($sformatf("%0d unmapped addresses", unmapped.size()));
    expect_register(ADDR_CONTROL, 32'h1, 32'h0, "CONTROL after unmapped writes");
    expect_register(ADDR_FREQ, '1, 32'h5A3C_A5C3, "FREQ after unmapped writes");
    expect_register(ADDR_SETUP, 32'h001F_0F07, 32'h0010_0A05, "SETUP after unmapped writes");
    expect_register(ADDR_CLK_SEL, 32'h1, 32'h0, "CLK_SEL after unmapped writes");
    expect_register(ADDR_CORE_STATUS, 32'hFFF, {20'b0, 4'(commit_sequence), 4'(commit_sequence), 4'b0},
                    "CORE_STATUS after unmapped writes");
    expect_register(ADDR_POINT_COUNT, 32'hFFFF, 32'(points_completed), "POINT_COUNT after unmapped writes");
  endtask

  task automatic test_backpressure();
    logic [31:0] value;
    logic [15:0] started_early;
    start_case("workload", 0);
    wait_points(1);

    // stall across two points
    ready_mode = READY_LOW;
    #(1.4 * point_cycles(8) * sa_period);
    read_register(ADDR_POINT_INFO, value);
    started_early = value[15:0];
    #(1.2 * point_cycles(8) * sa_period);
    read_register(ADDR_POINT_INFO, value);
    if (value[15:0] != started_early)
      fail($sformatf("points went on from %0d to %0d while the host stalled with a full FIFO", started_early, value[15:0]));
    if (result_valid !== 1'b1)
      fail("result_valid is low during a stall");
    ready_mode = READY_HIGH;
    wait_points(3);

    // take harmonic 1 of a point, then stall
    ready_mode = READY_STALL_AFTER_FIRST;
    wait (ready_mode == READY_LOW);
    #(1.5 * point_cycles(8) * sa_period + STAGGER);
    ready_mode = READY_HIGH;
    wait_points(3);
    stop_and_drain();
  endtask

  task automatic test_ready();
    start_case("workload", 0);
    wait_points(2);
    ready_percent = 20 + random_below(60);
    note($sformatf("result_ready high in %0d%% of cycles", ready_percent));
    ready_mode = READY_RANDOM;
    wait_points(3);
    ready_percent = 3;
    wait_points(1);
    stop_and_drain();
  endtask

  task automatic test_gaps();
    gap_percent = 10 + random_below(50);
    long_gap_per_mille = 1;
    note($sformatf("sample_valid low in about %0d%% of cycles, with rare long gaps", gap_percent));
    start_case("workload", 0);
    wait_points(4);
    stop_and_drain();
  endtask

  task automatic run_case_points(string name, int count);
    adc_running = 1'b0;
    start_case(name, 0);
    wait_points(count);
    stop_and_drain();
  endtask

  // The stream jumps while the sequencer is stopped, so a record that went on
  // filling across a core reset would match no rotation.
  task automatic restart_after_core_reset();
    sample_count += 1 + 2 * random_below(31);
    commit_set(0);
    set_run(1'b1);
  endtask

  task automatic test_reset_core();
    logic [31:0] value;
    int          before_count;
    int          seen;
    real         arrival;
    start_case("workload", 0);
    wait_points(1);
    wait_results_in_point(10);

    // minimum reset mid-traffic, with a CLK_SEL write held across it
    read_register(ADDR_POINT_COUNT, value);
    before_count = int'(value[15:0]);
    fork
      reset_after_edge(1'b1, 1'b0, RESET_NS);
      begin
        wait (!rst_core_n);
        adc_on_b = 1'b1;
        write_register(ADDR_CLK_SEL, 32'h1);
        if (ack_time - host_period < core_reset_end)
          fail("the CLK_SEL write was acknowledged before the core reset ended");
      end
    join
    expect_register(ADDR_CLK_SEL, 32'h1, 32'h1, "CLK_SEL written during the core reset");
    read_register(ADDR_POINT_COUNT, value);
    if (int'(value[15:0]) < before_count)
      fail($sformatf("POINT_COUNT fell from %0d to %0d across a core reset", before_count, value[15:0]));
    expect_register(ADDR_CORE_STATUS, 32'hFF1, 32'h0, "CORE_STATUS after the core reset");
    expect_register(ADDR_FREQ, '1, 32'h0, "FREQ after the core reset");
    poll_register(ADDR_HOST_STATUS, 32'h7, 32'h4, 100, "side B running after the core reset");
    restart_after_core_reset();
    wait_points(2);
    wait_results_in_point(6);

    // minimum reset on side B, then CLK_SEL = 1 again in the first cycle after it
    reset_after_edge(1'b1, 1'b0, RESET_NS);
    adc_on_b = 1'b1;
    write_register(ADDR_CLK_SEL, 32'h1);
    expect_register(ADDR_CLK_SEL, 32'h1, 32'h1, "CLK_SEL written in the first cycle after the core reset");
    poll_register(ADDR_HOST_STATUS, 32'h7, 32'h4, 100, "side B running after the core reset");
    restart_after_core_reset();
    wait_points(1);
    wait_results_in_point(3);

    // a longer reset back to side A, with status during it and a core write in the first cycle after it
    fork
      reset_after_edge(1'b1, 1'b0, 12 * host_period + 3.3 + STAGGER);
      begin
        wait (!rst_core_n);
        expect_register(ADDR_ID, '1, ID_VALUE, "ID during the core reset");
        expect_register(ADDR_HOST_STATUS, 32'h7, 32'h1, "HOST_STATUS during the core reset");
      end
    join
    write_register(ADDR_FREQ, 32'h1357_9BDF);
    expect_register(ADDR_FREQ, '1, 32'h1357_9BDF, "FREQ written in the first cycle after the core reset");
    expect_register(ADDR_CLK_SEL, 32'h1, 32'h0, "CLK_SEL after the core reset");
    poll_register(ADDR_HOST_STATUS, 32'h7, 32'h2, 100, "side A running after the core reset");
    restart_after_core_reset();
    wait_points(1);

    // Resets swept across the moment the next harmonic's results are written,
    // which the host sees a fixed time after a pass, 512 cycles on. At 10 ns
    // those cycles fill whole host periods and two steps would land on a host
    // edge, so STAGGER moves the steps off the edges. The monitor then takes
    // each result strictly before or after the reset drops its point.
    for (int step = 0; step < 16; step++) begin
      seen = first_waves_seen;
      while (first_waves_seen == seen || first_wave_harmonic >= set_harmonics[0] - 1)
        @(posedge host_clock);
      arrival = first_wave_time + RECORD_WORDS * sa_period;
      #(arrival - $realtime - 250.0 + 18.0 * step + STAGGER);
      reset_pulse(1'b1, 1'b0, RESET_NS);
      restart_after_core_reset();
      wait_results_in_point(2);
    end
    wait_points(1);
    stop_and_drain();
  endtask

  // the first whole point after a host reset, which drops the point in progress
  task automatic check_first_after(real reset_time, int in_progress, int most_lost, string what);
    foreach (done_number[position])
      if (done_first_time[position] > reset_time) begin
        if (done_number[position] <= in_progress || done_number[position] > in_progress + 1 + most_lost)
          fail($sformatf("%s: point %0d was in progress, and the first whole point after the reset is %0d", what, in_progress,
                         done_number[position]));
        return;
      end
    fail({what, ": no whole point after the reset"});
  endtask

  task automatic test_reset_host();
    int          host_reset_results [] = '{10, 3, 21, 14, 7, 26};
    int          finals;
    int          in_progress;
    real         reset_time;
    logic [31:0] seen;
    bit          completed;

    // run on clk_sb so that CLK_SEL is 1 across the host resets
    load_case("workload");
    adc_on_b = 1'b1;
    write_register(ADDR_CLK_SEL, 32'h1);
    poll_register(ADDR_HOST_STATUS, 32'h7, 32'h4, 100, "side B running");
    start_case("workload", 0);
    wait_points(1);

    // Mid-record, with the host idle, then POINT_COUNT in the first cycle
    // after. The resets fall after different numbers of results, so that
    // the FIFO pointers stand at different values.
    foreach (host_reset_results[index]) begin
      wait_results_in_point(host_reset_results[index]);
      in_progress = expected_point;
      reset_after_edge(1'b0, 1'b1, RESET_NS);
      reset_time = $realtime;
      finals = last_results_seen;
      expect_register(ADDR_POINT_COUNT, 32'hFFFF, 32'h0, "POINT_COUNT in the first cycle after the host reset");
      expect_register(ADDR_CLK_SEL, 32'h1, 32'h1, "CLK_SEL after the host reset");
      expect_register(ADDR_HOST_STATUS, 32'h7, 32'h4, "HOST_STATUS after the host reset");
      expect_register(ADDR_CORE_STATUS, 32'h9, 32'h9, "CORE_STATUS after the host reset");
      wait_points(1);
      check_first_after(reset_time, in_progress, 0, "host reset mid-record");
    end

    // with the FIFO full and a core read in flight
    ready_mode = READY_LOW;
    #(1.5 * point_cycles(8) * SB_PERIOD + STAGGER);
    fork
      transfer(1'b0, ADDR_FREQ, 32'h0, seen, completed);
      begin
        wait (reg_req);
        repeat (3) @(posedge host_clock);
        #(4.1);
        in_progress = expected_point;
        reset_time = $realtime;
        reset_pulse(1'b0, 1'b1, RESET_NS);
      end
    join
    if (completed && seen !== set_freq[0])
      fail($sformatf("FREQ read across a host reset gave 0x%08h", seen));
    finals = last_results_seen;
    ready_mode = READY_HIGH;
    expect_register(ADDR_POINT_COUNT, 32'hFFFF, 32'h0, "POINT_COUNT in the first cycle after the host reset");
    wait_points(2);
    check_first_after(reset_time, in_progress, 1, "host reset with the FIFO full");
    stop_and_drain();
    expect_register(ADDR_POINT_COUNT, 32'hFFFF, 32'(last_results_seen - finals), "POINT_COUNT after the host reset");
  endtask

  // one reset step of the sweep over a register transfer
  typedef enum {SWEEP_TABLE_WRITE, SWEEP_TABLE_READ, SWEEP_FREQ_WRITE, SWEEP_CLK_SEL_WRITE} sweep_kind_t;

  logic [31:0] sweep_words [256];
  bit          clk_sel_now = 1'b0;

  task automatic sweep_step(int offset, bit core, bit host, sweep_kind_t kind);
    logic [7:0]  word;
    logic [11:0] address;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] seen;
    logic [31:0] value;
    logic [31:0] cleared;
    bit          completed;
    bit          write;
    real         reset_time;
    real         acknowledged;
    string       what;

    word = 8'(offset * 4 + int'(kind));
    what = $sformatf("%s reset at cycle %0d of a %s", core && host ? "both" : core ? "core" : "host", offset, kind.name());
    write = kind != SWEEP_TABLE_READ;
    case (kind)
      SWEEP_TABLE_WRITE, SWEEP_TABLE_READ: begin
        address = ADDR_PHASE_TABLE + 12'(word);
        old_value = sweep_words[word];
        new_value = random_word();
      end
      SWEEP_FREQ_WRITE: begin
        address = ADDR_FREQ;
        old_value = random_word();
        new_value = random_word();
        write_register(ADDR_FREQ, old_value);
      end
      default: begin
        address = ADDR_CLK_SEL;
        old_value = {31'b0, clk_sel_now};
        new_value = {31'b0, !clk_sel_now};
      end
    endcase

    @(posedge host_clock);
    fork
      transfer(write, address, write ? new_value : 32'(random_word()), seen, completed);
      begin
        repeat (offset + 1) @(posedge host_clock);
        #(DRIVE_DELAY + 0.5 + random_below(1800) / 100.0);
        reset_time = $realtime;
        reset_pulse(core, host, RESET_NS);
      end
    join
    acknowledged = ack_time - host_period;
    wait_host_cycles(4);
    if (core && !host && !completed)
      fail({what, ": the transfer was not completed"});

    // a held transfer completes after a core reset, and one acknowledged before it was cleared by it
    if (kind == SWEEP_TABLE_READ) begin
      if (completed && seen !== old_value)
        fail($sformatf("%s: read 0x%08h, stored 0x%08h", what, seen, old_value));
    end else begin
      read_register(address, value);
      cleared = kind == SWEEP_TABLE_WRITE ? new_value : 32'h0;
      if (core && !host) begin
        if (value !== (acknowledged > reset_time ? new_value : cleared))
          fail({$sformatf("%s: reads 0x%08h, old 0x%08h, written 0x%08h; ", what, value, old_value, new_value),
                $sformatf("reset from %0.3f ns to %0.3f ns, reg_ack rose at %0.3f ns", reset_time, reset_time + RESET_NS,
                          acknowledged)});
      end else if (core) begin
        if (value !== cleared && (kind != SWEEP_TABLE_WRITE || value !== old_value || (completed && acknowledged < reset_time)))
          fail($sformatf("%s: reads 0x%08h, old 0x%08h, written 0x%08h", what, value, old_value, new_value));
      end else if (value !== new_value && (value !== old_value || (completed && acknowledged < reset_time))) begin
        fail($sformatf("%s: reads 0x%08h, old 0x%08h, written 0x%08h", what, value, old_value, new_value));
      end
      if (kind == SWEEP_TABLE_WRITE)
        sweep_words[word] = value;
    end

    // the clock mux settles on whatever CLK_SEL now holds
    read_register(ADDR_CLK_SEL, value);
    clk_sel_now = value[0];
    adc_on_b = clk_sel_now;
    poll_register(ADDR_HOST_STATUS, 32'h7, clk_sel_now ? 32'h4 : 32'h2, 100, {what, ": running side"});

    // the word of the previous step keeps its value
    if (word != 0) begin
      read_register(ADDR_PHASE_TABLE + 12'(word - 8'd1), value);
      if (value !== sweep_words[word - 8'd1])
        fail($sformatf("%s: phase word %0d changed from 0x%08h to 0x%08h", what, word - 1, sweep_words[word - 8'd1], value));
    end
  endtask

  task automatic test_reset_both();
    int          length;

    start_case("workload", 0);
    wait_points(1);
    wait_results_in_point(6);

    // both at the minimum length, mid-traffic, then an access in the first cycle after
    reset_after_edge(1'b1, 1'b1, RESET_NS);
    expect_register(ADDR_CORE_STATUS, 32'hFF1, 32'h0, "CORE_STATUS in the first cycle after both resets");
    expect_register(ADDR_POINT_COUNT, 32'hFFFF, 32'h0, "POINT_COUNT after both resets");
    restart_after_core_reset();
    wait_points(2);
    stop_and_drain();

    // resets at each cycle of a core transfer
    for (int word = 0; word < 256; word++) begin
      sweep_words[word] = random_word();
      write_register(ADDR_PHASE_TABLE + 12'(word), sweep_words[word]);
    end
    write_register(ADDR_FREQ, 32'h0);
    length = transfer_cycles + 3;
    note($sformatf("sweeping resets over %0d cycles of a core transfer", length));
    clk_sel_now = 1'b0;
    for (int offset = 0; offset < length && offset < 60; offset++)
      for (int kind = 0; kind < 4; kind++) begin
        sweep_step(offset, 1'b1, 1'b1, sweep_kind_t'(kind));
        sweep_step(offset, 1'b1, 1'b0, sweep_kind_t'((kind + 1) % 4));
        sweep_step(offset, 1'b0, 1'b1, sweep_kind_t'((kind + 2) % 4));
      end
    if (clk_sel_now) begin
      adc_on_b = 1'b0;
      write_register(ADDR_CLK_SEL, 32'h0);
      poll_register(ADDR_HOST_STATUS, 32'h7, 32'h2, 100, "side A running after the sweep");
    end
    for (int word = 0; word < 256; word++)
      expect_register(ADDR_PHASE_TABLE + 12'(word), '1, sweep_words[word], "phase word after the sweep");

    // traffic again after the sweep
    load_tables(0);
    commit_set(0);
    expected_point = 0;
    await_start = 1'b0;
    set_run(1'b1);
    wait_points(2);
    stop_and_drain();
  endtask

  task automatic test_switch();
    start_case("workload", 0);
    wait_points(1);

    // documented procedure while a record is being captured
    wait_point_start();
    expect_register(ADDR_CORE_STATUS, 32'h4, 32'h4, "capturing after a point start");
    switch_clock(1'b1, 1'b1);
    wait_points(2);
    switch_clock(1'b0, 1'b1);
    wait_points(1);

    // switches while running, which discard the record in flight
    wait_point_start();
    switch_clock(1'b1, 1'b0);
    wait_points(2);
    wait_point_start();
    switch_clock(1'b0, 1'b0);
    wait_points(2);
    stop_and_drain();
  endtask

  task automatic test_commit();
    logic [31:0] value;
    int          first_transition [$];
    int          transition_set [$];
    int          point;
    int          target;
    int          first;
    real         first_time;
    real         lower;
    real         upper;
    real         delay;
    real         poll_before;
    real         poll_after;
    logic [15:0] previous;

    start_case("workload", 0);
    if (set_count < 2) begin
      fail("the workload case needs two settings sets");
      return;
    end
    wait_points(2);
    allowed_sets = 2'b11;

    // find where the next capture starts, as seen from the first result of a point
    wait_next_first_result(point, first_time);
    read_register(ADDR_POINT_INFO, value);
    previous = value[15:0];
    poll_before = $realtime;
    forever begin
      read_register(ADDR_POINT_INFO, value);
      if (value[15:0] != previous)
        break;
      poll_before = $realtime;
      if ($realtime - first_time > point_allowance()) begin
        fail("no point start found");
        return;
      end
    end
    poll_after = $realtime;
    lower = poll_before - first_time - 2 * transfer_cycles * host_period;
    upper = poll_after - first_time + transfer_cycles * host_period;
    if (lower < 0.0)
      lower = 0.0;
    note($sformatf("capture start between %0.1f and %0.1f ns after a point's first result", lower, upper));

    // halve the window around the capture start with each commit
    for (int iteration = 0; iteration < 6; iteration++) begin
      target = (iteration + 1) % 2;
      write_register(ADDR_FREQ, set_freq[target]);
      wait_next_first_result(point, first_time);
      write_register(ADDR_SETUP, set_setup[target]);
      delay = (lower + upper) / 2.0;
      if ($realtime < first_time + delay)
        #(first_time + delay - $realtime);
      write_register(ADDR_COMMIT, 32'h0);
      commit_sequence = (commit_sequence + 1) % 16;
      poll_register(ADDR_CORE_STATUS, 32'hF00, commit_sequence << 8, 1000, "first point of the new set");
      read_register(ADDR_POINT_INFO, value);
      first = int'(value[31:16]);
      first_transition.push_back(first);
      transition_set.push_back(target);
      if (first == point + 2)
        lower = delay;
      else if (first == point + 3)
        upper = delay;
      else
        fail($sformatf("a commit %0.1f ns after the first result of point %0d was first used by point %0d", delay, point, first));
    end
    note($sformatf("commits landed within %0.1f ns of a capture start", upper - lower));
    wait_points(2);
    read_register(ADDR_POINT_INFO, value);
    if (int'(value[31:16]) != first)
      fail($sformatf("POINT_INFO gives %0d as the first point of sequence %0d, two points after it gave %0d", value[31:16],
                     commit_sequence, first));
    stop_and_drain();
    check_set_sequence(first_transition, transition_set);
  endtask

  // Unmapped host addresses one bit away from a host register read 0 and
  // ignore writes. The registers hold values with bits set, so that an alias
  // shows, and the writes invert CLK_SEL. A POINT_COUNT past 15 shows an
  // alias that decodes only its upper bits.
  task automatic check_host_aliases(bit clk_sel, logic [2:0] status, int least_count);
    logic [11:0] aliases [$];
    logic [11:0] address;
    logic [31:0] count;
    read_register(ADDR_POINT_COUNT, count);
    if (int'(count[15:0]) != points_completed || points_completed < least_count)
      fail($sformatf("POINT_COUNT reads %0d after %0d points, and the alias check needs %0d or more", count[15:0],
                     points_completed, least_count));
    expect_register(ADDR_CLK_SEL, 32'h1, {31'b0, clk_sel}, "CLK_SEL before the alias check");
    expect_register(ADDR_HOST_STATUS, 32'h7, {29'b0, status}, "HOST_STATUS before the alias check");
    for (int register = 0; register <= int'(ADDR_POINT_COUNT); register++)
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        address = 12'(register) ^ (12'd1 << bit_index);
        if (!mapped(address) && !(address inside {aliases}))
          aliases.push_back(address);
      end
    foreach (aliases[index]) begin
      expect_register(aliases[index], '1, 32'h0, "host register alias");
      write_register(aliases[index], {31'h7FFF_FFFF, !clk_sel});
      expect_register(aliases[index], '1, 32'h0, "host register alias after a write");
    end
    note($sformatf("%0d host register aliases read 0 with POINT_COUNT at %0d", aliases.size(), count[15:0]));
    expect_register(ADDR_CLK_SEL, 32'h1, {31'b0, clk_sel}, "CLK_SEL after writes to its aliases");
    expect_register(ADDR_HOST_STATUS, 32'h7, {29'b0, status}, "HOST_STATUS after writes to the aliases");
    expect_register(ADDR_POINT_COUNT, 32'hFFFF, count, "POINT_COUNT after writes to its aliases");
  endtask

  // With +no_clk_sb, clk_sb never runs, and the core must still come up on
  // clk_sa after the power-on reset. We give this run a start of all ones.
  // From a random start side B's reset synchronizer may begin low, and its
  // flops then see no reset edge in simulation, since no clk_sb edge follows.
  // The rounding case puts rotated sums on a rounding step, where a carry
  // into their low bits changes a result.
  task automatic test_cases();
    run_case_points("rotation", 4);
    run_case_points("short", 12);
    run_case_points("extremes", 4);
    run_case_points("rounding", 2);
    check_host_aliases(1'b0, 3'b010, 16);
  endtask

  // The port holds a CLK_SEL write until the clock mux has settled on the
  // side that CLK_SEL names, so a second write of the same value ends when
  // the switch is done.
  task automatic timed_switch(bit to_b, output int cycles);
    real written;
    adc_on_b = to_b;
    write_register(ADDR_CLK_SEL, {31'b0, to_b});
    written = ack_time;
    write_register(ADDR_CLK_SEL, {31'b0, to_b});
    cycles = $rtoi((ack_time - written) / host_period + 0.5);
    expect_register(ADDR_HOST_STATUS, 32'h7, to_b ? 32'h4 : 32'h2, "side running after a second CLK_SEL write");
    expect_register(ADDR_CORE_STATUS, 32'h8, {28'b0, to_b, 3'b0}, "running side in CORE_STATUS");
  endtask

  // In scan capture, with test_mode high and scan_en low, the block runs
  // every register on clk_scan, and CLK_SEL moves only the select logic of
  // the clock mux, whose side A stays open.
  task automatic test_scan();
    logic [11:0] address;
    int          to_b_cycles;
    int          to_a_cycles;
    int          cycles;
    if (!test_mode) begin
      fail("test scan needs +test_mode");
      return;
    end
    expect_register(ADDR_ID, '1, ID_VALUE, "ID in test mode");
    expect_register(ADDR_HOST_STATUS, 32'h7, 32'h2, "HOST_STATUS in test mode");
    expect_register(ADDR_CLK_SEL, 32'h1, 32'h0, "CLK_SEL in test mode");
    write_register(ADDR_FREQ, 32'h2468_ACE1);
    expect_register(ADDR_FREQ, '1, 32'h2468_ACE1, "FREQ in test mode");
    start_case("short", 0);
    wait_points(2);

    // CLK_SEL = 1 opens side B's select logic, and clk_core goes on as clk_scan
    switch_clock(1'b1, 1'b1);
    expect_register(ADDR_CLK_SEL, 32'h1, 32'h1, "CLK_SEL in test mode");
    wait_points(3);
    for (int harmonic_m1 = 0; harmonic_m1 < 8; harmonic_m1++) begin
      address = ADDR_PHASE_TABLE + 12'({set_setup[0][20:16], 3'(harmonic_m1)});
      expect_register(address, '1, table_shadow[address], "phase word in test mode");
    end
    stop_and_drain();
    check_host_aliases(1'b1, 3'b100, 5);

    // and back to side A
    switch_clock(1'b0, 1'b1);
    wait_points(2);
    stop_and_drain();
    expect_register(ADDR_POINT_COUNT, 32'hFFFF, 32'(points_completed), "POINT_COUNT in test mode");

    // switch times on clk_scan alone
    timed_switch(1'b1, to_b_cycles);
    timed_switch(1'b0, to_a_cycles);
    note($sformatf("switches take %0d and %0d host cycles to sides B and A", to_b_cycles, to_a_cycles));

    // The functional clocks now toggle as well, since the test muxes must
    // keep them out of every domain. Each starts at its offset after this
    // clk_scan edge, clear of the clk_scan edges and the drive instants.
    @(posedge host_clock);
    functional_in_test = 1'b1;
    expect_register(ADDR_ID, '1, ID_VALUE, "ID with the functional clocks running");
    expect_register(ADDR_HOST_STATUS, 32'h7, 32'h2, "HOST_STATUS with the functional clocks running");
    write_register(ADDR_FREQ, 32'h1357_9BDF);
    expect_register(ADDR_FREQ, '1, 32'h1357_9BDF, "FREQ with the functional clocks running");
    commit_set(0);
    set_run(1'b1);
    wait_points(1);

    // side B's select logic, then side A, each switch as long as before
    set_run(1'b0);
    timed_switch(1'b1, cycles);
    if (cycles != to_b_cycles)
      fail($sformatf("a switch to side B took %0d host cycles with the functional clocks running, %0d without", cycles,
                     to_b_cycles));
    set_run(1'b1);
    expect_register(ADDR_CLK_SEL, 32'h1, 32'h1, "CLK_SEL with the functional clocks running");
    wait_points(1);
    for (int harmonic_m1 = 0; harmonic_m1 < 8; harmonic_m1++) begin
      address = ADDR_PHASE_TABLE + 12'({set_setup[0][20:16], 3'(harmonic_m1)});
      expect_register(address, '1, table_shadow[address], "phase word with the functional clocks running");
    end
    set_run(1'b0);
    timed_switch(1'b0, cycles);
    if (cycles != to_a_cycles)
      fail($sformatf("a switch to side A took %0d host cycles with the functional clocks running, %0d without", cycles,
                     to_a_cycles));
    set_run(1'b1);
    wait_points(1);
    stop_and_drain();
    expect_register(ADDR_POINT_COUNT, 32'hFFFF, 32'(points_completed), "POINT_COUNT with the functional clocks running");
  endtask

  // main

  initial begin : watchdog
    wait (clocks_go);
    #(watchdog_ns);
    fail($sformatf("watchdog: test %s did not finish within %0.0f ns", test_name, watchdog_ns));
    finish_run();
  end

  initial begin : error_limit
    wait (errors >= MAX_ERRORS);
    finish_run();
  end

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("period_ns=%f", sa_period));
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    random_phase = $test$plusargs("random_phase");
    clk_sb_absent = $test$plusargs("no_clk_sb");
    test_mode = $test$plusargs("test_mode");
    if (test_mode) begin
      host_period = SCAN_PERIOD;
      slow_period = SCAN_PERIOD;
    end
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0001_0DCD);
    if (random_state == 0)
      random_state = 1;
    void'(random_word());
    if (random_phase) begin
      sa_offset = 0.5 + random_below(10000) / 1000.0;
      sb_offset = 0.5 + random_below(15000) / 1000.0;
      host_offset = 0.5 + random_below(19000) / 1000.0;
    end
    $display("NOTE test %s, seed %0d, clk_sa %0.3f ns, phases %0.3f %0.3f %0.3f ns", test_name, seed, sa_period,
             sa_offset, sb_offset, host_offset);
    if (clk_sb_absent)
      note("clk_sb does not run");
    if (test_mode)
      note("test mode, with clk_scan alone running");
    clocks_go = 1'b1;

    // Power-on reset, given twice. From a random start a reset synchronizer
    // may begin low, and then the flops behind it see no falling edge and
    // clear only at a clock edge, which the stopped core clock never gives.
    // The second assertion falls on nets that the first has raised, and we
    // judge the outputs from then on.
    for (int round = 0; round < 2; round++) begin
      #0.1;
      startup_done = round == 1;
      rst_core_n = 1'b0;
      rst_host_n = 1'b0;
      #(RESET_NS * 2.3);
      rst_host_n = 1'b1;
      #(RESET_NS * 0.61);
      rst_core_n = 1'b1;
      core_reset_end = $realtime;
      #(RESET_NS * 8.0);
    end
    start_up();

    case (test_name)
      "workload": test_workload();
      "regs": test_regs();
      "backpressure": test_backpressure();
      "ready": test_ready();
      "reset_core": test_reset_core();
      "reset_host": test_reset_host();
      "reset_both": test_reset_both();
      "switch": test_switch();
      "commit": test_commit();
      "gaps": test_gaps();
      "cases": test_cases();
      "scan": test_scan();
      default: fail({"unknown test ", test_name});
    endcase
    note($sformatf("%0d points and %0d tails checked, %0d results skipped", points_completed, tails_checked, skipped_results));
    if (points_completed == 0 && test_name != "regs")
      fail("no point was checked");
    finish_run();
  end

endmodule
