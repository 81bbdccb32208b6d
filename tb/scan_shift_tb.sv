// Scan shift through every chain of a netlist
`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_shift_chains.svh"

  localparam int PERIOD_NS = 50;
  localparam int EXTRA = 1024;
  localparam int MAX_RUN = 8;

  function automatic int longest();
    int value = 0;
    for (int c = 0; c < CHAINS; c++)
      if (LENGTH[c] > value)
        value = LENGTH[c];
    return value;
  endfunction

  localparam int CYCLES = longest() + EXTRA;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic pattern [CHAINS][CYCLES];
  int compared [CHAINS];
  int errors [CHAINS];
  int first_error [CHAINS];

  scan_shift_dut dut (
    .clk(clk),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(PERIOD_NS / 2) clk = ~clk;

  // Pattern: runs of 1 to MAX_RUN equal bits, so that a stuck, inverting,
  // short or long chain shows within a few runs
  initial begin
    int seed;
    int state;
    int left;
    logic value;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    for (int c = 0; c < CHAINS; c++) begin
      state = seed * 7919 + c * 104729 + 1;
      value = 1'b0;
      left = 0;
      for (int t = 0; t < CYCLES; t++) begin
        if (left == 0) begin
          state = state * 1103515245 + 12345;
          left = 1 + ((state >>> 16) & 32'h7fff) % MAX_RUN;
          value = ~value;
        end
        pattern[c][t] = value;
        left--;
      end
      compared[c] = 0;
      errors[c] = 0;
      first_error[c] = -1;
    end
  end

  // Shift and compare. After edge e the chain's last flop holds the bit
  // that went in before edge e - LENGTH + 1.
  initial begin
    int failed;
    failed = 0;
    #1;
    for (int c = 0; c < CHAINS; c++)
      scan_in[c] = pattern[c][0];

    for (int edge_count = 1; edge_count < CYCLES; edge_count++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (edge_count >= LENGTH[c]) begin
          compared[c]++;
          if (scan_out[c] !== pattern[c][edge_count - LENGTH[c]]) begin
            errors[c]++;
            if (first_error[c] < 0)
              first_error[c] = edge_count;
          end
        end
        scan_in[c] = pattern[c][edge_count];
      end
    end

    // Report
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d  length %0d  compared %0d  errors %0d%s", c, LENGTH[c], compared[c], errors[c],
               first_error[c] < 0 ? "" : $sformatf("  first error after edge %0d", first_error[c]));
      if (errors[c] != 0 || compared[c] < EXTRA)
        failed++;
    end
    if (failed != 0)
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    else
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    $finish;
  end

endmodule
