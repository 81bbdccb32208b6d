// Link input register and phase-A hold register, reordered by layer and half-strip
//
// Every cycle the input register takes the five links. At the end of each phase A
// cycle the hold register keeps layers 0 to 2, so in the frame cycle the two
// registers together hold all six layers of one crossing. The hold register is
// banked by partition column, each bank behind its own clock gate.

module hit_capture (
  input  logic         clk_i,
  input  logic         scan_en_i,
  input  logic [479:0] hits_i,
  input  logic [3:0]   phase_a_i,
  output logic [959:0] layer_hits_o
);

  logic [479:0] input_q;

  always_ff @(posedge clk_i) begin
    input_q <= hits_i;
  end

  for (genvar column = 0; column < 4; column++) begin : g_column
    logic         hold_clk;
    logic [119:0] hold_d;
    logic [119:0] hold_q;

    clock_gate u_hold_gate (
      .clk_i     (clk_i),
      .enable_i  (phase_a_i[column]),
      .scan_en_i (scan_en_i),
      .clk_o     (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      hold_q <= hold_d;
    end

    for (genvar layer = 0; layer < 3; layer++) begin : g_layer
      for (genvar offset = 0; offset < 40; offset++) begin : g_strip
        localparam int Strip = 40 * column + offset;
        localparam int LinkBit = 96 * (Strip / 32) + 32 * layer + Strip % 32;

        assign hold_d[40 * layer + offset] = input_q[LinkBit];
        assign layer_hits_o[160 * layer + Strip] = hold_q[40 * layer + offset];
        assign layer_hits_o[160 * (layer + 3) + Strip] = input_q[LinkBit];
      end
    end
  end

endmodule
