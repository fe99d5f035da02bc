// ==========================================================================
// top_parser_tb.sv : unit testbench of the input chunk parser
// ==========================================================================

module top_parser_tb;

  logic          clk = 1'b0;
  logic          rst_n;
  logic          pass1_start;
  logic          active;
  logic [15:0]   cfg_in_interval;
  logic [25:0]   cfg_total_mcus;
  logic [127:0]  bits_in_tdata;
  logic [15:0]   bits_in_tkeep;
  logic [1:0]    bits_in_tdest;
  logic          bits_in_tlast;
  logic          bits_in_tvalid;
  logic          bits_in_tready;
  logic [3:0]    bits_in_space;
  logic [3:0]    lane_space;
  logic [3:0]    word_valid;
  logic [3:0]    word_ready;
  logic [127:0]  word_data;
  logic [11:0]   word_bytes;
  logic [3:0]    word_last;
  logic          err_valid;
  logic [7:0]    err_code;
  logic [1:0]    err_lane;
  logic [15:0]   err_interval;

  always #5 clk = !clk;

  // The testbench drives and samples 1 ns after a rising edge, so its
  // processes never race the design at the edge.
  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  top_parser u_dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .pass1_start     (pass1_start),
    .active          (active),
    .cfg_in_interval (cfg_in_interval),
    .cfg_total_mcus  (cfg_total_mcus),
    .bits_in_tdata   (bits_in_tdata),
    .bits_in_tkeep   (bits_in_tkeep),
    .bits_in_tdest   (bits_in_tdest),
    .bits_in_tlast   (bits_in_tlast),
    .bits_in_tvalid  (bits_in_tvalid),
    .bits_in_tready  (bits_in_tready),
    .bits_in_space   (bits_in_space),
    .lane_space      (lane_space),
    .word_valid      (word_valid),
    .word_ready      (word_ready),
    .word_data       (word_data),
    .word_bytes      (word_bytes),
    .word_last       (word_last),
    .err_valid       (err_valid),
    .err_code        (err_code),
    .err_lane        (err_lane),
    .err_interval    (err_interval)
  );

  // ------------------------------------------------------------------------
  // Scoreboard
  // ------------------------------------------------------------------------

  // each entry is {interval end, byte}
  logic [8:0] expected    [4][$];
  logic [7:0] chunk_bytes [4][$];
  int         chunk_sizes [4][$];
  logic [7:0] staged      [$];
  int         failures;
  int         words_seen;
  int         ready_percent;

  typedef struct {
    logic [7:0]  code;
    logic [1:0]  lane;
    logic [15:0] interval;
  } error_t;

  error_t errors [$];

  always @(posedge clk) begin
    if (rst_n) begin
      for (int j = 0; j < 4; j++) begin
        if (word_valid[j] && word_ready[j]) begin
          check_word(j);
        end
      end
      if (err_valid) begin
        errors.push_back('{err_code, err_lane, err_interval});
      end
    end
  end

  task automatic check_word(input int j);
    int          count;
    logic [8:0]  entry;
    count = int'(word_bytes[3*j +: 3]);
    words_seen++;
    if (count < 1 || count > 4) begin
      $error("lane %0d: word with %0d bytes", j, count);
      failures++;
      return;
    end
    for (int b = 0; b < count; b++) begin
      if (expected[j].size() == 0) begin
        $error("lane %0d: unexpected byte %02x", j, word_data[32*j + 8*b +: 8]);
        failures++;
        return;
      end
      entry = expected[j].pop_front();
      if (entry[7:0] !== word_data[32*j + 8*b +: 8]) begin
        $error("lane %0d: byte %02x, expected %02x", j, word_data[32*j + 8*b +: 8], entry[7:0]);
        failures++;
      end
      if (entry[8] && (b != count - 1)) begin
        $error("lane %0d: interval ends inside a word", j);
        failures++;
      end
      if ((b == count - 1) && (entry[8] !== word_last[j])) begin
        $error("lane %0d: in_last %0d, expected %0d", j, word_last[j], entry[8]);
        failures++;
      end
    end
  endtask

  // lanes take words at a random rate
  always @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      word_ready[j] <= ($urandom_range(99) < ready_percent);
    end
  end

  // ------------------------------------------------------------------------
  // Stimulus
  // ------------------------------------------------------------------------

  // Entropy-coded bytes with stuffing, then the interval's marker. The
  // interval is cut into chunks of 1 to 256 bytes for its lane.
  task automatic make_interval(input int k, input int length, input logic [7:0] marker);
    logic [7:0] data [$];
    int         lane;
    int         position;
    int         size;
    logic [7:0] value;
    lane = k % 4;
    while (data.size() < length) begin
      value = 8'($urandom);
      data.push_back(value);
      if (value == 8'hFF) begin
        data.push_back(8'h00);
      end
    end
    data.push_back(8'hFF);
    data.push_back(marker);
    for (int i = 0; i < data.size(); i++) begin
      expected[lane].push_back({(i == data.size() - 1), data[i]});
    end
    for (int i = 0; i < data.size(); i++) begin
      chunk_bytes[lane].push_back(data[i]);
    end
    position = 0;
    while (position < data.size()) begin
      size = $urandom_range(256, 1);
      if ($urandom_range(3) == 0) begin
        size = $urandom_range(4, 1);
      end
      if (position + size > data.size()) begin
        size = data.size() - position;
      end
      chunk_sizes[lane].push_back(size);
      position += size;
    end
  endtask

  // sends the staged bytes as one chunk
  task automatic send_chunk(input int lane);
    int         position;
    int         count;
    logic [127:0] data;
    position = 0;
    while (position < staged.size()) begin
      count = staged.size() - position;
      if (count > 16) begin
        count = 16;
      end
      data = 128'($urandom);
      for (int i = 0; i < count; i++) begin
        data[8*i +: 8] = staged[position + i];
      end
      bits_in_tdata  = data;
      bits_in_tkeep  = 16'((32'h1 << count) - 1);
      bits_in_tdest  = 2'(lane);
      bits_in_tlast  = (position + count == staged.size());
      bits_in_tvalid = 1'b1;
      wait_accept();
      bits_in_tvalid = 1'b0;
      position += count;
      if ($urandom_range(3) == 0) begin
        repeat ($urandom_range(3)) tick();
      end
    end
  endtask

  // the beat moves at the next edge if ready is up in this cycle
  task automatic wait_accept();
    bit fire;
    fire = 0;
    while (!fire) begin
      fire = bits_in_tready;
      tick();
    end
  endtask

  // chunks leave in stream order per lane, interleaved at random, and a
  // chunk starts only while its lane shows space
  task automatic send_scan();
    int lanes [$];
    int lane;
    int size;
    forever begin
      lanes.delete();
      for (int j = 0; j < 4; j++) begin
        if (chunk_sizes[j].size() != 0 && bits_in_space[j]) begin
          lanes.push_back(j);
        end
      end
      if (lanes.size() == 0) begin
        if (chunk_sizes[0].size() + chunk_sizes[1].size() + chunk_sizes[2].size() + chunk_sizes[3].size() == 0) begin
          break;
        end
        tick();
        continue;
      end
      lane = lanes[$urandom_range(lanes.size() - 1)];
      size = chunk_sizes[lane].pop_front();
      staged.delete();
      for (int i = 0; i < size; i++) begin
        staged.push_back(chunk_bytes[lane].pop_front());
      end
      send_chunk(lane);
    end
  endtask

  task automatic start_pass(input int interval, input int total);
    cfg_in_interval = 16'(interval);
    cfg_total_mcus  = 26'(total);
    active          = 1'b0;
    repeat (4) tick();
    pass1_start = 1'b1;
    active      = 1'b1;
    tick();
    pass1_start = 1'b0;
  endtask

  task automatic drain();
    int idle;
    idle = 0;
    while (idle < 50) begin
      tick();
      idle = (word_valid == 4'h0) ? idle + 1 : 0;
    end
    for (int j = 0; j < 4; j++) begin
      if (expected[j].size() != 0) begin
        $error("lane %0d: %0d bytes never arrived", j, expected[j].size());
        failures++;
        expected[j].delete();
      end
    end
  endtask

  task automatic expect_errors(input int count, input logic [7:0] code, input int lane, input int interval);
    if (errors.size() != count) begin
      $error("%0d errors reported, expected %0d", errors.size(), count);
      failures++;
    end else if (count != 0) begin
      if (errors[0].code !== code || errors[0].lane !== 2'(lane) || errors[0].interval !== 16'(interval)) begin
        $error("error %02x lane %0d interval %0d, expected %02x lane %0d interval %0d",
               errors[0].code, errors[0].lane, errors[0].interval, code, lane, interval);
        failures++;
      end
    end
    errors.delete();
  endtask

  // one scan: intervals of R MCUs over total MCUs, R = 0 for a single one
  task automatic run_scan(input int interval, input int total, input int bytes_per_interval);
    int count;
    count = (interval == 0) ? 1 : (total + interval - 1) / interval;
    start_pass(interval, total);
    for (int k = 0; k < count; k++) begin
      make_interval(k, $urandom_range(bytes_per_interval, 1), (k == count - 1) ? 8'hD9 : 8'(8'hD0 + k % 8));
    end
    send_scan();
    drain();
  endtask

  // ------------------------------------------------------------------------
  // Tests
  // ------------------------------------------------------------------------

  int  stall_cycles;
  logic [7:0] beat [$];

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    failures       = 0;
    words_seen     = 0;
    ready_percent  = 70;
    rst_n          = 1'b0;
    pass1_start    = 1'b0;
    active         = 1'b0;
    bits_in_tvalid = 1'b0;
    bits_in_tdata  = '0;
    bits_in_tkeep  = '0;
    bits_in_tdest  = '0;
    bits_in_tlast  = 1'b0;
    lane_space     = 4'hF;
    word_ready     = '0;
    repeat (5) tick();
    rst_n = 1'b1;
    repeat (3) tick();

    // ready and space stay low outside a pass
    if (bits_in_tready || bits_in_space != 4'h0) begin
      $error("ready or space outside a pass");
      failures++;
    end

    // restart intervals over four lanes, the last one short of four
    run_scan(3, 61, 300);
    expect_errors(0, 0, 0, 0);

    // no restart markers: one interval on lane 0 ending with EOI
    run_scan(0, 40, 700);
    expect_errors(0, 0, 0, 0);

    // one interval per lane and one lane with none
    run_scan(16, 48, 100);
    expect_errors(0, 0, 0, 0);

    // a chunk for a lane whose intervals have ended is dropped
    staged = '{8'h12, 8'h34, 8'h56};
    send_chunk(2);
    drain();
    expect_errors(1, 8'h11, 2, 6);

    // interval 0 ends with RST1, so the lane is told of its end anyway
    start_pass(4, 16);
    make_interval(0, 20, 8'hD1);
    send_scan();
    drain();
    expect_errors(1, 8'h10, 0, 0);

    // A marker split over two chunks: FF ends one chunk, D0 is the next.
    start_pass(4, 16);
    expected[1].push_back({1'b0, 8'h55});
    expected[1].push_back({1'b0, 8'hFF});
    expected[1].push_back({1'b1, 8'hD1});
    staged = '{8'h55, 8'hFF};
    send_chunk(1);
    staged = '{8'hD1};
    send_chunk(1);
    drain();
    expect_errors(0, 0, 0, 0);

    // Full beats to the four lanes in turn. With every lane taking a word
    // a cycle, ready never falls.
    ready_percent = 100;
    start_pass(1, 400);
    beat.delete();
    for (int i = 0; i < 16; i++) begin
      beat.push_back(8'(i + 1));
    end
    repeat (5) tick();
    stall_cycles = 0;
    for (int n = 0; n < 64; n++) begin
      for (int i = 0; i < 16; i++) begin
        expected[n % 4].push_back({1'b0, beat[i]});
      end
      bits_in_tdata  = {8'h10, 8'h0F, 8'h0E, 8'h0D, 8'h0C, 8'h0B, 8'h0A, 8'h09,
                        8'h08, 8'h07, 8'h06, 8'h05, 8'h04, 8'h03, 8'h02, 8'h01};
      bits_in_tkeep  = 16'hFFFF;
      bits_in_tdest  = 2'(n % 4);
      bits_in_tlast  = 1'b0;
      bits_in_tvalid = 1'b1;
      while (!bits_in_tready) begin
        stall_cycles++;
        tick();
      end
      tick();
    end
    bits_in_tvalid = 1'b0;
    drain();
    if (stall_cycles != 0) begin
      $error("%0d stall cycles over %0d beats", stall_cycles, 64);
      failures++;
    end

    // one lane's chunk alone is taken at one beat per four cycles
    stall_cycles = 0;
    for (int n = 0; n < 16; n++) begin
      int gap;
      for (int i = 0; i < 16; i++) begin
        expected[2].push_back({1'b0, beat[i]});
      end
      bits_in_tdest  = 2'd2;
      bits_in_tvalid = 1'b1;
      gap = 0;
      while (!bits_in_tready) begin
        gap++;
        tick();
      end
      tick();
      if (n > 2 && gap > stall_cycles) begin
        stall_cycles = gap;
      end
    end
    bits_in_tvalid = 1'b0;
    drain();
    if (stall_cycles > 3) begin
      $error("a beat waited %0d cycles", stall_cycles);
      failures++;
    end

    // ready and space fall with active
    active = 1'b0;
    repeat (2) tick();
    if (bits_in_tready || bits_in_space != 4'h0) begin
      $error("ready or space after the pass");
      failures++;
    end

    $display("top_parser_tb: %0d words checked", words_seen);
    if (failures == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $error("%0d failures", failures);
    end
    $finish;
  end

  initial begin
    #4000000;
    $error("time limit");
    $finish;
  end

endmodule
