// Best and second of 40 into the two-word output register
//
// The best of the partition is the better of the two half winners, and the
// second is the better of the other half's winner and the winning half's
// second. Both words load together at the frame's output edge, the second
// moves into the output word at the next edge, and zeros follow, so cand_o
// is zero whenever no candidate is being presented.

module slice_output
  import clct_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    rst_n,
  input  logic                    load_i,
  input  candidate_t              lower_best_i,
  input  candidate_t              lower_second_i,
  input  candidate_t              upper_best_i,
  input  candidate_t              upper_second_i,
  output logic [CAND_BITS-1:0]    cand_o
);

  rank_t                  lower_best_rank;
  rank_t                  lower_second_rank;
  rank_t                  upper_best_rank;
  rank_t                  upper_second_rank;
  logic                   lower_wins;
  logic                   lower_second_wins;
  logic                   lower_best_stays;
  candidate_t             best;
  candidate_t             second;
  logic [CAND_BITS-1:0]   best_word;
  logic [CAND_BITS-1:0]   second_word;
  logic [CAND_BITS-1:0]   output_q;
  logic [CAND_BITS-1:0]   next_q;

  // Candidate word, all zeros when invalid
  function automatic logic [CAND_BITS-1:0] candidate_word(candidate_t candidate);
    offset_t [N_LAYERS-1:0]              codes;
    logic [N_LAYERS-1:0]                 mask;
    logic [N_LAYERS*OFFSET_BITS-1:0]     offsets;
    logic [CAND_BITS-1:0]                word;

    codes = candidate.result.offset;
    for (int layer = 0; layer < N_LAYERS; layer++) begin
      mask[layer] = codes[layer] != NO_HIT;
      offsets[layer*OFFSET_BITS +: OFFSET_BITS] = mask[layer] ? codes[layer] : '0;
    end

    word = {1'b1, candidate.key, candidate.result.template_id, mask, offsets};
    if (candidate.result.count == '0) begin
      word = '0;
    end
    return word;
  endfunction

  // Merge of the half winners, lower keys first on a tie
  assign lower_best_rank = rank(lower_best_i.result.count, lower_best_i.result.template_id);
  assign lower_second_rank = rank(lower_second_i.result.count, lower_second_i.result.template_id);
  assign upper_best_rank = rank(upper_best_i.result.count, upper_best_i.result.template_id);
  assign upper_second_rank = rank(upper_second_i.result.count, upper_second_i.result.template_id);

  assign lower_wins = lower_best_rank >= upper_best_rank;
  assign lower_second_wins = lower_second_rank >= upper_best_rank;
  assign lower_best_stays = lower_best_rank >= upper_second_rank;

  always_comb begin
    if (lower_wins) begin
      best = lower_best_i;
      second = lower_second_wins ? lower_second_i : upper_best_i;
    end else begin
      best = upper_best_i;
      second = lower_best_stays ? lower_best_i : upper_second_i;
    end
  end

  assign best_word = candidate_word(best);
  assign second_word = candidate_word(second);

  // Output register
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      output_q <= '0;
      next_q <= '0;
    end else if (load_i) begin
      output_q <= best_word;
      next_q <= second_word;
    end else begin
      output_q <= next_q;
      next_q <= '0;
    end
  end

  assign cand_o = output_q;

endmodule
