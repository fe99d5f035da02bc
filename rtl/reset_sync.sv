// ==========================================================================
// reset_sync.sv : two-stage reset synchronizer with test bypass
// ==========================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1_n;
  logic stage2_n;

  // Assertion and release both pass the two stages, so the domain enters
  // and leaves reset only on its own clock edges.
  always_ff @(posedge clk) begin
    stage1_n <= rst_in_n;
    stage2_n <= stage1_n;
  end

  assign rst_out_n = test_mode ? rst_in_n : stage2_n;

endmodule
