// Weighted position fit of one partition's candidates
//
// The partition's candidate addresses the weight SRAM's read port directly, and we
// register the candidate at the same edge. The weight word arrives one cycle later,
// the six weight and offset products are summed in pairs in the next stage, and the
// last stage adds the pairs to the key, rounds, clamps and packs the candidate word.
// Best and second follow each other through the same pipeline one cycle apart.

module fit_unit #(
  parameter int COLUMN = 0
) (
  input  logic        clk_i,
  input  logic        cfg_run_i,
  input  logic        phase_known_i,
  input  logic [39:0] cand_i,
  input  logic        port0_write_i,
  input  logic [8:0]  port0_addr_i,
  // Bits 31:30 of a weight word are stored but not used.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] weight_i,
  input  logic [31:0] port0_data_i,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0] word_o
);

  localparam logic [7:0] KeyBase = 8'(40 * COLUMN);
  localparam logic [10:0] PositionMax = 11'd1279;

  function automatic logic signed [9:0] product(input logic [4:0] weight, input logic [3:0] offset);
    product = $signed({5'b0, weight}) * $signed({{6{offset[3]}}, offset});
  endfunction

  function automatic logic [2:0] layer_count(input logic [5:0] mask);
    layer_count = 3'(mask[0]) + 3'(mask[1]) + 3'(mask[2]) + 3'(mask[3]) + 3'(mask[4]) + 3'(mask[5]);
  endfunction

  // Lookup edge
  // A port-0 write to the looked-up word at this edge is undefined in the macro,
  // so we keep the written word and use it in place of the read data.
  logic        valid_a_q;
  logic [5:0]  key_a_q;
  logic [2:0]  template_a_q;
  logic [5:0]  mask_a_q;
  logic [23:0] offsets_a_q;
  logic        bypass_a_q;
  logic [29:0] bypass_data_a_q;

  always_ff @(posedge clk_i) begin
    valid_a_q <= cand_i[39];
    key_a_q <= cand_i[38:33];
    template_a_q <= cand_i[32:30];
    mask_a_q <= cand_i[29:24];
    offsets_a_q <= cand_i[23:0];
    bypass_a_q <= port0_write_i && port0_addr_i == cand_i[32:24];
    bypass_data_a_q <= port0_data_i[29:0];
  end

  // Weight word
  logic [29:0] weight_q;
  logic        valid_b_q;
  logic [7:0]  key_b_q;
  logic [2:0]  template_b_q;
  logic [5:0]  mask_b_q;
  logic [2:0]  count_b_q;
  logic [23:0] offsets_b_q;
  logic        bypass_b_q;
  logic [29:0] bypass_data_b_q;

  always_ff @(posedge clk_i) begin
    weight_q <= weight_i[29:0];
    valid_b_q <= valid_a_q;
    key_b_q <= KeyBase + 8'(key_a_q);
    template_b_q <= template_a_q;
    mask_b_q <= mask_a_q;
    count_b_q <= layer_count(mask_a_q);
    offsets_b_q <= offsets_a_q;
    bypass_b_q <= bypass_a_q;
    bypass_data_b_q <= bypass_data_a_q;
  end

  // Products, summed in pairs
  logic [29:0] weights;
  logic [2:0][9:0] pair_d;

  assign weights = bypass_b_q ? bypass_data_b_q : weight_q;

  for (genvar pair = 0; pair < 3; pair++) begin : g_pair
    assign pair_d[pair] = product(weights[10 * pair +: 5], offsets_b_q[8 * pair +: 4])
                        + product(weights[10 * pair + 5 +: 5], offsets_b_q[8 * pair + 4 +: 4]);
  end

  logic [2:0][9:0] pair_q;
  logic        valid_c_q;
  logic [7:0]  key_c_q;
  logic [2:0]  template_c_q;
  logic [5:0]  mask_c_q;
  logic [2:0]  count_c_q;

  always_ff @(posedge clk_i) begin
    pair_q <= pair_d;
    valid_c_q <= valid_b_q;
    key_c_q <= key_b_q;
    template_c_q <= template_b_q;
    mask_c_q <= mask_b_q;
    count_c_q <= count_b_q;
  end

  // Position
  // Twice the position is 16 key + S + 1, so the rounding constant sits in the
  // key's empty low bits and the halving is a shift after the sum.
  logic signed [12:0] twice_position;
  logic signed [11:0] half_position;
  logic [10:0] position;

  assign twice_position = $signed({1'b0, key_c_q, 4'b0001})
                        + 13'($signed(pair_q[0])) + 13'($signed(pair_q[1])) + 13'($signed(pair_q[2]));

  assign half_position = 12'(twice_position >>> 1);

  always_comb begin
    if (half_position[11])
      position = '0;
    else if (half_position[10:0] > PositionMax)
      position = PositionMax;
    else
      position = half_position[10:0];
  end

  // Candidate word
  logic        run_q;
  logic [31:0] word_q;

  always_ff @(posedge clk_i) begin
    run_q <= cfg_run_i;
  end

  always_ff @(posedge clk_i) begin
    if (valid_c_q && run_q && phase_known_i)
      word_q <= {1'b1, template_c_q, count_c_q, mask_c_q, position, key_c_q};
    else
      word_q <= '0;
  end

  assign word_o = word_q;

endmodule
