// Smoke bench of the rxdsp top level on one reference case
`timescale 1ns / 1ps

module rxdsp_top_tb #(
  parameter int LANES = 5
);
  import rxdsp_pkg::*;

  localparam int PERIOD = 64;

  // clocks
  logic clk_sa = 1'b0;
  logic clk_sb = 1'b0;
  logic clk_host = 1'b0;
  logic clk_scan = 1'b0;

  always #5.556 clk_sa = !clk_sa;
  always #7.812 clk_sb = !clk_sb;
  always #10 clk_host = !clk_host;
  always #25 clk_scan = !clk_scan;

  // pins
  logic        rst_core_n = 1'b1;
  logic        rst_host_n = 1'b1;
  logic [13:0] sample_a1;
  logic [13:0] sample_b1;
  logic [13:0] sample_a2;
  logic [13:0] sample_b2;
  logic [13:0] sample_comb;
  logic        sample_valid = 1'b0;
  logic        result_valid;
  logic        result_ready = 1'b1;
  logic [39:0] result_data;
  logic        reg_req = 1'b0;
  logic        reg_ack;
  logic        reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic [5:0]  scan_out;

  rxdsp #(
    .LANES(LANES)
  ) u_dut (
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
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(6'd0),
    .scan_out(scan_out)
  );

  // counters
  int passed = 0;
  int failed = 0;

  task automatic check(input logic condition, input string text);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL %0t: %s", $time, text);
      end
    end
  endtask

  // case files, one or two sets of settings
  string       case_dir;
  logic [69:0] samples [PERIOD];
  logic [31:0] error0 [512];
  logic [31:0] error1 [512];
  logic [31:0] phase [256];
  logic [31:0] setup [2][4];
  logic [39:0] expected [2][PERIOD * 4 * 8];
  logic [19:0] psi [2][PERIOD * 8];
  int          harmonics [2];
  int          sets;

  logic [31:0] setup_file [4];
  logic [39:0] expected_file [PERIOD * 4 * 8];
  logic [19:0] psi_file [PERIOD * 8];

  task automatic load_set(input int set);
    string prefix;
    prefix = $sformatf("%s/set%0d_", case_dir, set);
    $readmemh({prefix, "settings.hex"}, setup_file);
    $readmemh({prefix, "expected.hex"}, expected_file);
    $readmemh({prefix, "psi.hex"}, psi_file);
    setup[set] = setup_file;
    expected[set] = expected_file;
    psi[set] = psi_file;
    harmonics[set] = int'(setup_file[2]);
  endtask

  // register port
  task automatic register_access(input logic write, input logic [11:0] addr,
      input logic [31:0] wdata, output logic [31:0] rdata);
    @(negedge clk_host);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    do @(posedge clk_host); while (!reg_ack);
    rdata = reg_rdata;
    @(negedge clk_host);
    reg_req = 1'b0;
    do @(posedge clk_host); while (reg_ack);
  endtask

  task automatic register_write(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    register_access(1'b1, addr, wdata, unused);
  endtask

  task automatic register_read(input logic [11:0] addr, output logic [31:0] rdata);
    register_access(1'b0, addr, '0, rdata);
  endtask

  // Samples change on the falling edge of clk_sa, one period of the case after another.
  int pin_index = 0;
  logic sampling = 1'b0;

  always @(negedge clk_sa) begin
    if (sampling) begin
      {sample_comb, sample_b2, sample_a2, sample_b1, sample_a1} <= samples[pin_index % PERIOD];
      sample_valid <= 1'b1;
      pin_index <= pin_index + 1;
    end
  end

  // Note the first sample of each record, to find its rotation of the case.
  int     register_index;
  int     fill_first;
  int     point_first [$];
  int     point_set [$];
  longint core_cycle = 0;
  longint swap_cycles [$];
  logic   swap_seen = 1'b0;

  always @(posedge u_dut.clk_core) begin
    core_cycle <= core_cycle + 1;
    register_index <= pin_index - 1;
    swap_seen <= u_dut.swap;
    if (u_dut.u_capture_unit.accept && u_dut.u_capture_unit.fill_count == 10'd0) begin
      fill_first = register_index;
    end
    if (u_dut.swap) begin
      point_first.push_back(fill_first);
      swap_cycles.push_back(core_cycle);
    end
    if (swap_seen) begin
      point_set.push_back(int'(u_dut.settings.sequence_number) - 1);
    end
  end

  // results against the set that each point's record carried
  int results_taken = 0;
  int result_point = 0;
  int result_index = 0;

  always @(posedge clk_host) begin
    if (result_valid && result_ready) begin
      if (result_point >= point_set.size()) begin
        check(1'b0, "result of a point that never started");
      end else begin
        int set;
        int rotation;
        int line;
        set = point_set[result_point];
        rotation = point_first[result_point] % PERIOD;
        line = rotation * 4 * harmonics[set] + result_index;
        check(result_data[39:37] == 3'(result_point)
          && result_data[36:0] == expected[set][line][36:0],
          $sformatf("point %0d result %0d: %h, expected %h (set %0d, rotation %0d)",
          result_point, result_index, result_data, expected[set][line], set, rotation));
        result_index++;
        if (result_index == 4 * harmonics[set]) begin
          result_index = 0;
          result_point++;
        end
      end
      results_taken++;
    end
  end

  task automatic commit_set(input int set);
    register_write(ADDR_FREQ, setup[set][0]);
    register_write(ADDR_SETUP, setup[set][1]);
    register_write(ADDR_COMMIT, 32'd0);
  endtask

  initial begin
    logic [31:0] word;
    int points;
    int last_set;
    int first_of_last;
    if (!$value$plusargs("case=%s", case_dir)) begin
      case_dir = "tests/cases/short";
    end
    if (!$value$plusargs("points=%d", points)) begin
      points = 4;
    end
    if (!$value$plusargs("sets=%d", sets)) begin
      sets = 1;
    end
    $readmemh({case_dir, "/samples.hex"}, samples);
    $readmemh({case_dir, "/error0.hex"}, error0);
    $readmemh({case_dir, "/error1.hex"}, error1);
    $readmemh({case_dir, "/phase.hex"}, phase);
    for (int set = 0; set < sets; set++) begin
      load_set(set);
    end
    $display("case %s: %0d sets, %0d harmonics, %0d points a set, %0d lanes", case_dir, sets,
      harmonics[0], points, LANES);

    // Assert the resets after time 0, so that every register sees the edge.
    #1;
    rst_core_n = 1'b0;
    rst_host_n = 1'b0;
    #200;
    rst_core_n = 1'b1;
    rst_host_n = 1'b1;
    repeat (10) @(posedge clk_host);

    register_read(ADDR_ID, word);
    check(word == ID_VALUE, $sformatf("ID %h", word));
    register_read(ADDR_CONFIG, word);
    check(word[3:0] == 4'(LANES), $sformatf("CONFIG %h", word));

    // tables
    for (int a = 0; a < 512; a++) begin
      register_write(ADDR_ERROR_TABLE0 + 12'(a), error0[a]);
      register_write(ADDR_ERROR_TABLE1 + 12'(a), error1[a]);
    end
    for (int a = 0; a < 256; a++) begin
      register_write(ADDR_PHASE_TABLE + 12'(a), phase[a]);
    end
    for (int a = 0; a < 512; a += 97) begin
      register_read(ADDR_ERROR_TABLE1 + 12'(a), word);
      check(word == error1[a], $sformatf("error table 1 word %0d read back as %h", a, word));
    end
    register_read(ADDR_PHASE_TABLE + 12'd200, word);
    check(word == phase[200], "phase table word read back");

    // first set, then a commit of the second while the points run
    commit_set(0);
    sampling = 1'b1;
    register_write(ADDR_CONTROL, 32'd1);
    wait (result_point >= points);
    if (sets > 1) begin
      commit_set(1);
      wait (point_set.size() > 0 && point_set[point_set.size() - 1] == 1);
      first_of_last = point_set.size() - 1;
      wait (result_point >= first_of_last + points);
    end
    register_write(ADDR_CONTROL, 32'd0);

    // A point in progress completes after the stop.
    do register_read(ADDR_CORE_STATUS, word); while (word[1]);
    repeat (20) @(posedge clk_host);
    check(result_point == point_first.size() && result_index == 0, $sformatf(
      "results of %0d points for %0d points started", result_point, point_first.size()));

    // status of the last point
    last_set = point_set[point_set.size() - 1];
    check(word[0] == 1'b0 && word[2] == 1'b0 && word[7:4] == 4'(sets)
      && word[11:8] == 4'(last_set + 1), $sformatf("CORE_STATUS %h", word));
    first_of_last = 0;
    for (int n = 0; n < point_set.size(); n++) begin
      if (point_set[n] != point_set[first_of_last]) begin
        first_of_last = n;
      end
    end
    register_read(ADDR_POINT_INFO, word);
    check(word == {16'(first_of_last), 16'(point_first.size() - 1)},
      $sformatf("POINT_INFO %h, expected first point %0d of %0d", word, first_of_last,
      point_first.size()));
    register_read(ADDR_POINT_COUNT, word);
    check(word == 32'(point_first.size()), $sformatf("POINT_COUNT %0d, %0d points started", word,
      point_first.size()));
    for (int k = 0; k < harmonics[last_set]; k++) begin
      int rotation;
      rotation = point_first[point_first.size() - 1] % PERIOD;
      register_read(ADDR_PSI + 12'(k), word);
      check(word == 32'(signed'(psi[last_set][rotation * harmonics[last_set] + k])),
        $sformatf("PSI(%0d) %h, expected %h", k + 1, word,
        psi[last_set][rotation * harmonics[last_set] + k]));
    end

    // point time with the record always ready
    for (int n = 2; n < swap_cycles.size(); n++) begin
      int expected_cycles;
      expected_cycles = 512 * ((5 * harmonics[point_set[n - 1]] + LANES - 1) / LANES);
      if (expected_cycles > 515) begin
        check(swap_cycles[n] - swap_cycles[n - 1] == longint'(expected_cycles),
          $sformatf("point time %0d cycles", swap_cycles[n] - swap_cycles[n - 1]));
      end
    end
    if (swap_cycles.size() > 2) begin
      $display("point time %0d core cycles", swap_cycles[2] - swap_cycles[1]);
    end

    $display("%0d results of %0d points checked", results_taken, point_first.size());
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $fatal(1, "top bench failed");
    end
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "time-out");
  end

endmodule
