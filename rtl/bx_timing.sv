// Crossing phase, orbit crossing number and frame markers
//
// bc0_i and l1a_i are registered with the hits, and the phase and crossing registers
// are updated at the same edge, so they always describe the sample in the hit input
// register. A bc0 rising edge forces phase A of crossing 0. Without one the phase
// alternates and the crossing number counts to 3563 and wraps. A frame is a phase B
// cycle once the phase is known, and a shift register marks where each frame is in
// the pipeline.

module bx_timing (
  input  logic        clk_i,
  input  logic        rst_n_i,
  input  logic        bc0_i,
  input  logic        l1a_i,
  input  logic        cfg_run_i,

  output logic        l1a_o,
  output logic [11:0] crossing_o,
  output logic        phase_known_o,
  output logic        run_active_o,
  output logic [15:0] bc0_errors_o,
  output logic        frame_o,
  output logic [15:10] marker_o,

  output logic [3:0]  column_rst_n_o,
  output logic [3:0]  column_frame_o,
  output logic [3:0]  column_phase_a_o
);

  localparam logic [11:0] LastCrossing = 12'd3563;

  logic        bc0_q;
  logic        l1a_q;
  logic        bc0_rise;
  logic        phase_b_q;
  logic        phase_known_q;
  logic [11:0] crossing_q;
  logic        next_phase_b;
  logic        run_q;

  // Input samples
  always_ff @(posedge clk_i) begin
    bc0_q <= bc0_i;
    l1a_q <= l1a_i;
  end

  assign bc0_rise = bc0_i & ~bc0_q;
  assign next_phase_b = ~bc0_rise & ~phase_b_q;

  // Phase and crossing number
  always_ff @(posedge clk_i) begin
    if (!rst_n_i) begin
      phase_b_q <= 1'b0;
      phase_known_q <= 1'b0;
      crossing_q <= '0;
    end else begin
      phase_b_q <= next_phase_b;
      if (bc0_rise)
        phase_known_q <= 1'b1;
      if (bc0_rise)
        crossing_q <= '0;
      else if (phase_b_q && crossing_q == LastCrossing)
        crossing_q <= '0;
      else if (phase_b_q)
        crossing_q <= crossing_q + 12'd1;
    end
  end

  // bc0 check
  // An edge is expected where the count wraps to phase A of crossing 0. The check
  // runs one cycle after the sample from registered flags, off the input path.
  logic        rise_q;
  logic        expected_q;
  logic        checked_q;
  logic [15:0] bc0_errors_q;

  always_ff @(posedge clk_i) begin
    if (!rst_n_i) begin
      rise_q <= 1'b0;
      expected_q <= 1'b0;
      checked_q <= 1'b0;
      bc0_errors_q <= '0;
    end else begin
      rise_q <= bc0_rise;
      expected_q <= phase_b_q && crossing_q == LastCrossing;
      checked_q <= phase_known_q;
      if (checked_q && rise_q != expected_q && bc0_errors_q != 16'hFFFF)
        bc0_errors_q <= bc0_errors_q + 16'd1;
    end
  end

  // Frame markers
  // Bit k is high k cycles after the frame cycle.
  logic [15:0] frame_q;

  always_ff @(posedge clk_i) begin
    if (!rst_n_i)
      frame_q <= '0;
    else
      frame_q <= {frame_q[14:0], next_phase_b & phase_known_q};
  end

  // Column copies
  // One register per partition column drives that column's slice and south-band banks.
  logic [3:0] column_rst_n_q;
  logic [3:0] column_frame_q;
  logic [3:0] column_phase_a_q;

  always_ff @(posedge clk_i) begin
    column_rst_n_q <= {4{rst_n_i}};
  end

  always_ff @(posedge clk_i) begin
    if (!rst_n_i) begin
      column_frame_q <= '0;
      column_phase_a_q <= '0;
    end else begin
      column_frame_q <= {4{next_phase_b & phase_known_q}};
      column_phase_a_q <= {4{~next_phase_b}};
    end
  end

  always_ff @(posedge clk_i) begin
    run_q <= cfg_run_i;
  end

  assign l1a_o = l1a_q;
  assign crossing_o = crossing_q;
  assign phase_known_o = phase_known_q;
  assign run_active_o = run_q & phase_known_q;
  assign bc0_errors_o = bc0_errors_q;
  assign frame_o = frame_q[0];
  assign marker_o = frame_q[15:10];
  assign column_rst_n_o = column_rst_n_q;
  assign column_frame_o = column_frame_q;
  assign column_phase_a_o = column_phase_a_q;

endmodule
