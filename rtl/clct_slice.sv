// Cathode segment finder for one partition of 40 key half-strips
//
// The input register takes a frame, and 20 matchers score keys 0 to 19 in the
// first cycle and keys 20 to 39 in the second. Each key's best template goes
// through the ghost filter, the best two of each half are picked, and the best
// and second of the partition leave on cand_o in consecutive cycles. Only the
// frame delay line and the output register are reset, because no other stage
// is read outside the cycles that the delay line marks.

module clct_slice
  import clct_pkg::*;
(
  input  logic [N_LAYERS*WINDOW-1:0]  hits_i,
  input  logic                        frame_i,
  input  logic [COUNT_BITS-1:0]       cfg_min_layers_i,
  input  logic [N_TEMPLATES-1:0]      cfg_tmpl_en_i,
  input  logic                        rst_n,
  output logic [CAND_BITS-1:0]        cand_o,
  input  logic                        core_clk,
  input  logic                        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                        test_mode,
  input  logic [1:0]                  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0]                  scan_out
);

  localparam int LOAD_EDGE = 7;

  logic [LOAD_EDGE-1:1]                   frame_delay_q;
  logic [COUNT_BITS-1:0]                  min_count;
  logic [N_LAYERS-1:0][HALF_WINDOW-1:0]   window;
  match_t [HALF_KEYS-1:0]                 key_matches;
  key_result_t [HALF_KEYS-1:0]            bank;
  key_result_t [N_KEYS-1:0]               survivors;
  logic [1:0][PAIRS-1:0]                  ahead;
  candidate_t                             lower_best;
  candidate_t                             lower_second;
  candidate_t                             upper_best;
  candidate_t                             upper_second;

  assign scan_out = '0;

  // Frame delay line
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      frame_delay_q <= '0;
    end else begin
      frame_delay_q <= {frame_delay_q[LOAD_EDGE-2:1], frame_i};
    end
  end

  // Input register
  slice_input u_input (
    .core_clk     (core_clk),
    .scan_en      (scan_en),
    .frame_i      (frame_i),
    .first_half_i (frame_delay_q[1]),
    .hits_i       (hits_i),
    .window_o     (window)
  );

  // Matching and best template per key
  assign min_count = (cfg_min_layers_i == '0) ? COUNT_BITS'(1) : cfg_min_layers_i;

  for (genvar key = 0; key < HALF_KEYS; key++) begin : g_key
    logic [N_LAYERS-1:0][SPAN-1:0] key_window;

    for (genvar layer = 0; layer < N_LAYERS; layer++) begin : g_layer
      assign key_window[layer] = window[layer][key +: SPAN];
    end

    template_match u_match (
      .core_clk (core_clk),
      .window_i (key_window),
      .match_o  (key_matches[key])
    );

    best_template u_best (
      .core_clk    (core_clk),
      .match_i     (key_matches[key]),
      .min_count_i (min_count),
      .tmpl_en_i   (cfg_tmpl_en_i),
      .result_o    (bank[key])
    );
  end

  // Ghost filter
  ghost_filter u_ghost (
    .core_clk  (core_clk),
    .results_i (bank),
    .results_o (survivors),
    .ahead_o   (ahead)
  );

  // Best two per half
  best_two #(
    .KEY_BASE (0)
  ) u_lower (
    .core_clk  (core_clk),
    .results_i (survivors[HALF_KEYS-1:0]),
    .ahead_i   (ahead[0]),
    .best_o    (lower_best),
    .second_o  (lower_second)
  );

  best_two #(
    .KEY_BASE (HALF_KEYS)
  ) u_upper (
    .core_clk  (core_clk),
    .results_i (survivors[N_KEYS-1:HALF_KEYS]),
    .ahead_i   (ahead[1]),
    .best_o    (upper_best),
    .second_o  (upper_second)
  );

  // Output register
  slice_output u_output (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .load_i         (frame_delay_q[LOAD_EDGE-1]),
    .lower_best_i   (lower_best),
    .lower_second_i (lower_second),
    .upper_best_i   (upper_best),
    .upper_second_i (upper_second),
    .cand_o         (cand_o)
  );

endmodule
