// ==========================================================================
// hub_position.sv : block slots and output positions of a quarter
// ==========================================================================

module hub_position (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        clear,
  input  logic [2:0]  cfg_layout,
  input  logic [2:0]  cfg_transform,
  input  logic [12:0] cfg_width,
  input  logic [12:0] cfg_height,

  input  logic        load,
  input  logic [1:0]  load_lane,
  input  logic        load_tile,
  input  logic [5:0]  load_blocks,
  input  logic [12:0] load_column,
  input  logic [12:0] load_row,
  output logic        idle,

  output logic        block_valid,
  output logic [7:0]  block_slot,
  output logic [12:0] block_column,
  output logic [12:0] block_row,
  output logic [1:0]  block_component,
  output logic        block_last,
  input  logic        take
);

  typedef enum logic [1:0] {
    IDLE,
    PREPARE,
    MAKE,
    OFFER
  } state_t;

  state_t      state;
  logic [1:0]  lane;
  logic        tile;
  logic [5:0]  blocks_left;
  logic [4:0]  base;
  logic [2:0]  index;
  logic [12:0] mcu_column;
  logic [12:0] mcu_row;
  logic [12:0] out_mcu_column;
  logic [12:0] out_mcu_row;

  logic        across;
  logic        down;
  logic [2:0]  luma_blocks;
  logic [2:0]  mcu_blocks;
  logic        transpose;
  logic        flip_x;
  logic        flip_y;
  logic        out_across;
  logic        out_down;

  logic [12:0] first_axis;
  logic [12:0] second_axis;
  logic [12:0] first_last;
  logic [12:0] second_last;

  logic        is_luma;
  logic        local_x;
  logic        local_y;
  logic        source_x;
  logic        source_y;
  logic        input_x;
  logic        input_y;
  logic [2:0]  block_index;

  // ------------------------------------------------------------------------
  // Layout and transform
  // ------------------------------------------------------------------------

  assign across      = cfg_layout == 3'd2 || cfg_layout == 3'd4;
  assign down        = cfg_layout == 3'd3 || cfg_layout == 3'd4;
  assign luma_blocks = across && down ? 3'd4 : (across || down ? 3'd2 : 3'd1);
  assign mcu_blocks  = luma_blocks + (cfg_layout != 3'd0 ? 3'd2 : 3'd0);

  assign transpose  = cfg_transform[2];
  assign flip_x     = cfg_transform[0];
  assign flip_y     = cfg_transform[1];
  assign out_across = transpose ? down : across;
  assign out_down   = transpose ? across : down;

  // ------------------------------------------------------------------------
  // Output MCU
  // ------------------------------------------------------------------------

  assign first_axis  = transpose ? mcu_row : mcu_column;
  assign second_axis = transpose ? mcu_column : mcu_row;
  assign first_last  = transpose ? cfg_height : cfg_width;
  assign second_last = transpose ? cfg_width : cfg_height;

  // ------------------------------------------------------------------------
  // Block in output MCU order
  // ------------------------------------------------------------------------

  // index counts luma blocks in raster order over the output MCU, then Cb
  // and Cr. Undoing the flips and the transpose gives the luma block's
  // place in the input MCU, which is its slot in decode order.
  assign is_luma  = index < luma_blocks;
  assign local_x  = out_across & index[0];
  assign local_y  = out_down & (out_across ? index[1] : index[0]);
  assign source_x = local_x ^ (flip_x & out_across);
  assign source_y = local_y ^ (flip_y & out_down);
  assign input_x  = transpose ? source_y : source_x;
  assign input_y  = transpose ? source_x : source_y;

  always_comb begin
    if (!is_luma) begin
      block_index = index;
    end else if (across) begin
      block_index = {1'b0, input_y, input_x};
    end else begin
      block_index = {2'b00, input_y};
    end
  end

  // ------------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    if (!rst_n || clear) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (load) begin
            state <= PREPARE;
          end
        end

        PREPARE: begin
          state <= MAKE;
        end

        MAKE: begin
          state <= OFFER;
        end

        OFFER: begin
          if (take && block_last) begin
            state <= IDLE;
          end else if (take && index == mcu_blocks - 3'd1) begin
            state <= PREPARE;
          end else if (take) begin
            state <= MAKE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk_core) begin
    if (state == IDLE && load) begin
      lane        <= load_lane;
      tile        <= load_tile;
      blocks_left <= load_blocks;
      base        <= 5'd0;
      index       <= 3'd0;
      mcu_column  <= load_column;
      mcu_row     <= load_row;
    end else if (state == OFFER && take) begin
      blocks_left <= blocks_left - 6'd1;
      if (index == mcu_blocks - 3'd1) begin
        index <= 3'd0;
        base  <= base + 5'(mcu_blocks);
        if (mcu_column == cfg_width) begin
          mcu_column <= 13'd0;
          mcu_row    <= mcu_row + 13'd1;
        end else begin
          mcu_column <= mcu_column + 13'd1;
        end
      end else begin
        index <= index + 3'd1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (state == PREPARE) begin
      out_mcu_column <= flip_x ? first_last - first_axis : first_axis;
      out_mcu_row    <= flip_y ? second_last - second_axis : second_axis;
    end
  end

  always_ff @(posedge clk_core) begin
    if (state == MAKE) begin
      block_slot      <= {tile, lane, base + 5'(block_index)};
      block_component <= is_luma ? 2'd0 : (index == luma_blocks ? 2'd1 : 2'd2);
      block_column    <= is_luma && out_across ? {out_mcu_column[11:0], local_x} : out_mcu_column;
      block_row       <= is_luma && out_down ? {out_mcu_row[11:0], local_y} : out_mcu_row;
      block_last      <= blocks_left == 6'd1;
    end
  end

  assign idle        = state == IDLE;
  assign block_valid = state == OFFER;

endmodule
