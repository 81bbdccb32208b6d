// Chamber ghost cancellation and best-two selection
//
// The collect register takes each partition's best and second words straight from
// the fit registers. Once all eight are in, we compare all pairs, cancel every valid
// word that has a better valid word within the ghost distance, and register the
// words with their survivor flags and pairwise order. The best and second survivors
// then go to cand_o in the two cycles of the crossing.

module ghost_sort (
  input  logic             clk_i,
  input  logic             rst_n_i,
  input  logic [7:0]       cfg_distance_i,
  input  logic [3:0][31:0] word_i,
  input  logic             cancel_i,
  input  logic             first_out_i,
  input  logic             second_out_i,
  output logic [31:0]      cand_o
);

  // Quality: layer count, then lower template, then lower key.
  function automatic logic [13:0] quality(input logic [2:0] template_id, input logic [2:0] count, input logic [7:0] key);
    quality = {count, ~template_id, ~key};
  endfunction

  function automatic logic single(input logic [6:0] bits);
    single = bits != '0 && (bits & (bits - 7'd1)) == '0;
  endfunction

  // Pair (a, b) with a < b has index a * (15 - a) / 2 + b - a - 1.
  function automatic int pair(input int a, input int b);
    pair = (a < b) ? a * (15 - a) / 2 + b - a - 1 : b * (15 - b) / 2 + a - b - 1;
  endfunction

  // Collect register
  // Two stages without enables. Once the seconds arrive, the best words sit in the
  // second stage and the seconds in the first.
  logic [3:0][31:0] second_q;
  logic [3:0][31:0] best_q;
  logic [7:0][31:0] collect;

  always_ff @(posedge clk_i) begin
    second_q <= word_i;
    best_q <= second_q;
  end

  for (genvar column = 0; column < 4; column++) begin : g_collect
    assign collect[2 * column] = best_q[column];
    assign collect[2 * column + 1] = second_q[column];
  end

  // Distance copy
  logic [7:0] distance_q;

  always_ff @(posedge clk_i) begin
    distance_q <= cfg_distance_i;
  end

  // Pairwise compare
  // ahead is set when the lower-numbered word of the pair is better, near when
  // their positions differ by at most the distance.
  logic [7:0][11:0] reach;
  logic [27:0]      ahead;
  logic [27:0]      near;
  logic [7:0]       survive;

  for (genvar a = 0; a < 8; a++) begin : g_reach
    assign reach[a] = {1'b0, collect[a][18:8]} + {4'b0, distance_q};
  end

  for (genvar a = 0; a < 7; a++) begin : g_pair
    for (genvar b = a + 1; b < 8; b++) begin : g_other
      assign ahead[pair(a, b)] = quality(collect[a][30:28], collect[a][27:25], collect[a][7:0])
                              > quality(collect[b][30:28], collect[b][27:25], collect[b][7:0]);
      assign near[pair(a, b)] = reach[a] >= {1'b0, collect[b][18:8]} && reach[b] >= {1'b0, collect[a][18:8]};
    end
  end

  // A valid word is cancelled by any better valid word that is near.
  for (genvar a = 0; a < 8; a++) begin : g_cancel
    logic [6:0] threat;

    for (genvar slot = 0; slot < 7; slot++) begin : g_other
      localparam int B = (slot < a) ? slot : slot + 1;
      localparam bit Lower = a < B;

      assign threat[slot] = collect[B][31] && (Lower ? !ahead[pair(a, B)] : ahead[pair(a, B)]) && near[pair(a, B)];
    end

    assign survive[a] = collect[a][31] && threat == '0;
  end

  // Cancellation register
  logic [7:0][31:0] word_q;
  logic [7:0]       survive_q;
  logic [27:0]      ahead_q;

  always_ff @(posedge clk_i) begin
    if (cancel_i) begin
      word_q <= collect;
      survive_q <= survive;
      ahead_q <= ahead;
    end
  end

  // Best two
  // A survivor with no better survivor is the best, and one with exactly one is
  // the second. One selection serves both output cycles.
  logic [7:0]       select;
  logic [7:0][31:0] masked;
  logic [31:0]      chosen;

  for (genvar a = 0; a < 8; a++) begin : g_rank
    logic [6:0] beaten;

    for (genvar slot = 0; slot < 7; slot++) begin : g_other
      localparam int B = (slot < a) ? slot : slot + 1;
      localparam bit Lower = a < B;

      assign beaten[slot] = survive_q[B] && (Lower ? !ahead_q[pair(a, B)] : ahead_q[pair(a, B)]);
    end

    assign select[a] = survive_q[a] && (first_out_i ? beaten == '0 : single(beaten));
    assign masked[a] = word_q[a] & {32{select[a]}};
  end

  assign chosen = masked[0] | masked[1] | masked[2] | masked[3] | masked[4] | masked[5] | masked[6] | masked[7];

  // Output register
  logic [31:0] cand_q;

  always_ff @(posedge clk_i) begin
    if (!rst_n_i)
      cand_q <= '0;
    else if (first_out_i || second_out_i)
      cand_q <= chosen;
    else
      cand_q <= '0;
  end

  assign cand_o = cand_q;

endmodule
