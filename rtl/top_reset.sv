// ==========================================================================
// top_reset.sv : reset synchronizers of the core and register domains
// ==========================================================================

module top_reset (
  input  logic clk_core,
  input  logic clk_cfg,
  input  logic rst_core_n,
  input  logic rst_cfg_n,
  input  logic test_mode,
  output logic core_rst_n,
  output logic cfg_rst_n
);

  reset_sync u_core_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_cfg_sync (
    .clk       (clk_cfg),
    .rst_in_n  (rst_cfg_n),
    .test_mode (test_mode),
    .rst_out_n (cfg_rst_n)
  );

endmodule
