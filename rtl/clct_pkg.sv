// Lipari-CLCT sizes, records and template windows

package clct_pkg;

  localparam int N_TEMPLATES = 4;

  // Chamber and partition geometry
  localparam int N_LAYERS = 6;
  localparam int KEY_LAYER = 2;
  localparam int N_KEYS = 40;
  localparam int HALF_KEYS = N_KEYS / 2;
  localparam int REACH = 5;
  localparam int SPAN = 2 * REACH + 1;
  localparam int WINDOW = N_KEYS + 2 * REACH;
  localparam int HALF_WINDOW = HALF_KEYS + 2 * REACH;

  // Field widths
  localparam int KEY_BITS = 6;
  localparam int TEMPLATE_BITS = 3;
  localparam int COUNT_BITS = 3;
  localparam int OFFSET_BITS = 4;
  localparam int CAND_BITS = 40;

  typedef logic [OFFSET_BITS-1:0] offset_t;

  // Offsets are kept as two's complement codes from -5 to +5. The code -8
  // marks a layer without a hit until the candidate word is formed.
  localparam offset_t NO_HIT = 4'b1000;

  // Nearest hit to each class centre, and layer count of each template
  typedef struct packed {
    offset_t [N_LAYERS-1:0] prompt;
    offset_t [N_LAYERS-1:0] displaced;
    logic [N_TEMPLATES-1:0][COUNT_BITS-1:0] count;
  } match_t;

  // Best template of one key, valid when the count is not zero
  typedef struct packed {
    logic [COUNT_BITS-1:0] count;
    logic [TEMPLATE_BITS-1:0] template_id;
    offset_t [N_LAYERS-1:0] offset;
  } key_result_t;

  // Half winner with its key in the partition
  typedef struct packed {
    key_result_t result;
    logic [KEY_BITS-1:0] key;
  } candidate_t;

  // Template windows
  function automatic int class_centre(int displaced, int layer);
    return (displaced != 0) ? layer - KEY_LAYER : 0;
  endfunction

  function automatic int half_width(int template_id, int layer);
    int distance;
    int width;
    distance = (layer >= KEY_LAYER) ? layer - KEY_LAYER : KEY_LAYER - layer;
    width = 1 + ((template_id / 2 + 1) * distance) / 2;
    return (width > REACH) ? REACH : width;
  endfunction

  function automatic int window_low(int template_id, int layer);
    int low;
    low = class_centre(template_id % 2, layer) - half_width(template_id, layer);
    return (low < -REACH) ? -REACH : low;
  endfunction

  function automatic int window_high(int template_id, int layer);
    int high;
    high = class_centre(template_id % 2, layer) + half_width(template_id, layer);
    return (high > REACH) ? REACH : high;
  endfunction

  // Quality for ranking: layer count, then lower template
  typedef logic [COUNT_BITS+TEMPLATE_BITS-1:0] rank_t;

  function automatic rank_t rank(logic [COUNT_BITS-1:0] count, logic [TEMPLATE_BITS-1:0] template_id);
    return {count, ~template_id};
  endfunction

  // Pair order within a half, one bit per key pair (lower, higher)
  localparam int PAIRS = HALF_KEYS * (HALF_KEYS - 1) / 2;

  function automatic int pair_index(int lower, int higher);
    return lower * (2 * HALF_KEYS - lower - 1) / 2 + higher - lower - 1;
  endfunction

endpackage
