// Reset synchronizer with test bypass
module rxdsp_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic released;

  // assert at once, release after two edges
  rxdsp_sync #(
    .RESET_VALUE(1'b0)
  ) u_sync (
    .clk(clk),
    .rst_n(rst_in_n),
    .data_in(1'b1),
    .data_out(released)
  );

  // In test mode the pin drives the domain directly, so that scan shift
  // through the synchronizer's own flops never resets the domain.
  assign rst_out_n = test_mode ? rst_in_n : released;

endmodule
