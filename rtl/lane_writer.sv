// ==========================================================================
// lane_writer.sv : pass-1 row writes and quarter control
// ==========================================================================

module lane_writer (
  input  logic        clk,
  input  logic        clear,
  input  logic        start,

  input  logic [5:0]  quarter_mcus,
  input  logic [25:0] first_mcu,
  input  logic [25:0] interval_gap,

  input  logic        row_valid,
  input  logic        row_mcu_last,
  input  logic        row_interval_last,
  output logic        row_done,

  output logic        wr_valid,
  output logic [5:0]  wr_slot,

  output logic        close_valid,
  output logic        close_tile,
  output logic [5:0]  close_blocks,
  output logic [25:0] close_mcu,

  input  logic        grant_valid,
  input  logic        grant_tile,

  output logic        idle
);

  logic [1:0]  quarter_free;
  logic        tile;
  logic        open;
  logic [5:0]  blocks;
  logic [5:0]  mcus;
  logic [25:0] mcu;
  logic [25:0] open_mcu;
  logic        writing;
  logic [2:0]  row;

  logic        begin_block;
  logic        last_row;
  logic        quarter_full;
  logic        close_now;

  assign begin_block = ~writing & row_valid & (open | quarter_free[tile]);
  assign last_row = writing & (row == 3'd7);
  assign quarter_full = (mcus + 6'd1) == quarter_mcus;
  assign close_now = last_row & row_mcu_last & (quarter_full | row_interval_last);

  assign row_done = last_row;
  assign wr_valid = writing;
  assign wr_slot = {tile, blocks[4:0]};
  assign idle = ~writing & ~open & ~close_valid;

  // --------------------------------------------------------------------------
  // Block rows
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (clear) begin
      writing <= 1'b0;
      row <= 3'd0;
    end else if (begin_block) begin
      writing <= 1'b1;
      row <= 3'd0;
    end else if (writing) begin
      writing <= ~last_row;
      row <= row + 3'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Quarters
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (clear) begin
      open <= 1'b0;
      tile <= 1'b0;
      blocks <= 6'd0;
      mcus <= 6'd0;
      close_valid <= 1'b0;
    end else begin
      close_valid <= close_now;
      if (begin_block && !open) begin
        open <= 1'b1;
        blocks <= 6'd0;
        mcus <= 6'd0;
        open_mcu <= mcu;
      end
      if (last_row) begin
        blocks <= blocks + 6'd1;
        if (row_mcu_last) begin
          mcus <= mcus + 6'd1;
        end
      end
      if (close_now) begin
        open <= 1'b0;
        tile <= ~tile;
        close_tile <= tile;
        close_blocks <= blocks + 6'd1;
        close_mcu <= open_mcu;
      end
    end
  end

  // Free quarters
  always_ff @(posedge clk) begin
    if (clear) begin
      quarter_free <= start ? 2'b11 : 2'b00;
    end else begin
      if (begin_block && !open) begin
        quarter_free[tile] <= 1'b0;
      end
      if (grant_valid) begin
        quarter_free[grant_tile] <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Input MCU number
  // --------------------------------------------------------------------------

  // The lane's intervals are 4 apart, so the MCU after an interval's last
  // one jumps over the three intervals of the other lanes.
  always_ff @(posedge clk) begin
    if (clear) begin
      mcu <= first_mcu;
    end else if (last_row && row_mcu_last) begin
      mcu <= mcu + 26'd1 + (row_interval_last ? interval_gap : 26'd0);
    end
  end

endmodule
