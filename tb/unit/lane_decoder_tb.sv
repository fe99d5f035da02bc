// ==========================================================================
// lane_decoder_tb.sv : symbol loop test of the decoder and front end
// ==========================================================================

`timescale 1ns / 1ps

module lane_decoder_tb;

  import lane_stream_pkg::*;

  // --------------------------------------------------------------------------
  // Clock and DUT
  // --------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n;
  logic clear;

  always #5 clk = ~clk;

  logic        tbl_valid;
  logic        tbl_write;
  logic [2:0]  tbl_sel;
  logic [7:0]  tbl_addr;
  logic [63:0] tbl_wdata;
  logic [63:0] tbl_rdata;

  logic [31:0] in_data;
  logic [2:0]  in_bytes;
  logic        in_last;
  logic        in_valid;
  logic        in_ready;
  logic        in_space;

  logic        word_valid;
  logic        word_read;
  logic [63:0] word_data;
  logic [63:0] window;
  logic [6:0]  window_bits;
  logic        data_end;
  logic        align;
  logic [4:0]  align_bits;
  logic        skip;

  logic        interval_valid;
  logic        block_class;
  logic        next_class;
  logic [1:0]  block_component;
  logic        block_first;
  logic        block_mcu_last;
  logic        block_last;
  logic        block_done;
  logic        interval_done;

  logic        event_room;
  logic        event_valid;
  logic        event_first;
  logic        event_write;
  logic        event_last;
  logic [5:0]  event_position;
  logic        event_negative;
  logic [10:0] event_magnitude;
  logic [1:0]  event_component;
  logic        event_interval_first;
  logic        event_mcu_last;
  logic        event_interval_last;
  logic        symbol_done;
  logic        error_valid;
  logic [7:0]  error_code;
  logic        idle;

  lane_infifo u_infifo (
    .clk        (clk),
    .clear      (clear),
    .enable     (1'b1),
    .in_data    (in_data),
    .in_bytes   (in_bytes),
    .in_last    (in_last),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_space   (in_space),
    .word_valid (word_valid),
    .word_read  (word_read),
    .word_data  (word_data)
  );

  lane_frontend u_frontend (
    .clk         (clk),
    .clear       (clear),
    .test_enable (1'b0),
    .word_valid  (word_valid),
    .word_read   (word_read),
    .word_data   (word_data),
    .window      (window),
    .window_bits (window_bits),
    .data_end    (data_end),
    .align       (align),
    .align_bits  (align_bits),
    .skip        (skip)
  );

  lane_decoder u_decoder (
    .clk                  (clk),
    .rst_n                (rst_n),
    .clear                (clear),
    .test_enable          (1'b0),
    .tbl_valid            (tbl_valid),
    .tbl_write            (tbl_write),
    .tbl_sel              (tbl_sel),
    .tbl_addr             (tbl_addr),
    .tbl_wdata            (tbl_wdata),
    .tbl_rdata            (tbl_rdata),
    .window               (window),
    .window_bits          (window_bits),
    .data_end             (data_end),
    .align                (align),
    .align_bits           (align_bits),
    .skip                 (skip),
    .interval_valid       (interval_valid),
    .block_class          (block_class),
    .next_class           (next_class),
    .block_component      (block_component),
    .block_first          (block_first),
    .block_mcu_last       (block_mcu_last),
    .block_last           (block_last),
    .block_done           (block_done),
    .interval_done        (interval_done),
    .event_room           (event_room),
    .event_valid          (event_valid),
    .event_first          (event_first),
    .event_write          (event_write),
    .event_last           (event_last),
    .event_position       (event_position),
    .event_negative       (event_negative),
    .event_magnitude      (event_magnitude),
    .event_component      (event_component),
    .event_interval_first (event_interval_first),
    .event_mcu_last       (event_mcu_last),
    .event_interval_last  (event_interval_last),
    .symbol_done          (symbol_done),
    .error_valid          (error_valid),
    .error_code           (error_code),
    .idle                 (idle)
  );

  // --------------------------------------------------------------------------
  // Interval sequencer model (4:4:4, three blocks per MCU)
  // --------------------------------------------------------------------------

  int cfg_intervals;
  int cfg_mcus;
  bit go;
  int seq_finished;
  int seq_mcus_left;
  int seq_block;
  bit seq_first;
  bit seq_run;

  assign interval_valid = seq_run;
  assign block_component = 2'(seq_block);
  assign block_class = seq_block != 0;
  assign next_class = seq_block != 2;
  assign block_first = seq_first;
  assign block_mcu_last = seq_block == 2;
  assign block_last = block_mcu_last && seq_mcus_left == 1;

  always @(posedge clk) begin
    if (clear) begin
      seq_run <= 1'b0;
      seq_finished <= 0;
    end else if (interval_done) begin
      seq_run <= 1'b0;
      seq_finished <= seq_finished + 1;
    end else if (!seq_run && go && seq_finished < cfg_intervals) begin
      seq_run <= 1'b1;
      seq_mcus_left <= cfg_mcus;
      seq_block <= 0;
      seq_first <= 1'b1;
    end else if (block_done) begin
      seq_first <= 1'b0;
      if (seq_block == 2) begin
        seq_block <= 0;
        seq_mcus_left <= seq_mcus_left - 1;
      end else begin
        seq_block <= seq_block + 1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stream and expected events
  // --------------------------------------------------------------------------

  typedef struct {
    bit first;
    bit write;
    bit last;
    int position;
    int value;
    int component;
    bit interval_first;
    bit mcu_last;
    bit interval_last;
  } event_t;

  code_tables    tables;
  byte unsigned  stream [$];
  event_t        expected [$];
  int            symbol_total;
  int            ff_total;
  bit            room_random;
  bit            expect_error;
  int            errors;

  task automatic make_intervals(int intervals, int mcus, int symbols, int first_interval);
    for (int n = 0; n < intervals; n++) begin
      bit_writer writer;
      writer = new();
      for (int m = 0; m < mcus; m++) begin
        for (int b = 0; b < 3; b++) begin
          block_t block;
          int     last_nonzero;
          block = new();
          block.randomize_block(symbols, b);
          symbol_total += encode_block(writer, tables, block);
          expected.push_back('{1, 1, 0, 0, block.dc_difference, b, m == 0 && b == 0, b == 2,
                               m == mcus - 1 && b == 2});
          last_nonzero = 0;
          for (int k = 1; k < 64; k++) begin
            if (block.ac[k] != 0) begin
              last_nonzero = k;
              expected.push_back('{0, 1, k == 63, k, block.ac[k], b, 0, 0, 0});
            end
          end
          if (last_nonzero != 63) begin
            expected.push_back('{0, 0, 1, 0, 0, b, 0, 0, 0});
          end
        end
      end
      writer.finish(8'hD0 + 8'((first_interval + n) % 8), $urandom_range(0, 2));
      ff_total += writer.ff_count;
      foreach (writer.bytes[i]) begin
        stream.push_back(writer.bytes[i]);
      end
    end
  endtask

  // Sends the stream as input words; in_last marks each marker's second byte.
  task automatic feed(bit random_words);
    int i;
    i = 0;
    while (i < stream.size()) begin
      int count;
      bit last;
      count = random_words ? int'($urandom_range(1, 4)) : 4;
      if (random_words && $urandom_range(0, 3) == 0) begin
        in_valid <= 1'b0;
        step();
        continue;
      end
      if (!in_ready) begin
        in_valid <= 1'b0;
        step();
        continue;
      end
      last = 1'b0;
      in_data <= 32'd0;
      for (int b = 0; b < 4 && b < count; b++) begin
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

  // --------------------------------------------------------------------------
  // Event check and symbol timing
  // --------------------------------------------------------------------------

  int last_symbol_cycle;
  int cycle = 0;
  int symbols_seen = 0;
  int gaps [int];
  int switch_cycles = 0;
  bit check_gaps;
  bit interval_started;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (symbol_done) begin
      symbols_seen <= symbols_seen + 1;
      if (interval_started && check_gaps) begin
        gaps[cycle - last_symbol_cycle]++;
      end
      if (!interval_started && check_gaps && last_symbol_cycle != 0) begin
        switch_cycles = cycle - last_symbol_cycle;
      end
      interval_started <= 1'b1;
      last_symbol_cycle <= cycle;
    end
    if (interval_done) begin
      interval_started <= 1'b0;
    end
    if (event_valid) begin
      event_t e;
      int     value;
      if (expected.size() == 0) begin
        $error("unexpected event at position %0d", event_position);
        errors++;
      end else begin
        e = expected.pop_front();
        value = event_negative ? -int'(event_magnitude) : int'(event_magnitude);
        if (event_first !== e.first || event_write !== e.write || event_last !== e.last ||
            (e.write && (event_position !== 6'(e.position) || value != e.value)) ||
            event_component !== 2'(e.component) ||
            (e.first && (event_interval_first !== e.interval_first ||
                         event_mcu_last !== e.mcu_last ||
                         event_interval_last !== e.interval_last))) begin
          $error("event mismatch: got first %0b write %0b last %0b pos %0d value %0d comp %0d, expected first %0b write %0b last %0b pos %0d value %0d comp %0d",
                 event_first, event_write, event_last, event_position, value, event_component,
                 e.first, e.write, e.last, e.position, e.value, e.component);
          errors++;
        end
      end
    end
    if (error_valid && !expect_error) begin
      $error("unexpected decode error %02x", error_code);
      errors++;
    end
  end

  always @(posedge clk) begin
    event_room <= room_random ? ($urandom_range(0, 3) != 0) : 1'b1;
  end

  // --------------------------------------------------------------------------
  // Steps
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
    if (tbl_rdata !== data) begin
      $error("table %0d word %0d reads %016x, expected %016x", table_number, address, tbl_rdata, data);
      errors++;
    end
    step();
    if (tbl_rdata !== 64'd0) begin
      $error("table read data not zero after the answer");
      errors++;
    end
  endtask

  task automatic restart();
    clear <= 1'b1;
    go <= 1'b0;
    repeat (3) step();
    clear <= 1'b0;
    stream.delete();
    expected.delete();
    step();
  endtask

  task automatic wait_done(int limit);
    int n;
    n = 0;
    while ((seq_finished < cfg_intervals || !idle || expected.size() != 0) && n < limit) begin
      step();
      n++;
    end
    if (n == limit) begin
      $error("timeout with %0d events outstanding", expected.size());
      errors++;
    end
  endtask

  task automatic report_gaps(string name, int symbols);
    int total;
    total = 0;
    foreach (gaps[g]) begin
      total += gaps[g];
      if (g != 3) begin
        $error("%s: %0d symbol gaps of %0d cycles", name, gaps[g], g);
        errors++;
      end
    end
    $display("%s: %0d symbols, %0d gaps of 3 cycles inside intervals, %0d cycles across the last marker",
             name, symbols, gaps[3], switch_cycles);
    gaps.delete();
  endtask

  task automatic error_case(string name, int kind, bit [7:0] code);
    bit_writer writer;
    block_t    block;
    int        n;
    restart();
    writer = new();
    block = new();
    block.randomize_block(6, 0);
    void'(encode_block(writer, tables, block));
    if (kind == 1) begin
      writer.put(16'hFFFF, 16);
    end
    writer.finish(8'hD0);
    foreach (writer.bytes[i]) begin
      stream.push_back(writer.bytes[i]);
    end
    expected.push_back('{1, 1, 0, 0, block.dc_difference, 0, 1, 0, 0});
    for (int k = 1; k < 64; k++) begin
      if (block.ac[k] != 0) begin
        expected.push_back('{0, 1, k == 63, k, block.ac[k], 0, 0, 0, 0});
      end
    end
    if (block.ac[63] == 0) begin
      expected.push_back('{0, 0, 1, 0, 0, 0, 0, 0, 0});
    end
    cfg_intervals = 1;
    cfg_mcus = 2;
    expect_error = 1'b1;
    feed_random = 1'b0;
    feed_request = 1'b1;
    go <= 1'b1;
    n = 0;
    while (!error_valid && n < 2000) begin
      step();
      n++;
    end
    if (!error_valid || error_code !== code) begin
      $error("%s: expected error %02x, got valid %0b code %02x", name, code, error_valid, error_code);
      errors++;
    end else begin
      $display("%s: error %02x", name, error_code);
    end
    n = symbols_seen;
    repeat (20) step();
    if (symbols_seen != n || idle) begin
      $error("%s: decoder did not stop", name);
      errors++;
    end
    feed_wait();
    expect_error = 1'b0;
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    errors = 0;
    cycle = 0;
    symbol_total = 0;
    ff_total = 0;
    go = 1'b0;
    room_random = 1'b0;
    check_gaps = 1'b0;
    expect_error = 1'b0;
    cfg_intervals = 0;
    cfg_mcus = 0;
    rst_n = 1'b0;
    clear = 1'b1;
    tbl_valid = 1'b0;
    tbl_write = 1'b0;
    tbl_sel = 3'd0;
    tbl_addr = 8'd0;
    tbl_wdata = 64'd0;
    in_valid = 1'b0;
    in_last = 1'b0;
    in_bytes = 3'd0;
    in_data = 32'd0;
    repeat (4) step();
    rst_n <= 1'b1;
    clear <= 1'b0;
    step();

    // Tables
    tables = new();
    for (int w = 0; w < 128; w++) begin
      table_write(0, w, tables.value_words[w]);
    end
    for (int w = 0; w < 64; w++) begin
      table_write(1, w, tables.limit_words[w]);
    end
    table_check(0, 5, tables.value_words[5]);
    table_check(1, 37, tables.limit_words[37]);
    table_check(1, 0, tables.limit_words[0]);

    // Rate with the FIFO filled ahead
    restart();
    make_intervals(2, 2, 16, 0);
    feed_random = 1'b0;
    feed_request = 1'b1;
    repeat (150) step();
    check_gaps = 1'b1;
    cfg_intervals = 2;
    cfg_mcus = 2;
    go <= 1'b1;
    feed_wait();
    wait_done(20000);
    report_gaps("preloaded", symbol_total);

    // Rate while streaming full words
    restart();
    symbol_total = 0;
    make_intervals(3, 4, 16, 2);
    cfg_intervals = 3;
    cfg_mcus = 4;
    go <= 1'b1;
    feed_random = 1'b0;
    feed_request = 1'b1;
    feed_wait();
    wait_done(20000);
    report_gaps("streaming", symbol_total);
    check_gaps = 1'b0;

    // Partial words, input gaps and event backpressure
    restart();
    symbol_total = 0;
    room_random = 1'b1;
    make_intervals(6, 3, 24, 5);
    cfg_intervals = 6;
    cfg_mcus = 3;
    go <= 1'b1;
    feed_random = 1'b1;
    feed_request = 1'b1;
    feed_wait();
    wait_done(40000);
    room_random = 1'b0;
    $display("random: %0d symbols, %0d stuffed bytes so far", symbol_total, ff_total);
    if (ff_total == 0) begin
      $error("the streams held no stuffed byte");
      errors++;
    end

    // Errors
    error_case("bad code", 1, 8'h01);
    error_case("early marker", 2, 8'h04);

    if (errors == 0) begin
      $display("PASS lane_decoder_tb");
    end else begin
      $display("FAIL lane_decoder_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $error("watchdog");
    $finish;
  end

endmodule
