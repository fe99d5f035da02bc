// ==========================================================================
// coef_hub_tb.sv : coefficient hub with four modelled lanes
// ==========================================================================

module coef_hub_tb;

  // ------------------------------------------------------------------------
  // Clock, reset and design
  // ------------------------------------------------------------------------

  logic clk_core = 1'b0;

  always #5 clk_core = !clk_core;

  logic         rst_n;
  logic [2:0]   cfg_layout;
  logic [2:0]   cfg_transform;
  logic [12:0]  cfg_width;
  logic [12:0]  cfg_height;
  logic [25:0]  cfg_total_mcus;
  logic [15:0]  cfg_out_interval;
  logic         pass1_start;
  logic         pass2_start;
  logic         abort;
  logic         lanes_done;
  logic         reader_idle;
  logic         pass2_dealt;
  logic [255:0] coef_out_tdata;
  logic         coef_out_tlast;
  logic         coef_out_tvalid;
  logic         coef_out_tready;
  logic [255:0] coef_in_tdata;
  logic         coef_in_tlast;
  logic         coef_in_tvalid;
  logic         coef_in_tready;
  logic         bm_grant;
  logic         bm_ce;
  logic         bm_we;
  logic [7:0]   bm_addr;
  logic [63:0]  bm_wdata;
  logic [63:0]  bm_rdata;
  logic [11:0]  bank_phase;
  logic [3:0]   wr_valid;
  logic [23:0]  wr_slot;
  logic [511:0] wr_data;
  logic [3:0]   close_valid;
  logic [3:0]   close_tile;
  logic [23:0]  close_blocks;
  logic [103:0] close_mcu;
  logic [3:0]   grant_valid;
  logic [3:0]   grant_tile;
  logic [23:0]  grant_blocks;
  logic [3:0]   rd_valid;
  logic [23:0]  rd_slot;
  logic [3:0]   rd_rvalid;
  logic [11:0]  rd_rrow;
  logic [511:0] rd_rdata;

  coef_hub u_hub (
    .clk_core         (clk_core),
    .rst_n            (rst_n),
    .test_enable      (1'b0),
    .cfg_layout       (cfg_layout),
    .cfg_transform    (cfg_transform),
    .cfg_width        (cfg_width),
    .cfg_height       (cfg_height),
    .cfg_total_mcus   (cfg_total_mcus),
    .cfg_out_interval (cfg_out_interval),
    .pass1_start      (pass1_start),
    .pass2_start      (pass2_start),
    .abort            (abort),
    .lanes_done       (lanes_done),
    .reader_idle      (reader_idle),
    .pass2_dealt      (pass2_dealt),
    .coef_out_tdata   (coef_out_tdata),
    .coef_out_tlast   (coef_out_tlast),
    .coef_out_tvalid  (coef_out_tvalid),
    .coef_out_tready  (coef_out_tready),
    .coef_in_tdata    (coef_in_tdata),
    .coef_in_tlast    (coef_in_tlast),
    .coef_in_tvalid   (coef_in_tvalid),
    .coef_in_tready   (coef_in_tready),
    .bm_grant         (bm_grant),
    .bm_ce            (bm_ce),
    .bm_we            (bm_we),
    .bm_addr          (bm_addr),
    .bm_wdata         (bm_wdata),
    .bm_rdata         (bm_rdata),
    .bank_phase       (bank_phase),
    .wr_valid         (wr_valid),
    .wr_slot          (wr_slot),
    .wr_data          (wr_data),
    .close_valid      (close_valid),
    .close_tile       (close_tile),
    .close_blocks     (close_blocks),
    .close_mcu        (close_mcu),
    .grant_valid      (grant_valid),
    .grant_tile       (grant_tile),
    .grant_blocks     (grant_blocks),
    .rd_valid         (rd_valid),
    .rd_slot          (rd_slot),
    .rd_rvalid        (rd_rvalid),
    .rd_rrow          (rd_rrow),
    .rd_rdata         (rd_rdata)
  );

  // ------------------------------------------------------------------------
  // Job and bookkeeping
  // ------------------------------------------------------------------------

  typedef struct {
    int            component;
    int            column;
    int            row;
    logic [1023:0] data;
  } block_t;

  typedef struct {
    int            cycle;
    int            row;
    logic [1023:0] data;
  } read_t;

  // job
  int           layout;
  int           transform;
  int           width;
  int           height;
  int           restart;
  int           out_restart;

  // run state and results
  int           cycle;
  int           errors;
  int           passed;
  int           failed;
  int           failed_before;
  int           mode;
  bit           stop_lanes;
  bit           lane_done [4];
  bit           quarter_free [4][2];
  int           lane_gap;
  int           ready_percent;
  int           valid_percent;

  // pass 1
  block_t       expected_out [$];
  block_t       staged [4][$];
  int           beat_index;
  logic [255:0] beats [5];
  int           blocks_seen;
  int           first_header_cycle;
  int           last_header_cycle;
  bit           idle_checked;

  // pass 2
  int           grant_queue_tile [4][$];
  int           grant_queue_blocks [4][$];
  read_t        read_expect [4][$];
  block_t       out_blocks [$];
  int           interval_first [$];
  int           interval_count_of [$];
  int           reads_checked;
  bit           dealt_seen;
  int           dealt_cycle;

  // ------------------------------------------------------------------------
  // Reference geometry
  // ------------------------------------------------------------------------

  function automatic int across_of(int code);
    return (code == 2 || code == 4) ? 2 : 1;
  endfunction

  function automatic int down_of(int code);
    return (code == 3 || code == 4) ? 2 : 1;
  endfunction

  function automatic int mcu_blocks_of(int code);
    return across_of(code) * down_of(code) + (code != 0 ? 2 : 0);
  endfunction

  function automatic int total_mcus();
    return width * height;
  endfunction

  // Input block index of an MCU to its component and output position.
  function automatic block_t place(int mcu, int index);
    block_t block;
    int     across;
    int     down;
    int     x;
    int     y;
    int     grid_width;
    int     grid_height;
    int     swap;

    across = across_of(layout);
    down   = down_of(layout);
    block.component = index < across * down ? 0 : index - across * down + 1;
    if (block.component == 0) begin
      x = (mcu % width) * across + index % across;
      y = (mcu / width) * down + index / across;
      grid_width  = width * across;
      grid_height = height * down;
    end else begin
      x = mcu % width;
      y = mcu / width;
      grid_width  = width;
      grid_height = height;
    end
    if (transform[2]) begin
      swap = x;
      x = y;
      y = swap;
      swap = grid_width;
      grid_width = grid_height;
      grid_height = swap;
    end
    if (transform[0]) begin
      x = grid_width - 1 - x;
    end
    if (transform[1]) begin
      y = grid_height - 1 - y;
    end
    block.column = x;
    block.row    = y;
    return block;
  endfunction

  // Place of a block inside its output MCU.
  function automatic int output_order(block_t block);
    int across;
    int down;

    across = transform[2] ? down_of(layout) : across_of(layout);
    down   = transform[2] ? across_of(layout) : down_of(layout);
    if (block.component == 0) begin
      return (block.row % down) * across + block.column % across;
    end
    return across * down + block.component - 1;
  endfunction

  function automatic logic [1023:0] random_block();
    logic [1023:0] data;

    for (int i = 0; i < 64; i++) begin
      case ($urandom % 4)
        0:       data[16*i +: 16] = 16'($urandom);
        1:       data[16*i +: 16] = 16'h0001 << ($urandom % 16);
        default: data[16*i +: 16] = 16'd0;
      endcase
    end
    return data;
  endfunction

  function automatic logic [63:0] bitmap_of(logic [1023:0] data);
    logic [63:0] bitmap;

    for (int i = 0; i < 64; i++) begin
      bitmap[i] = data[16*i +: 16] != 16'd0;
    end
    return bitmap;
  endfunction

  task automatic fail(string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
  endtask

  // ------------------------------------------------------------------------
  // Monitors
  // ------------------------------------------------------------------------

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  // Streams idle outside their pass
  always @(posedge clk_core) begin
    if (rst_n && !abort) begin
      if (mode != 1 && coef_out_tvalid) begin
        fail("coef_out_tvalid outside pass 1");
      end
      if (mode != 2 && coef_in_tready) begin
        fail("coef_in_tready outside pass 2");
      end
      if (mode == 0 && grant_valid != 4'd0) begin
        fail("grant outside a pass");
      end
    end
  end

  // Closes of one cycle are queued in lane order.
  always @(posedge clk_core) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (close_valid[lane] && mode == 1) begin
        while (staged[lane].size() > 0) begin
          expected_out.push_back(staged[lane].pop_front());
        end
      end
    end
  end

  // Grants
  always @(posedge clk_core) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (!rst_n) begin
        continue;
      end
      if (grant_valid[lane] && mode == 1) begin
        if (quarter_free[lane][grant_tile[lane]]) begin
          fail($sformatf("lane %0d granted tile %0d that it had not closed", lane, grant_tile[lane]));
        end
        quarter_free[lane][grant_tile[lane]] = 1'b1;
      end
      if (grant_valid[lane] && mode == 2) begin
        grant_queue_tile[lane].push_back(int'(grant_tile[lane]));
        grant_queue_blocks[lane].push_back(int'(grant_blocks[6*lane +: 6]));
      end
    end
  end

  // Blocks on coef_out against the closed quarters
  always @(posedge clk_core) begin
    block_t expected;
    logic [63:0] bitmap;

    if (mode == 1 && coef_out_tvalid && coef_out_tready) begin
      beats[beat_index] = coef_out_tdata;
      if (coef_out_tlast != (beat_index == 4)) begin
        fail($sformatf("tlast %0d on beat %0d", coef_out_tlast, beat_index));
      end
      if (beat_index == 0) begin
        if (first_header_cycle < 0) begin
          first_header_cycle = cycle;
        end
        last_header_cycle = cycle;
      end
      beat_index++;
      if (beat_index == 5) begin
        beat_index = 0;
        blocks_seen++;
        if (expected_out.size() == 0) begin
          fail("block sent that no closed quarter holds");
        end else begin
          expected = expected_out.pop_front();
          bitmap = bitmap_of(expected.data);
          if (beats[0][12:0] != 13'(expected.column) || beats[0][28:16] != 13'(expected.row) || beats[0][33:32] != 2'(expected.component)) begin
            fail($sformatf("header column %0d row %0d component %0d, expected %0d %0d %0d", beats[0][12:0], beats[0][28:16], beats[0][33:32], expected.column, expected.row, expected.component));
          end
          if (beats[0][127:64] != bitmap) begin
            fail($sformatf("bitmap %h, expected %h", beats[0][127:64], bitmap));
          end
          if (beats[0][15:13] != 0 || beats[0][31:29] != 0 || beats[0][63:34] != 0 || beats[0][255:128] != 0) begin
            fail("header bits outside the fields are not 0");
          end
          for (int beat = 1; beat < 5; beat++) begin
            if (beats[beat] != expected.data[256*(beat-1) +: 256]) begin
              fail($sformatf("data beat %0d of block at %0d,%0d differs", beat, expected.column, expected.row));
            end
          end
        end
      end
    end

    if (mode == 1 && idle_checked && reader_idle && (!lanes_done || expected_out.size() != 0 || beat_index != 0 || coef_out_tvalid)) begin
      fail("reader_idle with blocks still to send");
    end
  end

  // Read responses in request order
  always @(posedge clk_core) begin
    read_t expected;

    for (int lane = 0; lane < 4; lane++) begin
      if (rst_n && rd_rvalid[lane]) begin
        reads_checked++;
        if (read_expect[lane].size() == 0) begin
          fail($sformatf("lane %0d read response without a request", lane));
        end else begin
          expected = read_expect[lane].pop_front();
          if (cycle - expected.cycle != 4) begin
            fail($sformatf("lane %0d read latency %0d", lane, cycle - expected.cycle));
          end
          if (rd_rrow[3*lane +: 3] != 3'(expected.row)) begin
            fail($sformatf("lane %0d response row %0d, expected %0d", lane, rd_rrow[3*lane +: 3], expected.row));
          end
          if (rd_rdata[128*lane +: 128] != expected.data[128*expected.row +: 128]) begin
            fail($sformatf("lane %0d response data of row %0d differs", lane, expected.row));
          end
        end
      end
    end
  end

  always @(posedge clk_core) begin
    if (pass2_dealt && !dealt_seen) begin
      dealt_cycle = cycle;
    end
    dealt_seen <= pass2_dealt;
  end

  always @(posedge clk_core) begin
    lanes_done <= lane_done[0] && lane_done[1] && lane_done[2] && lane_done[3];
  end

  // ------------------------------------------------------------------------
  // Lane model
  // ------------------------------------------------------------------------

  task automatic idle_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic write_block(int lane, int tile, int slot, logic [1023:0] data);
    int row;

    for (int step = 0; step < 8; step++) begin
      @(negedge clk_core);
      row = int'(bank_phase[3*lane +: 3]);
      wr_valid[lane]             = 1'b1;
      wr_slot[6*lane +: 6]       = {1'(tile), 5'(slot)};
      wr_data[128*lane +: 128]   = data[128*row +: 128];
    end
    @(negedge clk_core);
    wr_valid[lane] = 1'b0;
  endtask

  // Pass 1: intervals j, j + 4 and so on, whole MCUs into alternating
  // quarters, each closed when full or at the end of its interval.
  task automatic lane_pass1(int lane);
    int intervals;
    int tile;
    int first;
    int last;
    int mcu;
    int mcus;
    int limit;
    int slot;
    block_t quarter [$];
    block_t block;
    block_t order [$];
    logic [1023:0] data;

    intervals = restart == 0 ? 1 : (total_mcus() + restart - 1) / restart;
    limit = 32 / mcu_blocks_of(layout);
    tile = 0;
    for (int interval = lane; interval < intervals; interval += 4) begin
      first = restart == 0 ? 0 : interval * restart;
      last  = restart == 0 ? total_mcus() : (first + restart < total_mcus() ? first + restart : total_mcus());
      mcu = first;
      while (mcu < last) begin
        while (!quarter_free[lane][tile]) begin
          @(negedge clk_core);
          if (stop_lanes) return;
        end
        quarter_free[lane][tile] = 1'b0;
        mcus = last - mcu < limit ? last - mcu : limit;
        quarter.delete();
        slot = 0;
        for (int m = mcu; m < mcu + mcus; m++) begin
          order.delete();
          for (int index = 0; index < mcu_blocks_of(layout); index++) begin
            idle_cycles(lane_gap == 0 ? 0 : $urandom % (lane_gap + 1));
            if (stop_lanes) return;
            data = random_block();
            write_block(lane, tile, slot, data);
            slot++;
            block = place(m, index);
            block.data = data;
            order.push_back(block);
          end
          for (int position = 0; position < mcu_blocks_of(layout); position++) begin
            foreach (order[i]) begin
              if (output_order(order[i]) == position) begin
                quarter.push_back(order[i]);
              end
            end
          end
        end
        idle_cycles($urandom % 3);
        if (stop_lanes) return;
        @(negedge clk_core);
        foreach (quarter[i]) begin
          staged[lane].push_back(quarter[i]);
        end
        close_valid[lane]          = 1'b1;
        close_tile[lane]           = 1'(tile);
        close_blocks[6*lane +: 6]  = 6'(slot);
        close_mcu[26*lane +: 26]   = 26'(mcu);
        @(negedge clk_core);
        close_valid[lane] = 1'b0;
        tile = 1 - tile;
        mcu += mcus;
      end
    end
    lane_done[lane] = 1'b1;
  endtask

  // Pass 2: the lane reads each granted quarter row by row and gives it
  // back right after its last request.
  task automatic lane_pass2(int lane);
    int     intervals;
    int     tile;
    int     blocks;
    read_t  request;

    intervals = (total_mcus() + out_restart - 1) / out_restart;
    for (int interval = lane; interval < intervals; interval += 4) begin
      while (grant_queue_tile[lane].size() == 0) begin
        @(negedge clk_core);
        if (stop_lanes) return;
      end
      tile   = grant_queue_tile[lane].pop_front();
      blocks = grant_queue_blocks[lane].pop_front();
      if (tile != (interval / 4) % 2 || blocks != interval_count_of[interval]) begin
        fail($sformatf("lane %0d interval %0d granted tile %0d with %0d blocks", lane, interval, tile, blocks));
      end
      for (int slot = 0; slot < blocks; slot++) begin
        idle_cycles(lane_gap == 0 ? 0 : $urandom % (lane_gap + 1));
        if (stop_lanes) return;
        for (int step = 0; step < 8; step++) begin
          @(negedge clk_core);
          request.cycle = cycle;
          request.row   = int'(bank_phase[3*lane +: 3]);
          request.data  = out_blocks[interval_first[interval] + slot].data;
          read_expect[lane].push_back(request);
          rd_valid[lane]       = 1'b1;
          rd_slot[6*lane +: 6] = {1'(tile), 5'(slot)};
        end
        @(negedge clk_core);
        rd_valid[lane] = 1'b0;
      end
      @(negedge clk_core);
      close_valid[lane] = 1'b1;
      close_tile[lane]  = 1'(tile);
      @(negedge clk_core);
      close_valid[lane] = 1'b0;
    end
    lane_done[lane] = 1'b1;
  endtask

  task automatic send_blocks();
    for (int block = 0; block < out_blocks.size(); block++) begin
      for (int beat = 0; beat < 5; beat++) begin
        @(negedge clk_core);
        while ($urandom % 100 >= valid_percent) begin
          coef_in_tvalid = 1'b0;
          @(negedge clk_core);
        end
        if (stop_lanes) begin
          coef_in_tvalid = 1'b0;
          return;
        end
        coef_in_tvalid = 1'b1;
        coef_in_tlast  = beat == 4;
        coef_in_tdata  = beat == 0 ? {8{$urandom}} : out_blocks[block].data[256*(beat-1) +: 256];
        @(posedge clk_core);
        while (!coef_in_tready) begin
          @(posedge clk_core);
          if (stop_lanes) return;
        end
      end
    end
    @(negedge clk_core);
    coef_in_tvalid = 1'b0;
  endtask

  always @(negedge clk_core) begin
    coef_out_tready <= ($urandom % 100) < ready_percent;
  end

  // ------------------------------------------------------------------------
  // Test steps
  // ------------------------------------------------------------------------

  task automatic configure(int layout_code, int transform_code, int mcu_width, int mcu_height, int interval, int out_interval);
    layout           = layout_code;
    transform        = transform_code;
    width            = mcu_width;
    height           = mcu_height;
    restart          = interval;
    out_restart      = out_interval;
    cfg_layout       = 3'(layout_code);
    cfg_transform    = 3'(transform_code);
    cfg_width        = 13'(mcu_width - 1);
    cfg_height       = 13'(mcu_height - 1);
    cfg_total_mcus   = 26'(mcu_width * mcu_height);
    cfg_out_interval = 16'(out_interval);
  endtask

  task automatic reset_lanes();
    stop_lanes = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      lane_done[lane] = 1'b0;
      quarter_free[lane][0] = 1'b1;
      quarter_free[lane][1] = 1'b1;
      staged[lane].delete();
      grant_queue_tile[lane].delete();
      grant_queue_blocks[lane].delete();
      read_expect[lane].delete();
    end
    wr_valid    = 4'd0;
    rd_valid    = 4'd0;
    close_valid = 4'd0;
    expected_out.delete();
    beat_index = 0;
    blocks_seen = 0;
    first_header_cycle = -1;
    reads_checked = 0;
  endtask

  task automatic pulse_pass1();
    @(negedge clk_core);
    pass1_start = 1'b1;
    @(negedge clk_core);
    pass1_start = 1'b0;
  endtask

  task automatic pulse_pass2();
    @(negedge clk_core);
    pass2_start = 1'b1;
    @(negedge clk_core);
    pass2_start = 1'b0;
  endtask

  task automatic pulse_abort();
    @(negedge clk_core);
    abort = 1'b1;
    @(negedge clk_core);
    abort = 1'b0;
  endtask

  task automatic finish_check(string name);
    if (errors == failed_before) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
    failed_before = errors;
  endtask

  task automatic run_pass1(string name, int abort_after);
    int timeout;
    int total_blocks;

    reset_lanes();
    mode = 1;
    idle_checked = 1'b0;
    pulse_pass1();
    idle_checked = 1'b1;
    fork
      lane_pass1(0);
      lane_pass1(1);
      lane_pass1(2);
      lane_pass1(3);
      begin
        if (abort_after > 0) begin
          idle_cycles(abort_after);
          stop_lanes = 1'b1;
        end
      end
    join

    if (abort_after > 0) begin
      wr_valid    = 4'd0;
      close_valid = 4'd0;
      pulse_abort();
      mode = 0;
      idle_cycles(20);
      if (reader_idle) begin
        fail("reader_idle after abort");
      end
      return;
    end

    total_blocks = total_mcus() * mcu_blocks_of(layout);
    timeout = 0;
    while (!(reader_idle && blocks_seen == total_blocks) && timeout < 40000) begin
      @(negedge clk_core);
      timeout++;
    end
    if (timeout == 40000) begin
      fail($sformatf("pass 1 did not finish: %0d of %0d blocks", blocks_seen, total_blocks));
    end
    finish_check(name);
  endtask

  task automatic check_bitmap_port();
    bm_grant = 1'b1;
    for (int word = 0; word < 4; word++) begin
      @(negedge clk_core);
      bm_ce    = 1'b1;
      bm_we    = 1'b1;
      bm_addr  = 8'(word * 37);
      bm_wdata = {32'(word), 32'hA5A50000 | 32'(word)};
    end
    for (int word = 0; word < 4; word++) begin
      @(negedge clk_core);
      bm_ce   = 1'b1;
      bm_we   = 1'b0;
      bm_addr = 8'(word * 37);
      @(negedge clk_core);
      bm_ce = 1'b0;
      if (bm_rdata != {32'(word), 32'hA5A50000 | 32'(word)}) begin
        fail($sformatf("bitmap port word %0d reads %h", word, bm_rdata));
      end
    end
    @(negedge clk_core);
    bm_ce    = 1'b0;
    bm_grant = 1'b0;
    finish_check("bitmap bank port after pass 1");
  endtask

  task automatic run_pass2(string name, int abort_after);
    int timeout;
    int started;
    int out_width;
    int out_height;
    block_t block;

    reset_lanes();
    out_blocks.delete();
    interval_first.delete();
    interval_count_of.delete();
    out_width  = transform[2] ? height : width;
    out_height = transform[2] ? width : height;
    for (int mcu = 0; mcu < out_width * out_height; mcu++) begin
      if (mcu % out_restart == 0) begin
        interval_first.push_back(out_blocks.size());
        interval_count_of.push_back(0);
      end
      for (int index = 0; index < mcu_blocks_of(layout); index++) begin
        block.component = 0;
        block.column    = mcu;
        block.row       = index;
        block.data      = random_block();
        out_blocks.push_back(block);
        interval_count_of[interval_count_of.size() - 1]++;
      end
    end
    mode = 2;
    pulse_pass2();
    started = cycle;
    fork
      lane_pass2(0);
      lane_pass2(1);
      lane_pass2(2);
      lane_pass2(3);
      send_blocks();
      begin
        if (abort_after > 0) begin
          idle_cycles(abort_after);
          stop_lanes = 1'b1;
        end
      end
    join

    if (abort_after > 0) begin
      rd_valid       = 4'd0;
      close_valid    = 4'd0;
      coef_in_tvalid = 1'b0;
      pulse_abort();
      mode = 0;
      idle_cycles(20);
      if (pass2_dealt) begin
        fail("pass2_dealt after abort");
      end
      return;
    end

    timeout = 0;
    while (!(pass2_dealt && read_expect[0].size() + read_expect[1].size() + read_expect[2].size() + read_expect[3].size() == 0) && timeout < 2000) begin
      @(negedge clk_core);
      timeout++;
    end
    if (!pass2_dealt) begin
      fail("pass2_dealt did not rise");
    end
    $display("pass 2 cycles per block: %0d.%02d", (dealt_cycle - started) / out_blocks.size(), ((dealt_cycle - started) * 100 / out_blocks.size()) % 100);
    if (reads_checked != 8 * out_blocks.size()) begin
      fail($sformatf("%0d row reads checked, expected %0d", reads_checked, 8 * out_blocks.size()));
    end
    idle_cycles(4);
    if (coef_in_tready) begin
      fail("coef_in_tready after the last block");
    end
    finish_check(name);
  endtask

  // ------------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------------

  initial begin
    int period;

    cycle          = 0;
    errors         = 0;
    passed         = 0;
    failed         = 0;
    failed_before  = 0;
    mode           = 0;
    rst_n          = 1'b0;
    pass1_start    = 1'b0;
    pass2_start    = 1'b0;
    abort          = 1'b0;
    coef_in_tvalid = 1'b0;
    coef_in_tlast  = 1'b0;
    coef_in_tdata  = 256'd0;
    bm_grant       = 1'b0;
    bm_ce          = 1'b0;
    bm_we          = 1'b0;
    bm_addr        = 8'd0;
    bm_wdata       = 64'd0;
    wr_slot        = 24'd0;
    wr_data        = 512'd0;
    rd_slot        = 24'd0;
    close_tile     = 4'd0;
    close_blocks   = 24'd0;
    close_mcu      = 104'd0;
    ready_percent  = 100;
    valid_percent  = 100;
    lane_gap       = 0;
    reset_lanes();
    configure(4, 5, 6, 5, 3, 2);
    idle_cycles(5);
    rst_n = 1'b1;
    idle_cycles(5);

    // Every layout and transform on a small image, with intervals that
    // cross MCU rows and stalls on the output.
    ready_percent = 70;
    lane_gap      = 6;
    for (int layout_code = 0; layout_code < 5; layout_code++) begin
      for (int transform_code = 0; transform_code < 8; transform_code++) begin
        configure(layout_code, transform_code, 3 + layout_code % 2, 2 + transform_code % 3, 1 + transform_code % 4, 1);
        run_pass1($sformatf("pass 1 layout %0d transform %0d", layout_code, transform_code), 0);
      end
    end

    // Long intervals, several quarters each, and a scan without markers.
    configure(4, 6, 9, 7, 17, 5);
    run_pass1("pass 1 4:2:0 rotate 270, 17-MCU intervals", 0);
    check_bitmap_port();
    configure(2, 3, 20, 3, 0, 4);
    run_pass1("pass 1 4:2:2 rotate 180, one interval", 0);

    // Tall and wide images for the MCU division.
    ready_percent = 100;
    lane_gap      = 0;
    configure(0, 6, 1, 2500, 40, 1);
    run_pass1("pass 1 grey rotate 270, 2500 MCU rows", 0);
    configure(1, 1, 1500, 1, 0, 1);
    run_pass1("pass 1 4:4:4 flip, 1500 MCU columns", 0);

    // Output rate with the lanes far ahead of the reader.
    ready_percent = 100;
    lane_gap      = 0;
    configure(3, 4, 16, 12, 24, 8);
    run_pass1("pass 1 4:4:0 transpose at full rate", 0);
    period = (last_header_cycle - first_header_cycle) * 100 / (blocks_seen - 1);
    $display("coef_out block period: %0d.%02d cycles", period / 100, period % 100);
    if (period > 850) begin
      fail("coef_out block period over 8.5 cycles");
    end
    finish_check("coef_out rate");

    // Abort in mid-pass, then a whole pass.
    ready_percent = 50;
    lane_gap      = 3;
    configure(1, 1, 10, 8, 5, 3);
    run_pass1("", 400);
    run_pass1("pass 1 after abort", 0);

    // Pass 2 for each layout, short and long intervals.
    valid_percent = 80;
    lane_gap      = 4;
    configure(4, 5, 6, 5, 3, 5);
    run_pass2("pass 2 4:2:0, 30-block intervals", 0);
    configure(0, 0, 7, 9, 1, 32);
    run_pass2("pass 2 grey, 32-block intervals", 0);
    configure(1, 2, 5, 7, 1, 1);
    run_pass2("pass 2 4:4:4, 1-MCU intervals", 0);
    configure(2, 7, 4, 9, 1, 3);
    run_pass2("pass 2 4:2:2 transverse, last interval short", 0);
    configure(3, 0, 6, 6, 1, 8);
    run_pass2("", 300);
    run_pass2("pass 2 4:4:0 after abort", 0);

    valid_percent = 100;
    lane_gap      = 0;
    configure(4, 0, 8, 8, 1, 5);
    run_pass2("pass 2 4:2:0 at full rate", 0);

    $display("%0d passed, %0d failed", passed, failed);
    if (errors != 0) begin
      $fatal(1, "%0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20000000;
    $fatal(1, "timeout");
  end

endmodule
