// Unit bench of rxdsp_clock_mux
`timescale 1ns / 1ps

module rxdsp_clock_mux_tb;

  localparam real HALF_A = 5.5555;
  localparam real HALF_B = 7.8125;
  localparam real HALF_SCAN = 25.0;
  localparam real NARROWEST = 5.5555;
  localparam real SWITCH_LIMIT = 8 * 2 * HALF_B;

  logic clk_sa = 1'b0;
  logic clk_sb = 1'b0;
  logic clk_scan = 1'b0;
  logic test_mode = 1'b0;
  logic select = 1'b0;
  logic rst_core_n = 1'b0;
  logic clk_core;
  logic gate_a_open;
  logic gate_b_open;

  int passed = 0;
  int failed = 0;
  int seed = 1;
  bit width_check_on = 1'b0;
  real last_rise = 0.0;
  real last_fall = 0.0;
  real narrowest_seen = 1.0e9;
  real slowest_switch = 0.0;

  rxdsp_clock_mux dut (
    .clk_sa(clk_sa),
    .clk_sb(clk_sb),
    .clk_scan(clk_scan),
    .test_mode(test_mode),
    .select(select),
    .rst_core_n(rst_core_n),
    .clk_core(clk_core),
    .gate_a_open(gate_a_open),
    .gate_b_open(gate_b_open)
  );

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %0.3f ns: %s", $realtime, what);
    end
  endtask

  // sources with random phases
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    #($urandom_range(0, 11000) / 1000.0);
    forever #(HALF_A) clk_sa = !clk_sa;
  end

  initial begin
    #($urandom_range(0, 15000) / 1000.0);
    forever #(HALF_B) clk_sb = !clk_sb;
  end

  initial begin
    #($urandom_range(0, 50000) / 1000.0);
    forever #(HALF_SCAN) clk_scan = !clk_scan;
  end

  // pulse widths on clk_core
  always @(posedge clk_core) begin
    if (width_check_on && last_fall > 0.0) begin
      if ($realtime - last_fall < narrowest_seen) narrowest_seen = $realtime - last_fall;
      check($realtime - last_fall >= NARROWEST - 0.002, $sformatf("low pulse of %0.3f ns", $realtime - last_fall));
    end
    last_rise = $realtime;
  end

  always @(negedge clk_core) begin
    if (width_check_on && last_rise > 0.0) begin
      if ($realtime - last_rise < narrowest_seen) narrowest_seen = $realtime - last_rise;
      check($realtime - last_rise >= NARROWEST - 0.002, $sformatf("high pulse of %0.3f ns", $realtime - last_rise));
    end
    last_fall = $realtime;
  end

  // never both gates
  always @(gate_a_open or gate_b_open) begin
    if (gate_a_open && gate_b_open) begin
      failed++;
      $display("FAIL at %0.3f ns: both gates open", $realtime);
    end
  end

  // clk_core follows one source for some cycles
  task automatic expect_following(input bit side_b, input int cycles);
    bit good = 1'b1;
    for (int i = 0; i < cycles; i++) begin
      if (side_b) @(posedge clk_sb);
      else @(posedge clk_sa);
      #0.1;
      if (clk_core !== 1'b1) good = 1'b0;
      if (side_b) @(negedge clk_sb);
      else @(negedge clk_sa);
      #0.1;
      if (clk_core !== 1'b0) good = 1'b0;
    end
    check(good, $sformatf("clk_core follows side %s", side_b ? "B" : "A"));
    check(side_b ? (gate_b_open && !gate_a_open) : (gate_a_open && !gate_b_open), "gate state of the running side");
  endtask

  // clk_core silent for a while
  task automatic expect_silent(input real duration);
    real start = $realtime;
    bit quiet = 1'b1;
    while ($realtime - start < duration) begin
      #0.5;
      if (clk_core !== 1'b0) quiet = 1'b0;
    end
    check(quiet, "clk_core stopped");
  endtask

  // switch to a side and time it
  task automatic switch_to(input bit side_b);
    real start;
    real opened;
    select = side_b;
    start = $realtime;
    if (side_b) wait (gate_b_open);
    else wait (gate_a_open);
    if (side_b) @(posedge clk_sb);
    else @(posedge clk_sa);
    opened = $realtime;
    if (opened - start > slowest_switch) slowest_switch = opened - start;
    check(opened - start <= SWITCH_LIMIT, $sformatf("switch took %0.3f ns", opened - start));
    expect_following(side_b, 4);
  endtask

  initial begin
    // reset with side A selected
    #100;
    check(clk_core === 1'b0 && !gate_a_open && !gate_b_open, "gates closed in reset");
    #($urandom_range(0, 20000) / 1000.0);
    rst_core_n = 1'b1;
    width_check_on = 1'b1;
    #200;
    expect_following(1'b0, 8);

    // random-phase switches both ways
    for (int n = 0; n < 200; n++) begin
      #($urandom_range(0, 40000) / 1000.0);
      switch_to(!select);
    end

    // quick reversals, no completion check in between
    for (int n = 0; n < 200; n++) begin
      select = !select;
      #($urandom_range(120000, 200000) / 1000.0);
    end
    #300;
    expect_following(select, 8);

    // core reset closes both gates, release opens the selected side
    for (int n = 0; n < 20; n++) begin
      #($urandom_range(0, 40000) / 1000.0);
      rst_core_n = 1'b0;
      #(2 * HALF_B + 0.1);
      check(!gate_a_open && !gate_b_open, "reset closes both gates");
      expect_silent(100.0);
      if (n % 3 == 0) select = !select;
      #($urandom_range(0, 20000) / 1000.0);
      rst_core_n = 1'b1;
      #300;
      expect_following(select, 6);
    end

    // a stopped old clock leaves the switch hanging
    select = 1'b0;
    #300;
    width_check_on = 1'b0;
    @(posedge clk_sa);
    #1.0;
    force clk_sa = 1'b0;
    select = 1'b1;
    #400;
    check(gate_a_open && !gate_b_open, "switch waits for a stopped old clock");
    release clk_sa;
    #400;
    expect_following(1'b1, 6);

    // test mode gives clk_scan
    rst_core_n = 1'b0;
    #50;
    test_mode = 1'b1;
    #20;
    rst_core_n = 1'b1;
    for (int i = 0; i < 10; i++) begin
      @(posedge clk_scan);
      #0.1;
      check(clk_core === 1'b1, "clk_core high with clk_scan");
      @(negedge clk_scan);
      #0.1;
      check(clk_core === 1'b0, "clk_core low with clk_scan");
    end
    select = 1'b0;
    #500;
    select = 1'b1;
    for (int i = 0; i < 10; i++) begin
      @(posedge clk_scan);
      #0.1;
      check(clk_core === 1'b1, "clk_core follows clk_scan whatever the select");
      @(negedge clk_scan);
      #0.1;
      check(clk_core === 1'b0, "clk_core follows clk_scan whatever the select");
    end

    $display("narrowest clk_core pulse %0.3f ns, slowest switch %0.3f ns", narrowest_seen, slowest_switch);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "clock mux bench failed");
    $finish;
  end

endmodule
