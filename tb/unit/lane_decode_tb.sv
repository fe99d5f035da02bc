// ==========================================================================
// lane_decode_tb.sv : pass-1 test of the lane decode path
// ==========================================================================

`timescale 1ns / 1ps

module lane_decode_tb #(
  parameter int BLOCK_BUFFERS = 2,
  parameter int TABLE_LATENCY = 1
);

  import lane_stream_pkg::*;

  // --------------------------------------------------------------------------
  // Clock and DUT
  // --------------------------------------------------------------------------

  logic clk = 1'b0;

  always #5 clk = ~clk;

  logic         rst_n;
  logic [1:0]   lane_index;
  logic [2:0]   cfg_layout;
  logic [2:0]   cfg_transform;
  logic [15:0]  cfg_in_interval;
  logic [25:0]  cfg_total_mcus;
  logic         pass1_start;
  logic         abort;
  logic         accept_enable;
  logic         pass1_done;
  logic         first_symbol;
  logic         err_valid;
  logic [7:0]   err_code;
  logic [15:0]  err_interval;
  logic [31:0]  in_data;
  logic [2:0]   in_bytes;
  logic         in_last;
  logic         in_valid;
  logic         in_ready;
  logic         in_space;
  logic [2:0]   bank_phase;
  logic         wr_valid;
  logic [5:0]   wr_slot;
  logic [127:0] wr_data;
  logic         close_valid;
  logic         close_tile;
  logic [5:0]   close_blocks;
  logic [25:0]  close_mcu;
  logic         grant_valid = 1'b0;
  logic         grant_tile = 1'b0;
  logic         tbl_valid;
  logic         tbl_write;
  logic [2:0]   tbl_sel;
  logic [7:0]   tbl_addr;
  logic [63:0]  tbl_wdata;
  logic         tbl_rvalid;
  logic [63:0]  tbl_rdata;
  logic         sym_valid;
  logic         sym_ready = 1'b0;
  logic         sym_class;
  logic [3:0]   sym_dc_size;
  logic [63:0]  sym_bitmap;
  logic [255:0] sym_sizes;

  lane_decode #(
    .BLOCK_BUFFERS (BLOCK_BUFFERS),
    .TABLE_LATENCY (TABLE_LATENCY)
  ) dut (
    .clk_core        (clk),
    .rst_core_n      (rst_n),
    .test_enable     (1'b0),
    .lane_index      (lane_index),
    .cfg_layout      (cfg_layout),
    .cfg_transform   (cfg_transform),
    .cfg_in_interval (cfg_in_interval),
    .cfg_total_mcus  (cfg_total_mcus),
    .pass1_start     (pass1_start),
    .abort           (abort),
    .accept_enable   (accept_enable),
    .pass1_done      (pass1_done),
    .first_symbol    (first_symbol),
    .err_valid       (err_valid),
    .err_code        (err_code),
    .err_interval    (err_interval),
    .in_data         (in_data),
    .in_bytes        (in_bytes),
    .in_last         (in_last),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .in_space        (in_space),
    .bank_phase      (bank_phase),
    .wr_valid        (wr_valid),
    .wr_slot         (wr_slot),
    .wr_data         (wr_data),
    .close_valid     (close_valid),
    .close_tile      (close_tile),
    .close_blocks    (close_blocks),
    .close_mcu       (close_mcu),
    .grant_valid     (grant_valid),
    .grant_tile      (grant_tile),
    .tbl_valid       (tbl_valid),
    .tbl_write       (tbl_write),
    .tbl_sel         (tbl_sel),
    .tbl_addr        (tbl_addr),
    .tbl_wdata       (tbl_wdata),
    .tbl_rvalid      (tbl_rvalid),
    .tbl_rdata       (tbl_rdata),
    .sym_valid       (sym_valid),
    .sym_ready       (sym_ready),
    .sym_class       (sym_class),
    .sym_dc_size     (sym_dc_size),
    .sym_bitmap      (sym_bitmap),
    .sym_sizes       (sym_sizes)
  );

  // --------------------------------------------------------------------------
  // Reference model
  // --------------------------------------------------------------------------

  typedef struct {
    int      value [64];
    bit [63:0] bitmap;
    bit [255:0] sizes;
    int      dc_size;
    bit      class_bit;
  } output_block_t;

  typedef struct {
    int tile;
    int first_mcu;
    int blocks;
  } quarter_t;

  code_tables     tables;
  bit [27:0]      ratios [64];
  byte unsigned   stream [$];
  output_block_t  expected_blocks [$];
  output_block_t  symbol_blocks [$];
  quarter_t       expected_quarters [$];
  int             errors;
  int             cycle = 0;
  int             symbols_total;
  int             blocks_total;

  function automatic int blocks_per_mcu(int layout);
    case (layout)
      1: return 3;
      2, 3: return 4;
      4: return 6;
      default: return 1;
    endcase
  endfunction

  function automatic int component_at(int layout, int index);
    case (layout)
      1: return index;
      2, 3: return (index == 2) ? 1 : ((index == 3) ? 2 : 0);
      4: return (index == 4) ? 1 : ((index == 5) ? 2 : 0);
      default: return 0;
    endcase
  endfunction

  function automatic int requantize(int value, int ratio, bit dc);
    int magnitude;
    int rounded;
    int limit;
    magnitude = (value < 0) ? -value : value;
    rounded = (magnitude * ratio + 512) >> 10;
    limit = (dc && value < 0) ? 1024 : 1023;
    if (rounded > limit) begin
      rounded = limit;
    end
    return (value < 0) ? -rounded : rounded;
  endfunction

  // Builds the input stream of the lane and the expected blocks and quarters.
  task automatic make_job(int lane, int layout, int transform, int interval, int total,
                          int symbols);
    int per_mcu;
    int quarter_limit;
    int interval_count;
    int tile;
    per_mcu = blocks_per_mcu(layout);
    quarter_limit = 32 / per_mcu;
    interval_count = (interval == 0) ? 1 : (total + interval - 1) / interval;
    tile = 0;
    stream.delete();
    expected_blocks.delete();
    symbol_blocks.delete();
    expected_quarters.delete();
    blocks_total = 0;
    symbols_total = 0;
    for (int k = lane; k < interval_count; k += 4) begin
      bit_writer writer;
      int        first;
      int        last;
      int        dc_input [3];
      int        dc_output [3];
      quarter_t  quarter;
      writer = new();
      first = (interval == 0) ? 0 : k * interval;
      last = (interval == 0) ? total : ((k + 1) * interval < total ? (k + 1) * interval : total);
      dc_input = '{0, 0, 0};
      dc_output = '{0, 0, 0};
      quarter.blocks = 0;
      for (int m = first; m < last; m++) begin
        if (quarter.blocks == 0) begin
          quarter.tile = tile;
          quarter.first_mcu = m;
        end
        for (int b = 0; b < per_mcu; b++) begin
          block_t        block;
          output_block_t expected;
          int            component;
          int            natural [64];
          int            dc_value;
          component = component_at(layout, b);
          block = new();
          block.randomize_block(symbols, component);
          symbols_total += encode_block(writer, tables, block);
          blocks_total++;
          foreach (natural[p]) begin
            natural[p] = 0;
          end
          for (int z = 1; z < 64; z++) begin
            natural[natural_of(z)] = block.ac[z];
          end
          dc_value = dc_input[component] + block.dc_difference;
          dc_value = ((dc_value + 2048) & 4095) - 2048;
          dc_input[component] = dc_value;
          natural[0] = dc_value;
          expected.class_bit = component != 0;
          expected.bitmap = '0;
          expected.sizes = '0;
          for (int p = 0; p < 64; p++) begin
            int ratio;
            int q;
            int row;
            int column;
            int position;
            ratio = (component == 0) ? int'(ratios[p][13:0]) : int'(ratios[p][27:14]);
            q = requantize(natural[p], ratio, p == 0);
            row = transform[2] ? p % 8 : p / 8;
            column = transform[2] ? p / 8 : p % 8;
            if (p == 0) begin
              expected.dc_size = size_of(q - dc_output[component]);
              dc_output[component] = q;
            end
            if ((transform[0] && column % 2 == 1) != (transform[1] && row % 2 == 1)) begin
              q = -q;
            end
            position = 8 * row + column;
            expected.value[position] = q;
            expected.bitmap[position] = q != 0;
            expected.sizes[4 * position +: 4] = 4'(size_of(q));
          end
          expected_blocks.push_back(expected);
          symbol_blocks.push_back(expected);
          quarter.blocks++;
        end
        if ((m - quarter.first_mcu + 1) == quarter_limit || m == last - 1) begin
          expected_quarters.push_back(quarter);
          quarter.blocks = 0;
          tile = 1 - tile;
        end
      end
      writer.finish(8'hD0 + 8'(k % 8));
      foreach (writer.bytes[i]) begin
        stream.push_back(writer.bytes[i]);
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Hub model: bank phase, row capture, quarter check and grants
  // --------------------------------------------------------------------------

  bit [127:0] rows [2][32][8];
  int         row_hits [2][32][8];
  int         grant_delay [2] = '{0, 0};
  int         grant_min;
  int         grant_max;
  int         last_row_cycle;
  int         first_symbol_cycle;
  int         first_symbol_count = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    bank_phase <= 3'(cycle + 1 + lane_index);
  end

  always @(posedge clk) begin
    grant_valid <= 1'b0;
    for (int t = 0; t < 2; t++) begin
      if (grant_delay[t] > 0) begin
        grant_delay[t] <= grant_delay[t] - 1;
        if (grant_delay[t] == 1) begin
          grant_valid <= 1'b1;
          grant_tile <= 1'(t);
        end
      end
    end
    if (wr_valid) begin
      rows[wr_slot[5]][wr_slot[4:0]][bank_phase] <= wr_data;
      row_hits[wr_slot[5]][wr_slot[4:0]][bank_phase] <= row_hits[wr_slot[5]][wr_slot[4:0]][bank_phase] + 1;
      last_row_cycle <= cycle;
    end
    if (first_symbol) begin
      first_symbol_count <= first_symbol_count + 1;
      first_symbol_cycle <= cycle;
    end
    if (close_valid) begin
      check_quarter(close_tile, close_blocks, close_mcu);
      grant_delay[close_tile] <= $urandom_range(grant_min, grant_max);
    end
  end

  task automatic check_quarter(bit tile, int blocks, int mcu);
    quarter_t q;
    if (expected_quarters.size() == 0) begin
      $error("unexpected close of tile %0d", tile);
      errors++;
      return;
    end
    q = expected_quarters.pop_front();
    if (tile != q.tile || blocks != q.blocks || mcu != q.first_mcu) begin
      $error("close tile %0d blocks %0d mcu %0d, expected tile %0d blocks %0d mcu %0d",
             tile, blocks, mcu, q.tile, q.blocks, q.first_mcu);
      errors++;
    end
    for (int s = 0; s < blocks; s++) begin
      output_block_t e;
      if (expected_blocks.size() == 0) begin
        $error("more blocks written than expected");
        errors++;
        return;
      end
      e = expected_blocks.pop_front();
      for (int r = 0; r < 8; r++) begin
        if (row_hits[tile][s][r] != 1) begin
          $error("tile %0d slot %0d row %0d written %0d times", tile, s, r, row_hits[tile][s][r]);
          errors++;
        end
        for (int c = 0; c < 8; c++) begin
          if (int'($signed(rows[tile][s][r][16 * c +: 16])) != e.value[8 * r + c]) begin
            $error("tile %0d slot %0d (%0d, %0d) is %0d, expected %0d", tile, s, r, c,
                   $signed(rows[tile][s][r][16 * c +: 16]), e.value[8 * r + c]);
            errors++;
          end
        end
        row_hits[tile][s][r] <= 0;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Symbolizer model
  // --------------------------------------------------------------------------

  int symbol_busy = 0;
  int symbol_hold;
  bit ignore_copies = 1'b0;

  always @(posedge clk) begin
    if (sym_valid && sym_ready) begin
      output_block_t e;
      if (ignore_copies) begin
        e.class_bit = sym_class;
      end else if (symbol_blocks.size() == 0) begin
        $error("unexpected symbolizer copy");
        errors++;
      end else begin
        e = symbol_blocks.pop_front();
        if (sym_class !== e.class_bit || sym_dc_size !== 4'(e.dc_size) ||
            sym_bitmap !== e.bitmap || sym_sizes !== e.sizes) begin
          $error("copy: class %0b dc size %0d bitmap %016x, expected class %0b dc size %0d bitmap %016x%s",
                 sym_class, sym_dc_size, sym_bitmap, e.class_bit, e.dc_size, e.bitmap,
                 (sym_sizes !== e.sizes) ? ", sizes differ" : "");
          errors++;
        end
      end
      symbol_busy <= symbol_hold;
      sym_ready <= 1'b0;
    end else if (symbol_busy > 1) begin
      symbol_busy <= symbol_busy - 1;
    end else begin
      symbol_busy <= 0;
      sym_ready <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  // Stimulus changes 1 ns after the edge, so every simulator sees it at the
  // next edge.
  task automatic step();
    @(posedge clk);
    #1;
  endtask

  task automatic table_write(int table_number, int address, bit [63:0] data);
    tbl_valid <= 1'b1;
    tbl_write <= 1'b1;
    tbl_sel <= 3'(table_number);
    tbl_addr <= 8'(address);
    tbl_wdata <= data;
    step();
    tbl_valid <= 1'b0;
  endtask

  task automatic table_check(int table_number, int address, bit [63:0] data);
    tbl_valid <= 1'b1;
    tbl_write <= 1'b0;
    tbl_sel <= 3'(table_number);
    tbl_addr <= 8'(address);
    step();
    tbl_valid <= 1'b0;
    for (int n = 1; n <= TABLE_LATENCY + 1; n++) begin
      if (tbl_rvalid !== (n == TABLE_LATENCY)) begin
        $error("table read valid %0b at %0d cycles", tbl_rvalid, n);
        errors++;
      end
      if (n == TABLE_LATENCY && tbl_rdata !== data) begin
        $error("table %0d word %0d reads %016x, expected %016x", table_number, address, tbl_rdata, data);
        errors++;
      end
      if (n != TABLE_LATENCY && tbl_rdata !== 64'd0) begin
        $error("table read data not zero at %0d cycles", n);
        errors++;
      end
      step();
    end
  endtask

  // As in the lane top, a word is offered only while in_ready is 1.
  task automatic feed(bit random_words);
    int i;
    i = 0;
    while (i < stream.size()) begin
      int count;
      bit last;
      if (!in_ready || (random_words && $urandom_range(0, 3) == 0)) begin
        in_valid <= 1'b0;
        step();
        continue;
      end
      count = random_words ? int'($urandom_range(1, 4)) : 4;
      last = 1'b0;
      in_data <= 32'd0;
      for (int b = 0; b < count && i < stream.size(); b++) begin
        in_data[8 * b +: 8] <= stream[i];
        if (i > 0 && stream[i - 1] == 8'hFF && stream[i] != 8'h00 && stream[i] != 8'hFF) begin
          last = 1'b1;
          count = b + 1;
        end
        i++;
        if (last) begin
          break;
        end
      end
      in_bytes <= 3'(count);
      in_last <= last;
      in_valid <= 1'b1;
      step();
    end
    in_valid <= 1'b0;
    in_last <= 1'b0;
  endtask

  // The feeder runs as its own process and clears its request when the
  // stream has been sent.
  bit feed_request = 1'b0;
  bit feed_random = 1'b0;

  initial begin
    forever begin
      wait (feed_request);
      feed(feed_random);
      feed_request = 1'b0;
    end
  end

  task automatic feed_wait();
    while (feed_request) begin
      step();
    end
  endtask

  task automatic run_job(string name, int lane, int layout, int transform, int interval,
                         int total, int symbols, bit random_words, int hold);
    int n;
    int first_symbols;
    lane_index <= 2'(lane);
    cfg_layout <= 3'(layout);
    cfg_transform <= 3'(transform);
    cfg_in_interval <= 16'(interval);
    cfg_total_mcus <= 26'(total);
    symbol_hold = hold;
    make_job(lane, layout, transform, interval, total, symbols);
    repeat (4) step();
    first_symbols = first_symbol_count;
    pass1_start <= 1'b1;
    step();
    pass1_start <= 1'b0;
    accept_enable <= 1'b0;
    repeat (20) begin
      if (in_ready !== 1'b0 || in_space !== 1'b0) begin
        $error("%s: input ready before accept_enable", name);
        errors++;
      end
      step();
    end
    accept_enable <= 1'b1;
    feed_random = random_words;
    feed_request = 1'b1;
    n = 0;
    while (!pass1_done && n < 200000) begin
      step();
      n++;
    end
    feed_wait();
    if (!pass1_done) begin
      $error("%s: pass1_done not raised", name);
      errors++;
    end
    if (expected_blocks.size() != 0 || symbol_blocks.size() != 0 || expected_quarters.size() != 0) begin
      $error("%s: %0d blocks, %0d copies and %0d quarters outstanding", name,
             expected_blocks.size(), symbol_blocks.size(), expected_quarters.size());
      errors++;
    end
    if (first_symbol_count - first_symbols != (blocks_total != 0 ? 1 : 0)) begin
      $error("%s: %0d first_symbol pulses", name, first_symbol_count - first_symbols);
      errors++;
    end
    if (blocks_total != 0) begin
      $display("%s: %0d blocks, %0.1f symbols a block, %0.2f cycles a block", name, blocks_total,
               real'(symbols_total) / blocks_total,
               real'(last_row_cycle - first_symbol_cycle + 1) / blocks_total);
    end else begin
      $display("%s: no interval for lane %0d", name, lane);
    end
    repeat (10) step();
    if (!pass1_done) begin
      $error("%s: pass1_done did not hold", name);
      errors++;
    end
  endtask

  // An AC run past position 63 stops the lane until abort.
  task automatic error_job();
    bit_writer writer;
    block_t    block;
    int        n;
    lane_index <= 2'd2;
    cfg_layout <= 3'd0;
    cfg_transform <= 3'd0;
    cfg_in_interval <= 16'd2;
    cfg_total_mcus <= 26'd40;
    stream.delete();
    writer = new();
    block = new();
    block.randomize_block(4, 0);
    void'(encode_block(writer, tables, block));
    writer.put(tables.code[0][0], tables.length[0][0]);
    for (int s = 0; s < 4; s++) begin
      writer.put(tables.code[2][8'hF0], tables.length[2][8'hF0]);
    end
    writer.finish(8'hD2);
    foreach (writer.bytes[i]) begin
      stream.push_back(writer.bytes[i]);
    end
    ignore_copies = 1'b1;
    repeat (4) step();
    pass1_start <= 1'b1;
    step();
    pass1_start <= 1'b0;
    accept_enable <= 1'b1;
    feed_random = 1'b0;
    feed_request = 1'b1;
    n = 0;
    while (!err_valid && n < 5000) begin
      step();
      n++;
    end
    if (!err_valid || err_code !== 8'h02 || err_interval !== 16'd2) begin
      $error("error job: valid %0b code %02x interval %0d, expected code 02 interval 2",
             err_valid, err_code, err_interval);
      errors++;
    end else begin
      $display("error job: code %02x in interval %0d", err_code, err_interval);
    end
    feed_wait();
    repeat (50) step();
    if (pass1_done) begin
      $error("error job: pass1_done after an error");
      errors++;
    end
    abort <= 1'b1;
    step();
    abort <= 1'b0;
    step();
    if (pass1_done || in_ready || in_space || wr_valid || sym_valid) begin
      $error("error job: lane not idle after abort");
      errors++;
    end
    accept_enable <= 1'b0;
    ignore_copies = 1'b0;
    foreach (row_hits[t, s, r]) begin
      row_hits[t][s][r] <= 0;
    end
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    errors = 0;
    rst_n = 1'b0;
    pass1_start = 1'b0;
    abort = 1'b0;
    accept_enable = 1'b0;
    lane_index = 2'd0;
    cfg_layout = 3'd0;
    cfg_transform = 3'd0;
    cfg_in_interval = 16'd0;
    cfg_total_mcus = 26'd1;
    in_valid = 1'b0;
    in_last = 1'b0;
    in_bytes = 3'd0;
    in_data = 32'd0;
    tbl_valid = 1'b0;
    tbl_write = 1'b0;
    tbl_sel = 3'd0;
    tbl_addr = 8'd0;
    tbl_wdata = 64'd0;
    symbol_hold = 32;
    grant_min = 100;
    grant_max = 300;
    repeat (4) step();
    rst_n <= 1'b1;
    step();
    if (pass1_done !== 1'b0 || err_valid !== 1'b0 || tbl_rvalid !== 1'b0 || wr_valid !== 1'b0 ||
        close_valid !== 1'b0 || sym_valid !== 1'b0 || in_ready !== 1'b0 || in_space !== 1'b0 ||
        first_symbol !== 1'b0) begin
      $error("control outputs not known after reset");
      errors++;
    end

    // Tables
    tables = new();
    for (int p = 0; p < 64; p++) begin
      ratios[p][13:0] = 14'($urandom_range(600, 2400));
      ratios[p][27:14] = 14'($urandom_range(600, 2400));
    end
    ratios[0] = {14'd16383, 14'd16383};
    ratios[9][13:0] = 14'd16383;
    ratios[17][27:14] = 14'd100;
    for (int w = 0; w < 128; w++) begin
      table_write(0, w, tables.value_words[w]);
    end
    for (int w = 0; w < 64; w++) begin
      table_write(1, w, tables.limit_words[w]);
      table_write(2, w, {36'd0, ratios[w]});
    end
    table_check(0, 9, tables.value_words[9]);
    table_check(1, 50, tables.limit_words[50]);
    table_check(2, 17, {36'd0, ratios[17]});
    table_check(2, 64, 64'd0);

    // Jobs
    run_job("4:2:0 rotate 90", 3, 4, 5, 3, 22, 10, 1'b1, 8);
    run_job("4:4:4 transverse", 0, 1, 7, 0, 12, 12, 1'b1, 20);
    run_job("4:2:2 flips", 1, 2, 3, 5, 38, 8, 1'b0, 4);
    run_job("4:4:0 transpose", 2, 3, 4, 2, 24, 6, 1'b1, 4);
    run_job("lane without work", 2, 0, 0, 0, 10, 16, 1'b0, 32);
    grant_min = 150;
    grant_max = 400;
    run_job("rate 4:2:0", 0, 4, 5, 11, 88, 16, 1'b0, 32);
    run_job("rate grey", 1, 0, 0, 40, 200, 16, 1'b0, 32);
    error_job();
    run_job("after abort", 1, 0, 6, 3, 20, 12, 1'b1, 16);

    // A reset clears the decode limits, and the memories keep their words.
    rst_n <= 1'b0;
    repeat (2) step();
    rst_n <= 1'b1;
    step();
    table_check(1, 50, 64'd0);
    table_check(0, 9, tables.value_words[9]);
    table_check(2, 17, {36'd0, ratios[17]});

    if (errors == 0) begin
      $display("PASS lane_decode_tb");
    end else begin
      $display("FAIL lane_decode_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #50ms;
    $error("watchdog");
    $finish;
  end

endmodule
