// Template match of one key position
//
// The windows of one class share their centre and are symmetric about it, so
// the hit nearest the centre decides both whether a template hits the layer
// and the offset it keeps. We therefore register two nearest-hit codes per
// layer, one for each class, and the layer count of every template.

module template_match
  import clct_pkg::*;
(
  input  logic                                core_clk,
  input  logic [N_LAYERS-1:0][SPAN-1:0]       window_i,
  output match_t                              match_o
);

  offset_t [N_LAYERS-1:0]                  prompt_code;
  offset_t [N_LAYERS-1:0]                  displaced_code;
  logic [N_TEMPLATES-1:0][COUNT_BITS-1:0]  layer_count;

  // Nearest hit to a centre, lower half-strip first on a tie
  function automatic offset_t nearest(logic [SPAN-1:0] bits, int centre);
    offset_t code;
    code = NO_HIT;
    for (int distance = SPAN - 1; distance >= 0; distance--) begin
      if (centre + distance <= REACH) begin
        if (bits[centre + distance + REACH]) begin
          code = offset_t'(centre + distance);
        end
      end
      if (centre - distance >= -REACH) begin
        if (bits[centre - distance + REACH]) begin
          code = offset_t'(centre - distance);
        end
      end
    end
    return code;
  endfunction

  // Nearest hits per class
  for (genvar layer = 0; layer < N_LAYERS; layer++) begin : g_nearest
    assign prompt_code[layer] = nearest(window_i[layer], class_centre(0, layer));
    if (layer == KEY_LAYER) begin : g_shared
      assign displaced_code[layer] = prompt_code[layer];
    end else begin : g_own
      assign displaced_code[layer] = nearest(window_i[layer], class_centre(1, layer));
    end
  end

  // Layer counts per template
  for (genvar tmpl = 0; tmpl < N_TEMPLATES; tmpl++) begin : g_count
    logic [N_LAYERS-1:0] layer_hit;

    for (genvar layer = 0; layer < N_LAYERS; layer++) begin : g_layer
      localparam int LOW = window_low(tmpl, layer) + REACH;
      localparam int HIGH = window_high(tmpl, layer) + REACH;
      assign layer_hit[layer] = |window_i[layer][HIGH:LOW];
    end

    always_comb begin
      layer_count[tmpl] = '0;
      for (int layer = 0; layer < N_LAYERS; layer++) begin
        layer_count[tmpl] = layer_count[tmpl] + COUNT_BITS'(layer_hit[layer]);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    match_o <= {prompt_code, displaced_code, layer_count};
  end

endmodule
