// ==========================================================================
// top_pair_stage.sv : second broadcast stage for a pair of lanes
// ==========================================================================

// Lanes 0 and 1 stand one above the other with their pins facing the west
// spine, and lanes 2 and 3 likewise facing the hub. Each pair shares one
// copy of the broadcast signals' second stage, placed between its lanes.

module top_pair_stage (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         pass1_start_in,
  input  logic         pass2_start_in,
  input  logic         abort_in,
  input  logic [2:0]   cfg_layout_in,
  input  logic [2:0]   cfg_transform_in,
  input  logic [15:0]  cfg_in_interval_in,
  input  logic [25:0]  cfg_total_mcus_in,
  input  logic         tbl_valid_in,
  input  logic         tbl_write_in,
  input  logic [2:0]   tbl_sel_in,
  input  logic [7:0]   tbl_addr_in,
  input  logic [63:0]  tbl_wdata_in,

  output logic         pass1_start,
  output logic         pass2_start,
  output logic         abort,
  output logic [2:0]   cfg_layout,
  output logic [2:0]   cfg_transform,
  output logic [15:0]  cfg_in_interval,
  output logic [25:0]  cfg_total_mcus,
  output logic         tbl_valid,
  output logic         tbl_write,
  output logic [2:0]   tbl_sel,
  output logic [7:0]   tbl_addr,
  output logic [63:0]  tbl_wdata
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass1_start <= 1'b0;
      pass2_start <= 1'b0;
      abort       <= 1'b0;
      tbl_valid   <= 1'b0;
    end else begin
      pass1_start <= pass1_start_in;
      pass2_start <= pass2_start_in;
      abort       <= abort_in;
      tbl_valid   <= tbl_valid_in;
    end
  end

  always_ff @(posedge clk) begin
    cfg_layout      <= cfg_layout_in;
    cfg_transform   <= cfg_transform_in;
    cfg_in_interval <= cfg_in_interval_in;
    cfg_total_mcus  <= cfg_total_mcus_in;
    tbl_write       <= tbl_write_in;
    tbl_sel         <= tbl_sel_in;
    tbl_addr        <= tbl_addr_in;
    tbl_wdata       <= tbl_wdata_in;
  end

endmodule
