// Behavioural model of the kit's scan clock gate, for simulations outside the sign-off tool
`timescale 1ns/1ps

module sky130_fd_sc_hd__sdlclkp_1 (
  output GCLK,
  input  SCE,
  input  GATE,
  input  CLK
);

  reg enable;

  always @(*)
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule
