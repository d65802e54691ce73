// Unit bench of rxdsp_table_port with the kit's SRAM models
`timescale 1ns / 1ps

module rxdsp_table_port_tb;
  import rxdsp_pkg::*;

  localparam int JOBS = 300;
  localparam int PREFETCH_LIMIT = 16;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #5.5555 clk = !clk;

  // reset from an edge, ahead of the first clock
  initial #1 rst_n = 1'b0;

  // unit under test
  logic        job_valid;
  logic        job_id;
  job_t        job;
  logic        host_req;
  logic        host_write;
  logic [11:0] host_addr;
  logic [31:0] host_wdata;
  logic        host_done;
  logic [31:0] host_rdata;
  job_t        desc [2];
  logic [31:0] terms [2][2][4];
  logic [31:0] cal [2];
  logic        error_csb0 [2];
  logic        error_web0 [2];
  logic [3:0]  error_wmask0 [2];
  logic [8:0]  error_addr0 [2];
  logic [31:0] error_din0 [2];
  logic [31:0] error_dout0 [2];
  logic        error_csb1 [2];
  logic [8:0]  error_addr1 [2];
  logic [31:0] error_dout1 [2];
  logic        phase_csb0;
  logic        phase_web0;
  logic [3:0]  phase_wmask0;
  logic [7:0]  phase_addr0;
  logic [31:0] phase_din0;
  logic [31:0] phase_dout0;
  logic        phase_csb1;
  logic [7:0]  phase_addr1;
  logic [31:0] phase_dout1;

  rxdsp_table_port dut (
    .clk(clk),
    .rst_n(rst_n),
    .job_valid(job_valid),
    .job_id(job_id),
    .job(job),
    .host_req(host_req),
    .host_write(host_write),
    .host_addr(host_addr),
    .host_wdata(host_wdata),
    .host_done(host_done),
    .host_rdata(host_rdata),
    .desc(desc),
    .terms(terms),
    .cal(cal),
    .error_csb0(error_csb0),
    .error_web0(error_web0),
    .error_wmask0(error_wmask0),
    .error_addr0(error_addr0),
    .error_din0(error_din0),
    .error_dout0(error_dout0),
    .error_csb1(error_csb1),
    .error_addr1(error_addr1),
    .error_dout1(error_dout1),
    .phase_csb0(phase_csb0),
    .phase_web0(phase_web0),
    .phase_wmask0(phase_wmask0),
    .phase_addr0(phase_addr0),
    .phase_din0(phase_din0),
    .phase_dout0(phase_dout0),
    .phase_csb1(phase_csb1),
    .phase_addr1(phase_addr1),
    .phase_dout1(phase_dout1)
  );

  for (genvar table_index = 0; table_index < 2; table_index++) begin : u_error_table
    rxdsp_sram_512 u_buffer (
      .clk(clk),
      .csb0(error_csb0[table_index]),
      .web0(error_web0[table_index]),
      .wmask0(error_wmask0[table_index]),
      .addr0(error_addr0[table_index]),
      .din0(error_din0[table_index]),
      .dout0(error_dout0[table_index]),
      .csb1(error_csb1[table_index]),
      .addr1(error_addr1[table_index]),
      .dout1(error_dout1[table_index])
    );
  end

  rxdsp_sram_256 u_phase_table (
    .clk(clk),
    .csb0(phase_csb0),
    .web0(phase_web0),
    .wmask0(phase_wmask0),
    .addr0(phase_addr0),
    .din0(phase_din0),
    .dout0(phase_dout0),
    .csb1(phase_csb1),
    .addr1(phase_addr1),
    .dout1(phase_dout1)
  );

  // bookkeeping
  logic [31:0] error_shadow [2][512];
  logic [31:0] phase_shadow [256];
  int          cycle = 0;
  int          passed = 0;
  int          failed = 0;
  int          reported = 0;
  int          done_pulses = 0;

  always @(posedge clk) cycle <= cycle + 1;

  always @(posedge clk) begin
    if (rst_n && host_done) begin
      done_pulses++;
    end
  end

  task automatic report(string message);
    reported++;
    if (reported <= 10) begin
      $display("FAIL %s", message);
    end
  endtask

  task automatic check(bit ok, string message);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      report(message);
    end
  endtask

  function automatic logic [11:0] error_host_address(int table_index, int address);
    return (table_index == 0 ? ADDR_ERROR_TABLE0 : ADDR_ERROR_TABLE1) + 12'(address);
  endfunction

  // host access: inputs change on the falling edge and stay until host_done
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] rdata);
    automatic int start = cycle;
    automatic int pulses = done_pulses;
    @(negedge clk);
    host_req = 1'b1;
    host_write = write;
    host_addr = address;
    host_wdata = data;
    @(negedge clk);
    host_req = 1'b0;
    while (!host_done) begin
      @(negedge clk);
      if (cycle - start > 100) begin
        report($sformatf("host access to %h never done", address));
        failed++;
        break;
      end
    end
    rdata = host_rdata;
    @(negedge clk);
    if (done_pulses != pulses + 1) begin
      report($sformatf("host access to %h: %0d done pulses", address, done_pulses - pulses));
      failed++;
    end
    if (!write && host_rdata !== rdata) begin
      report($sformatf("host read of %h: host_rdata not held", address));
      failed++;
    end
    host_write = 1'($urandom);
    host_addr = 12'($urandom);
    host_wdata = $urandom;
  endtask

  task automatic write_word(int table_index, int address, logic [31:0] data);
    logic [31:0] unused;
    if (table_index < 2) begin
      access(1'b1, error_host_address(table_index, address), data, unused);
      error_shadow[table_index][address] = data;
    end else begin
      access(1'b1, ADDR_PHASE_TABLE + 12'(address), data, unused);
      phase_shadow[address] = data;
    end
  endtask

  task automatic read_word(int table_index, int address);
    logic [31:0] data;
    logic [31:0] want;
    if (table_index < 2) begin
      access(1'b0, error_host_address(table_index, address), '0, data);
      want = error_shadow[table_index][address];
    end else begin
      access(1'b0, ADDR_PHASE_TABLE + 12'(address), '0, data);
      want = phase_shadow[address];
    end
    check(data === want, $sformatf("table %0d word %0d: read %h, expected %h", table_index, address,
                                   data, want));
  endtask

  function automatic job_t random_job();
    job_t value;
    value = job_t'($urandom);
    return value;
  endfunction

  // Checks a bank against the tables. The word that a host write raced
  // (table race_table, address race_address) may hold race_old instead, and
  // must if old_only is set.
  task automatic check_bank(int id, job_t expected, int race_table, int race_address,
                            logic [31:0] race_old, bit old_only);
    int address;
    check(desc[id] === expected, $sformatf("bank %0d: desc %h, expected %h", id, desc[id], expected));
    for (int port = 0; port < 2; port++) begin
      for (int term = 0; term < 4; term++) begin
        logic [31:0] want;
        bit ok;
        address = {expected.freq_point, expected.harmonic_m1, 2'(term)};
        want = error_shadow[port][address];
        ok = terms[id][port][term] === want;
        if (port == race_table && address == race_address) begin
          ok = old_only ? terms[id][port][term] === race_old : ok || terms[id][port][term] === race_old;
          want = race_old;
        end
        check(ok, $sformatf("bank %0d port %0d term %0d: %h, expected %h", id, port, term,
                            terms[id][port][term], want));
      end
    end
    address = {expected.grid, expected.harmonic_m1};
    check(cal[id] === phase_shadow[address], $sformatf("bank %0d: cal %h, expected %h", id, cal[id],
                                                       phase_shadow[address]));
  endtask

  // scenarios
  initial begin
    int race_table;
    int race_address;
    logic [31:0] race_old;
    job_valid = 1'b0;
    job_id = 1'b0;
    job = '0;
    host_req = 1'b0;
    host_write = 1'b0;
    host_addr = '0;
    host_wdata = '0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    // fill and read back every word
    for (int address = 0; address < 512; address++) begin
      write_word(0, address, $urandom);
      write_word(1, address, $urandom);
      if (address < 256) begin
        write_word(2, address, $urandom);
      end
    end
    for (int address = 0; address < 512; address++) begin
      read_word(0, address);
      read_word(1, address);
      if (address < 256) begin
        read_word(2, address);
      end
    end

    // jobs, alone or two in a row, with host reads and writes in between
    for (int index = 0; index < JOBS; index++) begin
      automatic bit pair = ($urandom % 3) == 0;
      automatic int id = index % 2;
      automatic job_t first = random_job();
      automatic job_t second = random_job();
      @(negedge clk);
      job_valid = 1'b1;
      job_id = id[0];
      job = first;
      @(negedge clk);
      if (pair) begin
        job_id = !id[0];
        job = second;
        @(negedge clk);
      end
      job_valid = 1'b0;
      job = random_job();
      race_table = -1;
      case ($urandom % 4)
        0: read_word($urandom % 3, $urandom % 256);
        1: begin
          // often a word of the job just announced
          race_table = $urandom % 2;
          race_address = ($urandom % 2) ? $urandom % 512 : {first.freq_point, first.harmonic_m1, 2'($urandom)};
          race_old = error_shadow[race_table][race_address];
          write_word(race_table, race_address, $urandom);
        end
        default: ;
      endcase
      repeat (PREFETCH_LIMIT - 4) @(negedge clk);
      check_bank(id, first, race_table, race_address, race_old, 1'b0);
      if (pair) begin
        check_bank(!id, second, race_table, race_address, race_old, 1'b0);
      end
    end

    // A write pending when its word's job arrives lands after the reads.
    for (int index = 0; index < 40; index++) begin
      automatic job_t next = random_job();
      automatic int address = {next.freq_point, next.harmonic_m1, 2'(index % 4)};
      automatic logic [31:0] old_word = error_shadow[0][address];
      automatic logic [31:0] new_word = $urandom;
      automatic bit early = index >= 20;
      @(negedge clk);
      host_req = 1'b1;
      host_write = 1'b1;
      host_addr = error_host_address(0, address);
      host_wdata = new_word;
      if (early) begin
        // one cycle more and the write goes ahead of the job
        @(negedge clk);
        host_req = 1'b0;
      end
      @(negedge clk);
      host_req = 1'b0;
      job_valid = 1'b1;
      job_id = 1'(index % 2);
      job = next;
      @(negedge clk);
      job_valid = 1'b0;
      while (!host_done) @(negedge clk);
      error_shadow[0][address] = new_word;
      repeat (PREFETCH_LIMIT) @(negedge clk);
      check_bank(index % 2, next, early ? -1 : 0, address, old_word, 1'b1);
      read_word(0, address);
    end

    repeat (5) @(negedge clk);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    repeat (200000) @(posedge clk);
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
