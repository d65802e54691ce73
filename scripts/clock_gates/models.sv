// Behavioural kit cells and SRAM macros for the clock gate check
`timescale 1ns/1ps

module sky130_fd_sc_hd__sdlclkp_2 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);
  logic enabled;

  always_latch begin
    if (!CLK)
      enabled = GATE | SCE;
  end

  assign GCLK = CLK & enabled;
endmodule

module sky130_fd_sc_hd__nand2b_4 (
  input  logic A_N,
  input  logic B,
  output logic Y
);
  assign Y = !(!A_N & B);
endmodule

module sky130_fd_sc_hd__nand2_1 (
  input  logic A,
  input  logic B,
  output logic Y
);
  assign Y = !(A & B);
endmodule

module sky130_fd_sc_hd__nand2_2 (
  input  logic A,
  input  logic B,
  output logic Y
);
  assign Y = !(A & B);
endmodule

module sky130_fd_sc_hd__nand2_8 (
  input  logic A,
  input  logic B,
  output logic Y
);
  assign Y = !(A & B);
endmodule

module sky130_fd_sc_hd__inv_4 (
  input  logic A,
  output logic Y
);
  assign Y = !A;
endmodule

// Read data appears after the falling edge, as on the macros.
module gate_check_sram #(
  parameter int ADDRESS_BITS = 9
) (
  input  logic                    clk0,
  input  logic                    csb0,
  input  logic                    web0,
  input  logic [3:0]              wmask0,
  input  logic [ADDRESS_BITS-1:0] addr0,
  input  logic [31:0]             din0,
  output logic [31:0]             dout0,
  input  logic                    clk1,
  input  logic                    csb1,
  input  logic [ADDRESS_BITS-1:0] addr1,
  output logic [31:0]             dout1
);
  logic [31:0]             memory [1 << ADDRESS_BITS];
  logic                    read0;
  logic                    read1;
  logic [ADDRESS_BITS-1:0] address0;
  logic [ADDRESS_BITS-1:0] address1;

  always @(posedge clk0) begin
    read0 <= !csb0 && web0;
    address0 <= addr0;
    if (!csb0 && !web0)
      for (int lane = 0; lane < 4; lane++)
        if (wmask0[lane])
          memory[addr0][8 * lane +: 8] <= din0[8 * lane +: 8];
  end

  always @(posedge clk1) begin
    read1 <= !csb1;
    address1 <= addr1;
  end

  always @(negedge clk0)
    if (read0)
      dout0 <= memory[address0];

  always @(negedge clk1)
    if (read1)
      dout1 <= memory[address1];
endmodule

module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);
  gate_check_sram #(.ADDRESS_BITS(9)) u_memory (.*);
endmodule

module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [7:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [7:0]  addr1,
  output logic [31:0] dout1
);
  gate_check_sram #(.ADDRESS_BITS(8)) u_memory (.*);
endmodule
