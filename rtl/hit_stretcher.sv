// Retriggerable hit stretchers, one per layer and half-strip
//
// In a frame the stretched hit is the hit or a non-zero counter. At the end of the
// frame a hit loads the counter with the window minus one, else it counts down to
// zero. Each partition column has its own bank behind a clock gate that opens only
// in a frame or in reset, with a local copy of the window setting and the reset.

module hit_stretcher (
  input  logic         clk_i,
  input  logic         scan_en_i,
  input  logic [3:0]   rst_n_i,
  input  logic [3:0]   frame_i,
  input  logic [2:0]   cfg_stretch_i,
  input  logic [959:0] hits_i,
  output logic [959:0] stretched_o
);

  for (genvar column = 0; column < 4; column++) begin : g_column
    logic       bank_clk;
    logic [2:0] window_q;
    logic [2:0] load;

    always_ff @(posedge clk_i) begin
      window_q <= cfg_stretch_i;
    end

    clock_gate u_bank_gate (
      .clk_i     (clk_i),
      .enable_i  (frame_i[column] | ~rst_n_i[column]),
      .scan_en_i (scan_en_i),
      .clk_o     (bank_clk)
    );

    // Reset shares the load path: every counter restarts with zero.
    assign load = rst_n_i[column] ? window_q : 3'd0;

    for (genvar layer = 0; layer < 6; layer++) begin : g_layer
      for (genvar offset = 0; offset < 40; offset++) begin : g_strip
        localparam int Index = 160 * layer + 40 * column + offset;

        logic [2:0] count_q;

        always_ff @(posedge bank_clk) begin
          if (hits_i[Index] || !rst_n_i[column])
            count_q <= load;
          else
            count_q <= (count_q == '0) ? '0 : count_q - 3'd1;
        end

        assign stretched_o[Index] = hits_i[Index] | (count_q != '0);
      end
    end
  end

endmodule
