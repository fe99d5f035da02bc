// ==========================================================================
// hub_crossbar.sv : lane ports to tile banks by slot rotation
// ==========================================================================

module hub_crossbar (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         abort,

  // lane ports
  output logic [11:0]  bank_phase,
  input  logic [3:0]   wr_valid,
  input  logic [23:0]  wr_slot,
  input  logic [511:0] wr_data,
  input  logic [3:0]   rd_valid,
  input  logic [23:0]  rd_slot,
  output logic [3:0]   rd_rvalid,
  output logic [11:0]  rd_rrow,
  output logic [511:0] rd_rdata,

  // reader and dealer position
  input  logic         port_ce,
  input  logic         port_we,
  input  logic [7:0]   port_addr,
  input  logic [127:0] port_wdata,
  output logic [127:0] port_rdata,

  // rotation and lane writes for the bitmaps
  output logic [7:0]   phase_hot,
  output logic [3:0]   edge_wr_valid,
  output logic [23:0]  edge_wr_slot,
  output logic [511:0] edge_wr_data
);

  logic [2:0]   slot_phase;
  logic [3:0]   edge_rd_valid;
  logic [23:0]  edge_rd_slot;

  logic [4:0]   source_ce;
  logic [4:0]   source_we;
  logic [7:0]   source_addr  [5];
  logic [127:0] source_wdata [5];

  logic [7:0]   bank_ce_next;
  logic [7:0]   bank_we_next;
  logic [7:0]   bank_addr_next  [8];
  logic [127:0] bank_wdata_next [8];
  logic [7:0]   bank_clk;
  logic [7:0]   bank_ce;
  logic [127:0] bank_rdata [8];

  logic [3:0]   read_at_pins;
  logic [3:0]   read_at_data;
  logic [3:0]   return_clk;
  logic [127:0] return_next [4];

  // ------------------------------------------------------------------------
  // Slot rotation
  // ------------------------------------------------------------------------

  // slot_phase is the rotation that the bank pins take in the next cycle.
  // Bank b then serves position (b - slot_phase) mod 8: lanes 0 to 3, and
  // the reader or the dealer at position 4.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      slot_phase <= 3'd0;
      phase_hot  <= 8'h01;
    end else begin
      slot_phase <= slot_phase + 3'd1;
      phase_hot  <= {phase_hot[6:0], phase_hot[7]};
    end
  end

  // bank_phase leads slot_phase by the edge stage, so a request made at a
  // lane port with bank_phase b meets bank b at the pins.
  for (genvar lane = 0; lane < 4; lane++) begin : g_phase
    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        bank_phase[3*lane +: 3] <= 3'(lane + 1);
      end else begin
        bank_phase[3*lane +: 3] <= slot_phase + 3'(lane + 2);
      end
    end
  end

  // ------------------------------------------------------------------------
  // Edge stage
  // ------------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    edge_wr_slot <= wr_slot;
    edge_wr_data <= wr_data;
    edge_rd_slot <= rd_slot;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n || abort) begin
      edge_wr_valid <= 4'd0;
      edge_rd_valid <= 4'd0;
    end else begin
      edge_wr_valid <= wr_valid;
      edge_rd_valid <= rd_valid;
    end
  end

  // ------------------------------------------------------------------------
  // Sources by position
  // ------------------------------------------------------------------------

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      source_ce[lane]    = edge_wr_valid[lane] | edge_rd_valid[lane];
      source_we[lane]    = edge_wr_valid[lane];
      source_wdata[lane] = edge_wr_data[128*lane +: 128];
      if (edge_wr_valid[lane]) begin
        source_addr[lane] = {edge_wr_slot[6*lane+5], 2'(lane), edge_wr_slot[6*lane +: 5]};
      end else begin
        source_addr[lane] = {edge_rd_slot[6*lane+5], 2'(lane), edge_rd_slot[6*lane +: 5]};
      end
    end

    source_ce[4]    = port_ce;
    source_we[4]    = port_we;
    source_addr[4]  = port_addr;
    source_wdata[4] = port_wdata;
  end

  // ------------------------------------------------------------------------
  // Bank pins
  // ------------------------------------------------------------------------

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_ce_next[bank]    = 1'b0;
      bank_we_next[bank]    = 1'b0;
      bank_addr_next[bank]  = 8'd0;
      bank_wdata_next[bank] = 128'd0;
      for (int position = 0; position < 5; position++) begin
        bank_ce_next[bank]    = bank_ce_next[bank] | (phase_hot[(bank - position) & 7] & source_ce[position]);
        bank_we_next[bank]    = bank_we_next[bank] | (phase_hot[(bank - position) & 7] & source_we[position]);
        bank_addr_next[bank]  = bank_addr_next[bank] | ({8{phase_hot[(bank - position) & 7]}} & source_addr[position]);
        bank_wdata_next[bank] = bank_wdata_next[bank] | ({128{phase_hot[(bank - position) & 7]}} & source_wdata[position]);
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      bank_ce <= 8'd0;
    end else begin
      bank_ce <= bank_ce_next;
    end
  end

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    clock_gate u_pin_gate (
      .clk         (clk_core),
      .enable      (bank_ce_next[bank]),
      .test_enable (test_enable),
      .gclk        (bank_clk[bank])
    );

    logic         pin_we;
    logic [7:0]   pin_addr;
    logic [127:0] pin_wdata;

    always_ff @(posedge bank_clk[bank]) begin
      pin_we    <= bank_we_next[bank];
      pin_addr  <= bank_addr_next[bank];
      pin_wdata <= bank_wdata_next[bank];
    end

    mem_256x128 u_bank (
      .clk   (clk_core),
      .ce    (bank_ce[bank]),
      .we    (pin_we),
      .addr  (pin_addr),
      .wdata (pin_wdata),
      .rdata (bank_rdata[bank])
    );
  end

  // ------------------------------------------------------------------------
  // Read returns
  // ------------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    if (!rst_n || abort) begin
      read_at_pins <= 4'd0;
      read_at_data <= 4'd0;
      rd_rvalid    <= 4'd0;
    end else begin
      read_at_pins <= edge_rd_valid;
      read_at_data <= read_at_pins;
      rd_rvalid    <= read_at_data;
    end
  end

  // Read data leaves the banks two cycles after the rotation that sent the
  // request, so lane j takes bank (slot_phase - 2 + j) mod 8.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      return_next[lane] = 128'd0;
      for (int bank = 0; bank < 8; bank++) begin
        return_next[lane] = return_next[lane] | ({128{phase_hot[(bank + 2 - lane) & 7]}} & bank_rdata[bank]);
      end
    end

    port_rdata = 128'd0;
    for (int bank = 0; bank < 8; bank++) begin
      port_rdata = port_rdata | ({128{phase_hot[(bank - 2) & 7]}} & bank_rdata[bank]);
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_return
    clock_gate u_return_gate (
      .clk         (clk_core),
      .enable      (read_at_data[lane]),
      .test_enable (test_enable),
      .gclk        (return_clk[lane])
    );

    logic [2:0]   return_row;
    logic [127:0] return_data;

    always_ff @(posedge return_clk[lane]) begin
      return_row  <= slot_phase + 3'(lane + 6);
      return_data <= return_next[lane];
    end

    assign rd_rrow[3*lane +: 3]      = return_row;
    assign rd_rdata[128*lane +: 128] = return_data;
  end

endmodule
