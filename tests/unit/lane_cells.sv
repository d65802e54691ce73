// Behavioural model of the one kit cell that the lane instantiates (through
// rtl/rxdsp_clock_gate.sv), for the unit benches only: the kit's own model
// needs its primitives and power pins. Same function as the kit's
// sky130_fd_sc_hd__sdlclkp: a latch, open while CLK is low, holds GATE | SCE,
// and GCLK = CLK & latch.
`ifndef RXDSP_LANE_CELLS_SV
`define RXDSP_LANE_CELLS_SV
module sky130_fd_sc_hd__sdlclkp_2 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);
  logic m0;
  always_latch begin
    if (!CLK) m0 = GATE | SCE;
  end
  assign GCLK = CLK & m0;
endmodule
`endif
