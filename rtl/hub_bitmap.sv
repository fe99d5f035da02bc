// ==========================================================================
// hub_bitmap.sv : block bitmaps from lane rows, bitmap bank
// ==========================================================================

module hub_bitmap (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         clear,
  input  logic [7:0]   phase_hot,

  // lane writes at the edge stage
  input  logic [3:0]   edge_wr_valid,
  input  logic [23:0]  edge_wr_slot,
  input  logic [511:0] edge_wr_data,

  // reader, at position 4
  input  logic         read_ce,
  input  logic [7:0]   read_addr,
  output logic [63:0]  read_bitmap,
  output logic [3:0]   pending_valid,
  output logic [23:0]  pending_slot,

  // table builder
  input  logic         bm_grant,
  input  logic         bm_ce,
  input  logic         bm_we,
  input  logic [7:0]   bm_addr,
  input  logic [63:0]  bm_wdata,
  output logic [63:0]  bm_rdata
);

  logic [7:0]  nonzero     [4];
  logic [7:0]  row_hot     [4];
  logic [2:0]  row_count   [4];
  logic [63:0] gathered    [4];
  logic [63:0] completed   [4];
  logic [63:0] pending_map [4];
  logic [3:0]  block_done;
  logic [3:0]  writer_turn;
  logic [3:0]  flush;

  logic        pin_ce_next;
  logic        pin_we_next;
  logic [7:0]  pin_addr_next;
  logic [63:0] pin_wdata_next;
  logic        pin_clk;
  logic        pin_ce;
  logic        pin_we;
  logic [7:0]  pin_addr;
  logic [63:0] pin_wdata;

  logic        bank_ce;
  logic        bank_we;
  logic [7:0]  bank_addr;
  logic [63:0] bank_wdata;
  logic [63:0] bank_rdata;

  // ------------------------------------------------------------------------
  // Bitmap gathering
  // ------------------------------------------------------------------------

  // The row at the edge stage goes to bank (slot_phase + j), which is the
  // row number of the block, and lane j owns the bitmap bank when that row
  // is 0.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int column = 0; column < 8; column++) begin
        nonzero[lane][column] = |edge_wr_data[128*lane + 16*column +: 16];
      end

      for (int row = 0; row < 8; row++) begin
        row_hot[lane][row] = phase_hot[(row - lane) & 7];
      end

      for (int row = 0; row < 8; row++) begin
        completed[lane][8*row +: 8] = row_hot[lane][row] ? nonzero[lane] : gathered[lane][8*row +: 8];
      end

      block_done[lane]  = edge_wr_valid[lane] && row_count[lane] == 3'd7;
      writer_turn[lane] = phase_hot[(8 - lane) & 7];
      flush[lane]       = writer_turn[lane] && pending_valid[lane];
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    always_ff @(posedge clk_core) begin
      if (!rst_n || clear) begin
        row_count[lane] <= 3'd0;
      end else if (edge_wr_valid[lane]) begin
        row_count[lane] <= row_count[lane] + 3'd1;
      end
    end

    always_ff @(posedge clk_core) begin
      if (edge_wr_valid[lane]) begin
        gathered[lane] <= completed[lane];
      end
    end

    // A completed bitmap waits at most one rotation for its turn, and the
    // next block of the lane needs eight cycles, so one entry is enough.
    always_ff @(posedge clk_core) begin
      if (block_done[lane]) begin
        pending_map[lane]        <= completed[lane];
        pending_slot[6*lane +: 6] <= edge_wr_slot[6*lane +: 6];
      end
    end

    always_ff @(posedge clk_core) begin
      if (!rst_n || clear) begin
        pending_valid[lane] <= 1'b0;
      end else if (block_done[lane]) begin
        pending_valid[lane] <= 1'b1;
      end else if (flush[lane]) begin
        pending_valid[lane] <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Bank pins
  // ------------------------------------------------------------------------

  always_comb begin
    pin_ce_next    = phase_hot[4] & read_ce;
    pin_we_next    = 1'b0;
    pin_addr_next  = {8{phase_hot[4]}} & read_addr;
    pin_wdata_next = 64'd0;
    for (int lane = 0; lane < 4; lane++) begin
      pin_ce_next    = pin_ce_next | flush[lane];
      pin_we_next    = pin_we_next | flush[lane];
      pin_addr_next  = pin_addr_next | ({8{writer_turn[lane]}} & {pending_slot[6*lane+5], 2'(lane), pending_slot[6*lane +: 5]});
      pin_wdata_next = pin_wdata_next | ({64{writer_turn[lane]}} & pending_map[lane]);
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      pin_ce <= 1'b0;
    end else begin
      pin_ce <= pin_ce_next;
    end
  end

  clock_gate u_pin_gate (
    .clk         (clk_core),
    .enable      (pin_ce_next),
    .test_enable (test_enable),
    .gclk        (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    pin_we    <= pin_we_next;
    pin_addr  <= pin_addr_next;
    pin_wdata <= pin_wdata_next;
  end

  // The builder drives the bank straight from its own registers, so that
  // its reads keep a latency of one cycle.
  assign bank_ce    = bm_grant ? bm_ce    : pin_ce;
  assign bank_we    = bm_grant ? bm_we    : pin_we;
  assign bank_addr  = bm_grant ? bm_addr  : pin_addr;
  assign bank_wdata = bm_grant ? bm_wdata : pin_wdata;

  mem_256x64 u_bank (
    .clk   (clk_core),
    .ce    (bank_ce),
    .we    (bank_we),
    .addr  (bank_addr),
    .wdata (bank_wdata),
    .rdata (bank_rdata)
  );

  assign read_bitmap = bank_rdata;
  assign bm_rdata    = bank_rdata;

endmodule
