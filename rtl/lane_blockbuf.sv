// ==========================================================================
// lane_blockbuf.sv : coefficient block buffers with bitmaps and sizes
// ==========================================================================

module lane_blockbuf #(
  parameter int BLOCK_BUFFERS = 2
) (
  input  logic         clk,
  input  logic         clear,
  input  logic         test_enable,

  output logic         alloc_ready,
  output logic [1:0]   alloc_index,
  input  logic         alloc,
  input  logic         alloc_class,
  input  logic         alloc_mcu_last,
  input  logic         alloc_interval_last,

  input  logic         write_valid,
  input  logic [1:0]   write_index,
  input  logic [63:0]  write_onehot,
  input  logic [BLOCK_BUFFERS*48-1:0] write_value,
  input  logic [BLOCK_BUFFERS*16-1:0] write_size,
  input  logic         write_nonzero,
  input  logic         end_valid,
  input  logic [1:0]   end_index,

  input  logic         dc_valid,
  input  logic [1:0]   dc_index,
  input  logic [3:0]   dc_size,

  output logic         sym_valid,
  input  logic         sym_ready,
  output logic         sym_class,
  output logic [3:0]   sym_dc_size,
  output logic [63:0]  sym_bitmap,
  output logic [255:0] sym_sizes,

  output logic         row_valid,
  output logic         row_mcu_last,
  output logic         row_interval_last,
  input  logic [2:0]   row_phase,
  output logic [127:0] row_data,
  input  logic         row_done,

  output logic         empty
);

  localparam int COUNT = BLOCK_BUFFERS;

  function automatic logic [1:0] following(input logic [1:0] index);
    return (index == 2'(COUNT - 1)) ? 2'd0 : index + 2'd1;
  endfunction

  // --------------------------------------------------------------------------
  // Buffer state
  // --------------------------------------------------------------------------

  logic [COUNT-1:0] busy;
  logic [COUNT-1:0] complete;
  logic [COUNT-1:0] copied;
  logic [COUNT-1:0] written;
  logic [COUNT-1:0] copy_now;
  logic [COUNT-1:0] rows_now;
  logic [COUNT-1:0] release_now;
  logic [COUNT-1:0] block_class;
  logic [COUNT-1:0] mcu_last;
  logic [COUNT-1:0] interval_last;
  logic [3:0]       dc_sizes [COUNT];
  logic [63:0]      bitmap   [COUNT];

  logic [1:0] alloc_pointer;
  logic [1:0] sym_pointer;
  logic [1:0] row_pointer;

  // A buffer is released in the cycle of its last row or of its copy, and
  // can be allocated again in that same cycle.
  for (genvar b = 0; b < COUNT; b++) begin : g_release
    assign copy_now[b] = copied[b] | (sym_valid & sym_ready & sym_select[b]);
    assign rows_now[b] = written[b] | (row_done & row_select[b]);
  end

  // Buffer selects
  logic [COUNT-1:0] alloc_select;
  logic [COUNT-1:0] sym_select;
  logic [COUNT-1:0] row_select;
  logic [COUNT-1:0] end_select;

  for (genvar b = 0; b < COUNT; b++) begin : g_select
    assign alloc_select[b] = alloc_pointer == 2'(b);
    assign sym_select[b] = sym_pointer == 2'(b);
    assign row_select[b] = row_pointer == 2'(b);
    assign end_select[b] = end_valid & (end_index == 2'(b));
  end

  assign release_now = busy & complete & copy_now & rows_now;
  assign alloc_index = alloc_pointer;
  assign alloc_ready = |(alloc_select & (~busy | release_now));
  assign empty = busy == '0;

  // Ring pointers
  always_ff @(posedge clk) begin
    if (clear) begin
      alloc_pointer <= 2'd0;
      sym_pointer <= 2'd0;
      row_pointer <= 2'd0;
    end else begin
      if (alloc) begin
        alloc_pointer <= following(alloc_pointer);
      end
      if (sym_valid && sym_ready) begin
        sym_pointer <= following(sym_pointer);
      end
      if (row_done) begin
        row_pointer <= following(row_pointer);
      end
    end
  end

  for (genvar b = 0; b < COUNT; b++) begin : g_state
    always_ff @(posedge clk) begin
      if (clear || release_now[b]) begin
        busy[b] <= 1'b0;
        complete[b] <= 1'b0;
        copied[b] <= 1'b0;
        written[b] <= 1'b0;
      end else begin
        if (end_valid && end_index == 2'(b)) begin
          complete[b] <= 1'b1;
        end
        copied[b] <= copy_now[b];
        written[b] <= rows_now[b];
      end
      if (!clear && alloc && alloc_pointer == 2'(b)) begin
        busy[b] <= 1'b1;
      end
    end

    // Block tags
    always_ff @(posedge clk) begin
      if (alloc && alloc_pointer == 2'(b)) begin
        block_class[b] <= alloc_class;
        mcu_last[b] <= alloc_mcu_last;
        interval_last[b] <= alloc_interval_last;
      end
      if (dc_valid && dc_index == 2'(b)) begin
        dc_sizes[b] <= dc_size;
      end
    end

    // The bitmap is the valid mask of the coefficients, so clearing it on
    // release is all that a new block needs.
    always_ff @(posedge clk) begin
      if (clear || release_now[b]) begin
        bitmap[b] <= 64'd0;
      end else if (write_valid && write_index == 2'(b)) begin
        bitmap[b] <= bitmap[b] | (write_onehot & {64{write_nonzero}});
      end
    end
  end

  // --------------------------------------------------------------------------
  // Coefficients and sizes
  // --------------------------------------------------------------------------

  // Coefficients are kept as 12-bit two's complement, enough for the
  // saturated range, and sign-extended on the row read.
  logic [11:0] coefficient [COUNT][64];
  logic [3:0]  size        [COUNT][64];

  for (genvar b = 0; b < COUNT; b++) begin : g_buffer
    for (genvar i = 0; i < 64; i++) begin : g_position
      logic        position_enable;
      logic        position_clock;
      logic [11:0] value;
      logic [3:0]  value_size;

      assign position_enable = write_valid & (write_index == 2'(b)) & write_onehot[i];

      clock_gate u_gate (
        .clk         (clk),
        .enable      (position_enable),
        .test_enable (test_enable),
        .gclk        (position_clock)
      );

      always_ff @(posedge position_clock) begin
        value <= write_value[48 * b + 12 * (i / 16) +: 12];
        value_size <= write_size[16 * b + 4 * (i / 16) +: 4];
      end

      assign coefficient[b][i] = value;
      assign size[b][i] = value_size;
    end
  end

  // --------------------------------------------------------------------------
  // Symbolizer copy
  // --------------------------------------------------------------------------

  logic [63:0] sym_mask;
  logic [3:0]  sym_size [64];

  always_comb begin
    sym_mask = 64'd0;
    sym_dc_size = 4'd0;
    for (int i = 0; i < 64; i++) begin
      sym_size[i] = 4'd0;
    end
    for (int b = 0; b < COUNT; b++) begin
      if (sym_select[b]) begin
        sym_mask = sym_mask | bitmap[b];
        sym_dc_size = sym_dc_size | dc_sizes[b];
        for (int i = 0; i < 64; i++) begin
          sym_size[i] = sym_size[i] | size[b][i];
        end
      end
    end
  end

  assign sym_valid = |(sym_select & complete & ~copied);
  assign sym_class = |(sym_select & block_class);
  assign sym_bitmap = sym_mask;

  for (genvar i = 0; i < 64; i++) begin : g_sym_size
    assign sym_sizes[4 * i +: 4] = sym_size[i] & {4{sym_mask[i]}};
  end

  // --------------------------------------------------------------------------
  // Row read
  // --------------------------------------------------------------------------

  // Rows can start in the cycle of the block's last write, because the first
  // row is read a cycle later.
  assign row_valid = |(row_select & (complete | end_select) & busy & ~written);
  assign row_mcu_last = |(row_select & mcu_last);
  assign row_interval_last = |(row_select & interval_last);

  // Row of every buffer, then the buffer
  logic [11:0] row_value [8];

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      row_value[c] = 12'd0;
      for (int b = 0; b < COUNT; b++) begin
        if (row_select[b] && bitmap[b][{row_phase, 3'(c)}]) begin
          row_value[c] = row_value[c] | coefficient[b][{row_phase, 3'(c)}];
        end
      end
    end
  end

  for (genvar c = 0; c < 8; c++) begin : g_row
    assign row_data[16 * c +: 16] = {{4{row_value[c][11]}}, row_value[c]};
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!clear) begin
      assert (!(alloc && !alloc_ready))
        else $error("block buffer allocated while busy");
      assert (!(row_done && !row_valid))
        else $error("rows written for a block that is not complete");
    end
  end

endmodule
