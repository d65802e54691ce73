// Four-state reset check of rxdsp from an unknown start
`timescale 1ns / 1ps
`include "probes.svh"

module reset_check_tb
  import rxdsp_pkg::*;
;

  localparam real HALF_SA = 5.5555;
  localparam real HALF_SB = 7.8125;
  localparam real HALF_HOST = 10.0;
  localparam real HALF_SCAN = 25.0;
  localparam real RESET_NS = 100.0;
  localparam real IDLE_NS = 2000.0;
  localparam int ACK_LIMIT = 200;
  localparam int CORE_EDGES_MIN = 100;
  localparam int REPORT_LIMIT = 10;

  logic        clk_sa = 1'b0;
  logic        clk_sb = 1'b0;
  logic        clk_host = 1'b0;
  logic        clk_scan = 1'b0;
  logic        rst_core_n;
  logic        rst_host_n;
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
    .sample_a1(14'd0),
    .sample_b1(14'd0),
    .sample_a2(14'd0),
    .sample_b2(14'd0),
    .sample_comb(14'd0),
    .sample_valid(1'b0),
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

  wire clk_core = `PROBE_CLK_CORE;

  int unsigned seed = 1;
  bit host_reset_skipped = 1'b0;
  bit released = 1'b0;
  int unknown_control = 0;
  int unknown_data = 0;
  int core_edges = 0;
  int core_running_in_reset = 0;
  int reads = 0;
  int failures = 0;

  task automatic miss(input string what);
    failures++;
    if (failures <= REPORT_LIMIT) $display("MISS %.3f ns: %s", $realtime, what);
  endtask

  // The host and the tester read reg_ack, result_valid and scan_out without
  // a qualifier, so these must be known at all times after the release.
  // reg_rdata and result_data count only while reg_ack or result_valid is high.
  task automatic check_control(input string when);
    if ($isunknown({reg_ack, result_valid, scan_out})) begin
      unknown_control++;
      miss($sformatf("%s: reg_ack %b result_valid %b scan_out %b", when, reg_ack, result_valid, scan_out));
    end
  endtask

  always @(reg_ack or result_valid or scan_out) begin
    if (released) check_control("control output changed");
  end

  always @(posedge clk_host) begin
    if (released) begin
      check_control("host clock edge");
      if (result_valid === 1'b1 && $isunknown(result_data)) begin
        unknown_data++;
        miss($sformatf("result_data %h with result_valid", result_data));
      end
      if (reg_ack === 1'b1 && $isunknown(reg_rdata)) begin
        unknown_data++;
        miss($sformatf("reg_rdata %h with reg_ack, address %03h", reg_rdata, reg_addr));
      end
    end
  end

  always @(posedge clk_core) begin
    if (released) core_edges++;
  end

  // four-phase read
  task automatic read_register(input logic [11:0] address);
    int waited = 0;
    @(posedge clk_host);
    reg_req <= 1'b1;
    reg_write <= 1'b0;
    reg_addr <= address;
    do begin
      @(posedge clk_host);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACK_LIMIT);
    if (reg_ack !== 1'b1) begin
      miss($sformatf("no reg_ack for address %03h", address));
    end else begin
      reads++;
      $display("read %03h = %h", address, reg_rdata);
    end
    reg_req <= 1'b0;
    while (reg_ack !== 1'b0 && waited < 2 * ACK_LIMIT) begin
      @(posedge clk_host);
      waited++;
    end
  endtask

  initial begin
    real phase_sa;
    real phase_sb;
    real phase_host;
    real phase_scan;

    void'($value$plusargs("seed=%d", seed));
    host_reset_skipped = $test$plusargs("skip_host_reset");
    void'($urandom(seed));

    // clocks at random phases from the start
    phase_sa = ($urandom % 11111) / 1000.0;
    phase_sb = ($urandom % 15625) / 1000.0;
    phase_host = ($urandom % 20000) / 1000.0;
    phase_scan = ($urandom % 50000) / 1000.0;
    fork
      begin
        #(phase_sa);
        forever #(HALF_SA) clk_sa = !clk_sa;
      end
      begin
        #(phase_sb);
        forever #(HALF_SB) clk_sb = !clk_sb;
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

    // Both reset pins start unknown like everything else, so that their
    // assertion is an edge.
    #1.0;
    rst_core_n = 1'b0;
    rst_host_n = host_reset_skipped ? 1'b1 : 1'b0;

    // clk_core stopped in the second half of the reset
    for (int step = 1; step < int'(RESET_NS); step++) begin
      #1.0;
      if (step >= RESET_NS / 2.0 && clk_core !== 1'b0) core_running_in_reset++;
    end
    if (core_running_in_reset != 0) miss($sformatf("clk_core not low at %0d steps in reset", core_running_in_reset));

    // outputs at the end of the reset
    #0.9;
    if (reg_ack !== 1'b0 || result_valid !== 1'b0 || scan_out !== 6'd0) begin
      unknown_control++;
      miss($sformatf("at the end of reset: reg_ack %b result_valid %b scan_out %b",
                     reg_ack, result_valid, scan_out));
    end
    #0.1;

    // release and idle
    rst_core_n = 1'b1;
    rst_host_n = 1'b1;
    released = 1'b1;
    $display("released at %.3f ns", $realtime);
    #(IDLE_NS);
    check_control("after idle");

    // reads that the host may make at once
    read_register(ADDR_ID);
    read_register(ADDR_CLK_SEL);
    read_register(ADDR_HOST_STATUS);
    read_register(ADDR_POINT_COUNT);
    read_register(ADDR_CONTROL);
    read_register(ADDR_CORE_STATUS);
    #200.0;
    check_control("at the end");

    if (core_edges < CORE_EDGES_MIN) begin
      miss($sformatf("clk_core rose %0d times after release, %0d expected at least", core_edges, CORE_EDGES_MIN));
    end
    $display("RESULT unknown_control %0d unknown_data %0d core_edges %0d reads %0d failures %0d",
             unknown_control, unknown_data, core_edges, reads, failures);
    $finish;
  end

endmodule
