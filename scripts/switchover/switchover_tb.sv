// Clock switchover bench with random-phase sources and host-paced switches
`timescale 1ns / 1fs

module switchover_tb;

  localparam real HALF_B = 7.8125;
  localparam real HALF_HOST = 10.0;
  localparam real HALF_SCAN = 25.0;
  localparam real RESET_NS = 100.0;
  localparam real SWITCH_TIMEOUT_NS = 2000.0;

  logic clk_sa = 1'b0;
  logic clk_sb = 1'b0;
  logic clk_host = 1'b0;
  logic clk_scan = 1'b0;
  logic rst_n = 1'b0;
  logic side_request = 1'b0;
  logic clk_core;
  logic select_now;
  logic running_a;
  logic running_b;

  int unsigned seed = 1;
  int switches = 100;
  real period_a;
  real half_a = 5.5555;
  string sdf_file;

  switchover_dut harness (
    .clk_sa(clk_sa),
    .clk_sb(clk_sb),
    .clk_host(clk_host),
    .clk_scan(clk_scan),
    .rst_n(rst_n),
    .side_request(side_request),
    .clk_core(clk_core),
    .select_now(select_now),
    .running_a(running_a),
    .running_b(running_b)
  );

  // uniform time in ns, in steps far below a picosecond
  function automatic real random_ns(input real low, input real high);
    return low + ($urandom % 1_000_000) / 1.0e6 * (high - low);
  endfunction

  // trace
  always @(clk_sa) $display("A %.6f %b", $realtime, clk_sa);
  always @(clk_sb) $display("B %.6f %b", $realtime, clk_sb);
  always @(clk_core) $display("C %.6f %b", $realtime, clk_core);

  always @(select_now) begin
    if (rst_n) $display("S %.6f %b", $realtime, select_now);
  end

  // wait until the host sees only the requested side running
  task automatic wait_running(input logic side_b);
    real start = $realtime;
    while (!(side_b ? (running_b === 1'b1 && running_a === 1'b0)
                    : (running_a === 1'b1 && running_b === 1'b0))) begin
      #1.0;
      if ($realtime - start > SWITCH_TIMEOUT_NS) begin
        $display("TIMEOUT %.6f %b", $realtime, side_b);
        $display("END %.6f", $realtime);
        $fatal(1, "switch to side %s not complete after %0.1f ns", side_b ? "B" : "A", SWITCH_TIMEOUT_NS);
      end
    end
    $display("D %.6f %b", $realtime, side_b);
  endtask

  initial begin
    real phase_a;
    real phase_b;
    real phase_host;
    real phase_scan;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("switches=%d", switches));
    if ($value$plusargs("period_a=%f", period_a)) half_a = period_a / 2.0;
    void'($urandom(seed));
    if ($value$plusargs("sdf=%s", sdf_file)) begin
      $sdf_annotate(sdf_file, harness.dut);
    end

    // sources at random phases
    phase_a = random_ns(0.0, 2.0 * half_a);
    phase_b = random_ns(0.0, 2.0 * HALF_B);
    phase_host = random_ns(0.0, 2.0 * HALF_HOST);
    phase_scan = random_ns(0.0, 2.0 * HALF_SCAN);
    fork
      begin
        #(phase_a);
        forever #(half_a) clk_sa = !clk_sa;
      end
      begin
        #(phase_b);
        forever #(HALF_B) clk_sb = !clk_sb;
      end
      begin
        #(phase_host);
        forever #(HALF_HOST) clk_host = !clk_host;
      end
      begin
        #(phase_scan);
        forever #(HALF_SCAN) clk_scan = !clk_scan;
      end
    join_none

    // reset with side A selected
    #(RESET_NS + random_ns(0.0, 20.0));
    rst_n = 1'b1;
    $display("R %.6f", $realtime);
    wait_running(1'b0);
    #(random_ns(100.0, 300.0));

    // The host changes CLK_SEL and leaves it until it sees the switch
    // complete. The pause after that is at least four cycles of clk_sb, so
    // that the report sees the new clock running before the next switch.
    for (int n = 0; n < 2 * switches; n++) begin
      side_request = !side_request;
      wait_running(side_request);
      #(random_ns(70.0, 250.0));
    end

    $display("END %.6f", $realtime);
    $finish;
  end

endmodule
