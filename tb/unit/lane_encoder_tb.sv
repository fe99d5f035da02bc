// ==========================================================================
// lane_encoder_tb.sv : unit test of the pass-2 entropy coder
// ==========================================================================

module lane_encoder_tb;

  // Cycles from a row request to its response, as seen by the encode side
  localparam int READ_LATENCY = 8;

  logic          clk = 1'b0;
  logic          reset;
  logic [2:0]    cfg_layout;
  logic          pass2_start;
  logic          grant_valid;
  logic          grant_tile;
  logic [5:0]    grant_blocks;
  logic          rd_valid;
  logic [5:0]    rd_slot;
  logic          rd_rvalid;
  logic [2:0]    rd_rrow;
  logic [127:0]  rd_rdata;
  logic          close_valid;
  logic          close_tile;
  logic [5:0]    close_blocks;
  logic          out_valid;
  logic [31:0]   out_data;
  logic [2:0]    out_bytes;
  logic          out_last;
  logic          out_ready;
  logic          tbl_valid;
  logic          tbl_write;
  logic [2:0]    tbl_sel;
  logic [7:0]    tbl_addr;
  logic [63:0]   tbl_wdata;
  logic          tbl_rvalid;
  logic [63:0]   tbl_rdata;

  int unsigned   zigzag [64] = '{
     0,  1,  8, 16,  9,  2,  3, 10, 17, 24, 32, 25, 18, 11,  4,  5,
    12, 19, 26, 33, 40, 48, 41, 34, 27, 20, 13,  6,  7, 14, 21, 28,
    35, 42, 49, 56, 57, 50, 43, 36, 29, 22, 15, 23, 30, 37, 44, 51,
    58, 59, 52, 45, 38, 31, 39, 46, 53, 60, 61, 54, 47, 55, 62, 63
  };

  // Quarter contents, tile and slot
  shortint       blocks [2][32][64];
  logic [63:0]   table_word [256];

  // Outstanding work
  typedef byte unsigned bytes_t [$];
  bytes_t        expected [$];
  int            grant_tiles [$];
  int            grant_sizes [$];
  logic [1:0]    tile_busy;

  // Row responses in flight
  longint        response_due [$];
  int            response_row [$];
  logic [127:0]  response_data [$];

  byte unsigned  received [$];
  int            errors;
  int            intervals_done;
  int            ready_mode;
  longint        cycle;
  logic [2:0]    phase;

  always #5 clk = ~clk;

  lane_encode u_dut (
    .clk          (clk),
    .reset        (reset),
    .test_enable  (1'b0),
    .cfg_layout   (cfg_layout),
    .pass1_start  (1'b0),
    .pass2_start  (pass2_start),
    .clearing     (),
    .counts_idle  (),
    .sym_valid    (1'b0),
    .sym_ready    (),
    .sym_class    (1'b0),
    .sym_dc_size  (4'd0),
    .sym_bitmap   (64'd0),
    .sym_sizes    (256'd0),
    .grant_valid  (grant_valid),
    .grant_tile   (grant_tile),
    .grant_blocks (grant_blocks),
    .rd_valid     (rd_valid),
    .rd_slot      (rd_slot),
    .rd_rvalid    (rd_rvalid),
    .rd_rrow      (rd_rrow),
    .rd_rdata     (rd_rdata),
    .close_valid  (close_valid),
    .close_tile   (close_tile),
    .close_blocks (close_blocks),
    .out_valid    (out_valid),
    .out_data     (out_data),
    .out_bytes    (out_bytes),
    .out_last     (out_last),
    .out_ready    (out_ready),
    .tbl_valid    (tbl_valid),
    .tbl_write    (tbl_write),
    .tbl_sel      (tbl_sel),
    .tbl_addr     (tbl_addr),
    .tbl_wdata    (tbl_wdata),
    .tbl_rvalid   (tbl_rvalid),
    .tbl_rdata    (tbl_rdata)
  );

  // ------------------------------------------------------------------------
  // Reference coder
  // ------------------------------------------------------------------------

  function automatic int size_of(int value);
    int magnitude;
    int size;
    magnitude = value < 0 ? -value : value;
    size = 0;
    while (magnitude != 0) begin
      magnitude >>= 1;
      size++;
    end
    return size;
  endfunction

  function automatic void put(ref bit bits [$], input int unsigned value, input int length);
    for (int i = length - 1; i >= 0; i--) begin
      bits.push_back(value[i]);
    end
  endfunction

  function automatic void put_symbol(ref bit bits [$], input int symbol, input int class_bit);
    logic [63:0] word;
    word = table_word[symbol];
    if (class_bit != 0) begin
      put(bits, word[47:32], int'(word[52:48]));
    end else begin
      put(bits, word[15:0], int'(word[20:16]));
    end
  endfunction

  function automatic void put_value(ref bit bits [$], input int value, input int size);
    put(bits, value < 0 ? value - 1 : value, size);
  endfunction

  function automatic int component_of(int layout, int position);
    case (layout)
      1       : return position;
      2, 3    : return position < 2 ? 0 : position - 1;
      4       : return position < 4 ? 0 : position - 3;
      default : return 0;
    endcase
  endfunction

  function automatic int mcu_blocks(int layout);
    case (layout)
      1       : return 3;
      2, 3    : return 4;
      4       : return 6;
      default : return 1;
    endcase
  endfunction

  function automatic bytes_t encode_interval(int tile, int count, int layout);
    bit     bits [$];
    bytes_t result;
    int     predictor [3];
    int     component;
    int     class_bit;
    int     difference;
    int     last;
    int     run;
    int     value;
    byte unsigned octet;

    predictor = '{0, 0, 0};
    for (int b = 0; b < count; b++) begin
      component = component_of(layout, b % mcu_blocks(layout));
      class_bit = component != 0;
      difference = blocks[tile][b][0] - predictor[component];
      predictor[component] = blocks[tile][b][0];
      put_symbol(bits, size_of(difference) * 16 + 15, class_bit);
      put_value(bits, difference, size_of(difference));

      last = 0;
      for (int k = 1; k < 64; k++) begin
        if (blocks[tile][b][zigzag[k]] != 0) begin
          last = k;
        end
      end
      run = 0;
      for (int k = 1; k <= last; k++) begin
        value = blocks[tile][b][zigzag[k]];
        if (value == 0) begin
          run++;
        end else begin
          while (run >= 16) begin
            put_symbol(bits, 8'hF0, class_bit);
            run -= 16;
          end
          put_symbol(bits, run * 16 + size_of(value), class_bit);
          put_value(bits, value, size_of(value));
          run = 0;
        end
      end
      if (last < 63) begin
        put_symbol(bits, 8'h00, class_bit);
      end
    end

    while (bits.size() % 8 != 0) begin
      bits.push_back(1'b1);
    end
    for (int i = 0; i < bits.size(); i += 8) begin
      for (int j = 0; j < 8; j++) begin
        octet[7-j] = bits[i+j];
      end
      result.push_back(octet);
      if (octet == 8'hFF) begin
        result.push_back(8'h00);
      end
    end
    return result;
  endfunction

  // ------------------------------------------------------------------------
  // Stimulus
  // ------------------------------------------------------------------------

  function automatic int random_value(int max_size);
    int size;
    int value;
    size  = $urandom_range(1, max_size);
    value = $urandom_range(1 << (size - 1), (1 << size) - 1);
    return $urandom_range(0, 1) ? value : -value;
  endfunction

  // kind 0 gives 16 symbols: DC, 14 coefficients and EOB
  function automatic void fill_block(int tile, int slot, int kind);
    int density;
    for (int i = 0; i < 64; i++) begin
      blocks[tile][slot][i] = 0;
    end
    blocks[tile][slot][0] = shortint'($urandom_range(0, 2047)) - 16'sd1024;
    case (kind)
      0 : begin
        for (int k = 1; k <= 14; k++) begin
          blocks[tile][slot][zigzag[2*k]] = shortint'(random_value(10));
        end
      end
      1 : ;
      2 : blocks[tile][slot][63] = shortint'(random_value(10));
      3 : begin
        for (int i = 1; i < 64; i++) begin
          blocks[tile][slot][i] = shortint'(random_value(10));
        end
      end
      4 : begin
        blocks[tile][slot][zigzag[$urandom_range(17, 45)]] = shortint'(random_value(10));
        blocks[tile][slot][zigzag[$urandom_range(46, 63)]] = shortint'(random_value(10));
      end
      default : begin
        density = $urandom_range(3, 40);
        for (int i = 1; i < 64; i++) begin
          if ($urandom_range(0, 99) < density) begin
            blocks[tile][slot][i] = shortint'(random_value(10));
          end
        end
      end
    endcase
  endfunction

  // Codes are not a prefix code here, which the coder does not need. Every
  // fourth code is all ones, so stuffing is frequent.
  task automatic load_table();
    int length;
    logic [15:0] code [2];
    logic [4:0]  size [2];
    for (int a = 0; a < 256; a++) begin
      for (int c = 0; c < 2; c++) begin
        length = $urandom_range(1, 16);
        size[c] = 5'(length);
        code[c] = ($urandom_range(0, 3) == 0) ? 16'((17'd1 << length) - 1) : 16'($urandom & ((1 << length) - 1));
      end
      table_word[a] = {11'd0, size[1], code[1], 11'd0, size[0], code[0]};
      @(negedge clk);
      tbl_valid = 1'b1;
      tbl_write = 1'b1;
      tbl_sel   = 3'd3;
      tbl_addr  = 8'(a);
      tbl_wdata = table_word[a];
    end
    @(negedge clk);
    tbl_valid = 1'b0;
  endtask

  task automatic check_table_reads();
    for (int a = 0; a < 256; a += 17) begin
      @(negedge clk);
      tbl_valid = 1'b1;
      tbl_write = 1'b0;
      tbl_sel   = 3'd3;
      tbl_addr  = 8'(a);
      @(negedge clk);
      tbl_valid = 1'b0;
      if (!tbl_rvalid || tbl_rdata != table_word[a]) begin
        $error("encode table word %0d: rvalid %0b data %h, expected %h", a, tbl_rvalid, tbl_rdata, table_word[a]);
        errors++;
      end
    end
  endtask

  task automatic grant(int count, int kind);
    int tile;
    tile = grant_tiles.size() == 0 ? 0 : 1 - grant_tiles[$];
    while (tile_busy[tile]) begin
      @(negedge clk);
    end
    for (int s = 0; s < count; s++) begin
      fill_block(tile, s, kind < 0 ? $urandom_range(0, 7) : kind);
    end
    expected.push_back(encode_interval(tile, count, int'(cfg_layout)));
    grant_tiles.push_back(tile);
    grant_sizes.push_back(count);
    tile_busy[tile] = 1'b1;
    @(negedge clk);
    grant_valid  = 1'b1;
    grant_tile   = 1'(tile);
    grant_blocks = 6'(count);
    @(negedge clk);
    grant_valid = 1'b0;
  endtask

  task automatic drain();
    while (expected.size() != 0) begin
      @(negedge clk);
    end
  endtask

  task automatic start_pass(int layout);
    @(negedge clk);
    cfg_layout  = 3'(layout);
    pass2_start = 1'b1;
    @(negedge clk);
    pass2_start = 1'b0;
  endtask

  // ------------------------------------------------------------------------
  // Quarter model
  // ------------------------------------------------------------------------

  always @(posedge clk) begin
    cycle <= cycle + 1;
    phase <= phase + 3'd1;
    if (rd_valid) begin
      logic [127:0] row;
      for (int c = 0; c < 8; c++) begin
        row[16*c +: 16] = blocks[rd_slot[5]][rd_slot[4:0]][8*phase + c];
      end
      response_due.push_back(cycle + READ_LATENCY);
      response_row.push_back(int'(phase));
      response_data.push_back(row);
    end
  end

  always @(negedge clk) begin
    rd_rvalid <= 1'b0;
    if (response_due.size() != 0 && response_due[0] <= cycle) begin
      rd_rvalid <= 1'b1;
      rd_rrow   <= 3'(response_row.pop_front());
      rd_rdata  <= response_data.pop_front();
      void'(response_due.pop_front());
    end
  end

  always @(posedge clk) begin
    if (close_valid) begin
      if (grant_sizes.size() == 0 || close_tile != 1'(grant_tiles[0]) || close_blocks != 6'(grant_sizes[0])) begin
        $error("close of tile %0d with %0d blocks was not expected", close_tile, close_blocks);
        errors++;
      end else begin
        tile_busy[grant_tiles[0]] = 1'b0;
        void'(grant_tiles.pop_front());
        void'(grant_sizes.pop_front());
      end
    end
  end

  // ------------------------------------------------------------------------
  // Output check
  // ------------------------------------------------------------------------

  always @(negedge clk) begin
    case (ready_mode)
      0       : out_ready <= 1'b1;
      1       : out_ready <= $urandom_range(0, 1);
      default : out_ready <= $urandom_range(0, 15) == 0;
    endcase
  end

  always @(posedge clk) begin
    if (out_valid && out_ready) begin
      if (out_bytes == 3'd0 || out_bytes > 3'd4 || (!out_last && out_bytes != 3'd4)) begin
        $error("out_bytes %0d with out_last %0b", out_bytes, out_last);
        errors++;
      end
      for (int i = 0; i < int'(out_bytes); i++) begin
        received.push_back(out_data[8*i +: 8]);
      end
      if (out_last) begin
        if (expected.size() == 0) begin
          $error("interval end with no interval expected");
          errors++;
        end else begin
          if (received != expected[0]) begin
            $error("interval %0d: %0d bytes received, %0d expected, contents %s", intervals_done,
                   received.size(), expected[0].size(), received.size() == expected[0].size() ? "differ" : "");
            errors++;
          end
          void'(expected.pop_front());
        end
        received.delete();
        intervals_done++;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Test
  // ------------------------------------------------------------------------

  initial begin
    longint start_cycle;
    int     take_count;
    real    block_cycles;

    errors         = 0;
    intervals_done = 0;
    ready_mode     = 0;
    cycle          = 0;
    phase          = 3'd5;
    tile_busy      = 2'b00;
    reset          = 1'b1;
    cfg_layout     = 3'd4;
    pass2_start    = 1'b0;
    grant_valid    = 1'b0;
    grant_tile     = 1'b0;
    grant_blocks   = 6'd0;
    tbl_valid      = 1'b0;
    tbl_write      = 1'b0;
    tbl_sel        = 3'd0;
    tbl_addr       = 8'd0;
    tbl_wdata      = '0;

    repeat (4) @(negedge clk);
    reset = 1'b0;
    load_table();
    check_table_reads();

    // Rate: 16 symbols a block, output always ready
    start_pass(4);
    grant(30, 0);
    grant(30, 0);
    while (u_dut.hold_take !== 1'b1) begin
      @(posedge clk);
    end
    start_cycle = cycle;
    take_count  = 0;
    while (take_count < 50) begin
      @(posedge clk);
      if (u_dut.hold_take === 1'b1) begin
        take_count++;
      end
    end
    block_cycles = real'(cycle - start_cycle) / 50.0;
    $display("lane_encoder_tb: %.1f cycles a block at 16 symbols, read latency %0d", block_cycles, READ_LATENCY);
    if (block_cycles > 17.0) begin
      $error("pass-2 rate too low");
      errors++;
    end
    drain();

    // Every layout, random blocks and output stalls
    for (int layout = 0; layout < 5; layout++) begin
      start_pass(layout);
      ready_mode = layout % 3;
      for (int k = 0; k < 6; k++) begin
        grant(mcu_blocks(layout) * $urandom_range(1, 32 / mcu_blocks(layout)), -1);
      end
      drain();
    end

    // Full FIFO: dense blocks behind a slow output
    start_pass(1);
    ready_mode = 2;
    for (int k = 0; k < 3; k++) begin
      grant(30, 3);
    end
    drain();

    // Short intervals of one block
    start_pass(0);
    ready_mode = 1;
    for (int k = 0; k < 12; k++) begin
      grant(1, -1);
    end
    drain();

    repeat (20) @(negedge clk);
    if (grant_sizes.size() != 0) begin
      $error("%0d quarters never closed", grant_sizes.size());
      errors++;
    end

    $display("lane_encoder_tb: %0d intervals checked, %0d errors", intervals_done, errors);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
    end
    $finish;
  end

  initial begin
    #20000000;
    $error("timeout");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
