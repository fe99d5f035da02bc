// ==========================================================================
// lane_symbolizer2.sv : pass-2 symbols and magnitude bits, one per cycle
// ==========================================================================

module lane_symbolizer2 (
  input  logic          clk,
  input  logic          reset,
  input  logic          test_enable,

  input  logic          hold_full,
  input  logic [703:0]  hold_values,
  input  logic [63:0]   hold_nonzero,
  input  logic [1:0]    hold_component,
  input  logic          hold_first,
  input  logic          hold_last,
  output logic          hold_take,

  input  logic          space_ok,
  input  logic          flush_ok,
  output logic          flush_issued,

  output logic          symbol_valid,
  output logic          symbol_flush,
  output logic          symbol_class,
  output logic [7:0]    symbol_index,
  output logic [10:0]   symbol_extra,
  output logic [3:0]    symbol_extra_size
);

  // The walker's kinds (symbol, ZRL, EOB) widened by DC and flush
  localparam logic [2:0] KIND_SYMBOL = 3'd0;
  localparam logic [2:0] KIND_ZRL    = 3'd1;
  localparam logic [2:0] KIND_DC     = 3'd3;
  localparam logic [2:0] KIND_FLUSH  = 3'd4;

  logic [703:0] zigzag_values;
  logic [63:0]  zigzag_nonzero;
  logic [10:0]  ac_values [1:63];
  logic         block_class;
  logic         values_clk;

  logic         walker_busy;
  logic         walker_step;
  logic [1:0]   walker_kind;
  logic [3:0]   walker_run;
  logic [5:0]   walker_position;

  logic         flush_pending;
  logic         gap;
  logic         emit_flush;

  logic [10:0]  predictor [3];
  logic [10:0]  dc_value;
  logic [10:0]  dc_reference;
  logic [11:0]  dc_difference;

  logic         s1_valid;
  logic [2:0]   s1_kind;
  logic [3:0]   s1_run;
  logic [5:0]   s1_position;
  logic         s1_class;
  logic [11:0]  s1_difference;
  logic [11:0]  s1_value;

  logic         s2_valid;
  logic [2:0]   s2_kind;
  logic [3:0]   s2_run;
  logic         s2_class;
  logic         s2_negative;
  logic [10:0]  s2_magnitude;
  logic [3:0]   s2_size;
  logic [10:0]  s2_mask;

  // ------------------------------------------------------------------------
  // Block take and walk
  // ------------------------------------------------------------------------

  // Nothing is issued while the output FIFO lacks room for every word that
  // the stages below can still produce. After the flush of an interval one
  // cycle stays empty, for the packer's second word of the tail.
  assign walker_step  = space_ok & walker_busy;
  assign emit_flush   = space_ok & ~walker_busy & flush_pending & flush_ok;
  assign hold_take    = space_ok & ~walker_busy & ~flush_pending & ~gap & hold_full;
  assign flush_issued = emit_flush;

  lane_zigzag #(.WIDTH(11)) u_values_order (
    .natural_order (hold_values),
    .zigzag_order  (zigzag_values)
  );

  lane_zigzag #(.WIDTH(1)) u_nonzero_order (
    .natural_order (hold_nonzero),
    .zigzag_order  (zigzag_nonzero)
  );

  clock_gate u_values_gate (
    .clk         (clk),
    .enable      (hold_take),
    .test_enable (test_enable),
    .gclk        (values_clk)
  );

  always_ff @(posedge values_clk) begin
    for (int position = 1; position < 64; position++) begin
      ac_values[position] <= zigzag_values[11*position +: 11];
    end
    block_class <= hold_component != 2'd0;
  end

  lane_walker u_walker (
    .clk        (clk),
    .reset      (reset),
    .load       (hold_take),
    .load_flags (zigzag_nonzero[63:1]),
    .step       (walker_step),
    .busy       (walker_busy),
    .kind       (walker_kind),
    .run        (walker_run),
    .position   (walker_position)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      flush_pending <= 1'b0;
      gap           <= 1'b0;
    end else begin
      gap <= emit_flush;
      if (hold_take) begin
        flush_pending <= hold_last;
      end else if (emit_flush) begin
        flush_pending <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------------
  // DC difference
  // ------------------------------------------------------------------------

  // Predictors restart at 0 with the first block of every interval.
  assign dc_value      = hold_values[10:0];
  assign dc_reference  = hold_first ? 11'd0 : predictor[hold_component];
  assign dc_difference = {dc_value[10], dc_value} - {dc_reference[10], dc_reference};

  always_ff @(posedge clk) begin
    if (hold_take) begin
      for (int component = 0; component < 3; component++) begin
        if (hold_component == 2'(component)) begin
          predictor[component] <= dc_value;
        end else if (hold_first) begin
          predictor[component] <= 11'd0;
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Stage 1: symbol kind and coefficient
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= walker_step | emit_flush | hold_take;
    end
  end

  always_ff @(posedge clk) begin
    if (hold_take) begin
      s1_kind <= KIND_DC;
    end else if (emit_flush) begin
      s1_kind <= KIND_FLUSH;
    end else begin
      s1_kind <= {1'b0, walker_kind};
    end
    s1_run        <= walker_run;
    s1_position   <= walker_position;
    s1_class      <= hold_take ? (hold_component != 2'd0) : block_class;
    s1_difference <= dc_difference;
  end

  // ------------------------------------------------------------------------
  // Stage 2: magnitude
  // ------------------------------------------------------------------------

  assign s1_value = (s1_kind == KIND_DC) ? s1_difference : {ac_values[s1_position][10], ac_values[s1_position]};

  always_ff @(posedge clk) begin
    if (reset) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_kind      <= s1_kind;
    s2_run       <= s1_run;
    s2_class     <= s1_class;
    s2_negative  <= s1_value[11];
    s2_magnitude <= s1_value[11] ? 11'(-s1_value) : s1_value[10:0];
  end

  // ------------------------------------------------------------------------
  // Stage 3: symbol word
  // ------------------------------------------------------------------------

  always_comb begin
    s2_size = 4'd0;
    for (int b = 0; b < 11; b++) begin
      if (s2_magnitude[b]) begin
        s2_size = 4'(b + 1);
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 11; b++) begin
      s2_mask[b] = b < s2_size;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      symbol_valid <= 1'b0;
    end else begin
      symbol_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    symbol_flush <= s2_kind == KIND_FLUSH;
    symbol_class <= s2_class;
    case (s2_kind)
      KIND_SYMBOL : symbol_index <= {s2_run, s2_size};
      KIND_DC     : symbol_index <= {s2_size, 4'hF};
      KIND_ZRL    : symbol_index <= 8'hF0;
      default     : symbol_index <= 8'h00;
    endcase
    if (s2_kind == KIND_SYMBOL || s2_kind == KIND_DC) begin
      symbol_extra      <= (s2_negative ? ~s2_magnitude : s2_magnitude) & s2_mask;
      symbol_extra_size <= s2_size;
    end else begin
      symbol_extra      <= 11'd0;
      symbol_extra_size <= 4'd0;
    end
  end

endmodule
