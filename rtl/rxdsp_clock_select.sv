// Test mux on a clock path
module rxdsp_clock_select (
  input  logic clock_functional,
  input  logic clock_test,
  input  logic select_test,
  output logic clock_out
);

  sky130_fd_sc_hd__mux2_2 u_cell (
    .A0(clock_functional),
    .A1(clock_test),
    .S(select_test),
    .X(clock_out)
  );

endmodule
