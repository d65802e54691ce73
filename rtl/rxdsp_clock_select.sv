// Test mux on a clock path
//
// Two NAND stages in place of a mux cell, so that each clock edge passes one
// pull-down and one pull-up and the mux keeps the clock's duty cycle.
module rxdsp_clock_select (
  input  logic clock_functional,
  input  logic clock_test,
  input  logic select_test,
  output logic clock_out
);

  logic functional_n;
  logic test_n;

  sky130_fd_sc_hd__nand2b_4 u_functional (
    .A_N(select_test),
    .B(clock_functional),
    .Y(functional_n)
  );

  sky130_fd_sc_hd__nand2_1 u_test (
    .A(clock_test),
    .B(select_test),
    .Y(test_n)
  );

  sky130_fd_sc_hd__nand2_2 u_output (
    .A(functional_n),
    .B(test_n),
    .Y(clock_out)
  );

endmodule
