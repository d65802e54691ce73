// Latency measurements of rxdsp at the register port and between its domains.
// We run the block on clk_sa and then on clk_sb, time each kind of register
// access on idle tables, start the sequencer at one harmonic, and time the
// points, the crossings and both resets from probes inside the RTL. Every
// figure is printed as a FIGURE line, and the runner compares the worst of
// each with its bound.
`timescale 1ns / 1ps

module latency_tb
  import rxdsp_pkg::*;
;

  localparam real HALF_SA = 5.5555;
  localparam real HALF_SB = 7.8125;
  localparam real HALF_HOST = 10.0;
  localparam real HOST_PERIOD = 20.0;
  localparam real DRIVE_DELAY = 1.0;
  localparam real ADC_DELAY = 1.3;
  localparam real RESET_NS = 100.0;
  localparam int ACK_LIMIT = 500;
  localparam int POLL_LIMIT = 200;
  localparam int REPEATS = 10;
  localparam int POINTS_ONE = 6;
  localparam int POINTS_TWO = 3;

  logic        clk_sa = 1'b0;
  logic        clk_sb = 1'b0;
  logic        clk_host = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_host_n = 1'b1;
  logic [13:0] sample_a1 = '0;
  logic [13:0] sample_b1 = '0;
  logic [13:0] sample_a2 = '0;
  logic [13:0] sample_b2 = '0;
  logic [13:0] sample_comb = '0;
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

  rxdsp dut (
    .clk_sa(clk_sa),
    .clk_sb(clk_sb),
    .clk_host(clk_host),
    .clk_scan(1'b0),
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

  wire clk_core = dut.clk_core;

  real offset_sa = 0.0;
  real offset_sb = 0.0;
  int failures = 0;
  bit measuring = 1'b0;
  string clock_name = "sa";

  task automatic miss(input string what);
    failures++;
    $display("MISS %.3f ns: %s", $realtime, what);
  endtask

  function automatic void figure(input string name, input real value);
    $display("FIGURE %s %s %0.3f", name, clock_name, value);
  endfunction

  // clocks, with clk_sa and clk_sb started at the offsets given
  initial begin
    void'($value$plusargs("offset_sa=%f", offset_sa));
    void'($value$plusargs("offset_sb=%f", offset_sb));
    fork
      forever #(HALF_HOST) clk_host = !clk_host;
      begin
        #(offset_sa);
        forever #(HALF_SA) clk_sa = !clk_sa;
      end
      begin
        #(offset_sb);
        forever #(HALF_SB) clk_sb = !clk_sb;
      end
    join_none
  end

  // ADC on the selected clock, a sample in every cycle while it runs
  bit adc_on_b = 1'b0;
  bit adc_running = 1'b0;

  task automatic adc_cycle();
    #(ADC_DELAY);
    sample_valid = adc_running;
    {sample_comb, sample_b2, sample_a2, sample_b1, sample_a1} = {$urandom, $urandom, $urandom};
  endtask

  always @(posedge clk_sa) if (!adc_on_b) adc_cycle();
  always @(posedge clk_sb) if (adc_on_b) adc_cycle();

  // four-phase access, counted in clk_host cycles from the edge that
  // launches reg_req to the edge that sees reg_ack high, and to the edge
  // that sees it low again after reg_req is dropped at once
  real launch_time;
  real ack_rise_time;

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output int to_ack, output int to_release);
    int cycles = 0;
    @(posedge clk_host);
    launch_time = $realtime;
    #(DRIVE_DELAY);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    do begin
      @(posedge clk_host);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < ACK_LIMIT);
    if (reg_ack !== 1'b1) miss($sformatf("no reg_ack for address %03h", address));
    to_ack = cycles;
    read_data = reg_rdata;
    #(DRIVE_DELAY);
    reg_req = 1'b0;
    reg_write = 1'($urandom);
    reg_addr = 12'($urandom);
    reg_wdata = $urandom;
    do begin
      @(posedge clk_host);
      cycles++;
    end while (reg_ack !== 1'b0 && cycles < 2 * ACK_LIMIT);
    if (reg_ack !== 1'b0) miss($sformatf("reg_ack stays high after address %03h", address));
    to_release = cycles;
  endtask

  always @(posedge reg_ack) ack_rise_time = $realtime;

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    int to_ack;
    int to_release;
    access(1'b1, address, data, ignored, to_ack, to_release);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    int to_ack;
    int to_release;
    access(1'b0, address, '0, data, to_ack, to_release);
  endtask

  task automatic poll_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                               input string what);
    logic [31:0] value;
    int polls = 0;
    do begin
      read_register(address, value);
      polls++;
    end while ((value & mask) !== expected && polls < POLL_LIMIT);
    if ((value & mask) !== expected) miss($sformatf("%s: %03h reads %h", what, address, value));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected) miss($sformatf("%s: %03h reads %h, expected %h", what, address, value, expected));
  endtask

  // one timed access of a kind, after a random pause
  task automatic timed_access(input string kind, input bit write, input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    int to_ack;
    int to_release;
    repeat ($urandom_range(0, 3)) @(posedge clk_host);
    access(write, address, data, ignored, to_ack, to_release);
    figure({kind, "_to_ack"}, to_ack);
    figure({kind, "_with_release"}, to_release);
  endtask

  task automatic register_port_figures(input bit side_b);
    for (int repeat_index = 0; repeat_index < REPEATS; repeat_index++) begin
      timed_access("host_read", 1'b0, ADDR_ID, '0);
      timed_access("host_read", 1'b0, ADDR_HOST_STATUS, '0);
      timed_access("host_write", 1'b1, ADDR_ID, $urandom);
      timed_access("host_write", 1'b1, ADDR_CLK_SEL, {31'b0, side_b});
      timed_access("core_read", 1'b0, ADDR_CORE_STATUS, '0);
      timed_access("core_read", 1'b0, ADDR_FREQ, '0);
      timed_access("core_write", 1'b1, ADDR_FREQ, $urandom);
      timed_access("table_write", 1'b1, ADDR_ERROR_TABLE0 + 12'($urandom_range(0, 511)), $urandom);
      timed_access("table_write", 1'b1, ADDR_PHASE_TABLE + 12'($urandom_range(0, 255)), $urandom);
      timed_access("table_read", 1'b0, ADDR_ERROR_TABLE1 + 12'($urandom_range(0, 511)), '0);
      timed_access("table_read", 1'b0, ADDR_PHASE_TABLE + 12'($urandom_range(0, 255)), '0);
    end
  endtask

  // the table words of frequency point 0, grid setting 0 and two harmonics
  task automatic load_tables();
    for (int harmonic_m1 = 0; harmonic_m1 < 2; harmonic_m1++) begin
      for (int term = 0; term < 4; term++) begin
        write_register(ADDR_ERROR_TABLE0 + 12'(harmonic_m1 * 4 + term), term == 0 || term == 3 ? 32'h0000_2000 : 32'h0);
        write_register(ADDR_ERROR_TABLE1 + 12'(harmonic_m1 * 4 + term), term == 0 || term == 3 ? 32'h0000_2000 : 32'h0);
      end
      write_register(ADDR_PHASE_TABLE + 12'(harmonic_m1), 32'h4000_0000);
    end
  endtask

  // core cycles, counted on clk_core edges
  longint core_cycle = 0;
  real    core_edge = 0.0;
  real    previous_core_edge = 0.0;
  bit     record_watch = 1'b0;
  real    first_sample_time;
  bit     period_watch = 1'b0;
  longint previous_swap = -1;
  longint last_read_cycle = -1;
  longint ready_cycle [2];

  always @(posedge clk_core) begin
    core_cycle++;
    previous_core_edge = core_edge;
    core_edge = $realtime;

    // first record after the write of CONTROL.run, whose first sample the
    // previous edge took at the pins
    if (record_watch && dut.u_capture_unit.accept === 1'b1 && dut.u_capture_unit.fill_count == 10'd0) begin
      first_sample_time = previous_core_edge;
      record_watch = 1'b0;
    end

    // point period at one harmonic, from swap to swap
    if (dut.u_sequencer.swap === 1'b1) begin
      if (period_watch && previous_swap >= 0) figure("point_period_core_cycles", core_cycle - previous_swap);
      previous_swap = period_watch ? core_cycle : -1;
    end

    // cycle D after a pass's last read address, and the harmonic's last
    // result after D
    if (dut.u_sequencer.read_en === 1'b1 && dut.u_sequencer.read_last === 1'b1) last_read_cycle = core_cycle;
    if (dut.ready === 1'b1) begin
      ready_cycle[dut.ready_job] = core_cycle;
      if (last_read_cycle >= 0) figure("d_after_last_read_core_cycles", core_cycle - last_read_cycle);
    end
    if (dut.result_write === 1'b1 && dut.result_write_data[36:35] == 2'd3) begin
      if (dut.result_write_data[34:32] == 3'd0)
        figure("last_result_after_d_first_harmonic", core_cycle - ready_cycle[dut.u_phase.result_job]);
      else
        figure("last_result_after_d_other_harmonic", core_cycle - ready_cycle[dut.u_phase.result_job]);
    end
  end

  task automatic run_start_figures();
    int to_ack;
    int to_release;
    logic [31:0] ignored;
    real launched;
    first_sample_time = -1.0;
    record_watch = 1'b1;
    access(1'b1, ADDR_CONTROL, 32'h1, ignored, to_ack, to_release);
    launched = launch_time;
    fork
      wait (!record_watch);
      #2000.0;
    join_any
    disable fork;
    if (record_watch) begin
      miss("the first record never began");
      record_watch = 1'b0;
    end else begin
      figure("record_start_host_cycles", (first_sample_time - launched) / HOST_PERIOD);
      figure("record_start_before_ack_ns", ack_rise_time - first_sample_time);
      if (first_sample_time >= ack_rise_time) miss("the first record began after reg_ack rose");
    end
  endtask

  // POINT_COUNT after a point's last result enters the FIFO, as a read sees it
  bit       count_pending = 1'b0;
  int       count_edges;
  logic [15:0] count_before;

  always @(posedge clk_core) begin
    if (dut.point_done === 1'b1 && !count_pending) begin
      count_pending = 1'b1;
      count_edges = 0;
      count_before = dut.u_host.point_count_q;
    end
  end

  always @(posedge clk_host) begin
    if (count_pending) begin
      count_edges++;
      if (dut.u_host.point_count_q != count_before) begin
        figure("point_count_host_edges", count_edges);
        count_pending = 1'b0;
      end else if (count_edges > 50) begin
        miss("POINT_COUNT never incremented");
        count_pending = 1'b0;
      end
    end
  end

  // HOST_STATUS[2:1] and CORE_STATUS[3] after the new side opens
  bit  switching = 1'b0;
  bit  switch_watch_host = 1'b0;
  bit  switch_watch_core = 1'b0;
  bit  switch_to_b;
  int  switch_host_edges;
  int  switch_core_edges;
  real switch_ack_time;

  always @(posedge reg_ack) begin
    if (switching && switch_ack_time < 0.0) switch_ack_time = $realtime;
  end

  always @(posedge dut.gate_a_open or posedge dut.gate_b_open) begin
    if (switching) begin
      switch_to_b = dut.gate_b_open;
      switch_host_edges = 0;
      switch_core_edges = 0;
      switch_watch_host = 1'b1;
      switch_watch_core = 1'b1;
    end
  end

  always @(posedge clk_host) begin
    if (switch_watch_host) begin
      switch_host_edges++;
      if ({dut.u_host.gate_b_synced, dut.u_host.gate_a_synced} == (switch_to_b ? 2'b10 : 2'b01)) begin
        figure("host_status_after_switch_host_edges", switch_host_edges);
        figure("switch_shown_after_ack_ns", $realtime - switch_ack_time);
        switch_watch_host = 1'b0;
      end
    end
  end

  always @(posedge clk_core) begin
    if (switch_watch_core) begin
      switch_core_edges++;
      if (dut.side === switch_to_b) begin
        figure("core_status_after_switch_core_edges", switch_core_edges);
        switch_watch_core = 1'b0;
      end
    end
  end

  // Reset assertion, counted in edges of each domain's clock from the pin's
  // fall to the edge that clears the last of the flops watched there. We
  // watch flops that hold a value other than 0 as the pin falls, and see a
  // clear at the edge after the one that made it.
  bit  host_fall_watch = 1'b0;
  bit  core_fall_watch = 1'b0;
  bit  cross_fall_watch = 1'b0;
  bit  in_reset_watch = 1'b0;
  bit  watch_count;
  bit  watch_read;
  bit  watch_clk_sel;
  bit  watch_toggle;
  bit  watch_write;
  int  host_fall_edges;
  int  core_fall_edges;
  int  cross_fall_edges;
  int  in_reset_edges;
  real pin_fall_time;
  real host_edge_time = 0.0;
  real core_edge_time = 0.0;

  always @(negedge rst_host_n) if (measuring) begin
    pin_fall_time = $realtime;
    host_fall_edges = 0;
    cross_fall_edges = 0;
    watch_count = dut.u_host.point_count_q != '0;
    watch_read = dut.u_result_fifo.read_binary_q != '0;
    watch_toggle = dut.u_core_regs.toggle_q != 1'b0;
    watch_write = dut.u_result_fifo.write_binary_q != '0;
    if (!watch_count && !watch_read) miss("no host flop to watch in the host reset");
    if (!watch_toggle && !watch_write) miss("no core flop to watch in the host reset");
    host_fall_watch = 1'b1;
    cross_fall_watch = 1'b1;
  end

  always @(negedge rst_core_n) if (measuring) begin
    pin_fall_time = $realtime;
    core_fall_edges = 0;
    in_reset_edges = 0;
    watch_read = dut.u_result_fifo.read_binary_q != '0;
    watch_clk_sel = dut.u_host.clk_sel_q != 1'b0;
    if (!watch_read && !watch_clk_sel) miss("no host flop to watch in the core reset");
    core_fall_watch = 1'b1;
    in_reset_watch = 1'b1;
  end

  always @(posedge clk_host) begin
    if (host_fall_watch) begin
      host_fall_edges++;
      if (!(watch_count && dut.u_host.point_count_q != '0) && !(watch_read && dut.u_result_fifo.read_binary_q != '0)) begin
        figure("host_reset_assert_host_edges", host_fall_edges - 1);
        figure("host_reset_assert_host_ns", host_edge_time - pin_fall_time);
        host_fall_watch = 1'b0;
      end else if (host_fall_edges > 20) begin
        miss("the host reset left the host domain uncleared");
        host_fall_watch = 1'b0;
      end
    end
    if (core_fall_watch) begin
      core_fall_edges++;
      if (!(watch_read && dut.u_result_fifo.read_binary_q != '0) && !(watch_clk_sel && dut.u_host.clk_sel_q != 1'b0)) begin
        figure("core_reset_assert_host_edges", core_fall_edges - 1);
        figure("core_reset_assert_host_ns", host_edge_time - pin_fall_time);
        core_fall_watch = 1'b0;
      end else if (core_fall_edges > 20) begin
        miss("the core reset left the host domain uncleared");
        core_fall_watch = 1'b0;
      end
    end
    if (in_reset_watch) begin
      in_reset_edges++;
      if (dut.u_host.core_in_reset === 1'b1) begin
        figure("core_in_reset_from_host_edge", in_reset_edges);
        in_reset_watch = 1'b0;
      end
    end
    host_edge_time = $realtime;
  end

  always @(posedge clk_core) begin
    if (cross_fall_watch && rst_core_n) begin
      cross_fall_edges++;
      if (!(watch_toggle && dut.u_core_regs.toggle_q != 1'b0) && !(watch_write && dut.u_result_fifo.write_binary_q != '0))
      begin
        figure("host_reset_assert_core_edges", cross_fall_edges - 1);
        figure("host_reset_assert_core_ns", core_edge_time - pin_fall_time);
        cross_fall_watch = 1'b0;
      end else if (cross_fall_edges > 20) begin
        miss("the host reset left the core's side of the crossings uncleared");
        cross_fall_watch = 1'b0;
      end
    end
    core_edge_time = $realtime;
  end

  // release: HOST_STATUS after either reset, and HOST_STATUS[0] after the core reset
  bit  host_rise_watch = 1'b0;
  bit  core_rise_watch = 1'b0;
  bit  in_reset_rise_watch = 1'b0;
  int  host_rise_edges;
  int  core_rise_edges;
  int  in_reset_rise_edges;
  real pin_rise_time;

  always @(posedge rst_host_n) if (measuring) begin
    pin_rise_time = $realtime;
    host_rise_edges = 0;
    host_rise_watch = 1'b1;
  end

  always @(posedge rst_core_n) if (measuring) begin
    pin_rise_time = $realtime;
    core_rise_edges = 0;
    in_reset_rise_edges = 0;
    core_rise_watch = 1'b1;
    in_reset_rise_watch = 1'b1;
  end

  always @(posedge clk_host) begin
    if (host_rise_watch) begin
      host_rise_edges++;
      if ({dut.u_host.gate_b_synced, dut.u_host.gate_a_synced} == {dut.gate_b_open, dut.gate_a_open}
          && (dut.gate_a_open || dut.gate_b_open)) begin
        figure("host_status_after_host_reset_host_edges", host_rise_edges);
        host_rise_watch = 1'b0;
      end
    end
    if (core_rise_watch) begin
      core_rise_edges++;
      if ({dut.u_host.gate_b_synced, dut.u_host.gate_a_synced} == 2'b01) begin
        figure("host_status_after_core_reset_host_edges", core_rise_edges);
        figure("host_status_after_core_reset_ns", $realtime - pin_rise_time);
        core_rise_watch = 1'b0;
      end
    end
    if (in_reset_rise_watch) begin
      if (dut.u_host.core_in_reset === 1'b1) begin
        in_reset_rise_edges++;
      end else begin
        figure("core_in_reset_until_host_edge", in_reset_rise_edges);
        in_reset_rise_watch = 1'b0;
      end
    end
  end

  // The host reset leaves the core alone, so the running side must hold.
  bit side_watch = 1'b0;
  bit side_before;

  always @(dut.side) begin
    if (side_watch && dut.side !== side_before) miss("CORE_STATUS[3] changed in a host reset");
  end

  task automatic host_reset_figures();
    logic [31:0] value;
    int to_ack;
    int to_release;
    side_before = dut.side;
    side_watch = 1'b1;
    #($urandom_range(0, 19999) / 1000.0);
    rst_host_n = 1'b0;
    #(RESET_NS);
    rst_host_n = 1'b1;
    access(1'b0, ADDR_HOST_STATUS, '0, value, to_ack, to_release);
    figure("host_status_first_read_after_host_reset", value[2:1]);
    wait (!host_rise_watch);
    side_watch = 1'b0;
  endtask

  // a few points whose results the host takes, so that the read pointer
  // holds a value for the core reset to clear
  // The first result after a restart must belong to the point after the
  // last one started, whatever host reset came between.
  bit          result_watch = 1'b0;
  logic [39:0] first_result;

  always @(posedge clk_host) begin
    if (result_watch && result_valid === 1'b1 && result_ready === 1'b1) begin
      first_result = result_data;
      result_watch = 1'b0;
    end
  end

  task automatic take_results();
    logic [31:0] info;
    logic [15:0] first;
    read_register(ADDR_POINT_INFO, info);
    first = info[15:0];
    result_watch = 1'b1;
    adc_running = 1'b1;
    write_register(ADDR_CONTROL, 32'h1);
    wait (dut.u_sequencer.point_number == first + 16'd2);
    wait (!result_watch);
    if (first_result[39:37] != 3'(first + 16'd1))
      miss($sformatf("first result after the restart has point %0d, POINT_INFO gave %0d", first_result[39:37], first));
    write_register(ADDR_CONTROL, 32'h0);
    poll_register(ADDR_CORE_STATUS, 32'h3, 32'h0, "sequencer idle after stop");
    adc_running = 1'b0;
    repeat (20) @(posedge clk_host);
  endtask

  task automatic core_reset_figures();
    take_results();
    #($urandom_range(0, 19999) / 1000.0);
    rst_core_n = 1'b0;
    adc_on_b = 1'b0;
    adc_running = 1'b0;
    #(RESET_NS);
    rst_core_n = 1'b1;
    wait (!core_rise_watch && !in_reset_rise_watch);
    if (dut.side !== 1'b0) miss("CORE_STATUS[3] is not side A after the core reset");
  endtask

  // one sample clock: register port, run start, points, resets
  task automatic side_figures(input bit side_b);
    clock_name = side_b ? "sb" : "sa";
    register_port_figures(side_b);
    load_tables();

    write_register(ADDR_FREQ, 32'h0100_0000);
    write_register(ADDR_SETUP, 32'h0000_0000);
    write_register(ADDR_COMMIT, 32'h0);
    adc_running = 1'b1;
    period_watch = 1'b1;
    run_start_figures();

    // A second write of run = 1 must leave the capture and the points alone.
    wait (dut.u_sequencer.point_number == 16'(POINTS_ONE / 2));
    write_register(ADDR_CONTROL, 32'h1);
    wait (dut.u_sequencer.point_number == 16'(POINTS_ONE));
    period_watch = 1'b0;
    write_register(ADDR_SETUP, 32'h0000_0001);
    write_register(ADDR_COMMIT, 32'h0);
    wait (dut.u_sequencer.point_number == 16'(POINTS_ONE + POINTS_TWO + 1));

    write_register(ADDR_CONTROL, 32'h0);
    poll_register(ADDR_CORE_STATUS, 32'h3, 32'h0, "sequencer idle after stop");
    adc_running = 1'b0;
    host_reset_figures();
  endtask

  task automatic switch_side(input bit to_b);
    adc_on_b = to_b;
    clock_name = to_b ? "sb" : "sa";
    switch_ack_time = -1.0;
    switching = 1'b1;
    timed_access("clk_sel_switch_write", 1'b1, ADDR_CLK_SEL, {31'b0, to_b});
    poll_register(ADDR_HOST_STATUS, 32'h6, to_b ? 32'h4 : 32'h2, "side running after the switch");
    wait (!switch_watch_host && !switch_watch_core);
    switching = 1'b0;
  endtask

  // A run that hangs ends as a failure, long before the runner's time limit.
  initial begin
    #5_000_000.0;
    miss("the measurements did not finish within 5 ms");
    $display("RESULT failures %0d", failures);
    $finish;
  end

  initial begin
    #0.5;
    rst_core_n = 1'b0;
    rst_host_n = 1'b0;
    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_host_n = 1'b1;
    poll_register(ADDR_HOST_STATUS, 32'h7, 32'h2, "side A after reset");
    expect_register(ADDR_POINT_INFO, 32'h0000_FFFF, "POINT_INFO before the first point");
    measuring = 1'b1;

    side_figures(1'b0);
    clock_name = "sa";
    core_reset_figures();
    poll_register(ADDR_HOST_STATUS, 32'h7, 32'h2, "side A after the core reset");
    expect_register(ADDR_POINT_INFO, 32'h0000_FFFF, "POINT_INFO after the core reset");

    switch_side(1'b1);
    side_figures(1'b1);
    switch_side(1'b0);
    switch_side(1'b1);
    clock_name = "sb";
    core_reset_figures();
    poll_register(ADDR_HOST_STATUS, 32'h7, 32'h2, "side A after the core reset on side B");
    expect_register(ADDR_POINT_INFO, 32'h0000_FFFF, "POINT_INFO after the core reset on side B");

    $display("finished at %.3f ns", $realtime);
    $display("RESULT failures %0d", failures);
    $finish;
  end

endmodule
