// Integrated clock gate around the kit's scan-enabled latch cell

module clock_gate (
  input  logic clk_i,
  input  logic enable_i,
  input  logic scan_en_i,
  output logic clk_o
);

  sky130_fd_sc_hd__sdlclkp_1 u_cell (
    .CLK  (clk_i),
    .GATE (enable_i),
    .SCE  (scan_en_i),
    .GCLK (clk_o)
  );

endmodule
