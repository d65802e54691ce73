// Reset race testbench of the routed rxdsp netlist with delays
`timescale 1ns/1ps
`include "probes.svh"

module rxdsp_reset_race_tb;
  import rxdsp_pkg::*;

  localparam real SA_HIGH = 5.556;
  localparam real SA_LOW = 5.555;
  localparam real SA_PERIOD = SA_HIGH + SA_LOW;
  localparam real SB_PERIOD = 15.625;
  localparam real HOST_PERIOD = 20.0;
  localparam real SCAN_PERIOD = 50.0;
  localparam real SA_PHASE = 0.3;
  localparam real RESET_NS = 100.0;
  localparam int  TRANSFER_LIMIT = 200;
  localparam int  POLL_LIMIT = 400;
  localparam real FILL_LIMIT_NS = 150_000.0;
  localparam real POINT_LIMIT_NS = 40_000.0;
  localparam real LONG_POINT_LIMIT_NS = 100_000.0;
  localparam real PROBE_LIMIT_NS = 2_000.0;
  localparam real CLOCK_TO_PIN_MIN = 0.5;
  localparam logic [31:0] FREQ_WORD = 32'h0123_4567;
  localparam logic [31:0] SETUP_ALL = 32'h001F_0F07;

  // The input delays of the constraints count from the clock's arrival at
  // the pin registers, about 2 ns after the clk_host pin, so the host drives
  // its pins 5 ns after the pin edge. Driving them sooner breaks hold there.
  localparam real DRIVE_DELAY = 5.0;

  // ports
  logic        clk_sa = 1'b0;
  logic        clk_sb = 1'b0;
  logic        clk_host = 1'b0;
  logic        clk_scan = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_host_n = 1'b0;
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
  logic [5:0]  scan_out;

  rxdsp dut (
    .clk_sa(clk_sa),
    .clk_sb(clk_sb),
    .clk_host(clk_host),
    .clk_scan(clk_scan),
    .rst_core_n(rst_core_n),
    .rst_host_n(rst_host_n),
    .sample_a1(14'h0155),
    .sample_b1(14'h3EAB),
    .sample_a2(14'h0AAA),
    .sample_b2(14'h3555),
    .sample_comb(14'h1234),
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
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(6'd0),
    .scan_out(scan_out)
  );

  // flops inside the netlist, used only to place the reset
  wire        request_first = `PROBE_REQUEST_FIRST;
  wire        perform = `PROBE_PERFORM;
  wire        point_open = `PROBE_POINT_OPEN;
  wire        read_en = `PROBE_READ_EN;
  wire [5:0]  reserved = `PROBE_RESERVED;
  wire        host_ack = `PROBE_HOST_ACK;
  wire        toggle_synced = `PROBE_TOGGLE_SYNCED;
  wire [15:0] point_count = `PROBE_POINT_COUNT;

  // clocks, with the time of the last rising edge at each pin
  realtime sa_rise = 0.0;
  realtime host_rise = 0.0;

  initial begin
    #(SA_PHASE);
    forever begin
      clk_sa = 1'b1;
      sa_rise = $realtime;
      #(SA_HIGH);
      clk_sa = 1'b0;
      #(SA_LOW);
    end
  end

  initial begin
    forever begin
      clk_host = 1'b1;
      host_rise = $realtime;
      #(HOST_PERIOD / 2.0);
      clk_host = 1'b0;
      #(HOST_PERIOD / 2.0);
    end
  end

  always #(SB_PERIOD / 2.0) clk_sb = !clk_sb;
  always #(SCAN_PERIOD / 2.0) clk_scan = !clk_scan;

  // delays
  string sdf_file = "";

  initial begin
    if ($value$plusargs("sdf=%s", sdf_file))
      $sdf_annotate(sdf_file, rxdsp_reset_race_tb.dut);
  end

  // trial bookkeeping
  string   case_name = "";
  string   item = "-";
  realtime offset = 0.0;
  int      trial_errors = 0;
  string   first_error = "";
  int      trials = 0;
  int      failed_trials = 0;
  int      bench_errors = 0;
  realtime last_progress = 0.0;
  bit      watching = 1'b0;

  function automatic void fail(string message);
    if (trial_errors == 0)
      first_error = message;
    trial_errors++;
    $display("RACE NOTE %s %s %0.3f %0.3f ns: %s", case_name, item, offset, $realtime, message);
  endfunction

  function automatic void bench_fail(string message);
    bench_errors++;
    $display("RACE BENCH FAIL %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void start_trial(string name);
    item = name;
    trial_errors = 0;
    first_error = "";
    watching = 1'b1;
  endfunction

  function automatic void end_trial(string detail);
    watching = 1'b0;
    trials++;
    last_progress = $realtime;
    if (trial_errors == 0) begin
      $display("RACE TRIAL %s %s %0.3f PASS %s", case_name, item, offset, detail);
    end else begin
      failed_trials++;
      $display("RACE TRIAL %s %s %0.3f FAIL %s", case_name, item, offset, first_error);
    end
  endfunction

  // An alignment step that fails a transfer stops the run, since its
  // offsets would mean nothing.
  function automatic void end_alignment();
    watching = 1'b0;
    if (trial_errors != 0)
      bench_fail($sformatf("%s: %s", item, first_error));
  endfunction

  // ports during a reset
  // A pin that was low at the edge before and is low at this one must hold
  // result_valid low, and the host reset reg_ack too.
  bit host_reset_before = 1'b0;
  bit core_reset_before = 1'b0;

  always @(posedge clk_host) begin
    if (watching && host_reset_before && !rst_host_n && (reg_ack !== 1'b0 || result_valid !== 1'b0))
      fail($sformatf("reg_ack %b and result_valid %b with rst_host_n low", reg_ack, result_valid));
    if (watching && core_reset_before && !rst_core_n && result_valid !== 1'b0)
      fail($sformatf("result_valid %b with rst_core_n low", result_valid));
    host_reset_before = !rst_host_n;
    core_reset_before = !rst_core_n;
  end

  // register transfers
  // The host's own reset is the same pin, so reg_req falls with rst_host_n
  // and the transfer ends at the next edge. reg_ack of a held access is
  // judged against the core reset at the edge before it was seen, since the
  // host sees it one edge after it rose.
  event    request_driven;
  realtime request_edge;

  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output bit answered);
    int cycles = 0;
    bit core_reset_last;
    bit held;
    answered = 1'b0;
    read_data = 'x;
    held = address[11:8] != 4'd0 || address == ADDR_CLK_SEL;
    @(posedge clk_host);
    while (!rst_host_n || reg_ack !== 1'b0) begin
      @(posedge clk_host);
      if (++cycles > TRANSFER_LIMIT) begin
        fail($sformatf("the register port stays busy before an access of 0x%03h", address));
        return;
      end
    end
    request_edge = host_rise;
    #(DRIVE_DELAY);
    if (!rst_host_n)
      return;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    -> request_driven;
    cycles = 0;
    core_reset_last = !rst_core_n;

    // request phase
    forever begin
      @(posedge clk_host);
      if (!rst_host_n)
        break;
      if (reg_ack === 1'b1) begin
        if (held && core_reset_last && !rst_core_n)
          fail($sformatf("reg_ack for 0x%03h rose while rst_core_n was low", address));
        read_data = reg_rdata;
        answered = 1'b1;
        break;
      end
      if (++cycles > TRANSFER_LIMIT) begin
        fail($sformatf("no reg_ack for %s of 0x%03h after %0d cycles", write ? "a write" : "a read", address, cycles));
        break;
      end
      core_reset_last = !rst_core_n;
    end

    // release phase
    if (rst_host_n)
      #(DRIVE_DELAY);
    reg_req = 1'b0;
    cycles = 0;
    while (answered && rst_host_n) begin
      @(posedge clk_host);
      if (!rst_host_n || reg_ack === 1'b0)
        break;
      if (++cycles > TRANSFER_LIMIT) begin
        fail($sformatf("reg_ack stays high after an access of 0x%03h", address));
        break;
      end
    end
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    logic [31:0] ignored;
    bit          answered;
    transfer(1'b1, address, data, ignored, answered);
    if (!answered)
      fail($sformatf("write of 0x%03h was not answered", address));
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    bit answered;
    transfer(1'b0, address, 32'h0, data, answered);
    if (!answered)
      fail($sformatf("read of 0x%03h was not answered", address));
  endtask

  task automatic poll_register(logic [11:0] address, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    for (int poll = 0; poll < POLL_LIMIT; poll++) begin
      read_register(address, data);
      if ((data & mask) === value)
        return;
      if (trial_errors != 0)
        return;
    end
    fail($sformatf("%s: 0x%03h still reads 0x%08h after %0d reads", what, address, data, POLL_LIMIT));
  endtask

  task automatic wait_host_cycles(int count);
    repeat (count) @(posedge clk_host);
  endtask

  // resets
  // Host edges and drive instants lie on whole nanoseconds, where the order
  // of the bench's processes with a pin change in the same time step is not
  // defined. A reset that would fall there is moved 3 ps later.
  task automatic pulse_reset(bit core, bit host, realtime when);
    realtime fraction = when - $floor(when);
    if (fraction < 0.002 || fraction > 0.998)
      when += 0.003;
    if (when > $realtime)
      #(when - $realtime);
    if (core)
      rst_core_n = 1'b0;
    if (host) begin
      rst_host_n = 1'b0;
      reg_req = 1'b0;
    end
    #(RESET_NS);
    if (core)
      rst_core_n = 1'b1;
    if (host)
      rst_host_n = 1'b1;
  endtask

  task automatic start_up();
    poll_register(ADDR_HOST_STATUS, 32'h7, 32'h2, "side A running after the reset");
  endtask

  // Both resets bring the block back to its reset state after a failed
  // trial, whose verdict has been given already.
  task automatic recover();
    result_ready = 1'b0;
    trial_errors = 0;
    pulse_reset(1'b1, 1'b1, $realtime + 0.5);
    wait_host_cycles(4);
    start_up();
    if (trial_errors != 0)
      bench_fail("the block does not start after both resets");
  endtask

  task automatic commit_settings(logic [31:0] setup);
    write_register(ADDR_FREQ, FREQ_WORD);
    write_register(ADDR_SETUP, setup);
    write_register(ADDR_COMMIT, 32'h0);
  endtask

  // results
  // The monitor expects whole points of a given number of harmonics, waves
  // 0 to 3 of harmonics 1 to H in order, points numbered one after another.
  bit collecting = 1'b0;
  int harmonics = 1;
  int received = 0;
  int whole_points = 0;
  int expected_point = -1;
  int next_wave = 0;
  int next_harmonic = 0;

  function automatic void expect_stream(int count, int first_point);
    harmonics = count;
    received = 0;
    whole_points = 0;
    expected_point = first_point;
    next_wave = 0;
    next_harmonic = 0;
  endfunction

  always @(posedge clk_host) begin
    if (collecting && rst_host_n && result_valid === 1'b1 && result_ready === 1'b1)
      take_result(result_data[39:32]);
  end

  function automatic void take_result(logic [7:0] tag);
    logic [2:0] point = tag[7:5];
    logic [1:0] wave = tag[4:3];
    logic [2:0] harmonic_m1 = tag[2:0];
    received++;
    if ($isunknown(tag)) begin
      fail($sformatf("result %0d has tag %b", received, tag));
      return;
    end
    if (int'(harmonic_m1) != next_harmonic || int'(wave) != next_wave
        || (expected_point >= 0 && int'(point) != expected_point)) begin
      fail($sformatf("result %0d has point %0d wave %0d harmonic %0d, expected point %0d wave %0d harmonic %0d of %0d",
                     received, point, wave, harmonic_m1 + 1, expected_point, next_wave, next_harmonic + 1,
                     harmonics));
      next_wave = 0;
      next_harmonic = 0;
      expected_point = -1;
      return;
    end
    expected_point = int'(point);
    if (wave != 2'd3) begin
      next_wave++;
    end else if (next_harmonic != harmonics - 1) begin
      next_wave = 0;
      next_harmonic++;
    end else begin
      whole_points++;
      next_wave = 0;
      next_harmonic = 0;
      expected_point = (expected_point + 1) % 8;
    end
  endfunction

  // the edge of a clock at or after a time, on the pin
  function automatic realtime sa_edge_after(realtime when);
    realtime rise = sa_rise;
    while (rise < when)
      rise += SA_PERIOD;
    return rise;
  endfunction

  // case 1: host reset while the FIFO is full and a pass waits
  task automatic fifo_trial();
    logic [31:0] value;
    realtime     limit;
    realtime     core_edge;
    int          waiting_cycles;
    int          waiting_point;

    start_trial("full");
    commit_settings(32'h0);
    result_ready = 1'b0;
    write_register(ADDR_CONTROL, 32'h1);

    // Fill until a pass waits with no results reserved, so that it waits for
    // the FIFO alone. At H = 1 that pass is the whole point last started,
    // and it is the first point to come after the reset.
    limit = $realtime + FILL_LIMIT_NS;
    waiting_cycles = 0;
    while (waiting_cycles < 8 && $realtime < limit) begin
      @(posedge clk_sa);
      #(SA_PERIOD / 2.0);
      waiting_cycles = (point_open === 1'b1 && read_en === 1'b0 && reserved === 6'd0) ? waiting_cycles + 1 : 0;
    end
    if (waiting_cycles < 8)
      fail("no pass waits for room in the FIFO");
    else if (result_valid !== 1'b1)
      fail("a pass waits while result_valid is low");
    read_register(ADDR_POINT_INFO, value);
    waiting_point = int'(value[2:0]);

    // host reset at the swept offset from a clk_core edge
    if (trial_errors == 0) begin
      core_edge = sa_edge_after($realtime + 2.0 * SA_PERIOD);
      pulse_reset(1'b0, 1'b1, core_edge + offset);
      #(DRIVE_DELAY);
      expect_stream(1, waiting_point);
      collecting = 1'b1;
      @(posedge clk_host);
      #(DRIVE_DELAY);
      result_ready = 1'b1;

      // points continue
      limit = $realtime + POINT_LIMIT_NS;
      while (whole_points < 2 && trial_errors == 0 && $realtime < limit)
        @(posedge clk_host);
      if (whole_points < 2 && trial_errors == 0)
        fail($sformatf("%0d whole points and %0d results in %0.0f ns after the host reset", whole_points, received,
                       POINT_LIMIT_NS));
    end

    // drain and stop: no result lost or repeated, no credit lost or extra
    if (trial_errors == 0) begin
      write_register(ADDR_CONTROL, 32'h0);
      poll_register(ADDR_CORE_STATUS, 32'h2, 32'h0, "CORE_STATUS[1] after stopping and draining");
      wait_host_cycles(20);
      if (result_valid !== 1'b0)
        fail("result_valid is high with the sequencer stopped and idle");
      read_register(ADDR_POINT_COUNT, value);
      if (trial_errors == 0 && received != 4 * int'(value[15:0]))
        fail($sformatf("%0d results came after the host reset for POINT_COUNT %0d", received, value[15:0]));
      if (trial_errors == 0 && next_wave != 0)
        fail($sformatf("the last point after the host reset stops at wave %0d", next_wave));
    end
    collecting = 1'b0;
    result_ready = 1'b0;
    end_trial($sformatf("%0d points after the reset", whole_points));
    if (trial_errors != 0)
      recover();
  endtask

  // Points with the committed set, whose harmonics show in the tags. The
  // sequencer is stopped at the first result, so that at H = 8 the record
  // captured meanwhile is discarded and one point is processed. At H = 1 the
  // next point has started by then and is processed too.
  task automatic check_point_harmonics(int count);
    realtime limit;
    if (result_valid !== 1'b0) begin
      fail("results are waiting before the point");
      return;
    end
    expect_stream(count, -1);
    collecting = 1'b1;
    result_ready = 1'b1;
    write_register(ADDR_CONTROL, 32'h1);
    limit = $realtime + LONG_POINT_LIMIT_NS;
    while (received == 0 && trial_errors == 0 && $realtime < limit)
      @(posedge clk_host);
    write_register(ADDR_CONTROL, 32'h0);
    while (whole_points < 1 && trial_errors == 0 && $realtime < limit)
      @(posedge clk_host);
    if (whole_points < 1 && trial_errors == 0)
      fail($sformatf("no whole point of %0d harmonics in %0.0f ns, %0d results", count, LONG_POINT_LIMIT_NS, received));
    poll_register(ADDR_CORE_STATUS, 32'h2, 32'h0, "CORE_STATUS[1] after the point");
    wait_host_cycles(20);
    if (trial_errors == 0 && (next_wave != 0 || next_harmonic != 0))
      fail($sformatf("%0d results came for points of %0d harmonics", received, count));
    collecting = 1'b0;
    result_ready = 1'b0;
  endtask

  // cases 2 and 3: host reset at the clk_core edge that ends the cycle in
  // which the core performs a write
  // The request passes the synchronizer's two stages, is started in the next
  // cycle and performed in the one after, so the write is taken at the third
  // clk_core edge after the first stage rose.
  task automatic raced_write(logic [11:0] address, logic [31:0] data, output bit answered);
    logic [31:0] ignored;
    realtime     rise;
    realtime     limit;
    bit          seen;
    fork
      transfer(1'b1, address, data, ignored, answered);
      begin
        @(request_driven);
        limit = $realtime + PROBE_LIMIT_NS;
        seen = 1'b0;
        while (!seen && $realtime < limit) begin
          @(request_first or posedge clk_host);
          if (request_first === 1'b1) begin
            seen = 1'b1;
            rise = sa_rise;
          end
        end
        if (seen)
          pulse_reset(1'b0, 1'b1, rise + 3.0 * SA_PERIOD + offset);
        else
          fail($sformatf("the request for 0x%03h never reached the core", address));
      end
    join
    wait_host_cycles(4);
  endtask

  // The write's own edge is checked once without a reset: perform_q rises
  // after the second edge that follows the first stage and falls after the
  // third.
  task automatic check_write_alignment();
    logic [31:0] ignored;
    bit          answered;
    realtime     rise;
    realtime     performed;
    realtime     limit;
    start_trial("alignment");
    fork
      transfer(1'b1, ADDR_FREQ, 32'h0, ignored, answered);
      begin
        @(request_driven);
        limit = $realtime + PROBE_LIMIT_NS;
        rise = -1.0;
        performed = -1.0;
        while (performed < 0.0 && $realtime < limit) begin
          @(request_first or perform or posedge clk_host);
          if (rise < 0.0 && request_first === 1'b1)
            rise = sa_rise;
          if (performed < 0.0 && perform === 1'b1)
            performed = $realtime;
        end
      end
    join
    end_alignment();
    if (rise < 0.0 || performed < 0.0 || performed <= rise + 2.0 * SA_PERIOD || performed >= rise + 3.0 * SA_PERIOD)
      bench_fail($sformatf("perform_q rose at %0.3f ns, not in the cycle after clk_sa edge %0.3f + 2 periods",
                           performed, rise));
    else if (performed - rise - 2.0 * SA_PERIOD < CLOCK_TO_PIN_MIN)
      bench_fail($sformatf("perform_q rose %0.3f ns after its clk_sa pin edge: the SDF was not applied",
                           performed - rise - 2.0 * SA_PERIOD));
    else
      $display("RACE ALIGN write: perform_q rises %0.3f ns after its clk_sa pin edge", performed - rise - 2.0 * SA_PERIOD);
  endtask

  task automatic register_trial(logic [11:0] address);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] mask;
    logic [31:0] value;
    logic [3:0]  sequence_number;
    bit          answered = 1'b0;
    string       detail = "";

    mask = '1;
    case (address)
      ADDR_FREQ: begin
        start_trial("FREQ");
        old_value = 32'h0000_0000;
        new_value = 32'hFFFF_FFFF;
      end
      ADDR_SETUP: begin
        start_trial("SETUP");
        old_value = 32'h0;
        new_value = SETUP_ALL;
        mask = SETUP_ALL;
      end
      ADDR_CONTROL: begin
        start_trial("CONTROL");
        old_value = 32'h0;
        new_value = 32'h1;
        mask = 32'h1;
      end
      default: begin
        start_trial("COMMIT");
        old_value = 32'h0;
        new_value = 32'h0;
      end
    endcase

    // old value
    // COMMIT starts from sequence number 7 with H = 1 committed and H = 8,
    // frequency point 15, grid setting 31 and an all-ones frequency word in
    // the shadows. The commit then changes every bit of the sequence number
    // and of H, which CORE_STATUS and the next point's tags show.
    if (address == ADDR_COMMIT) begin
      write_register(ADDR_FREQ, 32'h0);
      write_register(ADDR_SETUP, 32'h0);
      read_register(ADDR_CORE_STATUS, value);
      sequence_number = 4'd7 - value[7:4];
      for (int commit = 0; commit < (sequence_number == 4'd0 ? 16 : int'(sequence_number)); commit++)
        write_register(ADDR_COMMIT, 32'h0);
      write_register(ADDR_FREQ, 32'hFFFF_FFFF);
      write_register(ADDR_SETUP, SETUP_ALL);
      read_register(ADDR_CORE_STATUS, value);
      if (trial_errors == 0 && value[7:4] !== 4'd7)
        fail($sformatf("the sequence number is %0d before the commit, not 7", value[7:4]));
    end else begin
      write_register(address, old_value);
      read_register(address, value);
      if (trial_errors == 0 && (value & mask) !== old_value)
        fail($sformatf("0x%03h reads 0x%08h before the trial, not 0x%08h", address, value, old_value));
    end

    // write with the host reset
    if (trial_errors == 0) begin
      raced_write(address, new_value, answered);

      // whole old or whole new, and new if the host saw reg_ack
      if (address == ADDR_COMMIT) begin
        read_register(ADDR_CORE_STATUS, value);
        if (trial_errors == 0) begin
          if (value[7:4] === 4'd8) begin
            detail = "commit taken";
            check_point_harmonics(8);
          end else if (value[7:4] === 4'd7 && !answered) begin
            detail = "commit dropped";
            check_point_harmonics(1);
          end else begin
            fail($sformatf("after the commit %s the sequence number is %0d", answered ? "answered" : "cut off",
                           value[7:4]));
          end
        end
      end else begin
        read_register(address, value);
        if (trial_errors == 0) begin
          if ((value & mask) === new_value || (!answered && (value & mask) === old_value)) begin
            detail = (value & mask) === new_value ? "write taken" : "write dropped";
          end else begin
            fail($sformatf("0x%03h reads 0x%08h after the write %s, old 0x%08h, new 0x%08h", address, value & mask,
                           answered ? "answered" : "cut off", old_value, new_value));
          end
        end
      end
      read_register(ADDR_CORE_STATUS, value);
    end
    if (address == ADDR_CONTROL && trial_errors == 0)
      write_register(ADDR_CONTROL, 32'h0);
    end_trial(detail);
    if (trial_errors != 0)
      recover();
  endtask

  task automatic table_trial(int index);
    logic [11:0] address;
    logic [31:0] value;
    bit          answered = 1'b0;
    string       detail = "";

    case (index % 3)
      0: begin
        start_trial("ERROR0");
        address = ADDR_ERROR_TABLE0 + 12'(index % 512);
      end
      1: begin
        start_trial("ERROR1");
        address = ADDR_ERROR_TABLE1 + 12'(index % 512);
      end
      default: begin
        start_trial("PHASE");
        address = ADDR_PHASE_TABLE + 12'(index % 256);
      end
    endcase

    write_register(address, 32'h0);
    read_register(address, value);
    if (trial_errors == 0 && value !== 32'h0)
      fail($sformatf("table word 0x%03h reads 0x%08h before the trial", address, value));

    if (trial_errors == 0) begin
      raced_write(address, 32'hFFFF_FFFF, answered);

      // the next core access is answered and the word is whole
      read_register(address, value);
      if (trial_errors == 0) begin
        if (value === 32'hFFFF_FFFF || (!answered && value === 32'h0))
          detail = $sformatf("0x%03h, write %s", address, value === 32'h0 ? "dropped" : "taken");
        else
          fail($sformatf("table word 0x%03h reads 0x%08h after the write %s", address, value,
                         answered ? "answered" : "cut off"));
      end
      read_register(ADDR_CORE_STATUS, value);
    end
    end_trial(detail);
    if (trial_errors != 0)
      recover();
  endtask

  // case 4: core reset at a clk_host edge
  // A read of a host register is taken at the first edge after reg_req is
  // driven and answered at the second, where ack_q and rdata_q load.
  task automatic check_read_alignment();
    logic [31:0] value;
    bit          answered;
    realtime     answer_edge;
    realtime     acked;
    start_trial("alignment");
    read_register(ADDR_ID, value);
    acked = -1.0;
    fork
      transfer(1'b0, ADDR_CLK_SEL, 32'h0, value, answered);
      begin
        @(request_driven);
        answer_edge = request_edge + 2.0 * HOST_PERIOD;
        @(posedge host_ack);
        acked = $realtime;
      end
    join
    if (trial_errors == 0 && value !== 32'h0)
      fail($sformatf("CLK_SEL reads 0x%08h with no reset", value));
    end_alignment();
    if (acked <= answer_edge || acked >= answer_edge + HOST_PERIOD)
      bench_fail($sformatf("ack_q rose at %0.3f ns, not in the cycle after clk_host edge %0.3f", acked, answer_edge));
    else if (acked - answer_edge < CLOCK_TO_PIN_MIN)
      bench_fail($sformatf("ack_q rose %0.3f ns after its clk_host pin edge: the SDF was not applied",
                           acked - answer_edge));
    else
      $display("RACE ALIGN clk_sel: ack_q rises %0.3f ns after its clk_host pin edge", acked - answer_edge);
  endtask

  task automatic clk_sel_trial();
    logic [31:0] value;
    bit          answered = 1'b0;
    realtime     answer_edge;

    start_trial("read");
    read_register(ADDR_ID, value);
    if (trial_errors == 0 && value !== ID_VALUE)
      fail($sformatf("ID reads 0x%08h", value));

    // CLK_SEL read with the core reset, after a read of ID
    if (trial_errors == 0) begin
      fork
        transfer(1'b0, ADDR_CLK_SEL, 32'h0, value, answered);
        begin
          @(request_driven);
          answer_edge = request_edge + 2.0 * HOST_PERIOD;
          pulse_reset(1'b1, 1'b0, answer_edge + offset);
        end
      join
      if (!answered)
        fail("the CLK_SEL read was not answered");
      else if (value !== 32'h0)
        fail($sformatf("the CLK_SEL read returned 0x%08h", value));
      wait_host_cycles(4);
      start_up();
      read_register(ADDR_CLK_SEL, value);
      if (trial_errors == 0 && value !== 32'h0)
        fail($sformatf("CLK_SEL reads 0x%08h after the core reset", value));
    end
    end_trial(answered ? "read answered" : "");
    if (trial_errors != 0)
      recover();
  endtask

  // The count is taken at the clk_host edge after the last synchronizer
  // stage of the point-done toggle changes.
  task automatic wait_count_edge(output realtime count_edge);
    bit      toggle_before;
    realtime limit;
    toggle_before = toggle_synced;
    limit = $realtime + POINT_LIMIT_NS;
    count_edge = -1.0;
    while ($realtime < limit) begin
      @(toggle_synced or posedge clk_host);
      if (toggle_synced !== toggle_before) begin
        count_edge = host_rise + HOST_PERIOD;
        return;
      end
    end
  endtask

  task automatic check_count_alignment();
    realtime     count_edge;
    realtime     counted;
    realtime     limit;
    logic [15:0] count_before;
    start_trial("alignment");
    commit_settings(32'h0);
    write_register(ADDR_CONTROL, 32'h1);
    count_before = point_count;
    wait_count_edge(count_edge);
    counted = -1.0;
    if (count_edge > 0.0) begin
      limit = count_edge + HOST_PERIOD;
      while (point_count === count_before && $realtime < limit)
        @(point_count or posedge clk_host);
      if (point_count === count_before + 16'd1 && $realtime > count_edge)
        counted = $realtime;
    end
    write_register(ADDR_CONTROL, 32'h0);
    wait_host_cycles(2);
    end_alignment();
    if (counted < 0.0 || point_count !== count_before + 16'd1)
      bench_fail($sformatf("POINT_COUNT did not count once in the cycle after clk_host edge %0.3f", count_edge));
    else if (counted - count_edge < CLOCK_TO_PIN_MIN)
      bench_fail($sformatf("POINT_COUNT changed %0.3f ns after its clk_host pin edge: the SDF was not applied",
                           counted - count_edge));
    else
      $display("RACE ALIGN count: POINT_COUNT changes %0.3f ns after its clk_host pin edge", counted - count_edge);
  endtask

  task automatic count_trial();
    logic [31:0] value;
    logic [15:0] count_before;
    realtime     count_edge;
    int          counts;

    start_trial("point");
    commit_settings(32'h0);
    write_register(ADDR_CONTROL, 32'h1);
    read_register(ADDR_POINT_COUNT, value);

    // The raced count is the first one that carries into bit 2 or beyond,
    // so that a count loaded in part can show. Up to four points are done
    // on the way, which the FIFO holds.
    counts = 4 - int'(value[1:0]);
    count_before = value[15:0] + 16'(counts - 1);

    // core reset at the swept offset from the counting edge
    if (trial_errors == 0) begin
      count_edge = 0.0;
      for (int count = 0; count < counts && count_edge >= 0.0; count++)
        wait_count_edge(count_edge);
      if (count_edge < 0.0) begin
        fail("no point was done");
      end else begin
        pulse_reset(1'b1, 1'b0, count_edge + offset);
        read_register(ADDR_POINT_COUNT, value);
        if (trial_errors == 0 && value[15:0] === count_before)
          fail($sformatf("the point was not counted, POINT_COUNT stays 0x%04h across the core reset", count_before));
        else if (trial_errors == 0 && value[15:0] !== count_before + 16'd1)
          fail($sformatf("POINT_COUNT went from 0x%04h to 0x%04h across the core reset", count_before, value[15:0]));
        wait_host_cycles(4);
        start_up();
        wait_host_cycles(50);
        read_register(ADDR_POINT_COUNT, value);
        if (trial_errors == 0 && value[15:0] !== count_before + 16'd1)
          fail($sformatf("POINT_COUNT reads 0x%04h after the core restarted, expected 0x%04h", value[15:0],
                         count_before + 16'd1));
      end
    end
    end_trial($sformatf("POINT_COUNT 0x%04h", count_before));
    if (trial_errors != 0)
      recover();
  endtask

  // sweep
  real     step = 0.0;
  int      part = 0;
  int      parts = 1;
  realtime period;
  int      points;

  // A trial that waits forever ends the run, which the report counts as a
  // failure since the trials fall short of the plan.
  initial begin
    forever begin
      #(50_000.0);
      if ($realtime - last_progress > 2.0 * FILL_LIMIT_NS) begin
        $display("RACE BENCH FAIL %0.3f ns: no trial ended since %0.3f ns", $realtime, last_progress);
        $display("RACE END %s part %0d trials %0d failed %0d bench_errors %0d", case_name, part, trials,
                 failed_trials, bench_errors + 1);
        $finish;
      end
    end
  end

  initial begin
    if (!$value$plusargs("case=%s", case_name))
      case_name = "";
    void'($value$plusargs("step=%f", step));
    void'($value$plusargs("part=%d", part));
    void'($value$plusargs("parts=%d", parts));
    case (case_name)
      "fifo", "write", "table": period = SA_PERIOD;
      "clk_sel", "count": period = HOST_PERIOD;
      default: begin
        $display("RACE BENCH FAIL: +case=%s is none of fifo, write, table, clk_sel, count", case_name);
        $finish;
      end
    endcase
    if (step <= 0.0 || parts < 1 || part < 0 || part >= parts || sdf_file == "") begin
      $display("RACE BENCH FAIL: +step=%0.3f +part=%0d +parts=%0d +sdf=%s", step, part, parts, sdf_file);
      $finish;
    end
    points = int'($floor(period / step + 1.0e-6));
    $display("RACE PLAN %s step %0.3f ns period %0.3f ns offsets %0d part %0d of %0d", case_name, step, period,
             points, part, parts);

    // power-up
    #(RESET_NS * 2.0);
    rst_core_n = 1'b1;
    rst_host_n = 1'b1;
    @(posedge clk_sa);
    #(SA_PERIOD / 2.0);
    sample_valid = 1'b1;
    start_trial("power-up");
    wait_host_cycles(4);
    start_up();
    end_alignment();

    case (case_name)
      "write", "table": check_write_alignment();
      "clk_sel": check_read_alignment();
      "count": check_count_alignment();
      default: ;
    endcase

    for (int index = part; index < points && bench_errors == 0; index += parts) begin
      offset = $floor((index * step - period / 2.0) * 1000.0 + 0.5) / 1000.0;
      case (case_name)
        "fifo": fifo_trial();
        "write": begin
          register_trial(ADDR_FREQ);
          register_trial(ADDR_SETUP);
          register_trial(ADDR_COMMIT);
          register_trial(ADDR_CONTROL);
        end
        "table": table_trial(index);
        "clk_sel": clk_sel_trial();
        default: count_trial();
      endcase
    end

    $display("RACE END %s part %0d trials %0d failed %0d bench_errors %0d", case_name, part, trials, failed_trials,
             bench_errors);
    $finish;
  end

endmodule
