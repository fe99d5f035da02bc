// ==========================================================================
// scan_shift_lane_tb.sv : scan shift through the placed lane netlist
// ==========================================================================

module scan_shift_lane_tb;

  logic        clock;
  logic [31:0] scan_in;
  logic [31:0] scan_out;

  // Function inputs stay open, so an X on any of them must not reach a
  // chain while shift mode holds scan_en and test_mode at 1.
  lane dut (
    .clk_core  (clock),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  scan_shift_check #(.CHAINS(32)) check (
    .clock    (clock),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
