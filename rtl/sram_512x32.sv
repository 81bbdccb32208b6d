// 512 x 32 SRAM with one read-write and one read port, both on one clock

module sram_512x32 (
  input  logic        clk_i,

  input  logic        csb0_i,
  input  logic        web0_i,
  input  logic [3:0]  wmask0_i,
  input  logic [8:0]  addr0_i,
  input  logic [31:0] din0_i,
  output logic [31:0] dout0_o,

  input  logic        csb1_i,
  input  logic [8:0]  addr1_i,
  output logic [31:0] dout1_o
);

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk_i),
    .csb0   (csb0_i),
    .web0   (web0_i),
    .wmask0 (wmask0_i),
    .addr0  (addr0_i),
    .din0   (din0_i),
    .dout0  (dout0_o),
    .clk1   (clk_i),
    .csb1   (csb1_i),
    .addr1  (addr1_i),
    .dout1  (dout1_o)
  );

endmodule
