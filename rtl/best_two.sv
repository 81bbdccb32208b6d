// Best and second of one half of the keys
//
// The order of every key pair comes registered from the ghost filter. The best
// is beaten by no key, and the second is beaten by exactly one. Both come out
// one-hot and drive an AND-OR select. Invalid keys rank below every valid one,
// and a slot without a valid key carries a zero count.

module best_two
  import clct_pkg::*;
#(
  parameter int KEY_BASE = 0
) (
  input  logic                          core_clk,
  input  key_result_t [HALF_KEYS-1:0]   results_i,
  input  logic [PAIRS-1:0]              ahead_i,
  output candidate_t                    best_o,
  output candidate_t                    second_o
);

  localparam int GROUPS = (HALF_KEYS + 3) / 4;

  logic [HALF_KEYS-1:0][HALF_KEYS-1:0]    beats;
  logic [HALF_KEYS-1:0]                   best;
  logic [HALF_KEYS-1:0]                   second;
  key_result_t                            best_result;
  key_result_t                            second_result;
  logic [KEY_BITS-1:0]                    best_key;
  logic [KEY_BITS-1:0]                    second_key;

  // Exactly one bit set, in groups of four so that it does not wait for the best
  function automatic logic exactly_one(logic [HALF_KEYS-1:0] bits);
    logic [GROUPS*4-1:0] padded;
    logic [GROUPS-1:0]   group_any;
    logic [GROUPS-1:0]   group_many;
    logic                many;

    padded = (GROUPS*4)'(bits);
    for (int group = 0; group < GROUPS; group++) begin
      logic [3:0] quad;
      quad = padded[group*4 +: 4];
      group_any[group] = |quad;
      group_many[group] = (quad[0] && quad[1]) || (quad[0] && quad[2]) || (quad[0] && quad[3])
                          || (quad[1] && quad[2]) || (quad[1] && quad[3]) || (quad[2] && quad[3]);
    end

    many = |group_many;
    for (int group = 0; group < GROUPS; group++) begin
      for (int other = group + 1; other < GROUPS; other++) begin
        many = many || (group_any[group] && group_any[other]);
      end
    end
    return (|group_any) && !many;
  endfunction

  // Pair matrix, beats[winner][loser]
  for (genvar key = 0; key < HALF_KEYS; key++) begin : g_row
    for (genvar other = 0; other < HALF_KEYS; other++) begin : g_column
      if (key < other) begin : g_lower
        assign beats[key][other] = ahead_i[pair_index(key, other)];
      end else if (key > other) begin : g_higher
        assign beats[key][other] = !ahead_i[pair_index(other, key)];
      end else begin : g_self
        assign beats[key][other] = 1'b0;
      end
    end
  end

  // Best and second, one-hot
  for (genvar key = 0; key < HALF_KEYS; key++) begin : g_pick
    logic [HALF_KEYS-1:0] beaten;

    for (genvar other = 0; other < HALF_KEYS; other++) begin : g_other
      assign beaten[other] = beats[other][key];
    end

    assign best[key] = !(|beaten);
    assign second[key] = exactly_one(beaten);
  end

  // Select
  always_comb begin
    best_result = '0;
    second_result = '0;
    best_key = '0;
    second_key = '0;
    for (int key = 0; key < HALF_KEYS; key++) begin
      if (best[key]) begin
        best_result = best_result | results_i[key];
        best_key = best_key | KEY_BITS'(KEY_BASE + key);
      end
      if (second[key]) begin
        second_result = second_result | results_i[key];
        second_key = second_key | KEY_BITS'(KEY_BASE + key);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    best_o <= {best_result, best_key};
    second_o <= {second_result, second_key};
  end

endmodule
