// ==========================================================================
// scan_shift_check.sv : scan shift patterns and their checks
// ==========================================================================

module scan_shift_check #(
  parameter int CHAINS = 32
) (
  output logic              clock,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int REPORTS = 8;

  // ------------------------------------------------------------------------
  // Chain data
  // ------------------------------------------------------------------------

  // One word a chain from the netlist trace: bit 16 is set when the chain
  // inverts, bits 15:0 hold its flop count.
  logic [16:0] chain_data [CHAINS];
  int          length     [CHAINS];
  logic        inverted   [CHAINS];
  int          longest;
  int          flops;

  initial begin : load
    string path;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan shift: no chain file given (+chains=FILE)");
    end
    $readmemh(path, chain_data);
    longest = 0;
    flops   = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_data[chain]) || chain_data[chain][15:0] == 0) begin
        $fatal(1, "scan shift: %s holds no length for chain %0d", path, chain);
      end
      length[chain]   = chain_data[chain][15:0];
      inverted[chain] = chain_data[chain][16];
      longest         = (length[chain] > longest) ? length[chain] : longest;
      flops          += length[chain];
    end
  end

  // ------------------------------------------------------------------------
  // Pattern
  // ------------------------------------------------------------------------

  // Zeros fill every chain, a single one follows them and then 0011 repeats.
  // The one comes after as many zeros as the longest chain holds, so a chain
  // that is short by any count shows it early, inside the checked window.
  int walk;
  int shifts;

  function automatic logic pattern(input int shift);
    if (shift < walk) begin
      return 1'b0;
    end
    if (shift == walk) begin
      return 1'b1;
    end
    if (shift < walk + 4) begin
      return 1'b0;
    end
    return logic'(((shift - walk - 4) >> 1) & 1);
  endfunction

  // ------------------------------------------------------------------------
  // Shift and check
  // ------------------------------------------------------------------------

  int mismatches [CHAINS];
  int first_one  [CHAINS];
  int reported;
  int failed;

  initial begin : shift
    logic expected;
    logic observed;
    clock    = 1'b0;
    scan_in  = '0;
    reported = 0;
    #1ns;
    walk   = longest;
    shifts = walk + 4 + longest + 16;
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      first_one[chain]  = -1;
    end

    // Stimulus changes after the falling edge, and scan_out is sampled a
    // nanosecond before the rising edge, so zero-delay cells never race.
    for (int shift = 0; shift < shifts; shift++) begin
      scan_in = {CHAINS{pattern(shift)}};
      #4ns;
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed = scan_out[chain] ^ inverted[chain];
        if (observed === 1'b1 && first_one[chain] < 0 && shift >= walk) begin
          first_one[chain] = shift;
        end
        if (shift >= length[chain]) begin
          expected = pattern(shift - length[chain]) ^ inverted[chain];
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            reported++;
            if (reported <= REPORTS) begin
              $display("scan shift: scan_out[%0d] is %b at shift %0d, expected %b", chain, scan_out[chain], shift, expected);
            end
          end
        end
      end
      #1ns;
      clock = 1'b1;
      #5ns;
      clock = 1'b0;
    end

    // Summary
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] != 0) begin
        failed++;
        if (first_one[chain] < 0) begin
          $display("scan shift: chain %0d failed %0d checks, its single one never came out, expected after %0d shifts",
                   chain, mismatches[chain], length[chain]);
        end else begin
          $display("scan shift: chain %0d failed %0d checks, its single one first came out after %0d shifts, expected %0d",
                   chain, mismatches[chain], first_one[chain] - walk, length[chain]);
        end
      end
    end
    $display("scan shift: %0d chains, %0d flops, %0d shifts, %0d chains failed", CHAINS, flops, shifts, failed);
    if (failed != 0) begin
      $fatal(1, "SCAN SHIFT FAIL");
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
