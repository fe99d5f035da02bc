// ==========================================================================
// scan_shift_fitzroy_tb.sv : scan shift through the placed top netlist
// ==========================================================================

module scan_shift_fitzroy_tb;

  logic         clock;
  logic [167:0] scan_in;
  logic [167:0] scan_out;

  // Both clocks run at the shift period, and function inputs stay open, so
  // an X on any of them must not reach a chain in shift mode.
  fitzroy dut (
    .clk_core  (clock),
    .clk_cfg   (clock),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  scan_shift_check #(.CHAINS(168)) check (
    .clock    (clock),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
