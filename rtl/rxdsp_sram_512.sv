// Wrapper of the 512x32 dual-port SRAM macro
module rxdsp_sram_512 (
  input  logic        clk,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0(clk),
    .csb0(csb0),
    .web0(web0),
    .wmask0(wmask0),
    .addr0(addr0),
    .din0(din0),
    .dout0(dout0),
    .clk1(clk),
    .csb1(csb1),
    .addr1(addr1),
    .dout1(dout1)
  );

  // The macro corrupts a word that port 0 writes while port 1 reads it,
  // whatever the byte mask, so the two addresses must never meet.
  port_collision: assert property (@(posedge clk) !(!csb0 && !web0 && !csb1 && addr0 == addr1))
    else $error("rxdsp_sram_512: port 0 write and port 1 read of word %0d in one cycle", addr0);

endmodule
