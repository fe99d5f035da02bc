// ==========================================================================
// hub_reader.sv : tile reader onto the coefficient output
// ==========================================================================

module hub_reader (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         clear,
  input  logic         pass1_active,
  input  logic         lanes_done,
  input  logic [2:0]   cfg_layout,
  input  logic [2:0]   cfg_transform,
  input  logic [12:0]  cfg_width,
  input  logic [12:0]  cfg_height,

  // lane closes at the port and one cycle later
  input  logic [3:0]   close_valid,
  input  logic [3:0]   close_tile,
  input  logic [23:0]  close_blocks,
  input  logic [103:0] close_mcu,
  input  logic [3:0]   closed,
  input  logic [3:0]   closed_tile,

  // banks
  input  logic [7:0]   phase_hot,
  output logic         port_ce,
  output logic [7:0]   port_addr,
  input  logic [127:0] port_rdata,
  output logic         bitmap_ce,
  output logic [7:0]   bitmap_addr,
  input  logic [63:0]  bitmap_rdata,
  input  logic [3:0]   pending_valid,
  input  logic [23:0]  pending_slot,

  output logic [255:0] coef_out_tdata,
  output logic         coef_out_tlast,
  output logic         coef_out_tvalid,
  input  logic         coef_out_tready,

  output logic         grant_valid,
  output logic [1:0]   grant_lane,
  output logic         grant_tile,
  output logic         reader_idle
);

  logic         queue_valid;
  logic [1:0]   queue_lane;
  logic         queue_tile;
  logic [5:0]   queue_blocks;
  logic [25:0]  queue_mcu;
  logic         queue_pop;

  logic         next_valid;
  logic [1:0]   next_lane;
  logic         next_tile;
  logic [5:0]   next_blocks;
  logic         divider_busy;
  logic [12:0]  mcu_row;
  logic [12:0]  mcu_column;

  logic         walker_idle;
  logic         walker_load;
  logic         block_valid;
  logic [7:0]   block_slot;
  logic [12:0]  block_column;
  logic [12:0]  block_row;
  logic [1:0]   block_component;
  logic         block_last;

  logic         active;
  logic [2:0]   next_row;
  logic [7:0]   active_slot;
  logic [12:0]  active_column;
  logic [12:0]  active_row;
  logic [1:0]   active_component;
  logic         active_last;

  logic [1:0]   credits;
  logic [2:0]   room;
  logic         pop;
  logic         hazard;
  logic         want_start;
  logic         want_row;
  logic         start;
  logic         step;
  logic [1:0]   used;

  logic         issued_at_pins;
  logic         header_at_pins;
  logic [2:0]   row_at_pins;
  logic         issued_at_data;
  logic         header_at_data;
  logic [2:0]   row_at_data;
  logic         even_clk;
  logic [127:0] even_row;
  logic         push;
  logic [255:0] push_data;
  logic         push_last;

  logic         lanes_done_seen;

  // ------------------------------------------------------------------------
  // Quarters
  // ------------------------------------------------------------------------

  hub_close_queue u_queue (
    .clk_core     (clk_core),
    .rst_n        (rst_n),
    .clear        (clear),
    .close_valid  (close_valid),
    .close_tile   (close_tile),
    .close_blocks (close_blocks),
    .close_mcu    (close_mcu),
    .push_valid   (closed),
    .push_tile    (closed_tile),
    .pop          (queue_pop),
    .head_valid   (queue_valid),
    .head_lane    (queue_lane),
    .head_tile    (queue_tile),
    .head_blocks  (queue_blocks),
    .head_mcu     (queue_mcu)
  );

  // The next quarter is divided while the walker still sends the current
  // one, so the division is hidden behind quarters of two blocks or more.
  assign walker_load = next_valid && !divider_busy && walker_idle;
  assign queue_pop   = queue_valid && (!next_valid || walker_load);

  always_ff @(posedge clk_core) begin
    if (!rst_n || clear) begin
      next_valid <= 1'b0;
    end else if (queue_pop) begin
      next_valid <= 1'b1;
    end else if (walker_load) begin
      next_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (queue_pop) begin
      next_lane   <= queue_lane;
      next_tile   <= queue_tile;
      next_blocks <= queue_blocks;
    end
  end

  hub_divider u_divider (
    .clk_core         (clk_core),
    .rst_n            (rst_n),
    .clear            (clear),
    .start            (queue_pop),
    .dividend         (queue_mcu),
    .divisor_less_one (cfg_width),
    .busy             (divider_busy),
    .quotient         (mcu_row),
    .remainder        (mcu_column)
  );

  hub_position u_position (
    .clk_core        (clk_core),
    .rst_n           (rst_n),
    .clear           (clear),
    .cfg_layout      (cfg_layout),
    .cfg_transform   (cfg_transform),
    .cfg_width       (cfg_width),
    .cfg_height      (cfg_height),
    .load            (walker_load),
    .load_lane       (next_lane),
    .load_tile       (next_tile),
    .load_blocks     (next_blocks),
    .load_column     (mcu_column),
    .load_row        (mcu_row),
    .idle            (walker_idle),
    .block_valid     (block_valid),
    .block_slot      (block_slot),
    .block_column    (block_column),
    .block_row       (block_row),
    .block_component (block_component),
    .block_last      (block_last),
    .take            (start)
  );

  // ------------------------------------------------------------------------
  // Row reads
  // ------------------------------------------------------------------------

  // The reader meets bank (slot_phase + 4) mod 8, so its row r comes round
  // when phase_hot[r + 4] is set. A block starts at row 0, where the reader
  // also owns the bitmap bank, and takes one rotation when the output keeps
  // up.
  assign hazard     = pending_valid[block_slot[6:5]] && pending_slot[6*block_slot[6:5] +: 6] == {block_slot[7], block_slot[4:0]};
  assign want_start = !active && block_valid && phase_hot[4] && !hazard;
  assign want_row   = active && phase_hot[3'(next_row + 3'd4)];

  // Reads go out whether or not the output has room, which keeps the output
  // ready off the bank pins. A read without room is dropped and made again
  // one rotation later.
  assign port_ce     = want_start || want_row;
  assign port_addr   = active ? active_slot : block_slot;
  assign bitmap_ce   = want_start;
  assign bitmap_addr = block_slot;

  // Each beat reserves its place in the output buffer at its first row.
  assign room  = 3'(credits) + 3'(pop);
  assign start = want_start && room >= 3'd2;
  assign step  = want_row && (next_row[0] || room >= 3'd1);

  always_comb begin
    if (start) begin
      used = 2'd2;
    end else if (step && !next_row[0]) begin
      used = 2'd1;
    end else begin
      used = 2'd0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n || clear) begin
      credits <= 2'd3;
    end else begin
      credits <= 2'(room - 3'(used));
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n || clear) begin
      active   <= 1'b0;
      next_row <= 3'd0;
    end else if (start) begin
      active   <= 1'b1;
      next_row <= 3'd1;
    end else if (step) begin
      active   <= next_row != 3'd7;
      next_row <= next_row + 3'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (start) begin
      active_slot      <= block_slot;
      active_column    <= block_column;
      active_row       <= block_row;
      active_component <= block_component;
      active_last      <= block_last;
    end
  end

  // ------------------------------------------------------------------------
  // Beats
  // ------------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    if (!rst_n || clear) begin
      issued_at_pins <= 1'b0;
      issued_at_data <= 1'b0;
    end else begin
      issued_at_pins <= start || step;
      issued_at_data <= issued_at_pins;
    end
  end

  always_ff @(posedge clk_core) begin
    header_at_pins <= start;
    row_at_pins    <= start ? 3'd0 : next_row;
    header_at_data <= header_at_pins;
    row_at_data    <= row_at_pins;
  end

  clock_gate u_even_gate (
    .clk         (clk_core),
    .enable      (issued_at_data && !row_at_data[0]),
    .test_enable (test_enable),
    .gclk        (even_clk)
  );

  always_ff @(posedge even_clk) begin
    even_row <= port_rdata;
  end

  // Row 0 and the bitmap arrive together: the header leaves at once and the
  // row waits for row 1.
  assign push      = issued_at_data && (header_at_data || row_at_data[0]);
  assign push_last = !header_at_data && row_at_data == 3'd7;

  always_comb begin
    if (header_at_data) begin
      push_data = {128'd0, bitmap_rdata, 30'd0, active_component, 3'd0, active_row, 3'd0, active_column};
    end else begin
      push_data = {port_rdata, even_row};
    end
  end

  hub_out_fifo u_out_fifo (
    .clk_core    (clk_core),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .clear       (clear),
    .push        (push),
    .push_data   (push_data),
    .push_last   (push_last),
    .tdata       (coef_out_tdata),
    .tlast       (coef_out_tlast),
    .tvalid      (coef_out_tvalid),
    .tready      (coef_out_tready),
    .pop         (pop)
  );

  // ------------------------------------------------------------------------
  // Grants and idle
  // ------------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    if (!rst_n || clear) begin
      grant_valid <= 1'b0;
    end else begin
      grant_valid <= step && next_row == 3'd7 && active_last;
    end
  end

  always_ff @(posedge clk_core) begin
    grant_lane <= active_slot[6:5];
    grant_tile <= active_slot[7];
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n || clear) begin
      lanes_done_seen <= 1'b0;
      reader_idle     <= 1'b0;
    end else begin
      lanes_done_seen <= lanes_done;
      reader_idle     <= pass1_active && lanes_done_seen && closed == 4'd0 && !queue_valid && !next_valid && walker_idle && !active && credits == 2'd3;
    end
  end

endmodule
