// ==========================================================================
// lane_symbolizer_tb.sv : unit test of the pass-1 histogram counts
// ==========================================================================

module lane_symbolizer_tb;

  localparam int RATE_BLOCKS   = 40;
  localparam int RANDOM_BLOCKS = 400;

  logic         clk = 1'b0;
  logic         reset;
  logic         clear_start;
  logic         clearing;
  logic         idle;
  logic         sym_valid;
  logic         sym_ready;
  logic         sym_class;
  logic [3:0]   sym_dc_size;
  logic [63:0]  sym_bitmap;
  logic [255:0] sym_sizes;
  logic         tbl_valid;
  logic         tbl_write;
  logic [2:0]   tbl_sel;
  logic [7:0]   tbl_addr;
  logic [63:0]  tbl_wdata;
  logic         tbl_rvalid;
  logic [63:0]  tbl_rdata;

  int unsigned  zigzag [64] = '{
     0,  1,  8, 16,  9,  2,  3, 10, 17, 24, 32, 25, 18, 11,  4,  5,
    12, 19, 26, 33, 40, 48, 41, 34, 27, 20, 13,  6,  7, 14, 21, 28,
    35, 42, 49, 56, 57, 50, 43, 36, 29, 22, 15, 23, 30, 37, 44, 51,
    58, 59, 52, 45, 38, 31, 39, 46, 53, 60, 61, 54, 47, 55, 62, 63
  };

  longint unsigned expected [256][2];
  int              errors;
  int              taken;
  longint          take_cycle [$];
  longint          cycle;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  lane_symbolizer u_dut (
    .clk         (clk),
    .reset       (reset),
    .test_enable (1'b0),
    .clear_start (clear_start),
    .clearing    (clearing),
    .idle        (idle),
    .sym_valid   (sym_valid),
    .sym_ready   (sym_ready),
    .sym_class   (sym_class),
    .sym_dc_size (sym_dc_size),
    .sym_bitmap  (sym_bitmap),
    .sym_sizes   (sym_sizes),
    .tbl_valid   (tbl_valid),
    .tbl_write   (tbl_write),
    .tbl_sel     (tbl_sel),
    .tbl_addr    (tbl_addr),
    .tbl_wdata   (tbl_wdata),
    .tbl_rvalid  (tbl_rvalid),
    .tbl_rdata   (tbl_rdata)
  );

  // ------------------------------------------------------------------------
  // Reference counts
  // ------------------------------------------------------------------------

  function automatic void count(int unsigned addr, logic class_bit);
    if (expected[addr][class_bit] != 64'hFFFF_FFFF) begin
      expected[addr][class_bit]++;
    end
  endfunction

  function automatic void count_block(logic class_bit, logic [3:0] dc_size, logic [63:0] bitmap, logic [255:0] sizes);
    int run;
    int last;
    count({dc_size, 4'hF}, class_bit);
    last = 0;
    for (int k = 1; k < 64; k++) begin
      if (bitmap[zigzag[k]]) begin
        last = k;
      end
    end
    run = 0;
    for (int k = 1; k <= last; k++) begin
      if (bitmap[zigzag[k]]) begin
        while (run >= 16) begin
          count(8'hF0, class_bit);
          run -= 16;
        end
        count(run * 16 + sizes[4*zigzag[k] +: 4], class_bit);
        run = 0;
      end else begin
        run++;
      end
    end
    if (last < 63) begin
      count(8'h00, class_bit);
    end
  endfunction

  // ------------------------------------------------------------------------
  // Drivers
  // ------------------------------------------------------------------------

  task automatic table_access(logic write, logic [7:0] addr, logic [63:0] data, output logic [63:0] rdata);
    @(negedge clk);
    tbl_valid = 1'b1;
    tbl_write = write;
    tbl_sel   = 3'd4;
    tbl_addr  = addr;
    tbl_wdata = data;
    @(negedge clk);
    tbl_valid = 1'b0;
    if (!write) begin
      if (!tbl_rvalid) begin
        $error("table read of %0d: no rvalid one cycle after the access", addr);
        errors++;
      end
      rdata = tbl_rdata;
    end
  endtask

  task automatic offer(logic class_bit, logic [3:0] dc_size, logic [63:0] bitmap, logic [255:0] sizes);
    @(negedge clk);
    sym_valid   = 1'b1;
    sym_class   = class_bit;
    sym_dc_size = dc_size;
    sym_bitmap  = bitmap;
    sym_sizes   = sizes;
    while (!sym_ready) begin
      @(negedge clk);
    end
    @(posedge clk);
    take_cycle.push_back(cycle);
    count_block(class_bit, dc_size, bitmap, sizes);
    taken++;
  endtask

  task automatic pause();
    @(negedge clk);
    sym_valid = 1'b0;
  endtask

  // A block with the given number of AC symbols and no ZRL, EOB included
  task automatic regular_block(int symbols, output logic [63:0] bitmap, output logic [255:0] sizes);
    bitmap = '0;
    sizes  = '0;
    for (int k = 1; k <= symbols - 1; k++) begin
      bitmap[zigzag[2*k]] = 1'b1;
    end
    for (int i = 0; i < 64; i++) begin
      if (bitmap[i]) begin
        sizes[4*i +: 4] = 4'($urandom_range(1, 10));
      end
    end
  endtask

  task automatic random_block(output logic [63:0] bitmap, output logic [255:0] sizes);
    int shape;
    int density;
    shape  = $urandom_range(0, 9);
    bitmap = '0;
    sizes  = '0;
    case (shape)
      0 : bitmap = '0;
      1 : bitmap[63] = 1'b1;
      2 : bitmap = {$urandom, $urandom};
      3 : begin
        bitmap[zigzag[$urandom_range(17, 40)]] = 1'b1;
        bitmap[zigzag[$urandom_range(50, 63)]] = 1'b1;
      end
      4 : bitmap = '1;
      default : begin
        density = $urandom_range(2, 30);
        for (int i = 1; i < 64; i++) begin
          bitmap[i] = $urandom_range(0, 99) < density;
        end
      end
    endcase
    bitmap[0] = 1'b0;
    for (int i = 1; i < 64; i++) begin
      if (bitmap[i]) begin
        // Repeated sizes give back-to-back counts of one address.
        sizes[4*i +: 4] = (shape == 4) ? 4'd1 : 4'($urandom_range(1, 10));
      end
    end
  endtask

  // ------------------------------------------------------------------------
  // Test
  // ------------------------------------------------------------------------

  initial begin
    logic [63:0]  bitmap;
    logic [255:0] sizes;
    logic [63:0]  word;
    int           clear_cycles;
    longint       span;

    errors      = 0;
    taken       = 0;
    cycle       = 0;
    reset       = 1'b1;
    clear_start = 1'b0;
    sym_valid   = 1'b0;
    tbl_valid   = 1'b0;
    tbl_write   = 1'b0;
    tbl_sel     = 3'd0;
    tbl_addr    = 8'd0;
    tbl_wdata   = '0;
    foreach (expected[a, c]) begin
      expected[a][c] = 0;
    end

    repeat (4) @(negedge clk);
    reset = 1'b0;

    // Dirty words first, then the clear must remove them
    for (int a = 0; a < 256; a += 37) begin
      table_access(1'b1, 8'(a), 64'h1234_5678_9ABC_DEF0, word);
    end

    @(negedge clk);
    clear_start = 1'b1;
    @(negedge clk);
    clear_start = 1'b0;
    clear_cycles = 0;
    while (clearing) begin
      @(negedge clk);
      clear_cycles++;
    end
    if (clear_cycles != 256) begin
      $error("clear took %0d cycles, expected 256", clear_cycles);
      errors++;
    end

    // Counts near saturation
    table_access(1'b1, 8'h00, {32'd5, 32'hFFFF_FFFD}, word);
    table_access(1'b1, 8'h01, {32'hFFFF_FFFF, 32'hFFFF_FFFF}, word);
    table_access(1'b1, 8'h11, {32'hFFFF_FFFE, 32'd0}, word);
    expected[8'h00][0] = 64'hFFFF_FFFD;
    expected[8'h00][1] = 5;
    expected[8'h01][0] = 64'hFFFF_FFFF;
    expected[8'h01][1] = 64'hFFFF_FFFF;
    expected[8'h11][1] = 64'hFFFF_FFFE;

    // Rate: 16 symbols a block, one count per two cycles
    for (int b = 0; b < RATE_BLOCKS; b++) begin
      regular_block(15, bitmap, sizes);
      offer(1'(b % 2), 4'($urandom_range(0, 11)), bitmap, sizes);
    end
    pause();
    for (int b = 2; b < RATE_BLOCKS; b++) begin
      span = take_cycle[b] - take_cycle[b-1];
      if (span != 32) begin
        $error("block %0d taken %0d cycles after the one before, expected 32", b, span);
        errors++;
      end
    end

    // Random blocks, with and without gaps
    for (int b = 0; b < RANDOM_BLOCKS; b++) begin
      random_block(bitmap, sizes);
      offer(1'($urandom_range(0, 1)), 4'($urandom_range(0, 11)), bitmap, sizes);
      if ($urandom_range(0, 3) == 0) begin
        pause();
        repeat ($urandom_range(0, 40)) @(negedge clk);
      end
    end
    pause();

    while (!idle) begin
      @(negedge clk);
    end

    for (int a = 0; a < 256; a++) begin
      table_access(1'b0, 8'(a), '0, word);
      if (word[31:0] != expected[a][0][31:0] || word[63:32] != expected[a][1][31:0]) begin
        $error("address %02h: read %08h %08h, expected %08h %08h", a, word[63:32], word[31:0],
               expected[a][1][31:0], expected[a][0][31:0]);
        errors++;
      end
    end

    $display("lane_symbolizer_tb: %0d blocks counted, %0d errors", taken, errors);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule
