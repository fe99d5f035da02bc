// ==========================================================================
// lane_reader2.sv : pass-2 block reads from the lane's quarters
// ==========================================================================

module lane_reader2 (
  input  logic          clk,
  input  logic          reset,
  input  logic          test_enable,
  input  logic [2:0]    cfg_layout,

  input  logic          grant_valid,
  input  logic          grant_tile,
  input  logic [5:0]    grant_blocks,

  output logic          rd_valid,
  output logic [5:0]    rd_slot,
  input  logic          rd_rvalid,
  input  logic [2:0]    rd_rrow,
  input  logic [127:0]  rd_rdata,

  output logic          close_valid,
  output logic          close_tile,
  output logic [5:0]    close_blocks,

  output logic          hold_full,
  output logic [703:0]  hold_values,
  output logic [63:0]   hold_nonzero,
  output logic [1:0]    hold_component,
  output logic          hold_first,
  output logic          hold_last,
  input  logic          hold_take
);

  // Grant queue, two quarters at most
  logic [1:0]  queue_valid;
  logic [1:0]  queue_tile;
  logic [5:0]  queue_blocks [2];

  logic [4:0]  slot;
  logic [2:0]  mcu_position;
  logic [2:0]  mcu_blocks;
  logic [3:0]  requests_left;
  logic [3:0]  responses_left;
  logic        fetching;
  logic        fetch_start;
  logic        response_last;

  logic [7:0]  row_clk;

  // ------------------------------------------------------------------------
  // Grants
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_valid <= 2'b00;
    end else begin
      if (response_last && hold_last) begin
        queue_valid[0] <= queue_valid[1] | grant_valid;
        queue_valid[1] <= queue_valid[1] & grant_valid;
      end else if (grant_valid) begin
        queue_valid[0] <= 1'b1;
        queue_valid[1] <= queue_valid[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (response_last && hold_last) begin
      queue_tile[0]   <= queue_valid[1] ? queue_tile[1] : grant_tile;
      queue_blocks[0] <= queue_valid[1] ? queue_blocks[1] : grant_blocks;
      queue_tile[1]   <= grant_tile;
      queue_blocks[1] <= grant_blocks;
    end else if (grant_valid) begin
      if (queue_valid[0]) begin
        queue_tile[1]   <= grant_tile;
        queue_blocks[1] <= grant_blocks;
      end else begin
        queue_tile[0]   <= grant_tile;
        queue_blocks[0] <= grant_blocks;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Block position
  // ------------------------------------------------------------------------

  always_comb begin
    case (cfg_layout)
      3'd1    : mcu_blocks = 3'd3;
      3'd2    : mcu_blocks = 3'd4;
      3'd3    : mcu_blocks = 3'd4;
      3'd4    : mcu_blocks = 3'd6;
      default : mcu_blocks = 3'd1;
    endcase
  end

  // The next fetch starts in the cycle that the held block is taken, and
  // its first request goes out in the same cycle.
  assign fetch_start = queue_valid[0] & ~fetching & (~hold_full | hold_take);

  always_ff @(posedge clk) begin
    if (reset) begin
      slot         <= 5'd0;
      mcu_position <= 3'd0;
    end else if (response_last) begin
      if (hold_last) begin
        slot         <= 5'd0;
        mcu_position <= 3'd0;
      end else begin
        slot         <= slot + 5'd1;
        mcu_position <= (mcu_position == mcu_blocks - 3'd1) ? 3'd0 : mcu_position + 3'd1;
      end
    end
  end

  // Components follow the block order of an MCU, Y blocks first.
  always_ff @(posedge clk) begin
    if (fetch_start) begin
      hold_first <= slot == 5'd0;
      hold_last  <= {1'b0, slot} == queue_blocks[0] - 6'd1;
      case (cfg_layout)
        3'd1    : hold_component <= mcu_position[1:0];
        3'd2    : hold_component <= (mcu_position < 3'd2) ? 2'd0 : 2'(mcu_position - 3'd1);
        3'd3    : hold_component <= (mcu_position < 3'd2) ? 2'd0 : 2'(mcu_position - 3'd1);
        3'd4    : hold_component <= (mcu_position < 3'd4) ? 2'd0 : 2'(mcu_position - 3'd3);
        default : hold_component <= 2'd0;
      endcase
    end
  end

  // ------------------------------------------------------------------------
  // Row requests and responses
  // ------------------------------------------------------------------------

  assign rd_valid      = fetch_start | (requests_left != 4'd0);
  assign rd_slot       = {queue_tile[0], slot};
  assign response_last = rd_rvalid & (responses_left == 4'd1);

  always_ff @(posedge clk) begin
    if (reset) begin
      fetching       <= 1'b0;
      requests_left  <= 4'd0;
      responses_left <= 4'd0;
      hold_full      <= 1'b0;
    end else begin
      if (fetch_start) begin
        fetching       <= 1'b1;
        requests_left  <= 4'd7;
        responses_left <= 4'd8;
      end else begin
        if (rd_valid) begin
          requests_left <= requests_left - 4'd1;
        end
        if (rd_rvalid) begin
          responses_left <= responses_left - 4'd1;
        end
        if (response_last) begin
          fetching <= 1'b0;
        end
      end

      if (response_last) begin
        hold_full <= 1'b1;
      end else if (hold_take) begin
        hold_full <= 1'b0;
      end
    end
  end

  // The quarter is handed back once its last block is in the hold register.
  always_ff @(posedge clk) begin
    if (reset) begin
      close_valid <= 1'b0;
    end else begin
      close_valid <= response_last & hold_last;
    end
  end

  always_ff @(posedge clk) begin
    if (response_last) begin
      close_tile   <= queue_tile[0];
      close_blocks <= queue_blocks[0];
    end
  end

  // ------------------------------------------------------------------------
  // Hold register, one gated row at a time
  // ------------------------------------------------------------------------

  for (genvar row = 0; row < 8; row++) begin : g_row
    logic [87:0] values;
    logic [7:0]  nonzero;

    clock_gate u_row_gate (
      .clk         (clk),
      .enable      (rd_rvalid && rd_rrow == 3'(row)),
      .test_enable (test_enable),
      .gclk        (row_clk[row])
    );

    always_ff @(posedge row_clk[row]) begin
      for (int column = 0; column < 8; column++) begin
        values[11*column +: 11] <= rd_rdata[16*column +: 11];
        nonzero[column]         <= rd_rdata[16*column +: 16] != 16'd0;
      end
    end

    assign hold_values[88*row +: 88] = values;
    assign hold_nonzero[8*row +: 8]  = nonzero;
  end

endmodule
