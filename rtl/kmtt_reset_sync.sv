// ============================================================================
// kmtt_reset_sync.sv : reset synchronizer with test bypass
// ============================================================================

module kmtt_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  // The raw reset is sampled as data, so only stage1 sees the asynchronous
  // input. Assertion and release both take two edges.
  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  // Test bypass
  assign rst_n_out = test_mode ? rst_n_in : stage2;

endmodule
