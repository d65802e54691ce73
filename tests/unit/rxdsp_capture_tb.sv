// Unit bench of rxdsp_capture with five buffers of the kit's SRAM model
`timescale 1ns / 1ps

module rxdsp_capture_tb;
  import rxdsp_pkg::*;

  localparam int SCENARIOS = 6;

  logic clk = 1'b0;
  logic rst_n;

  always #5 clk = !clk;

  // reset asserted after time 0, so that every register sees the edge
  initial begin
    #1 rst_n = 1'b0;
  end

  // unit under test
  logic        sample_valid_pin;
  logic [69:0] sample_pins;
  logic        run;
  logic        side;
  settings_t   committed;
  logic        swap;
  logic        read_en;
  logic        read_first;
  logic        read_last;
  logic [8:0]  read_addr;
  logic        record_full;
  logic        capturing;
  settings_t   settings;
  logic        fill_csb;
  logic        fill_web;
  logic [3:0]  fill_wmask;
  logic [8:0]  fill_addr;
  logic [31:0] fill_data [CHANNELS];
  logic        read_csb;
  logic [8:0]  read_addr_q;
  logic [31:0] read_dout [CHANNELS];
  logic        bus_valid;
  logic        bus_first;
  logic        bus_last;
  logic [69:0] bus_sample;

  rxdsp_capture u_capture (
    .clk(clk),
    .rst_n(rst_n),
    .sample_pins(sample_pins),
    .sample_valid_pin(sample_valid_pin),
    .run(run),
    .side(side),
    .committed(committed),
    .swap(swap),
    .read_en(read_en),
    .read_first(read_first),
    .read_last(read_last),
    .read_addr(read_addr),
    .record_full(record_full),
    .capturing(capturing),
    .settings(settings),
    .fill_csb(fill_csb),
    .fill_web(fill_web),
    .fill_wmask(fill_wmask),
    .fill_addr(fill_addr),
    .fill_data(fill_data),
    .read_csb(read_csb),
    .read_addr_q(read_addr_q),
    .read_dout(read_dout),
    .bus_valid(bus_valid),
    .bus_first(bus_first),
    .bus_last(bus_last),
    .bus_sample(bus_sample)
  );

  for (genvar c = 0; c < CHANNELS; c++) begin : u_capture_buffer
    logic [31:0] port0_dout;

    rxdsp_sram_512 u_buffer (
      .clk(clk),
      .csb0(fill_csb),
      .web0(fill_web),
      .wmask0(fill_wmask),
      .addr0(fill_addr),
      .din0(fill_data[c]),
      .dout0(port0_dout),
      .csb1(read_csb),
      .addr1(read_addr_q),
      .dout1(read_dout[c])
    );
  end

  // counters
  int passed = 0;
  int failed = 0;
  int scenario = 0;
  int scenario_failed [SCENARIOS];
  int passes_checked [SCENARIOS];
  int collisions = 0;
  int held_writes = 0;
  longint cycle = 0;

  task automatic fail(input string text);
    failed++;
    scenario_failed[scenario]++;
    if (failed <= 20) begin
      $display("FAIL scenario %0d cycle %0d: %s", scenario, cycle, text);
    end
  endtask

  // Sample q of the stream has value q * 37 + c * 4099 in channel c, modulo 2^14, so
  // channel 0 gives q back modulo 2^14 (37 * 7085 = 1 modulo 2^14).
  function automatic logic [13:0] sample_value(input int q, input int c);
    return 14'(q * 37 + c * 4099);
  endfunction

  function automatic int sample_number(input logic [13:0] value);
    return int'(14'(int'(value) * 7085));
  endfunction

  // stimulus controls
  logic swap_due;
  int valid_percent = 100;
  logic blank_at_swap = 1'b0;
  int passes_per_point = 1;
  int pass_gap_max = 0;
  int stop_permille = 0;
  int side_permille = 0;
  int commit_permille = 0;

  // sample stream
  int next_q = 0;
  int pin_q;
  int register_q;
  logic register_valid;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    register_q <= pin_q;
    register_valid <= sample_valid_pin;
    if (rst_n) begin
      logic valid;
      valid = ($urandom_range(99) < valid_percent) && !(blank_at_swap && swap_due);
      sample_valid_pin <= valid;
      pin_q <= next_q;
      for (int c = 0; c < CHANNELS; c++) begin
        sample_pins[c*14 +: 14] <= valid ? sample_value(next_q, c) : 14'(14'h2aaa + c);
      end
      if (valid) begin
        next_q <= next_q + 1;
      end
      if ($urandom_range(999) < commit_permille) begin
        committed.sequence_number <= committed.sequence_number + 4'd1;
        committed.freq <= $urandom;
        committed.harmonics_m1 <= 3'($urandom);
        committed.freq_point <= 4'($urandom);
        committed.grid <= 5'($urandom);
      end
    end
  end

  // Reader in the manner of the sequencer: the swap comes two reads before the end of the
  // last pass, or when idle, and the point's first pass starts two cycles after it.
  logic point_open = 1'b0;
  int   passes_left = 0;
  int   idle_wait = 0;
  logic stopping = 1'b0;

  assign swap_due = run && record_full && !swap && !point_open && (!read_en || read_addr >= 9'd509);

  always @(posedge clk) begin
    if (!rst_n) begin
      swap <= 1'b0;
      read_en <= 1'b0;
      read_first <= 1'b0;
      read_last <= 1'b0;
      read_addr <= '0;
    end else begin
      logic pass_start;
      pass_start = point_open && (!read_en || read_last) && idle_wait == 0;
      swap <= swap_due;
      if (idle_wait > 0 && (!read_en || read_last)) begin
        idle_wait <= idle_wait - 1;
      end
      if (swap) begin
        point_open <= 1'b1;
        passes_left <= passes_per_point;
        idle_wait <= 0;
      end else if (pass_start) begin
        passes_left <= passes_left - 1;
        point_open <= passes_left > 1;
        idle_wait <= $urandom_range(pass_gap_max);
      end
      if (pass_start) begin
        read_en <= 1'b1;
        read_first <= 1'b1;
        read_last <= 1'b0;
        read_addr <= '0;
      end else if (read_en) begin
        read_en <= !read_last;
        read_first <= 1'b0;
        read_last <= read_addr == 9'd510;
        read_addr <= read_addr + 9'd1;
      end
    end
  end

  // Reference of the fill: a record is 512 successive samples, named by its first one.
  logic      model_on = 1'b0;
  int        model_count = 0;
  int        model_first = 0;
  settings_t model_fill_settings;
  int        processed_first = -1;
  settings_t processed_settings;
  logic      side_before = 1'b0;
  int        discard_q = -1;
  int        record_discard_q = -1;

  always @(posedge clk) begin
    if (rst_n) begin
      logic side_changed;
      logic start;
      logic accept;
      side_changed = side != side_before;
      start = run && (swap || (side_changed && model_count < 512) || !model_on);
      accept = register_valid && run && model_on && model_count < 512 && !swap && !side_changed;

      if (capturing !== (model_on && model_count < 512)) begin
        fail($sformatf("capturing %b, expected %b", capturing, model_on && model_count < 512));
      end
      if (record_full !== (model_on && model_count == 512)) begin
        fail($sformatf("record_full %b, expected %b", record_full, model_on && model_count == 512));
      end

      if (swap) begin
        processed_first = model_first;
        processed_settings = model_fill_settings;
        record_discard_q = discard_q;
      end
      if (!run) begin
        if (model_on) begin
          discard_q = pin_q;
        end
        model_on = 1'b0;
        model_count = 0;
      end else if (start) begin
        if (side_changed && !swap) begin
          discard_q = pin_q;
        end
        model_on = 1'b1;
        model_count = 0;
        model_fill_settings = committed;
      end else if (accept) begin
        if (model_count == 0) begin
          model_first = register_q;
        end
        model_count++;
      end
      side_before = side;
    end
  end

  // settings of the processed record
  logic swap_seen = 1'b0;

  always @(posedge clk) begin
    swap_seen <= swap;
    if (swap_seen) begin
      if (settings === processed_settings) begin
        passed++;
      end else begin
        fail("settings of the processed record");
      end
    end
  end

  // port collisions and held writes
  always @(posedge clk) begin
    if (!fill_csb && !read_csb && fill_addr == read_addr_q) begin
      collisions++;
      fail($sformatf("port 0 write and port 1 read of word %0d", fill_addr));
    end
    if (u_capture.held_full) begin
      held_writes++;
    end
  end

  // Each pass must deliver its record three cycles after the reads.
  int   expected_first [$];
  int   expected_discard [$];
  longint expected_cycle [$];
  int   bus_index = -1;
  int   bus_first_q;
  int   bus_discard_q;
  int   bus_errors;

  always @(posedge clk) begin
    if (read_en && read_first) begin
      expected_first.push_back(processed_first);
      expected_discard.push_back(record_discard_q);
      expected_cycle.push_back(cycle + 3);
    end
    if (bus_valid && bus_first) begin
      if (expected_first.size() == 0) begin
        fail("bus_first without a pass");
      end else begin
        longint due;
        bus_first_q = expected_first.pop_front();
        bus_discard_q = expected_discard.pop_front();
        due = expected_cycle.pop_front();
        if (due != cycle) begin
          fail($sformatf("bus_first at cycle %0d, expected %0d", cycle, due));
        end
        if (bus_discard_q >= 0 && bus_first_q < bus_discard_q) begin
          fail($sformatf("record from sample %0d holds samples from before the discard at %0d",
            bus_first_q, bus_discard_q));
        end
      end
      bus_index = 0;
      bus_errors = 0;
    end
    if (bus_index >= 0) begin
      if (!bus_valid) begin
        fail($sformatf("bus_valid low at word %0d", bus_index));
        bus_index = -1;
      end else begin
        if (bus_last !== (bus_index == 511)) begin
          bus_errors++;
        end
        for (int c = 0; c < CHANNELS; c++) begin
          if (bus_sample[c*14 +: 14] !== sample_value(bus_first_q + bus_index, c)) begin
            bus_errors++;
          end
        end
        if (bus_errors == 1 && bus_sample[13:0] !== sample_value(bus_first_q + bus_index, 0)) begin
          $display("  word %0d: sample %0d, expected %0d", bus_index,
            sample_number(bus_sample[13:0]), bus_first_q + bus_index);
        end
        if (bus_index == 511) begin
          if (bus_errors == 0) begin
            passed++;
            passes_checked[scenario]++;
          end else begin
            fail($sformatf("record from sample %0d read back with %0d wrong words or markers",
              bus_first_q, bus_errors));
          end
          bus_index = -1;
        end else begin
          bus_index++;
        end
      end
    end else if (bus_valid && !bus_first) begin
      fail("bus_valid outside a pass");
    end
  end

  // stop and side events
  always @(posedge clk) begin
    if (rst_n && scenario > 0) begin
      if ($urandom_range(999) < stop_permille && !stopping) begin
        run <= 1'b0;
        stopping <= 1'b1;
      end else if (stopping && $urandom_range(9) == 0) begin
        run <= 1'b1;
        stopping <= 1'b0;
      end
      if ($urandom_range(999) < side_permille) begin
        side <= !side;
      end
    end
  end

  task automatic run_scenario(input int number, input string name, input int cycles);
    scenario = number;
    repeat (cycles) @(posedge clk);
    // let the pending passes finish
    stop_permille = 0;
    side_permille = 0;
    wait (!stopping);
    repeat (3 * 1100) @(posedge clk);
    $display("scenario %0d, %s: %0d passes read back, %0d failures", number, name,
      passes_checked[number], scenario_failed[number]);
    if (passes_checked[number] < 3) begin
      fail("too few passes read back");
    end
  endtask

  initial begin
    sample_valid_pin = 1'b0;
    sample_pins = '0;
    swap = 1'b0;
    read_en = 1'b0;
    read_first = 1'b0;
    read_last = 1'b0;
    read_addr = '0;
    run = 1'b0;
    side = 1'b0;
    committed = '0;
    repeat (3) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;
    repeat (2) @(posedge clk);
    @(negedge clk) run = 1'b1;

    // one pass per point, valid every cycle
    run_scenario(0, "valid every cycle, one pass", 6000);

    // three passes per point back to back, valid every cycle, the fill in lockstep
    passes_per_point = 3;
    blank_at_swap = 1'b1;
    commit_permille = 2;
    run_scenario(1, "lockstep behind the read", 12000);

    // gaps in the samples and between passes
    passes_per_point = 2;
    blank_at_swap = 1'b0;
    valid_percent = 80;
    pass_gap_max = 3;
    run_scenario(2, "valid gaps, pass gaps", 15000);

    // stop and start
    valid_percent = 95;
    passes_per_point = 1;
    pass_gap_max = 0;
    stop_permille = 2;
    run_scenario(3, "stop and start", 20000);

    // side changes
    stop_permille = 0;
    side_permille = 1;
    run_scenario(4, "side changes", 20000);

    // everything at once
    valid_percent = 60;
    passes_per_point = 2;
    pass_gap_max = 2;
    stop_permille = 1;
    side_permille = 1;
    commit_permille = 20;
    run_scenario(5, "all events, commits every 50 cycles", 30000);

    $display("%0d cycles with a held write, %0d collisions", held_writes, collisions);
    if (held_writes == 0) begin
      fail("the holding register was never used");
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $fatal(1, "capture bench failed");
    end
    $finish;
  end

endmodule
