// Glitch-free mux of clk_sa and clk_sb onto clk_core
//
// Each side runs from its source clock after a test mux, has its own reset
// synchronizer of rst_core_n, and opens its clock gate only once its two-stage
// synchronizer has seen the select asking for it and the other side's gate
// enable low. Gates change only between whole pulses of their own clock, so
// clk_core carries whole pulses of one source at a time. In test mode side A
// is held open and side B closed, and both sources are clk_scan.
module rxdsp_clock_mux (
  input  logic clk_sa,
  input  logic clk_sb,
  input  logic clk_scan,
  input  logic test_mode,
  input  logic select,
  input  logic rst_core_n,
  output logic clk_core,
  output logic gate_a_open,
  output logic gate_b_open
);

  logic clock_a;
  logic clock_b;
  logic rst_a_n;
  logic rst_b_n;
  logic request_a;
  logic request_b;
  logic granted_a;
  logic granted_b;
  logic open_a_q;
  logic open_b_q;
  logic gated_a;
  logic gated_b;
  logic gated_a_n;
  logic gated_b_n;

  // test muxes
  rxdsp_clock_select u_test_mux_a (
    .clock_functional(clk_sa),
    .clock_test(clk_scan),
    .select_test(test_mode),
    .clock_out(clock_a)
  );

  rxdsp_clock_select u_test_mux_b (
    .clock_functional(clk_sb),
    .clock_test(clk_scan),
    .select_test(test_mode),
    .clock_out(clock_b)
  );

  // side resets
  rxdsp_reset_sync u_reset_a (
    .clk(clock_a),
    .rst_in_n(rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(rst_a_n)
  );

  rxdsp_reset_sync u_reset_b (
    .clk(clock_b),
    .rst_in_n(rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(rst_b_n)
  );

  // The select must not turn back while a side is still opening, or both
  // sides can open. Two CLK_SEL writes from a host that registers reg_ack
  // are at least six host cycles apart, longer than a switch takes at the
  // functional clock rates.

  // side A
  assign request_a = !select && !open_b_q;

  rxdsp_sync u_sync_a (
    .clk(clock_a),
    .rst_n(rst_a_n),
    .data_in(request_a),
    .data_out(granted_a)
  );

  always_ff @(posedge clock_a or negedge rst_a_n) begin
    if (!rst_a_n) begin
      open_a_q <= 1'b0;
    end else begin
      open_a_q <= granted_a;
    end
  end

  rxdsp_clock_gate u_gate_a (
    .clk(clock_a),
    .enable(open_a_q),
    .test_enable(test_mode),
    .gated_clock(gated_a)
  );

  // side B
  assign request_b = select && !open_a_q;

  rxdsp_sync u_sync_b (
    .clk(clock_b),
    .rst_n(rst_b_n),
    .data_in(request_b),
    .data_out(granted_b)
  );

  always_ff @(posedge clock_b or negedge rst_b_n) begin
    if (!rst_b_n) begin
      open_b_q <= 1'b0;
    end else begin
      open_b_q <= granted_b;
    end
  end

  rxdsp_clock_gate u_gate_b (
    .clk(clock_b),
    .enable(open_b_q && !test_mode),
    .test_enable(1'b0),
    .gated_clock(gated_b)
  );

  // clk_core
  // The OR of the gated clocks is an inverter on each and a NAND, so that
  // rise and fall take matching paths and clk_core keeps the duty cycle.
  sky130_fd_sc_hd__inv_4 u_invert_a (
    .A(gated_a),
    .Y(gated_a_n)
  );

  sky130_fd_sc_hd__inv_4 u_invert_b (
    .A(gated_b),
    .Y(gated_b_n)
  );

  sky130_fd_sc_hd__nand2_8 u_or (
    .A(gated_a_n),
    .B(gated_b_n),
    .Y(clk_core)
  );

  assign gate_a_open = open_a_q;
  assign gate_b_open = open_b_q;

endmodule
