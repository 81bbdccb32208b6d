// Partition input register and key-half window select

module slice_input
  import clct_pkg::*;
(
  input  logic                                   core_clk,
  input  logic                                   scan_en,
  input  logic                                   frame_i,
  input  logic                                   first_half_i,
  input  logic [N_LAYERS*WINDOW-1:0]             hits_i,
  output logic [N_LAYERS-1:0][HALF_WINDOW-1:0]   window_o
);

  logic                              frame_clk;
  logic [N_LAYERS-1:0][WINDOW-1:0]   hits_q;

  // Input register
  clock_gate u_frame_gate (
    .clk_i     (core_clk),
    .enable_i  (frame_i),
    .scan_en_i (scan_en),
    .clk_o     (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    hits_q <= hits_i;
  end

  // Half select
  for (genvar layer = 0; layer < N_LAYERS; layer++) begin : g_layer
    assign window_o[layer] = first_half_i ? hits_q[layer][HALF_WINDOW-1:0] : hits_q[layer][WINDOW-1:HALF_KEYS];
  end

endmodule
