// ==========================================================================
// lane_walker.sv : run-length walk over a zigzag nonzero bitmap
// ==========================================================================

module lane_walker (
  input  logic        clk,
  input  logic        reset,

  input  logic        load,
  input  logic [62:0] load_flags,
  input  logic        step,

  output logic        busy,
  output logic [1:0]  kind,
  output logic [3:0]  run,
  output logic [5:0]  position
);

  localparam logic [1:0] KIND_SYMBOL = 2'd0;
  localparam logic [1:0] KIND_ZRL    = 2'd1;
  localparam logic [1:0] KIND_EOB    = 2'd2;

  // flags[0] stands for zigzag position base
  logic [62:0] flags;
  logic [5:0]  base;
  logic        eob_pending;

  logic [15:0] window;
  logic [15:0] select;
  logic        window_any;
  logic        flags_any;
  logic [4:0]  hop;
  logic [62:0] shifted;

  // ------------------------------------------------------------------------
  // Next nonzero within 16 positions
  // ------------------------------------------------------------------------

  assign window     = flags[15:0];
  assign window_any = |window;
  assign flags_any  = |flags;

  // One-hot of the first nonzero. With none in the window the select
  // falls on the 16th position, which is the ZRL hop.
  always_comb begin
    for (int k = 0; k < 15; k++) begin
      select[k] = window[k] & ~(|(window & 16'((17'd1 << k) - 17'd1)));
    end
    select[15] = ~(|window[14:0]);
  end

  always_comb begin
    run = 4'd0;
    for (int k = 0; k < 16; k++) begin
      if (select[k]) begin
        run = 4'(k);
      end
    end
  end

  assign hop      = window_any ? {1'b0, run} + 5'd1 : 5'd16;
  assign position = base + {2'b00, run};

  always_comb begin
    for (int i = 0; i < 63; i++) begin
      shifted[i] = 1'b0;
      for (int k = 0; k < 16; k++) begin
        if (i + k + 1 < 63) begin
          shifted[i] = shifted[i] | (select[k] & flags[i+k+1]);
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Symbol kind
  // ------------------------------------------------------------------------

  assign busy = flags_any | eob_pending;

  always_comb begin
    if (!flags_any) begin
      kind = KIND_EOB;
    end else if (!window_any) begin
      kind = KIND_ZRL;
    end else begin
      kind = KIND_SYMBOL;
    end
  end

  // ------------------------------------------------------------------------
  // State
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      flags       <= '0;
      eob_pending <= 1'b0;
    end else if (load) begin
      flags       <= load_flags;
      base        <= 6'd1;
      eob_pending <= ~load_flags[62];
    end else if (step) begin
      if (flags_any) begin
        flags <= shifted;
        base  <= base + {1'b0, hop};
      end else begin
        eob_pending <= 1'b0;
      end
    end
  end

endmodule
