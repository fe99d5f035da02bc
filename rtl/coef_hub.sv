// ==========================================================================
// coef_hub.sv : crossbar, tile banks, tile reader and dealer
// ==========================================================================

module coef_hub (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic [2:0]   cfg_layout,
  input  logic [2:0]   cfg_transform,
  input  logic [12:0]  cfg_width,
  input  logic [12:0]  cfg_height,
  input  logic [25:0]  cfg_total_mcus,
  input  logic [15:0]  cfg_out_interval,

  input  logic         pass1_start,
  input  logic         pass2_start,
  input  logic         abort,
  input  logic         lanes_done,
  output logic         reader_idle,
  output logic         pass2_dealt,

  output logic [255:0] coef_out_tdata,
  output logic         coef_out_tlast,
  output logic         coef_out_tvalid,
  input  logic         coef_out_tready,

  input  logic [255:0] coef_in_tdata,
  input  logic         coef_in_tlast,
  input  logic         coef_in_tvalid,
  output logic         coef_in_tready,

  input  logic         bm_grant,
  input  logic         bm_ce,
  input  logic         bm_we,
  input  logic [7:0]   bm_addr,
  input  logic [63:0]  bm_wdata,
  output logic [63:0]  bm_rdata,

  // lane ports, lane j in slice j
  output logic [11:0]  bank_phase,
  input  logic [3:0]   wr_valid,
  input  logic [23:0]  wr_slot,
  input  logic [511:0] wr_data,
  input  logic [3:0]   close_valid,
  input  logic [3:0]   close_tile,
  input  logic [23:0]  close_blocks,
  input  logic [103:0] close_mcu,
  output logic [3:0]   grant_valid,
  output logic [3:0]   grant_tile,
  output logic [23:0]  grant_blocks,
  input  logic [3:0]   rd_valid,
  input  logic [23:0]  rd_slot,
  output logic [3:0]   rd_rvalid,
  output logic [11:0]  rd_rrow,
  output logic [511:0] rd_rdata
);

  logic         pass1_active;
  logic         pass2_active;
  logic         pass_change;

  logic [3:0]   closed;
  logic [3:0]   closed_tile;

  logic [7:0]   phase_hot;
  logic [3:0]   edge_wr_valid;
  logic [23:0]  edge_wr_slot;
  logic [511:0] edge_wr_data;
  logic         port_ce;
  logic         port_we;
  logic [7:0]   port_addr;
  logic [127:0] port_wdata;
  logic [127:0] port_rdata;

  logic         bitmap_ce;
  logic [7:0]   bitmap_addr;
  logic [63:0]  bitmap_rdata;
  logic [3:0]   pending_valid;
  logic [23:0]  pending_slot;

  logic         reader_ce;
  logic [7:0]   reader_addr;
  logic         reader_grant;
  logic [1:0]   reader_grant_lane;
  logic         reader_grant_tile;

  logic         dealer_ce;
  logic [7:0]   dealer_addr;
  logic [127:0] dealer_wdata;
  logic         dealer_grant;
  logic [1:0]   dealer_grant_lane;
  logic         dealer_grant_tile;
  logic [5:0]   dealer_grant_blocks;

  // ------------------------------------------------------------------------
  // Pass state
  // ------------------------------------------------------------------------

  assign pass_change = pass1_start || pass2_start || abort;

  always_ff @(posedge clk_core) begin
    if (!rst_n || abort) begin
      pass1_active <= 1'b0;
      pass2_active <= 1'b0;
    end else if (pass1_start) begin
      pass1_active <= 1'b1;
      pass2_active <= 1'b0;
    end else if (pass2_start) begin
      pass1_active <= 1'b0;
      pass2_active <= 1'b1;
    end
  end

  // ------------------------------------------------------------------------
  // Closes and grants at the edge
  // ------------------------------------------------------------------------

  // The reader keeps each quarter's record from the port and queues the
  // close a cycle later. In pass 2 a close frees the quarter for the dealer.
  always_ff @(posedge clk_core) begin
    if (!rst_n || pass_change) begin
      closed <= 4'd0;
    end else begin
      closed <= close_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    closed_tile <= close_tile;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_grant
    always_ff @(posedge clk_core) begin
      if (!rst_n || abort) begin
        grant_valid[lane] <= 1'b0;
      end else begin
        grant_valid[lane] <= (reader_grant && reader_grant_lane == 2'(lane)) || (dealer_grant && dealer_grant_lane == 2'(lane));
      end
    end

    always_ff @(posedge clk_core) begin
      if (dealer_grant) begin
        grant_tile[lane]          <= dealer_grant_tile;
        grant_blocks[6*lane +: 6] <= dealer_grant_blocks;
      end else if (reader_grant) begin
        grant_tile[lane]          <= reader_grant_tile;
        grant_blocks[6*lane +: 6] <= 6'd0;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Crossbar and banks
  // ------------------------------------------------------------------------

  assign port_ce    = reader_ce || dealer_ce;
  assign port_we    = dealer_ce;
  assign port_addr  = dealer_ce ? dealer_addr : reader_addr;
  assign port_wdata = dealer_wdata;

  hub_crossbar u_crossbar (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .abort         (abort),
    .bank_phase    (bank_phase),
    .wr_valid      (wr_valid),
    .wr_slot       (wr_slot),
    .wr_data       (wr_data),
    .rd_valid      (rd_valid),
    .rd_slot       (rd_slot),
    .rd_rvalid     (rd_rvalid),
    .rd_rrow       (rd_rrow),
    .rd_rdata      (rd_rdata),
    .port_ce       (port_ce),
    .port_we       (port_we),
    .port_addr     (port_addr),
    .port_wdata    (port_wdata),
    .port_rdata    (port_rdata),
    .phase_hot     (phase_hot),
    .edge_wr_valid (edge_wr_valid),
    .edge_wr_slot  (edge_wr_slot),
    .edge_wr_data  (edge_wr_data)
  );

  hub_bitmap u_bitmap (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .clear         (abort || pass1_start),
    .phase_hot     (phase_hot),
    .edge_wr_valid (edge_wr_valid),
    .edge_wr_slot  (edge_wr_slot),
    .edge_wr_data  (edge_wr_data),
    .read_ce       (bitmap_ce),
    .read_addr     (bitmap_addr),
    .read_bitmap   (bitmap_rdata),
    .pending_valid (pending_valid),
    .pending_slot  (pending_slot),
    .bm_grant      (bm_grant),
    .bm_ce         (bm_ce),
    .bm_we         (bm_we),
    .bm_addr       (bm_addr),
    .bm_wdata      (bm_wdata),
    .bm_rdata      (bm_rdata)
  );

  // ------------------------------------------------------------------------
  // Pass 1
  // ------------------------------------------------------------------------

  hub_reader u_reader (
    .clk_core        (clk_core),
    .rst_n           (rst_n),
    .test_enable     (test_enable),
    .clear           (pass_change),
    .pass1_active    (pass1_active),
    .lanes_done      (lanes_done),
    .cfg_layout      (cfg_layout),
    .cfg_transform   (cfg_transform),
    .cfg_width       (cfg_width),
    .cfg_height      (cfg_height),
    .close_valid     (close_valid),
    .close_tile      (close_tile),
    .close_blocks    (close_blocks),
    .close_mcu       (close_mcu),
    .closed          (closed & {4{pass1_active}}),
    .closed_tile     (closed_tile),
    .phase_hot       (phase_hot),
    .port_ce         (reader_ce),
    .port_addr       (reader_addr),
    .port_rdata      (port_rdata),
    .bitmap_ce       (bitmap_ce),
    .bitmap_addr     (bitmap_addr),
    .bitmap_rdata    (bitmap_rdata),
    .pending_valid   (pending_valid),
    .pending_slot    (pending_slot),
    .coef_out_tdata  (coef_out_tdata),
    .coef_out_tlast  (coef_out_tlast),
    .coef_out_tvalid (coef_out_tvalid),
    .coef_out_tready (coef_out_tready),
    .grant_valid     (reader_grant),
    .grant_lane      (reader_grant_lane),
    .grant_tile      (reader_grant_tile),
    .reader_idle     (reader_idle)
  );

  // ------------------------------------------------------------------------
  // Pass 2
  // ------------------------------------------------------------------------

  // The dealer counts five beats a block, so coef_in_tlast is not used.
  hub_dealer u_dealer (
    .clk_core         (clk_core),
    .rst_n            (rst_n),
    .test_enable      (test_enable),
    .stop             (abort || pass1_start),
    .start            (pass2_start),
    .cfg_layout       (cfg_layout),
    .cfg_total_mcus   (cfg_total_mcus),
    .cfg_out_interval (cfg_out_interval),
    .coef_in_tdata    (coef_in_tdata),
    .coef_in_tvalid   (coef_in_tvalid),
    .coef_in_tready   (coef_in_tready),
    .close_valid      (closed & {4{pass2_active}}),
    .close_tile       (closed_tile),
    .phase_hot        (phase_hot),
    .port_ce          (dealer_ce),
    .port_addr        (dealer_addr),
    .port_wdata       (dealer_wdata),
    .grant_valid      (dealer_grant),
    .grant_lane       (dealer_grant_lane),
    .grant_tile       (dealer_grant_tile),
    .grant_blocks     (dealer_grant_blocks),
    .pass2_dealt      (pass2_dealt)
  );

endmodule
