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
  logic functional;

  // Assertion and release both pass the two stages, so the domain enters
  // and leaves reset only on its own clock edges.
  always_ff @(posedge clk) begin
    stage1_n <= rst_in_n;
    stage2_n <= stage1_n;
  end

  // Test bypass
  //
  // The bypass mux is built from kit cells, because synthesis may add a
  // consensus term that lets the raw reset reach the domain with test_mode
  // at 0.
  INVx1_ASAP7_75t_L u_functional (
    .A (test_mode),
    .Y (functional)
  );

  AO22x1_ASAP7_75t_L u_bypass (
    .A1 (test_mode),
    .A2 (rst_in_n),
    .B1 (functional),
    .B2 (stage2_n),
    .Y  (rst_out_n)
  );

endmodule
