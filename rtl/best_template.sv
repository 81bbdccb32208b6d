// Best qualifying template of one key
//
// A template qualifies when it is enabled and its layer count reaches the
// threshold, and a count of zero then marks one that does not. Every template
// is ranked against every other on this count, the lower template winning a
// tie, so the winner comes out one-hot without a compare tree. The winner's
// mask is rebuilt from the nearest-hit codes with constant window bounds, off
// the ranking path.

module best_template
  import clct_pkg::*;
(
  input  logic                    core_clk,
  input  match_t                  match_i,
  input  logic [COUNT_BITS-1:0]   min_count_i,
  input  logic [N_TEMPLATES-1:0]  tmpl_en_i,
  output key_result_t             result_o
);

  offset_t [N_LAYERS-1:0]                  prompt;
  offset_t [N_LAYERS-1:0]                  displaced;
  logic [N_TEMPLATES-1:0][COUNT_BITS-1:0]  count;
  logic [N_TEMPLATES-1:0][N_LAYERS-1:0]    mask;
  logic [N_TEMPLATES-1:0]                  winner;
  logic [COUNT_BITS-1:0]                   winner_count;
  logic [TEMPLATE_BITS-1:0]                winner_template;
  logic [N_LAYERS-1:0]                     winner_mask;
  logic                                    winner_displaced;
  offset_t [N_LAYERS-1:0]                  offset;

  assign prompt = match_i.prompt;
  assign displaced = match_i.displaced;

  // Qualification
  for (genvar tmpl = 0; tmpl < N_TEMPLATES; tmpl++) begin : g_qualify
    assign count[tmpl] = (tmpl_en_i[tmpl] && match_i.count[tmpl] >= min_count_i) ? match_i.count[tmpl] : '0;
  end

  // Layer masks from the nearest hits
  for (genvar tmpl = 0; tmpl < N_TEMPLATES; tmpl++) begin : g_mask
    for (genvar layer = 0; layer < N_LAYERS; layer++) begin : g_layer
      localparam logic signed [OFFSET_BITS-1:0] LOW = OFFSET_BITS'(window_low(tmpl, layer));
      localparam logic signed [OFFSET_BITS-1:0] HIGH = OFFSET_BITS'(window_high(tmpl, layer));
      logic signed [OFFSET_BITS-1:0] code;
      assign code = (tmpl % 2 == 0) ? prompt[layer] : displaced[layer];
      assign mask[tmpl][layer] = (code >= LOW) && (code <= HIGH);
    end
  end

  // All-pairs ranking
  for (genvar tmpl = 0; tmpl < N_TEMPLATES; tmpl++) begin : g_rank
    logic [N_TEMPLATES-1:0] beaten;
    for (genvar other = 0; other < N_TEMPLATES; other++) begin : g_other
      if (other < tmpl) begin : g_lower
        assign beaten[other] = count[other] >= count[tmpl];
      end else if (other > tmpl) begin : g_higher
        assign beaten[other] = count[other] > count[tmpl];
      end else begin : g_self
        assign beaten[other] = 1'b0;
      end
    end
    assign winner[tmpl] = (count[tmpl] != '0) && !(|beaten);
  end

  // Winner select
  always_comb begin
    winner_count = '0;
    winner_template = '0;
    winner_mask = '0;
    winner_displaced = 1'b0;
    for (int tmpl = 0; tmpl < N_TEMPLATES; tmpl++) begin
      if (winner[tmpl]) begin
        winner_count = winner_count | count[tmpl];
        winner_template = winner_template | TEMPLATE_BITS'(tmpl);
        winner_mask = winner_mask | mask[tmpl];
        winner_displaced = winner_displaced | (tmpl % 2 == 1);
      end
    end
  end

  for (genvar layer = 0; layer < N_LAYERS; layer++) begin : g_offset
    assign offset[layer] = !winner_mask[layer] ? NO_HIT : winner_displaced ? displaced[layer] : prompt[layer];
  end

  always_ff @(posedge core_clk) begin
    result_o <= {winner_count, winner_template, offset};
  end

endmodule
