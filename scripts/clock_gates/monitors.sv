// Monitors of the clock gate check, bound into the RTL
`timescale 1ns/1ps

// A gated clock rises only with its source clock. The monitor sits outside
// the kit cell, so it sees the clock that the unit should get.
module gate_phase_monitor (
  input logic clk,
  input logic gated_clock
);
  always @(posedge gated_clock)
    if (clk !== 1'b1)
      $error("%m: gated clock rose while its source clock was %b", clk);
endmodule

// A lane's clock runs from its first marker to the edge that clears its
// dump, and is stopped at every other time, inactive passes included.
module lane_gate_monitor (
  input logic       clk,
  input logic       rst_n,
  input logic       gclk,
  input logic       start,
  input logic       in_pass_q,
  input logic [2:0] drain_q
);
  logic needed = 1'b1;
  int   edges = 0;

  // sampled while the cell's latch is open, and again when a reset asserts
  always @(negedge clk or negedge rst_n)
    needed = start || in_pass_q || drain_q != 3'd0 || !rst_n;

  always @(posedge gclk) begin
    edges++;
    if (!needed)
      $error("%m: the lane's clock ran outside a pass");
  end

  final
    $display("CHECK %m: %0d gated edges", edges);
endmodule

bind rxdsp_clock_gate gate_phase_monitor u_phase_monitor (.clk(clk), .gated_clock(gated_clock));
bind rxdsp_lane lane_gate_monitor u_lane_monitor (.*);
