// Clock mux alone under the switchover bench
module switchover_dut (
  input  logic clk_sa,
  input  logic clk_sb,
  input  logic clk_host,
  input  logic clk_scan,
  input  logic rst_n,
  input  logic side_request,
  output logic clk_core,
  output logic select_now,
  output logic running_a,
  output logic running_b
);

  // The select comes straight from the bench, as from the CLK_SEL register,
  // and the gate states stand in for HOST_STATUS.
  rxdsp_clock_mux dut (
    .clk_sa(clk_sa),
    .clk_sb(clk_sb),
    .clk_scan(clk_scan),
    .test_mode(1'b0),
    .select(side_request),
    .rst_core_n(rst_n),
    .clk_core(clk_core),
    .gate_a_open(running_a),
    .gate_b_open(running_b)
  );

  assign select_now = side_request;

endmodule
