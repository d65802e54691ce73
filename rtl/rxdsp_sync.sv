// Synchronizer of one bit, in two stages or three
module rxdsp_sync #(
  parameter logic RESET_VALUE = 1'b0,
  parameter int   STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic data_in,
  output logic data_out
);

  logic stage1_q;
  logic stage2_q;
  logic stage3_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_q <= RESET_VALUE;
      stage2_q <= RESET_VALUE;
    end else begin
      stage1_q <= data_in;
      stage2_q <= stage1_q;
    end
  end

  if (STAGES == 3) begin : g_third
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage3_q <= RESET_VALUE;
      end else begin
        stage3_q <= stage2_q;
      end
    end
  end else begin : g_two
    assign stage3_q = stage2_q;
  end

  assign data_out = stage3_q;

endmodule
