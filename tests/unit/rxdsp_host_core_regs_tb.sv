// Unit bench of rxdsp_host_port and rxdsp_core_regs with their handshake
`timescale 1ns / 1ps

module rxdsp_host_core_regs_tb;

  import rxdsp_pkg::*;

  localparam real HALF_HOST = 10.0;
  localparam int TIMEOUT = 400;

  real half_core = 5.5555;

  // clocks and pins
  logic clk_host = 1'b0;
  logic clk_core = 1'b0;
  bit   core_clock_run = 1'b1;
  logic rst_core_n = 1'b0;
  logic rst_host_n = 1'b0;

  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  // resets as the top makes them
  logic rst_host;
  logic rst_core_host;
  logic cross_host;
  logic rst_core;
  logic cross_core;

  // between the units
  logic        clk_sel;
  logic        gate_a_open = 1'b1;
  logic        gate_b_open = 1'b0;
  logic        host_request;
  logic        host_write;
  logic [11:0] host_addr;
  logic [31:0] host_wdata;
  logic        core_ack;
  logic [31:0] core_rdata;
  logic        point_done_toggle;

  // core side surroundings
  logic        run;
  settings_t   committed;
  logic        table_req;
  logic        table_write;
  logic [11:0] table_addr;
  logic [31:0] table_wdata;
  logic        table_done = 1'b0;
  logic [31:0] table_rdata = '0;
  logic        busy = 1'b0;
  logic        capturing = 1'b0;
  logic        side = 1'b0;
  logic [15:0] point_number = '0;
  logic [3:0]  last_point_sequence = '0;
  logic [15:0] first_point_of_sequence = '0;
  logic        psi_valid = 1'b0;
  logic [2:0]  psi_harmonic_m1 = '0;
  logic [19:0] psi_value = '0;
  logic        point_done = 1'b0;

  int passed = 0;
  int failed = 0;
  int seed = 1;

  rxdsp_reset_sync u_reset_host (
    .clk(clk_host),
    .rst_in_n(rst_host_n),
    .test_mode(1'b0),
    .rst_out_n(rst_host)
  );

  rxdsp_reset_sync u_reset_core_host (
    .clk(clk_host),
    .rst_in_n(rst_core_n),
    .test_mode(1'b0),
    .rst_out_n(rst_core_host)
  );

  rxdsp_reset_sync u_reset_cross_host (
    .clk(clk_host),
    .rst_in_n(rst_core_n && rst_host_n),
    .test_mode(1'b0),
    .rst_out_n(cross_host)
  );

  rxdsp_reset_sync u_reset_core (
    .clk(clk_core),
    .rst_in_n(rst_core_n),
    .test_mode(1'b0),
    .rst_out_n(rst_core)
  );

  rxdsp_reset_sync u_reset_cross_core (
    .clk(clk_core),
    .rst_in_n(rst_core_n && rst_host_n),
    .test_mode(1'b0),
    .rst_out_n(cross_core)
  );

  rxdsp_host_port #(
    .LANES(5)
  ) u_host_port (
    .clk(clk_host),
    .rst_n(rst_host),
    .rst_core_host_n(rst_core_host),
    .cross_rst_n(cross_host),
    .rst_host_port_n(rst_host),
    .rst_core_port_n(rst_core_host),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .clk_sel(clk_sel),
    .gate_a_open(gate_a_open),
    .gate_b_open(gate_b_open),
    .host_request(host_request),
    .host_write(host_write),
    .host_addr(host_addr),
    .host_wdata(host_wdata),
    .core_ack(core_ack),
    .core_rdata(core_rdata),
    .point_done_toggle(point_done_toggle)
  );

  rxdsp_core_regs u_core_regs (
    .clk(clk_core),
    .rst_n(rst_core),
    .cross_rst_n(cross_core),
    .host_request(host_request),
    .host_write(host_write),
    .host_addr(host_addr),
    .host_wdata(host_wdata),
    .core_ack(core_ack),
    .core_rdata(core_rdata),
    .run(run),
    .committed(committed),
    .table_req(table_req),
    .table_write(table_write),
    .table_addr(table_addr),
    .table_wdata(table_wdata),
    .table_done(table_done),
    .table_rdata(table_rdata),
    .busy(busy),
    .capturing(capturing),
    .side(side),
    .point_number(point_number),
    .last_point_sequence(last_point_sequence),
    .first_point_of_sequence(first_point_of_sequence),
    .psi_valid(psi_valid),
    .psi_harmonic_m1(psi_harmonic_m1),
    .psi_value(psi_value),
    .point_done(point_done),
    .point_done_toggle(point_done_toggle)
  );

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %0.3f ns: %s", $realtime, what);
    end
  endtask

  // clocks; clk_core stops low while the clock mux would hold its gates shut
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if ($urandom_range(0, 1) == 1) half_core = 7.8125;
    #($urandom_range(0, 20000) / 1000.0);
    forever #(HALF_HOST) clk_host = !clk_host;
  end

  initial begin
    #($urandom_range(0, 15000) / 1000.0);
    forever begin
      #(half_core);
      if (core_clock_run || clk_core) clk_core = !clk_core;
    end
  end

  // table port model with a random latency
  logic [31:0] table_memory [logic [11:0]];
  bit          table_busy = 1'b0;
  int          table_countdown = 0;
  logic        table_held_write;
  logic [11:0] table_held_addr;
  logic [31:0] table_held_wdata;
  int          table_accesses = 0;

  always @(posedge clk_core or negedge rst_core) begin
    if (!rst_core) begin
      table_busy = 1'b0;
      table_done <= 1'b0;
    end else begin
      table_done <= 1'b0;
      if (table_busy) begin
        if (table_write !== table_held_write || table_addr !== table_held_addr || table_wdata !== table_held_wdata) begin
          failed++;
          $display("FAIL at %0.3f ns: table request changed before its done pulse", $realtime);
        end
        if (table_req) begin
          failed++;
          $display("FAIL at %0.3f ns: table request while one is open", $realtime);
        end
        table_countdown--;
        if (table_countdown == 0) begin
          table_busy = 1'b0;
          table_done <= 1'b1;
          if (table_held_write) begin
            table_memory[table_held_addr] = table_held_wdata;
          end else begin
            table_rdata <= table_memory.exists(table_held_addr) ? table_memory[table_held_addr] : 32'hdead_beef;
          end
        end
      end else if (table_req) begin
        table_busy = 1'b1;
        table_countdown = $urandom_range(1, 24);
        table_held_write = table_write;
        table_held_addr = table_addr;
        table_held_wdata = table_wdata;
        table_accesses++;
      end
    end
  end

  // core-side events
  task automatic pulse_point_done(input int count);
    repeat (count) begin
      @(posedge clk_core);
      #0.5;
      point_done = 1'b1;
      @(posedge clk_core);
      #0.5;
      point_done = 1'b0;
      repeat (8) @(posedge clk_core);
    end
  endtask

  task automatic write_psi(input int k, input logic [19:0] value);
    @(posedge clk_core);
    #0.5;
    psi_valid = 1'b1;
    psi_harmonic_m1 = 3'(k);
    psi_value = value;
    @(posedge clk_core);
    #0.5;
    psi_valid = 1'b0;
    psi_value = 20'(~value);
  endtask

  // host side
  real reg_ack_time = 0.0;
  bit access_needs_core = 1'b0;
  bit host_abandon = 1'b0;
  int longest_core_access = 0;
  int last_access_cycles = 0;

  always @(posedge reg_ack) begin
    reg_ack_time = $realtime;
  end

  always @(posedge clk_host) begin
    logic ack_before;
    logic core_reset_before;
    ack_before = reg_ack;
    core_reset_before = !rst_core_host;
    #0.5;
    if (reg_ack && !ack_before && access_needs_core && core_reset_before) begin
      failed++;
      $display("FAIL at %0.3f ns: reg_ack while the core is in reset", $realtime);
    end
  end

  // One four-phase transfer. Returns without an answer if host_abandon is
  // raised, as a host being reset would.
  task automatic access(input bit is_write, input logic [11:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit answered);
    int cycles = 0;
    answered = 1'b0;
    rdata = 'x;
    @(posedge clk_host);
    #2;
    access_needs_core = addr[11:8] != 4'd0 || addr == ADDR_CLK_SEL;
    reg_req = 1'b1;
    reg_write = is_write;
    reg_addr = addr;
    reg_wdata = wdata;
    while (!reg_ack && !host_abandon) begin
      @(posedge clk_host);
      #2;
      cycles++;
      if (cycles == TIMEOUT) begin
        failed++;
        $display("FAIL at %0.3f ns: no reg_ack for address %h", $realtime, addr);
        host_abandon = 1'b1;
      end
    end
    if (reg_ack && !host_abandon) begin
      answered = 1'b1;
      rdata = reg_rdata;
      last_access_cycles = cycles;
      if (addr[11:8] != 4'd0 && cycles > longest_core_access) longest_core_access = cycles;
    end
    reg_req = 1'b0;
    reg_write = 1'($urandom());
    reg_addr = 12'($urandom());
    reg_wdata = $urandom();
    cycles = 0;
    while (reg_ack) begin
      @(posedge clk_host);
      #2;
      cycles++;
      if (cycles == TIMEOUT) begin
        failed++;
        $display("FAIL at %0.3f ns: reg_ack stuck high", $realtime);
        break;
      end
    end
    access_needs_core = 1'b0;
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    bit answered;
    access(1'b1, addr, wdata, unused, answered);
    check(answered, $sformatf("write of %h answered", addr));
  endtask

  task automatic expect_reg(input logic [11:0] addr, input logic [31:0] value, input string what);
    logic [31:0] rdata;
    bit answered;
    access(1'b0, addr, 32'h0, rdata, answered);
    check(answered && rdata === value, $sformatf("%s: read %h, expected %h", what, rdata, value));
  endtask

  task automatic read_reg(input logic [11:0] addr, output logic [31:0] rdata);
    bit answered;
    access(1'b0, addr, 32'h0, rdata, answered);
    check(answered, $sformatf("read of %h answered", addr));
  endtask

  // resets; clk_core stops with the core reset and restarts after it
  task automatic core_reset_low();
    rst_core_n = 1'b0;
    core_clock_run = 1'b0;
  endtask

  task automatic core_reset_high();
    rst_core_n = 1'b1;
    #(12 * half_core);
    core_clock_run = 1'b1;
  endtask

  task automatic wait_core_ready();
    wait (rst_core_host && cross_host && rst_core && cross_core);
    repeat (4) @(posedge clk_host);
  endtask

  // model of the settings
  logic [31:0] model_freq = '0;
  logic [31:0] model_setup = '0;
  logic [3:0]  model_sequence = '0;

  function automatic logic [31:0] setup_field(input logic [31:0] value);
    return value & 32'h001f_0f07;
  endfunction

  task automatic check_committed(input string what);
    check(committed.freq === model_freq, {what, ": committed frequency word"});
    check(committed.harmonics_m1 === model_setup[2:0], {what, ": committed harmonics"});
    check(committed.freq_point === model_setup[11:8], {what, ": committed frequency point"});
    check(committed.grid === model_setup[20:16], {what, ": committed grid"});
    check(committed.sequence_number === model_sequence, {what, ": commit sequence number"});
  endtask

  initial begin
    logic [31:0] rdata;
    logic [31:0] value;
    logic [31:0] old_value;
    logic [11:0] address;
    logic [19:0] psi_values [8];
    bit answered;
    bit is_write;
    real reset_time;
    int points;

    #120;
    rst_host_n = 1'b1;
    rst_core_n = 1'b1;
    wait_core_ready();

    // host registers
    expect_reg(ADDR_ID, ID_VALUE, "ID");
    expect_reg(ADDR_CONFIG, 32'd5, "CONFIG");
    expect_reg(ADDR_CLK_SEL, 32'd0, "CLK_SEL after reset");
    expect_reg(ADDR_HOST_STATUS, 32'b010, "HOST_STATUS, side A running");
    expect_reg(ADDR_POINT_COUNT, 32'd0, "POINT_COUNT after reset");
    expect_reg(12'h005, 32'd0, "unmapped host address");
    expect_reg(12'h0ff, 32'd0, "unmapped host address");
    write_reg(ADDR_ID, 32'h1234_5678);
    expect_reg(ADDR_ID, ID_VALUE, "ID after a write");
    write_reg(ADDR_CLK_SEL, 32'hffff_fff1);
    check(clk_sel === 1'b1, "clk_sel output after a write");
    expect_reg(ADDR_CLK_SEL, 32'd1, "CLK_SEL");
    gate_a_open = 1'b0;
    gate_b_open = 1'b1;
    expect_reg(ADDR_HOST_STATUS, 32'b100, "HOST_STATUS, side B running");
    write_reg(ADDR_CLK_SEL, 32'd0);
    check(clk_sel === 1'b0, "clk_sel output back to A");
    gate_a_open = 1'b1;
    gate_b_open = 1'b0;

    // core registers
    expect_reg(ADDR_CONTROL, 32'd0, "CONTROL after reset");
    $display("core register read answered after %0d host cycles with clk_core at %0.3f ns", last_access_cycles, 2 * half_core);
    write_reg(ADDR_CONTROL, 32'hffff_ffff);
    check(run === 1'b1, "run after a write");
    expect_reg(ADDR_CONTROL, 32'd1, "CONTROL");
    write_reg(ADDR_CONTROL, 32'd0);
    check(run === 1'b0, "run cleared");
    for (int n = 0; n < 20; n++) begin
      model_freq = $urandom();
      write_reg(ADDR_FREQ, model_freq);
      value = $urandom();
      model_setup = setup_field(value);
      write_reg(ADDR_SETUP, value);
      expect_reg(ADDR_FREQ, model_freq, "FREQ shadow");
      expect_reg(ADDR_SETUP, model_setup, "SETUP shadow");
      if (n % 4 != 3) begin
        write_reg(ADDR_COMMIT, $urandom());
        model_sequence++;
        check_committed("after COMMIT");
      end
    end
    expect_reg(ADDR_COMMIT, 32'd0, "COMMIT reads 0");
    for (int n = 0; n < 10; n++) begin
      busy = 1'($urandom());
      capturing = 1'($urandom());
      side = 1'($urandom());
      last_point_sequence = 4'($urandom());
      point_number = 16'($urandom());
      first_point_of_sequence = 16'($urandom());
      expect_reg(ADDR_CORE_STATUS, {20'd0, last_point_sequence, model_sequence, side, capturing, busy, 1'b0}, "CORE_STATUS");
      expect_reg(ADDR_POINT_INFO, {first_point_of_sequence, point_number}, "POINT_INFO");
    end
    for (int k = 0; k < 8; k++) begin
      psi_values[k] = 20'($urandom());
      write_psi(k, psi_values[k]);
    end
    for (int k = 0; k < 8; k++) begin
      expect_reg(ADDR_PSI + 12'(k), {{12{psi_values[k][19]}}, psi_values[k]}, $sformatf("PSI(%0d)", k + 1));
    end
    expect_reg(12'h106, 32'd0, "unmapped core address");
    expect_reg(12'h200, 32'd0, "unmapped core address");
    expect_reg(12'h3ff, 32'd0, "unmapped core address");
    expect_reg(12'h900, 32'd0, "unmapped core address");
    expect_reg(12'hfff, 32'd0, "unmapped core address");
    write_reg(12'h900, 32'h5555_5555);
    check(table_accesses == 0, "no table access outside the tables");

    // tables
    for (int n = 0; n < 60; n++) begin
      address = 12'h400 + 12'($urandom_range(0, 12'h4ff));
      value = $urandom();
      write_reg(address, value);
      expect_reg(address, value, $sformatf("table word %h", address));
    end
    expect_reg(12'h400, table_memory.exists(12'h400) ? table_memory[12'h400] : 32'hdead_beef, "first table word");
    expect_reg(12'h8ff, table_memory.exists(12'h8ff) ? table_memory[12'h8ff] : 32'hdead_beef, "last table word");

    // point counter
    pulse_point_done(37);
    repeat (8) @(posedge clk_host);
    expect_reg(ADDR_POINT_COUNT, 32'd37, "POINT_COUNT");

    // core reset in the middle of a core access; the host keeps reg_req high
    for (int n = 0; n < 40; n++) begin
      is_write = n % 4 != 3;
      address = n % 2 == 0 ? ADDR_FREQ : 12'h400 + 12'($urandom_range(0, 12'h4ff));
      value = $urandom();
      old_value = address == ADDR_FREQ ? model_freq : (table_memory.exists(address) ? table_memory[address] : 32'hdead_beef);
      reset_time = 0.0;
      fork
        access(is_write, address, value, rdata, answered);
        begin
          #($urandom_range(0, 300000) / 1000.0);
          reset_time = $realtime;
          core_reset_low();
          #($urandom_range(100000, 400000) / 1000.0);
          core_reset_high();
        end
      join
      check(answered, "access cut by the core reset completes");
      wait_core_ready();
      if (address == ADDR_FREQ) begin
        // A write answered before the reset was cleared by it.
        model_freq = is_write && reg_ack_time > reset_time ? value : 32'd0;
        if (!is_write) check(rdata === (reg_ack_time > reset_time ? 32'd0 : old_value), "read cut by the core reset");
        expect_reg(ADDR_FREQ, model_freq, "FREQ after a core reset during a write");
      end else begin
        if (!is_write) check(rdata === old_value, "table read cut by the core reset");
        expect_reg(address, is_write ? value : old_value, "table word after a core reset during an access");
      end
    end
    model_setup = '0;
    model_sequence = '0;
    model_freq = '0;
    check_committed("after core resets");
    expect_reg(ADDR_CONTROL, 32'd0, "CONTROL after core resets");
    expect_reg(ADDR_POINT_COUNT, 32'd37, "POINT_COUNT kept through core resets");

    // CLK_SEL is held during the core reset and applied after it
    write_reg(ADDR_CLK_SEL, 32'd1);
    core_reset_low();
    #50;
    check(clk_sel === 1'b0, "core reset clears CLK_SEL");
    expect_reg(ADDR_HOST_STATUS, 32'b011, "HOST_STATUS shows the core reset");
    fork
      begin
        write_reg(ADDR_CLK_SEL, 32'd1);
        check(rst_core_host === 1'b1, "CLK_SEL write answered only after the reset");
        check(clk_sel === 1'b1, "CLK_SEL write applied after the reset");
      end
      begin
        #300;
        check(reg_ack === 1'b0 && reg_req === 1'b1, "CLK_SEL write held in the core reset");
        core_reset_high();
      end
    join
    wait_core_ready();
    fork
      expect_reg(ADDR_FREQ, 32'd0, "core read held in the core reset");
      begin
        #20;
        core_reset_low();
        #($urandom_range(100000, 300000) / 1000.0);
        core_reset_high();
      end
    join
    wait_core_ready();

    // CLK_SEL write in the first cycle after the reset
    core_reset_low();
    #150;
    @(posedge clk_host);
    #2;
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = ADDR_CLK_SEL;
    reg_wdata = 32'd0;
    core_reset_high();
    wait (reg_ack);
    @(posedge clk_host);
    check(clk_sel === 1'b0, "CLK_SEL write right after the reset");
    #2;
    reg_req = 1'b0;
    wait (!reg_ack);
    wait_core_ready();
    write_reg(ADDR_CLK_SEL, 32'd1);
    check(clk_sel === 1'b1, "CLK_SEL set before host resets");

    // host reset in the middle of an access: done with its own data or not at all
    write_reg(ADDR_CONTROL, 32'd1);
    for (int n = 0; n < 40; n++) begin
      is_write = n % 5 != 4;
      case (n % 3)
        0: address = ADDR_FREQ;
        1: address = 12'h400 + 12'($urandom_range(0, 12'h4ff));
        default: address = ADDR_CLK_SEL;
      endcase
      value = address == ADDR_CLK_SEL ? 32'(n % 2) : $urandom();
      if (address == ADDR_FREQ) old_value = model_freq;
      else if (address == ADDR_CLK_SEL) old_value = 32'(clk_sel);
      else old_value = table_memory.exists(address) ? table_memory[address] : 32'hdead_beef;
      fork
        access(is_write, address, value, rdata, answered);
        begin
          #($urandom_range(0, 250000) / 1000.0);
          rst_host_n = 1'b0;
          host_abandon = 1'b1;
          #1;
          check(reg_ack === 1'b0, "host reset drops reg_ack");
          #($urandom_range(100000, 300000) / 1000.0);
          rst_host_n = 1'b1;
        end
      join
      host_abandon = 1'b0;
      wait_core_ready();
      // scramble the pins as a host coming out of reset might
      reg_write = 1'b1;
      reg_addr = address;
      reg_wdata = ~value;
      repeat (2) @(posedge clk_host);
      read_reg(address, rdata);
      if (is_write) begin
        check(rdata === old_value || rdata === value, $sformatf("host reset during a write of %h left %h", address, rdata));
        if (address == ADDR_FREQ) model_freq = rdata;
      end else begin
        check(rdata === old_value, $sformatf("host reset during a read of %h changed it", address));
      end
    end
    expect_reg(ADDR_CONTROL, 32'd1, "CONTROL kept through host resets");
    expect_reg(ADDR_POINT_COUNT, 32'd0, "POINT_COUNT restarts after a host reset");
    pulse_point_done(5);
    repeat (8) @(posedge clk_host);
    expect_reg(ADDR_POINT_COUNT, 32'd5, "POINT_COUNT counts again");
    for (int n = 0; n < 10; n++) begin
      address = 12'h400 + 12'($urandom_range(0, 12'h4ff));
      value = $urandom();
      write_reg(address, value);
      expect_reg(address, value, "table after host resets");
    end

    $display("%0d table accesses, longest core access %0d host cycles", table_accesses, longest_core_access);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "host port and core register bench failed");
    $finish;
  end

endmodule
