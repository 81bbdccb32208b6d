// Two-flop reset synchronizer, bypassed in test mode

module reset_sync (
  input  logic clk_i,
  input  logic rst_n_i,
  input  logic test_mode_i,
  output logic rst_n_o
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk_i) begin
    stage1 <= rst_n_i;
    stage2 <= stage1;
  end

  assign rst_n_o = test_mode_i ? rst_n_i : stage2;

endmodule
