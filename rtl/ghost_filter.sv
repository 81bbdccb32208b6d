// Ghost filter over the 40 keys of a frame
//
// The best-template bank holds keys 0 to 19 after one edge and keys 20 to 39
// after the next, so we keep the first half one cycle longer in a bank of our
// own and see all 40 keys together. A key is dropped when a valid key at most
// two half-strips away ranks higher. The rule reads the unfiltered results
// only, so a dropped key still drops its neighbours. We also register the
// order of every key pair within each half for the best-two stage, which
// would not close with its comparators in front of the pick and select.

module ghost_filter
  import clct_pkg::*;
(
  input  logic                           core_clk,
  input  key_result_t [HALF_KEYS-1:0]    results_i,
  output key_result_t [N_KEYS-1:0]       results_o,
  output logic [1:0][PAIRS-1:0]          ahead_o
);

  localparam int REACH_KEYS = 2;

  key_result_t [HALF_KEYS-1:0] lower_q;
  key_result_t [N_KEYS-1:0]    results;
  rank_t [N_KEYS-1:0]          key_rank;
  key_result_t [N_KEYS-1:0]    results_d;
  logic [N_KEYS-1:0]           survives;
  logic [1:0][PAIRS-1:0]       ahead_d;

  // Lower half bank
  always_ff @(posedge core_clk) begin
    lower_q <= results_i;
  end

  assign results = {results_i, lower_q};

  // Neighbour comparison
  for (genvar key = 0; key < N_KEYS; key++) begin : g_key
    logic dropped;

    assign key_rank[key] = rank(results[key].count, results[key].template_id);

    always_comb begin
      dropped = 1'b0;
      for (int other = key - REACH_KEYS; other <= key + REACH_KEYS; other++) begin
        if (other >= 0 && other < key) begin
          dropped = dropped || (key_rank[other] >= key_rank[key]);
        end else if (other > key && other < N_KEYS) begin
          dropped = dropped || (key_rank[other] > key_rank[key]);
        end
      end
    end

    assign results_d[key] = dropped ? {COUNT_BITS'(0), results[key].template_id, results[key].offset} : results[key];
    assign survives[key] = (results[key].count != '0) && !dropped;
  end

  // Pair order after the filter. A surviving key is ahead of one that does
  // not survive, and among keys that do not survive the lower key is ahead,
  // so the order stays total and the best-two pick stays one-hot.
  for (genvar half = 0; half < 2; half++) begin : g_half
    for (genvar lower = 0; lower < HALF_KEYS; lower++) begin : g_lower
      for (genvar higher = lower + 1; higher < HALF_KEYS; higher++) begin : g_higher
        localparam int LOWER_KEY = half * HALF_KEYS + lower;
        localparam int HIGHER_KEY = half * HALF_KEYS + higher;
        assign ahead_d[half][pair_index(lower, higher)] = !survives[HIGHER_KEY]
            || (survives[LOWER_KEY] && key_rank[LOWER_KEY] >= key_rank[HIGHER_KEY]);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    results_o <= results_d;
    ahead_o <= ahead_d;
  end

endmodule
