// Reset synchronizer whose output asserts and releases on clock edges only,
// the second edge after the pin changes, so that the flops it clears change
// only at edges of their own clock. With ASYNC_CLEAR the clear pin, the reset
// of this synchronizer's own domain, asserts it at once; that reset clears
// every flop that this output clears at once too.
module rxdsp_reset_edge #(
  parameter bit ASYNC_CLEAR = 1'b0
) (
  input  logic clk,
  input  logic clear_n,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1_q;
  logic stage2_q;

  if (ASYNC_CLEAR) begin : g_cleared
    always_ff @(posedge clk or negedge clear_n) begin
      if (!clear_n) begin
        stage1_q <= 1'b0;
        stage2_q <= 1'b0;
      end else begin
        stage1_q <= rst_in_n;
        stage2_q <= stage1_q;
      end
    end
  end else begin : g_sampled
    always_ff @(posedge clk) begin
      stage1_q <= rst_in_n;
      stage2_q <= stage1_q;
    end
  end

  // In test mode the pin drives the domain directly, as at every reset
  // synchronizer.
  assign rst_out_n = test_mode ? rst_in_n : stage2_q;

endmodule
