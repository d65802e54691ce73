// Unit bench of rxdsp_result_fifo
`timescale 1ns / 1ps

module rxdsp_result_fifo_tb;

  localparam real HALF_CORE = 5.5555;
  localparam real HALF_HOST = 10.0;

  logic        clk_core = 1'b0;
  logic        clk_host = 1'b0;
  logic        rst_pin_n = 1'b0;
  logic        write_rst_n;
  logic        read_rst_n;
  logic        write = 1'b0;
  logic [39:0] write_data = '0;
  logic [5:0]  fifo_used;
  logic        result_valid;
  logic        result_ready = 1'b0;
  logic [39:0] result_data;

  int passed = 0;
  int failed = 0;
  int seed = 1;
  int write_percent = 50;
  int ready_percent = 50;
  bit writer_on = 1'b0;
  bit ready_high = 1'b0;
  bit ready_low = 1'b0;
  int most_used = 0;
  int delivered = 0;
  int sent = 0;
  logic [39:0] expected [$];
  logic [31:0] counter = '0;

  rxdsp_reset_sync u_write_reset (
    .clk(clk_core),
    .rst_in_n(rst_pin_n),
    .test_mode(1'b0),
    .rst_out_n(write_rst_n)
  );

  rxdsp_reset_sync u_read_reset (
    .clk(clk_host),
    .rst_in_n(rst_pin_n),
    .test_mode(1'b0),
    .rst_out_n(read_rst_n)
  );

  rxdsp_result_fifo dut (
    .write_clk(clk_core),
    .write_rst_n(write_rst_n),
    .write(write),
    .write_data(write_data),
    .fifo_used(fifo_used),
    .read_clk(clk_host),
    .read_rst_n(read_rst_n),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_data(result_data)
  );

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %0.3f ns: %s", $realtime, what);
    end
  endtask

  // clocks with random phases
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    #($urandom_range(0, 11000) / 1000.0);
    forever #(HALF_CORE) clk_core = !clk_core;
  end

  initial begin
    #($urandom_range(0, 20000) / 1000.0);
    forever #(HALF_HOST) clk_host = !clk_host;
  end

  // writer, within the free space as the credits would keep it
  always @(posedge clk_core) begin
    if (write && write_rst_n) begin
      expected.push_back(write_data);
      sent++;
    end
    if (int'(fifo_used) > most_used) most_used = int'(fifo_used);
    if (fifo_used > 6'd32) begin
      failed++;
      $display("FAIL at %0.3f ns: fifo_used %0d", $realtime, fifo_used);
    end
    #1;
    write = writer_on && fifo_used < 6'd32 && $urandom_range(0, 99) < write_percent;
    counter = counter + 1;
    write_data = {$urandom_range(0, 255), counter};
  end

  // reader and scoreboard
  always @(posedge clk_host) begin
    if (result_valid && result_ready) begin
      if (expected.size() == 0) begin
        failed++;
        $display("FAIL at %0.3f ns: result %h with none expected", $realtime, result_data);
      end else begin
        check(result_data === expected[0], $sformatf("result %h, expected %h", result_data, expected[0]));
        void'(expected.pop_front());
        delivered++;
      end
    end
    #1;
    if (ready_high) result_ready = 1'b1;
    else if (ready_low) result_ready = 1'b0;
    else result_ready = $urandom_range(0, 99) < ready_percent;
  end

  task automatic drain();
    writer_on = 1'b0;
    ready_low = 1'b0;
    ready_high = 1'b1;
    repeat (200) @(posedge clk_host);
    check(expected.size() == 0, $sformatf("%0d results never left", expected.size()));
    check(!result_valid, "result_valid low when drained");
    check(fifo_used == 6'd0, "fifo_used back to 0");
    ready_high = 1'b0;
  endtask

  initial begin
    #100;
    rst_pin_n = 1'b1;
    #100;
    check(!result_valid && fifo_used == 6'd0, "empty after reset");

    // random traffic at several rates
    for (int round = 0; round < 12; round++) begin
      write_percent = $urandom_range(10, 100);
      ready_percent = $urandom_range(10, 100);
      writer_on = 1'b1;
      repeat (3000) @(posedge clk_core);
      drain();
    end

    // ready held high every cycle
    ready_high = 1'b1;
    write_percent = 100;
    writer_on = 1'b1;
    repeat (5000) @(posedge clk_core);
    drain();

    // fill to 32, then empty with ready held high
    most_used = 0;
    ready_low = 1'b1;
    write_percent = 100;
    writer_on = 1'b1;
    repeat (200) @(posedge clk_core);
    check(most_used == 32, $sformatf("filled to %0d entries", most_used));
    check(expected.size() == 33, $sformatf("%0d results held at full, 32 stored and the head", expected.size()));
    drain();

    // fill to 32, then empty slowly
    ready_low = 1'b1;
    writer_on = 1'b1;
    repeat (200) @(posedge clk_core);
    writer_on = 1'b0;
    ready_low = 1'b0;
    ready_percent = 20;
    repeat (400) @(posedge clk_host);
    drain();

    // crossing reset in the middle of traffic
    for (int round = 0; round < 10; round++) begin
      write_percent = $urandom_range(30, 100);
      ready_percent = $urandom_range(10, 100);
      writer_on = 1'b1;
      repeat ($urandom_range(50, 800)) @(posedge clk_core);
      #($urandom_range(0, 20000) / 1000.0);
      rst_pin_n = 1'b0;
      expected.delete();
      #($urandom_range(1, 5) * 1.0);
      check(!result_valid && fifo_used == 6'd0, "reset empties both sides");
      #($urandom_range(100000, 200000) / 1000.0);
      rst_pin_n = 1'b1;
      repeat ($urandom_range(100, 800)) @(posedge clk_core);
      drain();
    end

    $display("%0d results sent, %0d delivered, most entries in use %0d", sent, delivered, most_used);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "result FIFO bench failed");
    $finish;
  end

endmodule
