// ==========================================================================
// table_builder_tb.sv : table builder against an in-bench table build
// ==========================================================================

module table_builder_tb #(
  parameter int LATENCY = 5
);

  localparam longint unsigned COUNT_MAX = 64'hFFFF_FFFF;
  localparam int              TIMEOUT   = 40000;

  // --------------------------------------------------------------------------
  // Clock, reset and the builder
  // --------------------------------------------------------------------------

  logic         clk = 1'b0;
  logic         rst_n;
  logic         start;
  logic         abort;
  logic         busy;
  logic         done;
  logic         tbl_valid;
  logic         tbl_write;
  logic [2:0]   tbl_sel;
  logic [7:0]   tbl_addr;
  logic [63:0]  tbl_wdata;
  logic         tbl_rvalid;
  logic [255:0] tbl_rdata;
  logic         bm_ce;
  logic         bm_we;
  logic [7:0]   bm_addr;
  logic [63:0]  bm_wdata;
  logic [63:0]  bm_rdata;
  logic [7:0]   dht_data;
  logic         dht_valid;
  logic         dht_last;
  logic         dht_ready;

  always #1 clk = !clk;

  table_builder #(
    .TABLE_LATENCY (LATENCY)
  ) dut (
    .clk_core    (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .start       (start),
    .abort       (abort),
    .busy        (busy),
    .done        (done),
    .tbl_valid   (tbl_valid),
    .tbl_write   (tbl_write),
    .tbl_sel     (tbl_sel),
    .tbl_addr    (tbl_addr),
    .tbl_wdata   (tbl_wdata),
    .tbl_rvalid  (tbl_rvalid),
    .tbl_rdata   (tbl_rdata),
    .bm_ce       (bm_ce),
    .bm_we       (bm_we),
    .bm_addr     (bm_addr),
    .bm_wdata    (bm_wdata),
    .bm_rdata    (bm_rdata),
    .dht_data    (dht_data),
    .dht_valid   (dht_valid),
    .dht_last    (dht_last),
    .dht_ready   (dht_ready)
  );

  mem_256x64 u_bitmap_bank (
    .clk   (clk),
    .ce    (bm_ce),
    .we    (bm_we),
    .addr  (bm_addr),
    .wdata (bm_wdata),
    .rdata (bm_rdata)
  );

  // --------------------------------------------------------------------------
  // Lane tables
  // --------------------------------------------------------------------------

  logic [63:0]  encode_table [4][256];
  logic [63:0]  histogram [4][256];
  logic [255:0] return_data [LATENCY];
  logic         return_valid [LATENCY];
  int           cycle;
  int           last_encode_write;
  int           faults;

  assign tbl_rdata  = return_data[LATENCY - 1];
  assign tbl_rvalid = return_valid[LATENCY - 1];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int stage = LATENCY - 1; stage > 0; stage--) begin
      return_data[stage]  <= return_data[stage - 1];
      return_valid[stage] <= return_valid[stage - 1];
    end
    return_valid[0] <= tbl_valid && !tbl_write;
    return_data[0]  <= 'x;
    if (tbl_valid && !tbl_write) begin
      for (int lane = 0; lane < 4; lane++) begin
        return_data[0][64 * lane +: 64] <= (tbl_sel == 3'd4) ? histogram[lane][tbl_addr]
                                                              : encode_table[lane][tbl_addr];
      end
      if (tbl_sel != 3'd3 && tbl_sel != 3'd4) begin
        $error("read of table %0d", tbl_sel);
        faults <= faults + 1;
      end
    end
    if (tbl_valid && tbl_write) begin
      if (tbl_sel != 3'd3) begin
        $error("write to table %0d", tbl_sel);
        faults <= faults + 1;
      end
      for (int lane = 0; lane < 4; lane++) begin
        encode_table[lane][tbl_addr] <= tbl_wdata;
      end
      last_encode_write <= cycle;
    end
  end

  // --------------------------------------------------------------------------
  // DHT output
  // --------------------------------------------------------------------------

  byte unsigned dht_bytes [$];
  int           ready_percent;
  bit           last_seen;
  bit           held;
  logic [7:0]   held_data;
  logic         held_last;

  // A byte offered and not taken must stay as it is until taken.
  always @(posedge clk) begin
    if (held && (!dht_valid || dht_data !== held_data || dht_last !== held_last)) begin
      $error("DHT byte changed before it was taken");
      faults <= faults + 1;
    end
    held      <= dht_valid && !dht_ready && !abort;
    held_data <= dht_data;
    held_last <= dht_last;
    if (start) begin
      last_seen <= 1'b0;
    end else if (dht_valid && dht_ready) begin
      if (last_seen) begin
        $error("DHT byte after the last one");
        faults <= faults + 1;
      end
      dht_bytes.push_back(dht_data);
      last_seen <= dht_last;
    end
    dht_ready <= ($urandom_range(99) < ready_percent);
  end

  // --------------------------------------------------------------------------
  // Reference build
  // --------------------------------------------------------------------------

  logic [63:0]  expected_encode [256];
  byte unsigned expected_dht [$];

  function automatic longint unsigned merged_count(int address, int table_class);
    longint unsigned total = 0;
    for (int lane = 0; lane < 4; lane++) begin
      total += 64'(histogram[lane][address][32 * table_class +: 32]);
    end
    return (total > COUNT_MAX) ? COUNT_MAX : total;
  endfunction

  function automatic bit ac_candidate(int address);
    return address == 'h00 || address == 'hF0 || (address % 16 >= 1 && address % 16 <= 10);
  endfunction

  function automatic void reference_table(int table_class, bit is_ac, ref byte unsigned body [$]);
    longint unsigned weight [$];
    int              symbol [$];
    longint unsigned a [];
    int              bits [64];
    int              n;
    int              root;
    int              leaf;
    int              available;
    int              used;
    int              depth;
    int              next;
    int              length;
    int              code;
    int              position;

    // Candidates in ascending symbol order, then a stable sort by count
    for (int address = 0; address < 256; address++) begin
      longint unsigned count;
      if (is_ac ? ac_candidate(address) : (address % 16 == 15 && address / 16 <= 11)) begin
        count = merged_count(address, table_class);
        if (!is_ac && count == 0) begin
          count = 1;
        end
        if (count != 0) begin
          int place = weight.size();
          while (place > 0 && weight[place - 1] > count) begin
            place--;
          end
          weight.insert(place, count);
          symbol.insert(place, address);
        end
      end
    end
    if (weight.size() == 0) begin
      weight.push_back(1);
      symbol.push_back(0);
    end

    // Moffat and Katajainen
    n = weight.size() + 1;
    a = new[n];
    a[0] = 1;
    for (int index = 1; index < n; index++) begin
      a[index] = weight[index - 1];
    end
    a[0] += a[1];
    root = 0;
    leaf = 2;
    for (next = 1; next <= n - 2; next++) begin
      if (leaf >= n || a[root] < a[leaf]) begin
        a[next] = a[root];
        a[root] = 64'(next);
        root++;
      end else begin
        a[next] = a[leaf];
        leaf++;
      end
      if (leaf >= n || (root < next && a[root] < a[leaf])) begin
        a[next] += a[root];
        a[root] = 64'(next);
        root++;
      end else begin
        a[next] += a[leaf];
        leaf++;
      end
    end
    a[n - 2] = 0;
    for (next = n - 3; next >= 0; next--) begin
      a[next] = a[a[next]] + 1;
    end
    available = 1;
    used = 0;
    depth = 0;
    root = n - 2;
    next = n - 1;
    while (available > 0) begin
      while (root >= 0 && a[root] == 64'(depth)) begin
        used++;
        root--;
      end
      while (available > used) begin
        a[next] = 64'(depth);
        next--;
        available--;
      end
      available = 2 * used;
      depth++;
      used = 0;
    end

    // Counts per length, then Annex K.3
    bits = '{default: 0};
    for (int index = 0; index < n; index++) begin
      bits[6'(a[index])]++;
    end
    for (length = 63; length > 16; length--) begin
      while (bits[length] > 0) begin
        int shorter = length - 2;
        while (bits[shorter] == 0) begin
          shorter--;
        end
        bits[length] -= 2;
        bits[length - 1] += 1;
        bits[shorter + 1] += 2;
        bits[shorter] -= 1;
      end
    end
    length = 16;
    while (bits[length] == 0) begin
      length--;
    end
    bits[length]--;

    // DHT body and codes in HUFFVAL order
    body.push_back(8'(16 * is_ac + table_class));
    for (length = 1; length <= 16; length++) begin
      body.push_back(8'(bits[length]));
    end
    for (int index = n - 2; index >= 0; index--) begin
      body.push_back(8'(is_ac ? symbol[index] : symbol[index] / 16));
    end
    code = 0;
    position = n - 2;
    for (length = 1; length <= 16; length++) begin
      for (int count = 0; count < bits[length]; count++) begin
        expected_encode[symbol[position]][32 * table_class +: 21] = 21'(length * 65536 + code);
        code++;
        position--;
      end
      code = code * 2;
    end
  endfunction

  function automatic void reference_build();
    byte unsigned body [$];
    expected_encode = '{default: 64'd0};
    reference_table(0, 1'b0, body);
    reference_table(0, 1'b1, body);
    reference_table(1, 1'b0, body);
    reference_table(1, 1'b1, body);
    expected_dht = {8'hFF, 8'hC4, 8'((body.size() + 2) / 256), 8'((body.size() + 2) % 256)};
    expected_dht = {expected_dht, body};
  endfunction

  // --------------------------------------------------------------------------
  // Histogram cases
  // --------------------------------------------------------------------------

  int unsigned lcg_state;

  function automatic int unsigned lcg();
    lcg_state = lcg_state * 32'd1664525 + 32'd1013904223;
    return lcg_state;
  endfunction

  function automatic void clear_histograms();
    for (int lane = 0; lane < 4; lane++) begin
      for (int address = 0; address < 256; address++) begin
        histogram[lane][address] = 64'd0;
      end
    end
  endfunction

  // Puts a merged count into the lanes in uneven parts.
  function automatic void put_count(int address, int table_class, longint unsigned count);
    longint unsigned left = count;
    for (int lane = 0; lane < 3; lane++) begin
      longint unsigned part = (left == 0) ? 0 : longint'($urandom()) % (left + 1);
      if (part > COUNT_MAX) begin
        part = COUNT_MAX;
      end
      histogram[lane][address][32 * table_class +: 32] = 32'(part);
      left -= part;
    end
    histogram[3][address][32 * table_class +: 32] = 32'(left);
  endfunction

  // Log-uniform counts on every AC candidate, DC sizes left to the floors.
  function automatic void full_tables(int unsigned seed);
    lcg_state = seed;
    clear_histograms();
    for (int table_class = 0; table_class < 2; table_class++) begin
      for (int address = 0; address < 256; address++) begin
        if (ac_candidate(address)) begin
          int unsigned width = lcg() % 32 + 1;
          int unsigned low = lcg();
          longint unsigned top = 64'd1 << (width - 1);
          longint unsigned count = top | (64'(low) & (top - 1));
          histogram[address % 4][address][32 * table_class +: 32] = 32'(count);
        end
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Runs
  // --------------------------------------------------------------------------

  int passed;
  int failed;
  int worst_build;
  int worst_done;

  task automatic build(string name);
    int started;
    int finished;
    int errors = 0;
    reference_build();
    for (int lane = 0; lane < 4; lane++) begin
      for (int address = 0; address < 256; address++) begin
        encode_table[lane][address] = {$urandom(), $urandom()};
      end
    end
    dht_bytes.delete();
    faults = 0;
    @(negedge clk);
    start = 1'b1;
    started = cycle;
    @(negedge clk);
    start = 1'b0;
    if (!busy) begin
      $error("%s: not busy after start", name);
      errors++;
    end
    while (!done && cycle - started < TIMEOUT) begin
      @(negedge clk);
    end
    finished = cycle;
    @(negedge clk);
    if (busy || done) begin
      $error("%s: busy or done after the done pulse", name);
      errors++;
    end
    if (finished - started >= TIMEOUT) begin
      $error("%s: no done after %0d cycles", name, TIMEOUT);
      errors++;
    end
    for (int lane = 0; lane < 4; lane++) begin
      for (int address = 0; address < 256; address++) begin
        if (encode_table[lane][address] !== expected_encode[address]) begin
          if (errors < 10) begin
            $error("%s: lane %0d encode word %02x is %016x, expected %016x", name, lane, address,
                   encode_table[lane][address], expected_encode[address]);
          end
          errors++;
        end
      end
    end
    if (dht_bytes.size() != expected_dht.size()) begin
      $error("%s: %0d DHT bytes, expected %0d", name, dht_bytes.size(), expected_dht.size());
      errors++;
    end else begin
      for (int index = 0; index < expected_dht.size(); index++) begin
        if (dht_bytes[index] != expected_dht[index] && errors < 10) begin
          $error("%s: DHT byte %0d is %02x, expected %02x", name, index, dht_bytes[index],
                 expected_dht[index]);
          errors++;
        end
      end
    end
    if (!last_seen) begin
      $error("%s: no dht_last", name);
      errors++;
    end
    errors += faults;
    $display("%s: %0d cycles to the last encode write, %0d to done, %0d DHT bytes, %s", name,
             last_encode_write - started, finished - started, dht_bytes.size(),
             (errors == 0) ? "passed" : "FAILED");
    if (last_encode_write - started > worst_build) begin
      worst_build = last_encode_write - started;
    end
    if (finished - started > worst_done) begin
      worst_done = finished - started;
    end
    if (errors == 0) begin
      passed++;
    end else begin
      failed++;
    end
  endtask

  task automatic abort_run(int delay, bit restart);
    int errors = 0;
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (delay) @(negedge clk);
    abort = 1'b1;
    @(negedge clk);
    abort = 1'b0;
    if (busy || tbl_valid || bm_ce || dht_valid) begin
      $error("abort after %0d cycles: still active", delay);
      errors++;
    end
    if (!restart) begin
      repeat (3 * LATENCY + 20) begin
        @(negedge clk);
        if (busy || done || tbl_valid || bm_ce || dht_valid) begin
          errors++;
        end
      end
    end
    $display("abort after %0d cycles: %s", delay, (errors == 0) ? "passed" : "FAILED");
    if (errors == 0) begin
      passed++;
    end else begin
      failed++;
    end
  endtask

  initial begin
    rst_n = 1'b0;
    start = 1'b0;
    abort = 1'b0;
    cycle = 0;
    passed = 0;
    failed = 0;
    faults = 0;
    held = 1'b0;
    worst_build = 0;
    worst_done = 0;
    ready_percent = 100;
    for (int stage = 0; stage < LATENCY; stage++) begin
      return_valid[stage] = 1'b0;
    end
    clear_histograms();
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // Floors only: every DC size at 1, EOB alone in both AC tables
    build("empty");

    // One real AC symbol, and two with the second at 10% (class 0)
    clear_histograms();
    put_count('h00, 0, 5000);
    put_count('h00, 1, 900);
    put_count('h01, 1, 100);
    put_count('h3F, 0, 77);
    build("one_two");

    // Fibonacci counts push lengths far past 16
    clear_histograms();
    begin
      automatic longint unsigned previous = 1;
      automatic longint unsigned current = 1;
      for (int address = 0; address < 256; address++) begin
        if (ac_candidate(address) && address < 8'hB0) begin
          automatic longint unsigned following = previous + current;
          put_count(address, 0, current);
          put_count(address, 1, 64'd200 - 64'(address / 2));
          previous = current;
          current = (following > COUNT_MAX) ? COUNT_MAX : following;
        end
      end
      for (int size = 0; size < 12; size++) begin
        put_count(16 * size + 15, 1, 64'd1 << (2 * size));
      end
    end
    build("fibonacci");

    // Merged sums at, just under and over 2^32 - 1
    clear_histograms();
    for (int lane = 0; lane < 4; lane++) begin
      histogram[lane][8'h00] = {32'hC000_0000, 32'hFFFF_FFFF};
      histogram[lane][8'h01] = {32'h0000_0001, 32'h4000_0000};
      histogram[lane][8'h02] = {32'h3FFF_FFFF, 32'h0000_0003};
      histogram[lane][8'h1F] = {32'hFFFF_FFFF, 32'h0000_0000};
    end
    histogram[0][8'h03] = {32'hFFFF_FFFE, 32'hFFFF_FFFF};
    histogram[1][8'h03] = {32'h0000_0001, 32'h0000_0001};
    histogram[2][8'h04] = {32'hFFFF_FFFF, 32'h0000_0000};
    histogram[3][8'h04] = {32'h0000_0000, 32'hFFFF_FFFF};
    build("saturation");

    // Equal weights: with counts 1, 2 and 2 the tie order decides the
    // lengths, then small counts everywhere
    clear_histograms();
    put_count('h00, 0, 2);
    put_count('h01, 0, 2);
    put_count('h02, 0, 1);
    put_count('h3F, 0, 3);
    put_count('h5F, 0, 3);
    for (int address = 0; address < 256; address++) begin
      put_count(address, 1, 64'($urandom_range(3)));
    end
    build("ties");

    // Full AC tables; seed 18814 gives the longest length limiting found
    full_tables(32'd18814);
    build("full_worst");

    // Random tables under backpressure on the DHT output, the odd ones with
    // small counts and many ties
    ready_percent = 40;
    for (int run = 0; run < 6; run++) begin
      clear_histograms();
      for (int table_class = 0; table_class < 2; table_class++) begin
        automatic int unsigned density = $urandom_range(100);
        for (int address = 0; address < 256; address++) begin
          if ($urandom_range(99) < density) begin
            if (run % 2 == 1) begin
              put_count(address, table_class, 64'($urandom_range(1, 6)));
            end else begin
              put_count(address, table_class, longint'($urandom()) >> $urandom_range(31));
            end
          end
        end
      end
      build($sformatf("random_%0d", run));
    end
    ready_percent = 100;

    // Abort in every phase, the last one in the class 1 walk and followed
    // at once by a full build
    full_tables(32'd18814);
    abort_run(5, 1'b0);
    abort_run(300, 1'b0);
    abort_run(700, 1'b0);
    abort_run(2600, 1'b0);
    abort_run(3500, 1'b0);
    abort_run(8100, 1'b0);
    abort_run(7700, 1'b1);
    build("after_abort");

    $display("worst case: %0d cycles to the last encode write, %0d to done", worst_build,
             worst_done);
    $display("table_builder_tb: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
