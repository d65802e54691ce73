// Unit bench of rxdsp_reset_sync and rxdsp_sync
`timescale 1ns / 1ps

module rxdsp_reset_sync_tb;

  logic clk = 1'b0;
  logic rst_in_n = 1'b0;
  logic test_mode = 1'b0;
  logic rst_out_n;
  logic data_in = 1'b0;
  logic data_out;
  logic data_out_set;

  int passed = 0;
  int failed = 0;

  rxdsp_reset_sync dut (
    .clk(clk),
    .rst_in_n(rst_in_n),
    .test_mode(test_mode),
    .rst_out_n(rst_out_n)
  );

  rxdsp_sync u_sync (
    .clk(clk),
    .rst_n(rst_out_n),
    .data_in(data_in),
    .data_out(data_out)
  );

  rxdsp_sync #(
    .RESET_VALUE(1'b1)
  ) u_sync_set (
    .clk(clk),
    .rst_n(rst_out_n),
    .data_in(data_in),
    .data_out(data_out_set)
  );

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %0.3f ns: %s", $realtime, what);
    end
  endtask

  always #10 clk = !clk;

  initial begin
    // release takes two edges
    #35;
    check(rst_out_n === 1'b0 && data_out === 1'b0 && data_out_set === 1'b1, "outputs in reset");
    rst_in_n = 1'b1;
    @(posedge clk);
    #1;
    check(rst_out_n === 1'b0, "held after one edge");
    @(posedge clk);
    #1;
    check(rst_out_n === 1'b1, "released after two edges");

    // data takes two edges
    data_in = 1'b1;
    @(posedge clk);
    #1;
    check(data_out === 1'b0, "data after one edge");
    @(posedge clk);
    #1;
    check(data_out === 1'b1 && data_out_set === 1'b1, "data after two edges");

    // assertion is immediate, between edges
    #3;
    rst_in_n = 1'b0;
    #0.1;
    check(rst_out_n === 1'b0, "asserted without a clock edge");
    check(data_out === 1'b0 && data_out_set === 1'b1, "synchronizers cleared at once");

    // test mode passes the pin
    test_mode = 1'b1;
    #1;
    check(rst_out_n === 1'b0, "test mode passes a low pin");
    rst_in_n = 1'b1;
    #0.1;
    check(rst_out_n === 1'b1, "test mode passes a high pin at once");
    rst_in_n = 1'b0;
    #0.1;
    check(rst_out_n === 1'b0, "test mode follows the pin down");
    rst_in_n = 1'b1;
    test_mode = 1'b0;
    #0.1;
    check(rst_out_n === 1'b0, "functional mode still holds after a test-mode pulse");
    repeat (2) @(posedge clk);
    #1;
    check(rst_out_n === 1'b1, "functional release");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "reset synchronizer bench failed");
    $finish;
  end

endmodule
