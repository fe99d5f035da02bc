// ==========================================================================
// fitzroy_tb.sv : self-checking top-level testbench of fitzroy
// ==========================================================================

module fitzroy_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int SETUP_WORDS  = 16384;
  localparam int STREAM_WORDS = 65536;
  localparam int PACKET_WORDS = 256;
  localparam int HIST_WORDS   = 1025;
  localparam int ENCODE_WORDS = 257;
  localparam int EXPECT_WORDS = 16;

  localparam logic [7:0] REG_ID           = 8'h00;
  localparam logic [7:0] REG_CONTROL      = 8'h04;
  localparam logic [7:0] REG_STATUS       = 8'h08;
  localparam logic [7:0] REG_IRQ_ENABLE   = 8'h0C;
  localparam logic [7:0] REG_IMAGE        = 8'h10;
  localparam logic [7:0] REG_FORMAT       = 8'h14;
  localparam logic [7:0] REG_RESTART      = 8'h18;
  localparam logic [7:0] REG_TABLE_ADDR   = 8'h20;
  localparam logic [7:0] REG_TABLE_DATA   = 8'h24;
  localparam logic [7:0] REG_ERROR        = 8'h28;
  localparam logic [7:0] REG_LANE_CYCLES0 = 8'h30;
  localparam logic [7:0] REG_LANE_BLOCKS0 = 8'h40;
  localparam logic [7:0] REG_BUILD_CYCLES = 8'h50;

  localparam logic [31:0] ID_VALUE   = 32'h465A_0100;
  localparam logic [31:0] CMD_START2 = 32'h0000_0002;
  localparam logic [31:0] CMD_ABORT  = 32'h0000_0004;

  localparam logic [31:0] ST_BUSY1      = 32'h0000_0001;
  localparam logic [31:0] ST_BUSY2      = 32'h0000_0002;
  localparam logic [31:0] ST_CORE_RESET = 32'h0000_0004;
  localparam logic [31:0] ST_DONE1      = 32'h0000_0010;
  localparam logic [31:0] ST_DONE2      = 32'h0000_0020;
  localparam logic [31:0] ST_ERR_DECODE = 32'h0000_0100;
  localparam logic [31:0] ST_ERR_ORDER  = 32'h0000_0200;
  localparam logic [31:0] ST_ERR_CONFIG = 32'h0000_0400;
  localparam logic [31:0] ST_ABORTED    = 32'h0000_1000;
  localparam logic [31:0] ST_STICKY     = 32'h0000_1730;
  localparam logic [31:0] ST_ERRORS     = 32'h0000_0700;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam int TABLE_ENCODE    = 3;
  localparam int TABLE_HISTOGRAM = 4;

  localparam int KIND_FULL  = 0;
  localparam int KIND_ERROR = 1;
  localparam int KIND_BUILD = 2;

  localparam int AXI_TIMEOUT = 2000;

  typedef enum int {PHASE_OFF, PHASE_IDLE, PHASE_PASS1, PHASE_PASS2} phase_t;
  typedef enum int {OUT_NONE, OUT_DHT, OUT_DATA} packet_t;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         clk_core        = 1'b0;
  logic         clk_cfg         = 1'b0;
  logic         rst_core_n      = 1'b0;
  logic         rst_cfg_n       = 1'b0;
  logic [127:0] bits_in_tdata   = '0;
  logic [15:0]  bits_in_tkeep   = '0;
  logic [1:0]   bits_in_tdest   = '0;
  logic         bits_in_tlast   = 1'b0;
  logic         bits_in_tvalid  = 1'b0;
  logic         bits_in_tready;
  logic [3:0]   bits_in_space;
  logic [127:0] bits_out_tdata;
  logic [15:0]  bits_out_tkeep;
  logic         bits_out_tlast;
  logic         bits_out_tvalid;
  logic         bits_out_tready = 1'b0;
  logic [255:0] coef_out_tdata;
  logic         coef_out_tlast;
  logic         coef_out_tvalid;
  logic         coef_out_tready = 1'b0;
  logic [255:0] coef_in_tdata   = '0;
  logic         coef_in_tlast   = 1'b0;
  logic         coef_in_tvalid  = 1'b0;
  logic         coef_in_tready;
  logic [7:0]   cfg_awaddr      = '0;
  logic         cfg_awvalid     = 1'b0;
  logic         cfg_awready;
  logic [31:0]  cfg_wdata       = '0;
  logic [3:0]   cfg_wstrb       = '0;
  logic         cfg_wvalid      = 1'b0;
  logic         cfg_wready;
  logic [1:0]   cfg_bresp;
  logic         cfg_bvalid;
  logic         cfg_bready      = 1'b0;
  logic [7:0]   cfg_araddr      = '0;
  logic         cfg_arvalid     = 1'b0;
  logic         cfg_arready;
  logic [31:0]  cfg_rdata;
  logic [1:0]   cfg_rresp;
  logic         cfg_rvalid;
  logic         cfg_rready      = 1'b0;
  logic         irq;
  logic         scan_en         = 1'b0;
  logic         test_mode       = 1'b0;
  logic [167:0] scan_in         = '0;
  logic [167:0] scan_out;

  fitzroy dut (.*);

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Stimulus changes on the falling edge of clk_core, and checks sample at
  // the strobe a quarter period before the next rising edge, so that
  // neither races the design's flops, in RTL or in a netlist.
  real     period_ns  = 1.25;
  longint  period_ps  = 1250;
  longint  core_cycle = 0;
  longint  cfg_cycle  = 0;
  logic    strobe     = 1'b0;
  logic    cfg_strobe = 1'b0;

  initial begin : clock_generator
    longint  high_ps;
    longint  quarter_ps;
    realtime start;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.25;
    end
    period_ps  = longint'(period_ns * 1000.0 + 0.5);
    high_ps    = period_ps / 2;
    quarter_ps = (period_ps - high_ps) / 2;

    // A coarse time precision would round the quarter period away.
    start = $realtime;
    /* verilator lint_off ZERODLY */
    #(quarter_ps * 1ps);
    if ($realtime - start < 0.99 * quarter_ps * 1ps || $realtime - start > 1.01 * quarter_ps * 1ps) begin
      $display("error: the time precision cannot resolve %0d ps, give a timescale of 1ns/1ps", quarter_ps);
      $display("BENCH FAIL");
      $fatal(1, "time precision too coarse");
    end

    // clk_cfg rises with every second rising edge of clk_core
    forever begin
      core_cycle += 1;
      clk_core    = 1'b1;
      clk_cfg     = core_cycle[0];
      if (clk_cfg) begin
        cfg_cycle += 1;
      end
      strobe      = 1'b0;
      cfg_strobe  = 1'b0;
      #(high_ps * 1ps);
      clk_core    = 1'b0;
      #(quarter_ps * 1ps);
      strobe      = 1'b1;
      cfg_strobe  = !clk_cfg;
      #((period_ps - high_ps - quarter_ps) * 1ps);
    end
    /* verilator lint_on ZERODLY */
  end

  task automatic core_wait(input int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  // The falling edge of clk_core just before a rising edge of clk_cfg
  realtime last_tick_time = -1.0;

  task automatic cfg_tick();
    do @(negedge clk_core); while (clk_cfg !== 1'b0);
    last_tick_time = $realtime;
  endtask

  // ==========================================================================
  // Verdict
  // ==========================================================================

  int     errors         = 0;
  longint watchdog_limit = 1500000;
  int     error_limit    = 40;

  function automatic void fail(input string text);
    errors += 1;
    if (errors <= error_limit) begin
      $display("error at cycle %0d: %s", core_cycle, text);
    end
    if (errors == error_limit) begin
      $display("further errors are not shown");
    end
  endfunction

  int bits_in_violations;
  int bits_out_violations;
  int coef_in_violations;
  int coef_out_violations;
  int cfg_violations;

  function automatic int checker_violations();
    return bits_in_violations + bits_out_violations + coef_in_violations + coef_out_violations + cfg_violations;
  endfunction

  function automatic void finish_bench();
    int total;
    total = errors + checker_violations();
    if (total == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %0d errors", total);
      $fatal(1, "testbench failed");
    end
  endfunction

  function automatic void stop_bench(input string text);
    fail(text);
    finish_bench();
  endfunction

  always @(posedge strobe) begin
    if (core_cycle > watchdog_limit) begin
      stop_bench($sformatf("watchdog expired after %0d clk_core cycles", core_cycle));
    end
  end

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [31:0]  expect_words   [0:EXPECT_WORDS-1];
  logic [39:0]  setup_words    [0:SETUP_WORDS-1];
  logic [159:0] bits_in_words  [0:STREAM_WORDS-1];
  logic [255:0] coef_out_words [0:STREAM_WORDS-1];
  logic [63:0]  hist_words     [0:HIST_WORDS-1];
  logic [63:0]  encode_words   [0:ENCODE_WORDS-1];
  logic [143:0] dht_words      [0:PACKET_WORDS-1];
  logic [255:0] coef_in_words  [0:STREAM_WORDS-1];
  logic [143:0] bits_out_words [0:STREAM_WORDS-1];

  string       case_root      = "tests/cases";
  string       case_name      = "";
  int          case_kind      = 0;
  logic [31:0] case_error     = '0;
  logic [31:0] case_command   = '0;
  int          expect_count   = -1;
  int          setup_count    = -1;
  int          bits_in_count  = -1;
  int          coef_out_count = -1;
  int          hist_count     = -1;
  int          encode_count   = -1;
  int          dht_count      = -1;
  int          coef_in_count  = -1;
  int          bits_out_count = -1;
  int          block_count    = 0;
  int          jobs_run       = 0;

  // Chunks of bits_in, by beat index into bits_in_words
  int chunk_first [$];
  int chunk_last  [$];
  int chunk_lane  [$];
  int lane_chunks [4][$];

  // Expected pass-1 blocks, found by position and component
  int coef_index [bit [27:0]];

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      return 1'b0;
    end
    $fclose(fd);
    return 1'b1;
  endfunction

  // Reads one case file. COUNT is -1 when the file is absent.
  `define FITZROY_TB_LOAD(FILE, WORDS, COUNT) \
    path  = {case_dir, "/", FILE}; \
    COUNT = -1; \
    if (file_exists(path)) begin \
      WORDS[0] = '0; \
      $readmemh(path, WORDS); \
      COUNT = int'(WORDS[0]); \
      if (COUNT < 0 || COUNT >= $size(WORDS)) begin \
        stop_bench($sformatf("%s holds %0d entries, the bench takes %0d", path, COUNT, $size(WORDS) - 1)); \
      end \
    end

  task automatic load_case(input string name);
    string case_dir;
    string path;
    int    first;
    bit [27:0] key;

    case_name = name;
    case_dir  = {case_root, "/", name};
    `FITZROY_TB_LOAD("expect.hex",   expect_words,   expect_count)
    `FITZROY_TB_LOAD("setup.hex",    setup_words,    setup_count)
    `FITZROY_TB_LOAD("bits_in.hex",  bits_in_words,  bits_in_count)
    `FITZROY_TB_LOAD("coef_out.hex", coef_out_words, coef_out_count)
    `FITZROY_TB_LOAD("hist.hex",     hist_words,     hist_count)
    `FITZROY_TB_LOAD("encode.hex",   encode_words,   encode_count)
    `FITZROY_TB_LOAD("dht.hex",      dht_words,      dht_count)
    `FITZROY_TB_LOAD("coef_in.hex",  coef_in_words,  coef_in_count)
    `FITZROY_TB_LOAD("bits_out.hex", bits_out_words, bits_out_count)

    // Job kind
    if (expect_count < 3) begin
      stop_bench($sformatf("case %s has no expect.hex with three words", name));
    end
    case_kind    = int'(expect_words[1]);
    case_error   = expect_words[2];
    case_command = expect_words[3];
    if (setup_count < 0) begin
      stop_bench($sformatf("case %s has no setup.hex", name));
    end
    if (case_kind == KIND_FULL || case_kind == KIND_ERROR) begin
      if (bits_in_count < 1) begin
        stop_bench($sformatf("case %s has no bits_in.hex", name));
      end
    end
    if (case_kind == KIND_FULL) begin
      if (coef_out_count < 0 || dht_count < 1 || coef_in_count < 0 || bits_out_count < 1) begin
        stop_bench($sformatf("case %s lacks coef_out, dht, coef_in or bits_out", name));
      end
    end
    if (case_kind == KIND_BUILD && dht_count < 1) begin
      stop_bench($sformatf("case %s has no dht.hex", name));
    end
    if (hist_count > 0 && hist_count != 1024) begin
      stop_bench($sformatf("case %s: hist.hex holds %0d words, not 1024", name, hist_count));
    end
    if (encode_count > 0 && encode_count != 256) begin
      stop_bench($sformatf("case %s: encode.hex holds %0d words, not 256", name, encode_count));
    end
    if ((coef_out_count > 0 && coef_out_count % 5 != 0) || (coef_in_count > 0 && coef_in_count % 5 != 0)) begin
      stop_bench($sformatf("case %s: a coefficient file is not whole blocks", name));
    end

    // Chunks
    chunk_first.delete();
    chunk_last.delete();
    chunk_lane.delete();
    for (int lane = 0; lane < 4; lane++) begin
      lane_chunks[lane].delete();
    end
    first = 1;
    for (int beat = 1; beat <= bits_in_count; beat++) begin
      if (bits_in_words[beat][146]) begin
        chunk_first.push_back(first);
        chunk_last.push_back(beat);
        chunk_lane.push_back(int'(bits_in_words[first][145:144]));
        lane_chunks[bits_in_words[first][145:144]].push_back(chunk_first.size() - 1);
        first = beat + 1;
      end
    end
    if (bits_in_count > 0 && first <= bits_in_count) begin
      stop_bench($sformatf("case %s: bits_in.hex ends inside a chunk", name));
    end

    // Blocks
    block_count = (coef_out_count > 0) ? coef_out_count / 5 : 0;
    coef_index.delete();
    for (int block = 0; block < block_count; block++) begin
      key = block_key(coef_out_words[1 + 5 * block]);
      if (coef_index.exists(key)) begin
        stop_bench($sformatf("case %s holds two blocks at %s", name, block_name(coef_out_words[1 + 5 * block])));
      end
      coef_index[key] = block;
    end

    $display("case %s: kind %0d, %0d chunks, %0d blocks, %0d dht beats, %0d output beats",
             name, case_kind, chunk_first.size(), block_count, dht_count, bits_out_count);
  endtask

  `undef FITZROY_TB_LOAD

  function automatic bit [27:0] block_key(input logic [255:0] header);
    return {header[33:32], header[28:16], header[12:0]};
  endfunction

  function automatic string block_name(input logic [255:0] header);
    return $sformatf("component %0d row %0d column %0d", header[33:32], header[28:16], header[12:0]);
  endfunction

  function automatic int mcu_blocks(input logic [2:0] layout);
    case (layout)
      3'd0:    return 1;
      3'd1:    return 3;
      3'd2:    return 4;
      3'd3:    return 4;
      default: return 6;
    endcase
  endfunction

  // Blocks of the intervals k = LANE, LANE + 4 and so on, from the IMAGE,
  // FORMAT and RESTART words of setup.hex
  function automatic int lane_block_count(input int lane);
    logic [31:0] image   = '0;
    logic [31:0] format  = '0;
    logic [31:0] restart = '0;
    int          total;
    int          length;
    int          count   = 0;
    for (int entry = 1; entry <= setup_count; entry++) begin
      case (setup_words[entry][39:32])
        REG_IMAGE:   image   = setup_words[entry][31:0];
        REG_FORMAT:  format  = setup_words[entry][31:0];
        REG_RESTART: restart = setup_words[entry][31:0];
        default:     ;
      endcase
    end
    total  = (int'(image[12:0]) + 1) * (int'(image[28:16]) + 1);
    length = (restart[15:0] == 16'd0) ? total : int'(restart[15:0]);
    for (int first = 0, interval = 0; first < total; first += length, interval++) begin
      if (interval % 4 == lane) begin
        count += mcu_blocks(format[2:0]) * ((total - first < length) ? total - first : length);
      end
    end
    return count;
  endfunction

  // ==========================================================================
  // Bench state
  // ==========================================================================

  phase_t  phase          = PHASE_OFF;
  bit      phase_flagged  = 1'b0;
  bit      stream_armed   = 1'b0;
  bit      stream_cut     = 1'b0;
  bit      job_void       = 1'b0;
  bit      axil_armed     = 1'b0;
  bit      axil_in_reset  = 1'b0;
  int      driver_epoch   = 0;
  int      bits_in_gap    = 0;
  int      bits_in_hold   = 0;
  bit      late_tail      = 1'b0;
  int      coef_in_gap    = 0;
  int      bits_out_gap   = 0;
  int      coef_out_gap   = 0;
  longint  pass1_limit    = 100000;
  longint  pass2_limit    = 100000;
  int      readback_lane  = -1;

  function automatic void set_phase(input phase_t next);
    phase         = next;
    phase_flagged = 1'b0;
  endfunction

  // ==========================================================================
  // Stream rule checkers
  // ==========================================================================

  fitzroy_tb_stream_check #(.NAME("bits_in"), .WIDTH(147)) u_bits_in_check (
    .strobe     (strobe),
    .armed      (stream_armed),
    .excused    (stream_cut),
    .valid      (bits_in_tvalid),
    .ready      (bits_in_tready),
    .payload    ({bits_in_tlast, bits_in_tdest, bits_in_tkeep, bits_in_tdata}),
    .violations (bits_in_violations)
  );

  fitzroy_tb_stream_check #(.NAME("bits_out"), .WIDTH(145)) u_bits_out_check (
    .strobe     (strobe),
    .armed      (stream_armed),
    .excused    (stream_cut),
    .valid      (bits_out_tvalid),
    .ready      (bits_out_tready),
    .payload    ({bits_out_tlast, bits_out_tkeep, bits_out_tdata}),
    .violations (bits_out_violations)
  );

  fitzroy_tb_stream_check #(.NAME("coef_in"), .WIDTH(257)) u_coef_in_check (
    .strobe     (strobe),
    .armed      (stream_armed),
    .excused    (stream_cut),
    .valid      (coef_in_tvalid),
    .ready      (coef_in_tready),
    .payload    ({coef_in_tlast, coef_in_tdata}),
    .violations (coef_in_violations)
  );

  fitzroy_tb_stream_check #(.NAME("coef_out"), .WIDTH(257)) u_coef_out_check (
    .strobe     (strobe),
    .armed      (stream_armed),
    .excused    (stream_cut),
    .valid      (coef_out_tvalid),
    .ready      (coef_out_tready),
    .payload    ({coef_out_tlast, coef_out_tdata}),
    .violations (coef_out_violations)
  );

  fitzroy_tb_axil_check u_cfg_check (
    .strobe     (cfg_strobe),
    .armed      (axil_armed),
    .in_reset   (axil_in_reset),
    .awvalid    (cfg_awvalid),
    .awready    (cfg_awready),
    .wvalid     (cfg_wvalid),
    .wready     (cfg_wready),
    .bresp      (cfg_bresp),
    .bvalid     (cfg_bvalid),
    .bready     (cfg_bready),
    .arvalid    (cfg_arvalid),
    .arready    (cfg_arready),
    .rdata      (cfg_rdata),
    .rresp      (cfg_rresp),
    .rvalid     (cfg_rvalid),
    .rready     (cfg_rready),
    .irq        (irq),
    .violations (cfg_violations)
  );

  // Which stream may move in each phase of a job
  always @(posedge strobe) begin
    if (stream_armed && !phase_flagged) begin
      if ($isunknown(bits_in_space)) begin
        fail("bits_in_space is unknown");
        phase_flagged = 1'b1;
      end else if (phase == PHASE_IDLE &&
                   {bits_in_tready, coef_in_tready, coef_out_tvalid, bits_out_tvalid} !== 4'b0) begin
        fail($sformatf("a stream moves outside a pass: bits_in_tready %b coef_in_tready %b coef_out_tvalid %b bits_out_tvalid %b",
                       bits_in_tready, coef_in_tready, coef_out_tvalid, bits_out_tvalid));
        phase_flagged = 1'b1;
      end else if (phase == PHASE_PASS1 && coef_in_tready !== 1'b0) begin
        fail("coef_in_tready is 1 in pass 1");
        phase_flagged = 1'b1;
      end else if (phase == PHASE_PASS1 && bits_out_tvalid === 1'b1 && bits_in_space !== 4'b0) begin
        fail($sformatf("bits_in_space is %b with the DHT packet offered, when every lane has ended its intervals",
                       bits_in_space));
        phase_flagged = 1'b1;
      end else if (phase == PHASE_PASS2 && {bits_in_tready, coef_out_tvalid} !== 2'b0) begin
        fail("bits_in_tready or coef_out_tvalid is 1 in pass 2");
        phase_flagged = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Output stream readiness
  // ==========================================================================

  int coef_out_stall = 0;
  int bits_out_stall = 0;

  always @(negedge clk_core) begin
    if (coef_out_stall > 0) begin
      coef_out_stall -= 1;
    end else if (coef_out_gap > 0 && $urandom_range(99) < coef_out_gap) begin
      coef_out_stall = $urandom_range(5);
    end
    coef_out_tready = (coef_out_stall == 0) && (coef_out_gap == 0 || $urandom_range(99) >= coef_out_gap);

    if (bits_out_stall > 0) begin
      bits_out_stall -= 1;
    end else if (bits_out_gap > 0 && $urandom_range(99) < bits_out_gap) begin
      bits_out_stall = $urandom_range(5);
    end
    bits_out_tready = (bits_out_stall == 0) && (bits_out_gap == 0 || $urandom_range(99) >= bits_out_gap);
  end

  // ==========================================================================
  // coef_out monitor
  // ==========================================================================

  logic [255:0] coef_beats [0:4];
  int           coef_beat      = 0;
  int           coef_received  = 0;
  bit           coef_seen [];

  // Blocks that come before the error of an error case are not judged.
  always @(posedge strobe) begin
    if (stream_armed && coef_out_tvalid === 1'b1 && coef_out_tready === 1'b1) begin
      coef_beats[coef_beat] = coef_out_tdata;
      if (coef_out_tlast !== (coef_beat == 4)) begin
        if (!job_void) begin
          fail($sformatf("coef_out tlast is %b on beat %0d of a block", coef_out_tlast, coef_beat));
        end
        coef_beat = (coef_out_tlast === 1'b1) ? 0 : coef_beat + 1;
        if (coef_beat > 4) begin
          coef_beat = 0;
        end
      end else if (coef_beat == 4) begin
        coef_beat = 0;
        if (!job_void && case_kind != KIND_ERROR) begin
          check_block();
        end
      end else begin
        coef_beat += 1;
      end
    end
  end

  function automatic void check_block();
    bit [27:0]    key;
    int           block;
    logic [255:0] expected;
    logic [15:0]  got_value;
    logic [15:0]  expected_value;

    key = block_key(coef_beats[0]);
    if (!coef_index.exists(key)) begin
      fail($sformatf("coef_out sent an unexpected block at %s", block_name(coef_beats[0])));
      return;
    end
    block = coef_index[key];
    if (coef_seen[block]) begin
      fail($sformatf("coef_out sent the block at %s twice", block_name(coef_beats[0])));
      return;
    end
    coef_seen[block] = 1'b1;
    coef_received   += 1;

    expected = coef_out_words[1 + 5 * block];
    if (coef_beats[0] !== expected) begin
      fail($sformatf("header of the block at %s is %h, expected %h",
                     block_name(expected), coef_beats[0][127:0], expected[127:0]));
      return;
    end
    for (int beat = 1; beat <= 4; beat++) begin
      expected = coef_out_words[1 + 5 * block + beat];
      if (coef_beats[beat] !== expected) begin
        for (int slot = 0; slot < 16; slot++) begin
          got_value      = coef_beats[beat][16 * slot +: 16];
          expected_value = expected[16 * slot +: 16];
          if (got_value !== expected_value) begin
            fail($sformatf("block at %s: coefficient row %0d column %0d is %0d, expected %0d",
                           block_name(coef_out_words[1 + 5 * block]), 2 * beat - 2 + slot / 8, slot % 8,
                           $signed(got_value), $signed(expected_value)));
            return;
          end
        end
      end
    end
  endfunction

  // ==========================================================================
  // bits_out monitor
  // ==========================================================================

  packet_t out_kind  = OUT_NONE;
  int      out_index = 1;
  int      out_count = 0;
  bit      out_done  = 1'b0;

  function automatic void expect_packet(input packet_t kind);
    out_kind  = kind;
    out_index = 1;
    out_done  = 1'b0;
    out_count = (kind == OUT_DHT) ? dht_count : (kind == OUT_DATA) ? bits_out_count : 0;
  endfunction

  always @(posedge strobe) begin
    if (stream_armed && bits_out_tvalid === 1'b1 && bits_out_tready === 1'b1 && !job_void) begin
      check_out_beat();
    end
  end

  function automatic void check_out_beat();
    logic [143:0] expected;
    string        packet;
    bit           last;

    if (out_kind == OUT_NONE) begin
      fail($sformatf("bits_out sent a beat with no packet due, tdata %h tkeep %h", bits_out_tdata, bits_out_tkeep));
      return;
    end
    packet   = (out_kind == OUT_DHT) ? "DHT packet" : "data packet";
    expected = (out_kind == OUT_DHT) ? dht_words[out_index] : bits_out_words[out_index];
    last     = (out_index == out_count);
    if (bits_out_tkeep !== expected[143:128]) begin
      fail($sformatf("%s beat %0d: tkeep %h, expected %h", packet, out_index, bits_out_tkeep, expected[143:128]));
    end else if (bits_out_tlast !== last) begin
      fail($sformatf("%s beat %0d: tlast %b, expected %b", packet, out_index, bits_out_tlast, last));
    end else begin
      for (int byte_index = 0; byte_index < 16; byte_index++) begin
        if (expected[128 + byte_index] && bits_out_tdata[8 * byte_index +: 8] !== expected[8 * byte_index +: 8]) begin
          fail($sformatf("%s beat %0d byte %0d (stream byte %0d): %h, expected %h", packet, out_index, byte_index,
                         16 * (out_index - 1) + byte_index, bits_out_tdata[8 * byte_index +: 8],
                         expected[8 * byte_index +: 8]));
          break;
        end
      end
    end
    out_index += 1;
    if (out_index > out_count) begin
      out_done = 1'b1;
      out_kind = OUT_NONE;
    end
  endfunction

  function automatic void reset_monitors();
    coef_beat     = 0;
    coef_received = 0;
    coef_seen     = new[block_count];
    out_kind      = OUT_NONE;
    out_index     = 1;
    out_done      = 1'b0;
    job_void      = 1'b0;
  endfunction

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  // One process drives the port, so that callers stay small. Writes are
  // posted: the next address goes out while the last response is due, and
  // the engine compares each response itself. A read waits until every
  // write before it has been answered.
  typedef struct {
    logic [7:0]  addr;
    logic [31:0] data;
    logic [3:0]  strobes;
    logic [1:0]  expected;
    bit          checked;
  } write_t;

  write_t      write_queue [$];
  write_t      write_due   [$];
  int          axi_work          = 0;
  longint      writes_posted     = 0;
  longint      writes_answered   = 0;
  logic [1:0]  last_bresp        = '0;
  bit          read_pending      = 1'b0;
  logic [7:0]  read_addr         = '0;
  logic [31:0] read_data         = '0;
  logic [1:0]  read_resp         = '0;
  bit          axi_jitter        = 1'b0;
  longint      write_accept_edge = 0;

  initial begin : axi_engine
    write_t current;
    write_t answered;
    bit     presenting;
    bit     reading;
    bit     addressed;
    bit     aw_done;
    bit     w_done;
    bit     aw_fire;
    bit     w_fire;
    bit     b_fire;
    bit     ar_fire;
    bit     r_fire;
    int     aw_delay;
    int     w_delay;
    int     waited;

    presenting = 1'b0;
    reading    = 1'b0;
    addressed  = 1'b0;
    aw_done    = 1'b0;
    w_done     = 1'b0;
    aw_delay   = 0;
    w_delay    = 0;
    waited     = 0;
    forever begin
      if (axi_work == 0) begin
        wait (axi_work != 0);
      end
      if ($realtime != last_tick_time) begin
        cfg_tick();
      end

      // New transfers
      if (!presenting && !reading && write_queue.size() != 0) begin
        current    = write_queue.pop_front();
        presenting = 1'b1;
        aw_done    = 1'b0;
        w_done     = 1'b0;
        waited     = 0;
        aw_delay   = axi_jitter ? $urandom_range(2) : 0;
        w_delay    = axi_jitter ? $urandom_range(2) : 0;
        cfg_awaddr = current.addr;
        cfg_wdata  = current.data;
        cfg_wstrb  = current.strobes;
        write_due.push_back(current);
      end
      if (!presenting && !reading && read_pending && write_due.size() == 0) begin
        reading     = 1'b1;
        addressed   = 1'b0;
        waited      = 0;
        cfg_araddr  = read_addr;
        cfg_arvalid = 1'b1;
      end
      if (presenting) begin
        if (!aw_done && aw_delay == 0) cfg_awvalid = 1'b1;
        if (!w_done && w_delay == 0) cfg_wvalid = 1'b1;
        if (aw_delay > 0) aw_delay -= 1;
        if (w_delay > 0) w_delay -= 1;
      end
      cfg_bready = write_due.size() != 0 && (!axi_jitter || $urandom_range(3) != 0);
      cfg_rready = reading && addressed && (!axi_jitter || $urandom_range(3) != 0);

      // Handshakes at the coming edge
      aw_fire = cfg_awvalid && cfg_awready === 1'b1;
      w_fire  = cfg_wvalid && cfg_wready === 1'b1;
      b_fire  = cfg_bready && cfg_bvalid === 1'b1;
      ar_fire = cfg_arvalid && cfg_arready === 1'b1;
      r_fire  = cfg_rready && cfg_rvalid === 1'b1;
      if (aw_fire || w_fire) begin
        write_accept_edge = cfg_cycle + 1;
      end
      if (b_fire) begin
        last_bresp = cfg_bresp;
      end
      if (r_fire) begin
        read_data = cfg_rdata;
        read_resp = cfg_rresp;
      end
      waited += 1;
      if (waited > AXI_TIMEOUT) begin
        stop_bench($sformatf("AXI4-Lite access to 0x%02h not finished in %0d clk_cfg cycles",
                             reading ? read_addr : current.addr, AXI_TIMEOUT));
      end
      cfg_tick();

      // Completed handshakes
      if (aw_fire) begin
        cfg_awvalid = 1'b0;
        aw_done     = 1'b1;
      end
      if (w_fire) begin
        cfg_wvalid = 1'b0;
        w_done     = 1'b1;
      end
      if (presenting && aw_done && w_done) begin
        presenting = 1'b0;
        waited     = 0;
      end
      if (b_fire) begin
        cfg_bready = 1'b0;
        answered   = write_due.pop_front();
        if (answered.checked && last_bresp !== answered.expected) begin
          fail($sformatf("write of 0x%08h to 0x%02h answered %s, expected %s", answered.data, answered.addr,
                         resp_name(last_bresp), resp_name(answered.expected)));
        end
        writes_answered += 1;
        axi_work        -= 1;
        if (!presenting && !reading) waited = 0;
      end
      if (ar_fire) begin
        cfg_arvalid = 1'b0;
        addressed   = 1'b1;
      end
      if (r_fire) begin
        cfg_rready   = 1'b0;
        reading      = 1'b0;
        read_pending = 1'b0;
        axi_work    -= 1;
        waited       = 0;
      end
    end
  end

  // Strobes are random under jitter, because the register file ignores them.
  function automatic void post_write(input logic [7:0] addr, input logic [31:0] data, input logic [1:0] expected,
                                     input bit checked, input logic [3:0] strobes = 4'hF);
    write_t entry;
    entry.addr     = addr;
    entry.data     = data;
    entry.strobes  = axi_jitter ? 4'($urandom_range(15)) : strobes;
    entry.expected = expected;
    entry.checked  = checked;
    write_queue.push_back(entry);
    writes_posted += 1;
    axi_work      += 1;
  endfunction

  // Returns once the write has been answered. Called at a tick with
  // nothing queued, the write is offered in that same clk_cfg cycle.
  task automatic axi_write(input logic [7:0] addr, input logic [31:0] data, output logic [1:0] resp);
    longint number;
    post_write(addr, data, RESP_OKAY, 1'b0);
    number = writes_posted;
    wait (writes_answered >= number);
    resp = last_bresp;
  endtask

  task automatic axi_read(input logic [7:0] addr, output logic [31:0] data, output logic [1:0] resp);
    read_addr    = addr;
    read_pending = 1'b1;
    axi_work    += 1;
    wait (!read_pending);
    data = read_data;
    resp = read_resp;
  endtask

  task automatic axi_drain();
    wait (axi_work == 0);
  endtask

  function automatic string resp_name(input logic [1:0] resp);
    case (resp)
      2'b00:   return "OKAY";
      2'b01:   return "EXOKAY";
      2'b10:   return "SLVERR";
      2'b11:   return "DECERR";
      default: return "unknown";
    endcase
  endfunction

  function automatic void reg_write(input logic [7:0] addr, input logic [31:0] data,
                                    input logic [1:0] expected_resp = RESP_OKAY);
    post_write(addr, data, expected_resp, 1'b1);
  endfunction

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] data,
                          input logic [1:0] expected_resp = RESP_OKAY);
    logic [1:0] resp;
    axi_read(addr, data, resp);
    if (resp !== expected_resp) begin
      fail($sformatf("read of 0x%02h answered %s, expected %s", addr, resp_name(resp), resp_name(expected_resp)));
    end
  endtask

  task automatic check_reg(input logic [7:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(addr, value);
    if (value !== expected) begin
      fail($sformatf("%s reads 0x%08h, expected 0x%08h", what, value, expected));
    end
  endtask

  task automatic check_irq(input logic expected, input string when);
    axi_drain();
    repeat (2) cfg_tick();
    if (irq !== expected) begin
      fail($sformatf("irq is %b %s, expected %b", irq, when, expected));
    end
  endtask

  // Polls STATUS until a bit of MASK is set. Any error or ABORTED bit on
  // the way ends the run, because the job cannot be judged further.
  task automatic wait_status(input logic [31:0] mask, input longint limit, input string what,
                             output logic [31:0] status);
    longint      deadline;
    logic [31:0] error_value;
    deadline = core_cycle + limit;
    forever begin
      reg_read(REG_STATUS, status);
      if ((status & mask) != 0) begin
        return;
      end
      if ((status & (ST_ERRORS | ST_ABORTED)) != 0) begin
        reg_read(REG_ERROR, error_value);
        stop_bench($sformatf("STATUS is 0x%08h while waiting for %s, ERROR 0x%08h", status, what, error_value));
      end
      if (core_cycle > deadline) begin
        stop_bench($sformatf("no %s within %0d cycles, STATUS 0x%08h", what, limit, status));
      end
      for (int tick = 0; tick < 32 && irq !== 1'b1; tick++) begin
        cfg_tick();
      end
    end
  endtask

  // Polls STATUS until (STATUS & MASK) == VALUE, within a few reads
  task automatic settle_status(input logic [31:0] mask, input logic [31:0] value, input string what,
                               output logic [31:0] status);
    for (int attempt = 0; attempt < 24; attempt++) begin
      reg_read(REG_STATUS, status);
      if ((status & mask) == value) begin
        return;
      end
    end
    fail($sformatf("STATUS stays 0x%08h, expected %s", status, what));
  endtask

  task automatic clear_status();
    reg_write(REG_STATUS, ST_STICKY);
    check_reg(REG_STATUS, 32'h0, "STATUS after clearing");
    check_irq(1'b0, "with STATUS clear");
  endtask

  // ==========================================================================
  // Tables
  // ==========================================================================

  // Codes of symbols without a length are not compared.
  function automatic logic [63:0] encode_mask(input logic [63:0] expected);
    encode_mask = 64'h001F_0000_001F_0000;
    if (expected[20:16] != 0) encode_mask[15:0] = 16'hFFFF;
    if (expected[52:48] != 0) encode_mask[47:32] = 16'hFFFF;
  endfunction

  // A sparse check reads only the words that are expected nonzero, and
  // moves the word index with TABLE_ADDR across the others. Spurious
  // counts or codes elsewhere still show in the DHT packet.
  task automatic check_table(input int table_id, input int lane, input bit dense);
    logic [31:0] low;
    logic [31:0] high;
    logic [63:0] word;
    logic [63:0] expected;
    logic [63:0] mask;
    int          position   = -1;
    int          mismatches = 0;
    int          compared   = 0;
    string       name;

    name = (table_id == TABLE_HISTOGRAM) ? "HISTOGRAM" : "ENCODE";
    for (int index = 0; index < 256; index++) begin
      if (table_id == TABLE_HISTOGRAM) begin
        expected = hist_words[1 + 256 * lane + index];
        mask     = '1;
      end else begin
        expected = encode_words[1 + index];
        mask     = encode_mask(expected);
      end
      if (dense || expected != 0) begin
        if (position != index) begin
          reg_write(REG_TABLE_ADDR, (32'(lane) << 28) | (32'(table_id) << 24) | 32'(index));
        end
        reg_read(REG_TABLE_DATA, low);
        reg_read(REG_TABLE_DATA, high);
        position  = index + 1;
        compared += 1;
        word      = {high, low};
        if ((word & mask) !== (expected & mask)) begin
          mismatches += 1;
          if (mismatches <= 4) begin
            fail($sformatf("%s word 0x%02h of lane %0d is %h, expected %h", name, index, lane, word, expected));
          end
        end
      end
    end
    if (mismatches > 4) begin
      fail($sformatf("%s of lane %0d differs in %0d of %0d words", name, lane, mismatches, compared));
    end
  endtask

  // Words of tables 0 to 2 as setup.hex loads them
  logic [63:0] loaded_words  [3][256];
  int          loaded_length [3];

  function automatic void collect_loaded_tables();
    int          current_table = -1;
    int          current_index = 0;
    bit          high_half     = 1'b0;
    logic [31:0] low           = '0;
    for (int table_id = 0; table_id < 3; table_id++) begin
      loaded_length[table_id] = 0;
    end
    for (int entry = 1; entry <= setup_count; entry++) begin
      if (setup_words[entry][39:32] == REG_TABLE_ADDR) begin
        current_table = int'(setup_words[entry][26:24]);
        current_index = int'(setup_words[entry][15:0]);
        high_half     = 1'b0;
      end else if (setup_words[entry][39:32] == REG_TABLE_DATA) begin
        if (!high_half) begin
          low       = setup_words[entry][31:0];
          high_half = 1'b1;
        end else begin
          if (current_table < 3 && current_index < 256) begin
            loaded_words[current_table][current_index] = {setup_words[entry][31:0], low};
            if (current_index >= loaded_length[current_table]) begin
              loaded_length[current_table] = current_index + 1;
            end
          end
          current_index += 1;
          high_half      = 1'b0;
        end
      end
    end
  endfunction

  // Reads the loaded words of the decode and ratio tables back from one
  // lane, in order from word 0. After a core reset the decode limits read 0.
  task automatic check_decode_tables(input int lane, input int first_table, input int last_table,
                                     input bit limits_cleared, input string when);
    logic [31:0] low;
    logic [31:0] high;
    logic [63:0] expected;
    int          mismatches = 0;
    int          compared   = 0;

    collect_loaded_tables();
    for (int table_id = first_table; table_id <= last_table; table_id++) begin
      if (loaded_length[table_id] == 0) begin
        stop_bench($sformatf("case %s loads no word of table %0d", case_name, table_id));
      end
      reg_write(REG_TABLE_ADDR, (32'(lane) << 28) | (32'(table_id) << 24));
      for (int index = 0; index < loaded_length[table_id]; index++) begin
        reg_read(REG_TABLE_DATA, low);
        reg_read(REG_TABLE_DATA, high);
        expected  = (limits_cleared && table_id == 1) ? 64'h0 : loaded_words[table_id][index];
        compared += 1;
        if ({high, low} !== expected) begin
          mismatches += 1;
          if (mismatches <= 4) begin
            fail($sformatf("table %0d word %0d of lane %0d is %h %s, expected %h", table_id, index, lane,
                           {high, low}, when, expected));
          end
        end
      end
    end
    if (mismatches > 4) begin
      fail($sformatf("tables %0d to %0d of lane %0d differ in %0d of %0d words %s", first_table, last_table, lane,
                     mismatches, compared, when));
    end
    $display("case %s: %0d words of tables %0d to %0d of lane %0d read back %s", case_name, compared, first_table,
             last_table, lane, when);
  endtask

  logic [31:0] lane_cycles [4];
  logic [31:0] lane_blocks [4];

  task automatic check_counters(input bit figures);
    logic [31:0] cycles [4];
    logic [31:0] blocks [4];
    logic [31:0] build;
    longint      total  = 0;
    longint      worst  = 0;
    longint      rate;

    for (int lane = 0; lane < 4; lane++) begin
      reg_read(REG_LANE_CYCLES0 + 8'(4 * lane), cycles[lane]);
      reg_read(REG_LANE_BLOCKS0 + 8'(4 * lane), blocks[lane]);
      total += longint'(blocks[lane]);
      if (blocks[lane] != 32'(lane_block_count(lane))) begin
        fail($sformatf("LANE_BLOCKS%0d is %0d, the lane's intervals hold %0d blocks", lane, blocks[lane],
                       lane_block_count(lane)));
      end
      if (blocks[lane] != 0 && cycles[lane] == 0) begin
        fail($sformatf("LANE_CYCLES%0d is 0 although the lane wrote %0d blocks", lane, blocks[lane]));
      end
    end
    reg_read(REG_BUILD_CYCLES, build);
    if (total != longint'(block_count)) begin
      fail($sformatf("LANE_BLOCKS add up to %0d, the case has %0d blocks", total, block_count));
    end
    if (build == 0) begin
      fail("BUILD_CYCLES is 0 after a table build");
    end
    $display("case %s: lane cycles %0d %0d %0d %0d, lane blocks %0d %0d %0d %0d, build cycles %0d", case_name,
             cycles[0], cycles[1], cycles[2], cycles[3], blocks[0], blocks[1], blocks[2], blocks[3], build);
    lane_cycles = cycles;
    lane_blocks = blocks;

    if (figures) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (blocks[lane] == 0) begin
          fail($sformatf("lane %0d wrote no block in the workload", lane));
        end else begin
          rate = (longint'(cycles[lane]) + longint'(blocks[lane]) - 1) / longint'(blocks[lane]);
          if (rate > worst) worst = rate;
        end
      end
      $display("FIGURE pass1_block_cycles %0d", worst);
      $display("FIGURE table_build_cycles %0d", build);
    end
  endtask

  // ==========================================================================
  // bits_in driver
  // ==========================================================================

  int bits_in_sent     = 0;
  bit bits_in_finished = 1'b0;
  bit rate_checked     = 1'b1;
  bit lanes_in_turn    = 1'b0;
  bit room_ignored     = 1'b0;
  int turn_lane        = 3;
  int lane_next [4];
  int lane_wait [4];
  int lane_wait_worst [4];

  function automatic bit chunk_due(input int lane);
    return lane_next[lane] < lane_chunks[lane].size() && bits_in_space[lane] === 1'b1;
  endfunction

  // Next chunk to start: the earliest in file order whose lane has room,
  // keeping each lane's chunks in order. IN_FILE_ORDER waits for the
  // earliest chunk of all instead of passing it. With lanes_in_turn the
  // lanes that have room are served in turn instead, and with
  // room_ignored every chunk starts in file order, room or not.
  function automatic int pick_chunk(input bit in_file_order);
    int first_any  = -1;
    int first_free = -1;
    int chunk;
    if (lanes_in_turn) begin
      for (int step = 1; step <= 4; step++) begin
        if (chunk_due((turn_lane + step) % 4)) begin
          turn_lane = (turn_lane + step) % 4;
          return lane_chunks[turn_lane][lane_next[turn_lane]];
        end
      end
      return -1;
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_next[lane] < lane_chunks[lane].size()) begin
        chunk = lane_chunks[lane][lane_next[lane]];
        if (first_any < 0 || chunk < first_any) first_any = chunk;
        if (bits_in_space[lane] === 1'b1 && (first_free < 0 || chunk < first_free)) first_free = chunk;
      end
    end
    if (room_ignored) begin
      return first_any;
    end
    if (in_file_order) begin
      return (first_any >= 0 && bits_in_space[chunk_lane[first_any]] === 1'b1) ? first_any : -1;
    end
    return first_free;
  endfunction

  task automatic drive_bits_in(input int epoch, input bit in_file_order, input int gap);
    int chunk   = -1;
    int beat    = 0;
    int offered = 0;
    int started = 0;
    int beats;
    int held    = 0;
    int settled = 0;
    bit fire    = 1'b0;

    bits_in_sent     = 0;
    bits_in_finished = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      lane_next[lane]       = 0;
      lane_wait[lane]       = 0;
      lane_wait_worst[lane] = 0;
    end
    forever begin
      @(negedge clk_core);
      if (epoch != driver_epoch) begin
        bits_in_tvalid = 1'b0;
        return;
      end

      // Beat taken at the last rising edge
      if (fire) begin
        bits_in_sent  += 1;
        bits_in_tvalid = 1'b0;
        if (late_tail && beat == chunk_last[chunk] && started == chunk_first.size()) begin
          $display("case %s: last input beat taken at cycle %0d, %0d cycles after the last block on coef_out",
                   case_name, core_cycle, settled);
        end
        if (beat == chunk_last[chunk]) begin
          beats = chunk_last[chunk] - chunk_first[chunk] + 1;
          if (rate_checked && offered > 4 * beats + 4) begin
            fail($sformatf("bits_in took %0d cycles for a chunk of %0d beats for lane %0d started with room",
                           offered, beats, chunk_lane[chunk]));
          end
          chunk = -1;
        end else begin
          beat += 1;
        end
      end

      // A chunk starts only while its lane has room
      if (chunk < 0) begin
        if (started == chunk_first.size()) begin
          bits_in_finished = 1'b1;
          return;
        end
        if (gap == 0 || $urandom_range(99) >= gap) begin
          chunk = pick_chunk(in_file_order);
          if (chunk >= 0) begin
            lane_next[chunk_lane[chunk]] += 1;
            started += 1;
            beat     = chunk_first[chunk];
            offered  = 0;
            held     = 0;
          end
        end
      end

      // A held last beat lets the lane decode everything before it first.
      // With late_tail the last beat of the final chunk waits until every
      // block has left on coef_out, so its lane has ended its last interval.
      if (coef_received == block_count) begin
        settled += 1;
      end
      if (chunk >= 0 && !bits_in_tvalid && beat == chunk_last[chunk] && beat != chunk_first[chunk] &&
          (held < bits_in_hold || (late_tail && started == chunk_first.size() && settled < LATE_TAIL_CYCLES))) begin
        held += 1;
      end else if (chunk >= 0 && !bits_in_tvalid &&
                   (gap == 0 || beat == chunk_first[chunk] || $urandom_range(99) >= gap)) begin
        bits_in_tdata  = bits_in_words[beat][127:0];
        bits_in_tkeep  = bits_in_words[beat][143:128];
        bits_in_tdest  = bits_in_words[beat][145:144];
        bits_in_tlast  = bits_in_words[beat][146];
        bits_in_tvalid = 1'b1;
      end
      if (bits_in_tvalid) begin
        offered += 1;
      end
      fire = bits_in_tvalid && bits_in_tready === 1'b1;

      // Cycles in which a lane has room and a chunk to take, but the bus
      // carries another lane's chunk
      for (int lane = 0; lane < 4; lane++) begin
        if (chunk_due(lane) && !(chunk >= 0 && chunk_lane[chunk] == lane)) begin
          lane_wait[lane] += 1;
          if (lane_wait[lane] > lane_wait_worst[lane]) begin
            lane_wait_worst[lane] = lane_wait[lane];
          end
        end else begin
          lane_wait[lane] = 0;
        end
      end
    end
  endtask

  // ==========================================================================
  // coef_in driver
  // ==========================================================================

  int coef_in_sent     = 0;
  bit coef_in_finished = 1'b0;

  task automatic drive_coef_in(input int epoch, input int gap);
    int beat = 1;
    bit fire = 1'b0;

    coef_in_sent     = 0;
    coef_in_finished = 1'b0;
    forever begin
      @(negedge clk_core);
      if (epoch != driver_epoch) begin
        coef_in_tvalid = 1'b0;
        return;
      end
      if (fire) begin
        coef_in_sent  += 1;
        coef_in_tvalid = 1'b0;
        beat          += 1;
      end
      if (beat > coef_in_count) begin
        coef_in_finished = 1'b1;
        return;
      end
      if (!coef_in_tvalid && (gap == 0 || $urandom_range(99) >= gap)) begin
        coef_in_tdata  = coef_in_words[beat];
        coef_in_tlast  = ((beat - 1) % 5 == 4);
        coef_in_tvalid = 1'b1;
      end
      fire = coef_in_tvalid && coef_in_tready === 1'b1;
    end
  endtask

  // Drivers stop at the next falling edge of clk_core, so a beat that is
  // offered now stays offered at the coming rising edge.
  function automatic void interrupt_job();
    driver_epoch += 1;
    stream_cut    = 1'b1;
    job_void      = 1'b1;
    set_phase(PHASE_OFF);
  endfunction

  // ==========================================================================
  // Jobs
  // ==========================================================================

  task automatic prepare_job();
    int     spread;
    longint gaps;
    $display("case %s: setup starts at cycle %0d", case_name, core_cycle);
    set_phase(PHASE_IDLE);
    reset_monitors();
    clear_status();
    for (int index = 1; index <= setup_count; index++) begin
      reg_write(setup_words[index][39:32], setup_words[index][31:0]);
    end
    reg_write(REG_IRQ_ENABLE, ST_STICKY);
    if (readback_lane >= 0) begin
      check_decode_tables(readback_lane, 0, 2, 1'b0, "after loading");
    end

    spread      = 1 + (bits_in_gap + coef_in_gap + bits_out_gap + coef_out_gap) / 20;
    gaps        = longint'(spread);
    pass1_limit = gaps * (25000 + 100 * longint'(block_count) + 8 * longint'(bits_in_count));
    pass2_limit = gaps * (10000 + 50 * longint'(block_count) + 16 * longint'(bits_out_count));
  endtask

  task automatic start_pass1(input bit in_file_order);
    logic [31:0] status;
    logic [31:0] value;

    set_phase(PHASE_PASS1);
    stream_cut = 1'b0;
    expect_packet(case_kind == KIND_ERROR ? OUT_NONE : OUT_DHT);
    reg_write(REG_CONTROL, case_command);

    // Input is held back until these checks are done, so the pass is
    // certain to be running.
    if (bits_in_count > 0) begin
      settle_status(ST_BUSY1, ST_BUSY1, "BUSY1 after the start of pass 1", status);
      reg_read(REG_TABLE_DATA, value, RESP_SLVERR);
      reg_write(REG_TABLE_DATA, 32'h0, RESP_SLVERR);
      axi_drain();
      $display("case %s: pass 1 runs at cycle %0d", case_name, core_cycle);
      rate_checked = (case_kind == KIND_FULL) && !room_ignored;
      fork
        drive_bits_in(driver_epoch, in_file_order, bits_in_gap);
      join_none
    end
  endtask

  task automatic finish_pass1();
    logic [31:0] status;
    wait_status(ST_DONE1, pass1_limit, "DONE1", status);
    if ((status & (ST_BUSY1 | ST_BUSY2 | ST_DONE2 | ST_CORE_RESET)) != 0) begin
      fail($sformatf("STATUS is 0x%08h at the end of pass 1", status));
    end
    check_irq(1'b1, "with DONE1 set");
    set_phase(PHASE_IDLE);
    if (bits_in_count > 0 && !bits_in_finished) begin
      fail($sformatf("pass 1 ended after %0d of %0d bits_in beats", bits_in_sent, bits_in_count));
    end
    if (coef_received != block_count) begin
      fail($sformatf("coef_out sent %0d of %0d blocks", coef_received, block_count));
      for (int block = 0, shown = 0; block < block_count && shown < 4; block++) begin
        if (!coef_seen[block]) begin
          $display("  missing block at %s", block_name(coef_out_words[1 + 5 * block]));
          shown += 1;
        end
      end
    end
    if (!out_done) begin
      fail($sformatf("DHT packet ended after %0d of %0d beats", out_index - 1, dht_count));
    end
    $display("case %s: pass 1 done at cycle %0d", case_name, core_cycle);
  endtask

  // The workload reads every word of all four histograms. Build jobs and
  // jobs marked for it read the expected nonzero words of the encode table
  // and of one histogram, on lanes that change from job to job. Elsewhere
  // the DHT and data packets stand for the tables.
  task automatic check_tables_after_pass1(input bit figures, input bit read_tables);
    if (case_kind == KIND_FULL) begin
      check_counters(figures);
    end
    if (hist_count == 1024 && case_kind == KIND_FULL && figures) begin
      for (int lane = 0; lane < 4; lane++) begin
        check_table(TABLE_HISTOGRAM, lane, 1'b1);
      end
    end else if (hist_count == 1024 && case_kind == KIND_FULL && read_tables) begin
      check_table(TABLE_HISTOGRAM, jobs_run % 4, 1'b0);
    end
    if (encode_count == 256 && (figures || read_tables || case_kind == KIND_BUILD)) begin
      check_table(TABLE_ENCODE, (jobs_run + 1) % 4, 1'b0);
    end
  endtask

  task automatic run_pass2();
    logic [31:0] status;
    logic [31:0] value;

    set_phase(PHASE_PASS2);
    stream_cut = 1'b0;
    expect_packet(OUT_DATA);
    reg_write(REG_CONTROL, CMD_START2);
    if (coef_in_count > 0) begin
      settle_status(ST_BUSY2, ST_BUSY2, "BUSY2 after the start of pass 2", status);
      reg_read(REG_TABLE_DATA, value, RESP_SLVERR);
      $display("case %s: pass 2 runs at cycle %0d", case_name, core_cycle);
      fork
        drive_coef_in(driver_epoch, coef_in_gap);
      join_none
    end
    wait_status(ST_DONE2, pass2_limit, "DONE2", status);
    if ((status & (ST_BUSY1 | ST_BUSY2 | ST_DONE1 | ST_CORE_RESET)) != 0) begin
      fail($sformatf("STATUS is 0x%08h at the end of pass 2", status));
    end
    check_irq(1'b1, "with DONE2 set");
    set_phase(PHASE_IDLE);
    if (!coef_in_finished) begin
      fail($sformatf("pass 2 ended after %0d of %0d coef_in beats", coef_in_sent, coef_in_count));
    end
    if (!out_done) begin
      fail($sformatf("data packet ended after %0d of %0d beats", out_index - 1, bits_out_count));
    end
    $display("case %s: pass 2 done at cycle %0d", case_name, core_cycle);
  endtask

  // With the lanes served in turn, a lane that has room waits at most for
  // the chunk on the bus and one chunk of each of the two lanes between.
  localparam int CHUNK_BEATS = 16;
  localparam int WAIT_LIMIT  = 3 * (4 * CHUNK_BEATS + 5);

  // Each lane's pace in pass 1 and its longest wait for the bus while it
  // had room. A lane whose chunk stalls the bus shows as a long wait of
  // every other lane.
  task automatic check_lane_balance();
    for (int lane = 0; lane < 4; lane++) begin
      $display("case %s: lane %0d wrote %0d blocks in %0d cycles (%0d a block), longest wait with room %0d cycles",
               case_name, lane, lane_blocks[lane], lane_cycles[lane],
               (lane_blocks[lane] == 0) ? 0 : lane_cycles[lane] / lane_blocks[lane], lane_wait_worst[lane]);
      if (lane_wait_worst[lane] > WAIT_LIMIT) begin
        fail($sformatf("lane %0d had room and a chunk due for %0d cycles while the bus served other lanes, limit %0d",
                       lane, lane_wait_worst[lane], WAIT_LIMIT));
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      check_table(TABLE_HISTOGRAM, lane, 1'b0);
    end
  endtask

  task automatic run_full_job(input bit figures, input bit read_tables);
    prepare_job();
    start_pass1(1'b0);
    finish_pass1();
    check_tables_after_pass1(figures, read_tables);
    if (lanes_in_turn) begin
      check_lane_balance();
    end
    clear_status();
    run_pass2();
    clear_status();
  endtask

  task automatic run_build_job();
    prepare_job();
    set_phase(PHASE_PASS1);
    stream_cut = 1'b0;
    expect_packet(OUT_DHT);
    reg_write(REG_CONTROL, case_command);
    finish_pass1();
    check_tables_after_pass1(1'b0, 1'b1);
    clear_status();
  endtask

  task automatic run_error_job();
    logic [31:0] status;
    logic [31:0] error_value;
    logic [31:0] error_bit;
    longint      deadline;

    prepare_job();
    start_pass1(1'b1);

    // The first error of the pass
    deadline = core_cycle + pass1_limit;
    forever begin
      reg_read(REG_ERROR, error_value);
      if (error_value != 0) break;
      if (core_cycle > deadline) begin
        stop_bench($sformatf("case %s: no error within %0d cycles", case_name, pass1_limit));
      end
      for (int tick = 0; tick < 32 && irq !== 1'b1; tick++) begin
        cfg_tick();
      end
    end
    if (error_value !== case_error) begin
      fail($sformatf("ERROR is 0x%08h, expected 0x%08h", error_value, case_error));
    end
    error_bit = (case_error[7:0] >= 8'h10) ? ST_ERR_ORDER : ST_ERR_DECODE;
    settle_status(error_bit, error_bit, "the error bit of the ERROR code", status);
    if ((status & (ST_BUSY1 | ST_DONE1)) != ST_BUSY1) begin
      fail($sformatf("STATUS is 0x%08h after the error, pass 1 should still run", status));
    end
    check_irq(1'b1, "with an error bit set");

    // Abort
    interrupt_job();
    reg_write(REG_CONTROL, CMD_ABORT);
    settle_status(ST_ABORTED | ST_BUSY1 | ST_BUSY2, ST_ABORTED, "ABORTED with both passes idle", status);
    check_reg(REG_ERROR, case_error, "ERROR after ABORT");
    check_decode_tables(3, 1, 1, 1'b0, "after ABORT");
    core_wait(8);
    set_phase(PHASE_IDLE);
    core_wait(64);
    reset_monitors();
    clear_status();
    $display("case %s: error 0x%08h seen and aborted at cycle %0d", case_name, error_value, core_cycle);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Both synchronizers have passed an assertion after four clk_cfg edges.
  task automatic reset_design(input bit pulse_test_mode);
    stream_armed = 1'b0;
    axil_armed   = 1'b0;
    cfg_tick();
    rst_core_n = 1'b0;
    rst_cfg_n  = 1'b0;
    repeat (4) cfg_tick();
    set_phase(PHASE_IDLE);
    stream_armed  = 1'b1;
    axil_armed    = 1'b1;
    axil_in_reset = 1'b1;

    // Bypassing the synchronizers while both resets are held keeps the
    // design in reset.
    if (pulse_test_mode) begin
      test_mode = 1'b1;
      repeat (2) cfg_tick();
      test_mode = 1'b0;
    end
    repeat (4) cfg_tick();

    axil_in_reset = 1'b0;
    rst_core_n    = 1'b1;
    rst_cfg_n     = 1'b1;
    repeat (4) cfg_tick();
  endtask

  // Returns at a strobe where bits_in offers a beat, past the middle of
  // the input and once coef_out has sent a block, or near the end of the
  // input if no block comes before it. A reset asserted now meets that
  // beat at its first edge.
  task automatic wait_offered_beat();
    longint deadline;
    bit     ready_to_cut;
    deadline = core_cycle + pass1_limit;
    forever begin
      @(posedge strobe);
      ready_to_cut = bits_in_sent >= bits_in_count / 2 && (coef_received > 0 || bits_in_sent + 3 >= bits_in_count);
      if (ready_to_cut && bits_in_tvalid === 1'b1) break;
      if (core_cycle > deadline || bits_in_finished) begin
        stop_bench($sformatf("case %s: the input ended before a reset could meet it", case_name));
      end
    end
  endtask

  task automatic check_reset_values(input string when);
    logic [31:0] status;
    check_reg(REG_ID, ID_VALUE, {"ID ", when});
    check_reg(REG_IMAGE, 32'h0, {"IMAGE ", when});
    check_reg(REG_FORMAT, 32'h0, {"FORMAT ", when});
    check_reg(REG_RESTART, 32'h0, {"RESTART ", when});
    check_reg(REG_TABLE_ADDR, 32'h0, {"TABLE_ADDR ", when});
    check_reg(REG_ERROR, 32'h0, {"ERROR ", when});
    for (int lane = 0; lane < 4; lane++) begin
      check_reg(REG_LANE_CYCLES0 + 8'(4 * lane), 32'h0, $sformatf("LANE_CYCLES%0d %s", lane, when));
      check_reg(REG_LANE_BLOCKS0 + 8'(4 * lane), 32'h0, $sformatf("LANE_BLOCKS%0d %s", lane, when));
    end
    check_reg(REG_BUILD_CYCLES, 32'h0, {"BUILD_CYCLES ", when});
    settle_status(~ST_ABORTED, 32'h0, {"0 apart from ABORTED ", when}, status);
  endtask

  // The word that setup.hex leaves at INDEX of table TABLE_ID, following
  // the TABLE_ADDR and TABLE_DATA writes in order
  function automatic bit loaded_word(input int table_id, input int index, output logic [63:0] word);
    int          current_table = -1;
    int          current_index = 0;
    bit          high_half     = 1'b0;
    logic [31:0] low           = '0;
    for (int entry = 1; entry <= setup_count; entry++) begin
      if (setup_words[entry][39:32] == REG_TABLE_ADDR) begin
        current_table = int'(setup_words[entry][26:24]);
        current_index = int'(setup_words[entry][15:0]);
        high_half     = 1'b0;
      end else if (setup_words[entry][39:32] == REG_TABLE_DATA) begin
        if (!high_half) begin
          low       = setup_words[entry][31:0];
          high_half = 1'b1;
        end else begin
          if (current_table == table_id && current_index == index) begin
            word = {setup_words[entry][31:0], low};
            return 1'b1;
          end
          current_index += 1;
          high_half      = 1'b0;
        end
      end
    end
    return 1'b0;
  endfunction

  // SRAM tables survive either reset. The first words of the decode values
  // and of the ratios are read back before the reload.
  task automatic check_kept_tables(input int lane, input string when);
    logic [63:0] expected;
    logic [31:0] low;
    logic [31:0] high;
    int          compared = 0;
    for (int pick = 0; pick < 2; pick++) begin
      int table_id;
      table_id = (pick == 0) ? 0 : 2;
      reg_write(REG_TABLE_ADDR, (32'(lane) << 28) | (32'(table_id) << 24));
      for (int index = 0; index < 8; index++) begin
        reg_read(REG_TABLE_DATA, low);
        reg_read(REG_TABLE_DATA, high);
        if (loaded_word(table_id, index, expected)) begin
          compared += 1;
          if ({high, low} !== expected) begin
            fail($sformatf("table %0d word %0d of lane %0d is %h %s, loaded %h", table_id, index, lane,
                           {high, low}, when, expected));
          end
        end
      end
    end
    $display("case %s: %0d table words of lane %0d kept %s", case_name, compared, lane, when);
  endtask

  // A reset alone in the middle of pass 1, with a beat offered at the
  // asserting edge, then the checks of the reset and its release.
  task automatic interrupt_by_reset(input bit core);
    logic [31:0] status;
    logic [31:0] value;
    logic [1:0]  resp;
    longint      release_edge;
    string       reset_name;

    prepare_job();
    coef_out_gap = 30;
    start_pass1(1'b0);

    // Assertion
    axi_drain();
    wait_offered_beat();
    if (core) begin
      rst_core_n = 1'b0;
      reset_name = "rst_core_n";
    end else begin
      rst_cfg_n  = 1'b0;
      reset_name = "rst_cfg_n";
    end
    interrupt_job();
    $display("case %s: %s asserted at cycle %0d after %0d of %0d input beats and %0d blocks", case_name,
             reset_name, core_cycle, bits_in_sent, bits_in_count, coef_received);

    if (core) begin

      // Core in reset
      core_wait(2);
      set_phase(PHASE_IDLE);
      settle_status(ST_CORE_RESET, ST_CORE_RESET, "CORE_RESET while rst_core_n is asserted", status);
      settle_status(ST_ABORTED | ST_BUSY1 | ST_BUSY2 | ST_CORE_RESET, ST_ABORTED | ST_CORE_RESET,
                    "ABORTED with both passes idle in core reset", status);
      check_irq(1'b1, "with ABORTED set");
      reg_read(REG_TABLE_DATA, value, RESP_SLVERR);
      reg_write(REG_TABLE_DATA, 32'h0, RESP_SLVERR);
      reg_write(REG_TABLE_ADDR, 32'h0);
      check_reg(REG_ID, ID_VALUE, "ID in core reset");
      core_wait(16);

      // Release, with an access in the first clk_cfg cycle after it
      axi_drain();
      cfg_tick();
      rst_core_n = 1'b1;
      axi_write(REG_IRQ_ENABLE, ST_STICKY, resp);
      if (resp !== RESP_OKAY) begin
        fail($sformatf("write just after the core reset answered %s", resp_name(resp)));
      end
      settle_status(ST_CORE_RESET | ST_BUSY1 | ST_BUSY2 | ST_ABORTED, ST_ABORTED,
                    "CORE_RESET clear and ABORTED kept after the core reset", status);
      check_kept_tables(1, "after the core reset");
      check_decode_tables(1, 1, 1, 1'b1, "after the core reset");

    end else begin

      // Register logic in reset, and the core leaves the pass
      repeat (3) cfg_tick();
      axil_in_reset = 1'b1;
      core_wait(32);
      set_phase(PHASE_IDLE);
      repeat (16) cfg_tick();

      // Release, with an access in the first clk_cfg cycle after it
      axi_drain();
      cfg_tick();
      axil_in_reset = 1'b0;
      rst_cfg_n     = 1'b1;
      release_edge  = cfg_cycle;
      axi_write(REG_IRQ_ENABLE, ST_STICKY, resp);
      if (resp !== RESP_OKAY) begin
        fail($sformatf("write just after the register reset answered %s", resp_name(resp)));
      end
      if (write_accept_edge > release_edge + 3) begin
        fail($sformatf("the first write after the register reset was taken at clk_cfg edge %0d after release, not 3",
                       write_accept_edge - release_edge));
      end
      check_reg(REG_IRQ_ENABLE, ST_STICKY, "IRQ_ENABLE written just after the register reset");
      check_reset_values("after the register reset");
      check_kept_tables(2, "after the register reset");
      check_decode_tables(2, 1, 1, 1'b0, "after the register reset");

    end
    coef_out_gap = 0;
    stream_cut   = 1'b0;
    core_wait(64);
  endtask

  // A register reset between jobs clears the counters and ERROR that the
  // last job left, and aborts nothing.
  task automatic reset_registers_idle();
    logic [31:0] build;
    logic [31:0] status;

    reg_read(REG_BUILD_CYCLES, build);
    if (build == 0) begin
      fail("BUILD_CYCLES is 0 before the register reset between jobs");
    end

    // Assertion
    axi_drain();
    cfg_tick();
    rst_cfg_n = 1'b0;
    repeat (3) cfg_tick();
    axil_in_reset = 1'b1;
    repeat (4) cfg_tick();

    // Release
    cfg_tick();
    axil_in_reset = 1'b0;
    rst_cfg_n     = 1'b1;
    repeat (3) cfg_tick();
    check_reset_values("after a register reset between jobs");
    reg_read(REG_STATUS, status);
    if (status !== 32'h0) begin
      fail($sformatf("STATUS is 0x%08h after a register reset with no pass running", status));
    end
    $display("case %s: register reset between jobs checked at cycle %0d", case_name, core_cycle);
  endtask

  // A TABLE_DATA read that a core reset meets in flight must still be
  // answered: with SLVERR and 0 once the core is in reset, or with its word
  // if that came back first.
  task automatic cut_table_read();
    logic [31:0] value;
    logic [1:0]  resp;
    logic [63:0] expected;
    logic [31:0] status;
    bit          answered = 1'b0;

    if (!loaded_word(2, 0, expected)) begin
      stop_bench($sformatf("case %s loads no ratio word 0", case_name));
    end
    reg_write(REG_TABLE_ADDR, 32'(2) << 24);
    axi_drain();
    fork
      begin
        axi_read(REG_TABLE_DATA, value, resp);
        answered = 1'b1;
      end
    join_none

    // Assertion one clk_cfg cycle after the address handshake, once the
    // register side waits for the word
    do @(posedge cfg_strobe); while (!(cfg_arvalid === 1'b1 && cfg_arready === 1'b1));
    @(posedge cfg_strobe);
    rst_core_n = 1'b0;
    wait (answered);
    if (resp === RESP_SLVERR ? value !== 32'h0 : (resp !== RESP_OKAY || value !== expected[31:0])) begin
      fail($sformatf("TABLE_DATA read cut by the core reset answered %s with 0x%08h, loaded word 0x%08h",
                     resp_name(resp), value, expected[31:0]));
    end
    $display("case %s: TABLE_DATA read cut by the core reset answered %s", case_name, resp_name(resp));

    // Release
    core_wait(16);
    axi_drain();
    cfg_tick();
    rst_core_n = 1'b1;
    settle_status(ST_CORE_RESET | ST_BUSY1 | ST_BUSY2 | ST_ABORTED, 32'h0,
                  "CORE_RESET clear and nothing aborted after a core reset with no pass", status);
    check_kept_tables(0, "after a core reset with no pass");
  endtask

  // ==========================================================================
  // Register checks
  // ==========================================================================

  task automatic check_register_file();
    check_reset_values("after reset");
    check_reg(8'h1C, 32'h0, "unmapped 0x1C");
    check_reg(8'hFC, 32'h0, "unmapped 0xFC");
    reg_write(8'h1C, 32'hFFFF_FFFF);
    check_reg(8'h1C, 32'h0, "unmapped 0x1C after a write");

    // Read-write registers, the first with no write strobe
    post_write(REG_IMAGE, 32'h0ABC_1234 & 32'h1FFF_1FFF, RESP_OKAY, 1'b1, 4'h0);
    check_reg(REG_IMAGE, 32'h0ABC_1234 & 32'h1FFF_1FFF, "IMAGE written with no strobe");
    reg_write(REG_FORMAT, 32'h0000_0053);
    check_reg(REG_FORMAT, 32'h0000_0053, "FORMAT");
    reg_write(REG_RESTART, 32'h0005_0017);
    check_reg(REG_RESTART, 32'h0005_0017, "RESTART");
    reg_write(REG_IRQ_ENABLE, ST_STICKY);
    check_reg(REG_IRQ_ENABLE, ST_STICKY, "IRQ_ENABLE");
    reg_write(REG_TABLE_ADDR, 32'h2300_00A5);
    check_reg(REG_TABLE_ADDR, 32'h2300_00A5, "TABLE_ADDR");
    reg_write(REG_IMAGE, 32'h0);
    reg_write(REG_FORMAT, 32'h0);
    reg_write(REG_RESTART, 32'h0);
    reg_write(REG_TABLE_ADDR, 32'h0);
    check_irq(1'b0, "after reset");
  endtask

  // START2 with an output interval out of range sets ERR_CONFIG and starts
  // nothing.
  task automatic check_config_error();
    logic [31:0] format;
    logic [31:0] restart;
    logic [31:0] status;
    int          per_mcu;
    int          bad [2];

    reg_read(REG_FORMAT, format);
    reg_read(REG_RESTART, restart);
    per_mcu = mcu_blocks(format[2:0]);
    bad[0] = 0;
    bad[1] = 32 / per_mcu + 1;
    set_phase(PHASE_IDLE);
    for (int trial = 0; trial < 2; trial++) begin
      reg_write(REG_RESTART, {16'(bad[trial]), restart[15:0]});
      reg_write(REG_CONTROL, CMD_START2);
      settle_status(ST_ERR_CONFIG, ST_ERR_CONFIG, $sformatf("ERR_CONFIG after START2 with R' = %0d", bad[trial]),
                    status);
      core_wait(32);
      reg_read(REG_STATUS, status);
      if ((status & (ST_BUSY1 | ST_BUSY2)) != 0) begin
        fail($sformatf("STATUS is 0x%08h after a refused START2", status));
      end
      check_irq(1'b1, "with ERR_CONFIG set");
      clear_status();
    end
    reg_write(REG_RESTART, restart);
    $display("ERR_CONFIG checked for output intervals of %0d and %0d MCUs", bad[0], bad[1]);
  endtask

  // ==========================================================================
  // Job runner
  // ==========================================================================

  // Every job goes through this one task, because the simulator inlines
  // timed tasks at each call.
  localparam int MODE_PLAIN      = 0;
  localparam int MODE_FIGURES    = 1;
  localparam int MODE_RESET_CORE = 2;
  localparam int MODE_RESET_CFG  = 3;
  localparam int MODE_CONFIG     = 4;
  localparam int MODE_TABLES     = 5;
  localparam int MODE_HELD_TAIL  = 6;
  localparam int MODE_READBACK   = 7;
  localparam int MODE_IN_TURN    = 8;
  localparam int MODE_NO_ROOM    = 9;

  // A lane needs about 45 cycles to decode up to a held last beat.
  localparam int TAIL_HOLD_CYCLES = 64;
  localparam int LATE_TAIL_CYCLES = 32;

  string plan_cases [$];
  int    plan_modes [$];

  function automatic void plan(input string name, input int mode = MODE_PLAIN);
    plan_cases.push_back(name);
    plan_modes.push_back(mode);
  endfunction

  task automatic run_entry(input string name, input int mode);
    if (mode == MODE_CONFIG) begin
      check_config_error();
      return;
    end
    load_case(name);
    if (mode == MODE_RESET_CORE || mode == MODE_RESET_CFG) begin
      if (case_kind != KIND_FULL) begin
        stop_bench($sformatf("case %s is not a full job", name));
      end
      interrupt_by_reset(mode == MODE_RESET_CORE);
    end
    if (mode == MODE_HELD_TAIL && case_kind != KIND_FULL) begin
      stop_bench($sformatf("case %s is not a full job", name));
    end
    bits_in_hold  = (mode == MODE_HELD_TAIL) ? TAIL_HOLD_CYCLES : 0;
    late_tail     = (mode == MODE_HELD_TAIL);
    readback_lane = (mode == MODE_READBACK) ? 0 : -1;
    lanes_in_turn = (mode == MODE_IN_TURN);
    room_ignored  = (mode == MODE_NO_ROOM);
    case (case_kind)
      KIND_FULL:  run_full_job(mode == MODE_FIGURES, mode == MODE_TABLES);
      KIND_ERROR: run_error_job();
      KIND_BUILD: run_build_job();
      default:    stop_bench($sformatf("case %s has unknown kind %0d", name, case_kind));
    endcase
    bits_in_hold = 0;
    late_tail    = 1'b0;
    if (mode == MODE_RESET_CFG) begin
      reset_registers_idle();
    end
    if (mode == MODE_RESET_CORE) begin
      cut_table_read();
    end
    jobs_run += 1;
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  initial begin : main
    string  test_name;
    string  chosen;
    int     seed;
    process main_process;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("cases=%s", case_root)) case_root = "tests/cases";
    if (!$value$plusargs("watchdog=%d", watchdog_limit)) watchdog_limit = 1500000;
    if ($value$plusargs("seed=%d", seed)) begin
      main_process = process::self();
      main_process.srandom(seed);
    end
    $display("test %s, cases in %s", test_name, case_root);

    case (test_name)
      "workload": begin
        plan("workload", MODE_FIGURES);
      end
      "transforms": begin
        for (int code = 0; code < 8; code++) plan($sformatf("transform%0d", code));
      end
      "backpressure": begin
        if (!$value$plusargs("case=%s", chosen)) chosen = "intervals_7";
        bits_in_gap  = 30;
        coef_in_gap  = 30;
        bits_out_gap = 40;
        coef_out_gap = 40;
        axi_jitter   = 1'b1;
        plan(chosen);
      end
      "reset_core": begin
        if (!$value$plusargs("case=%s", chosen)) chosen = "pass2_long";
        plan(chosen, MODE_RESET_CORE);
      end
      "reset_cfg": begin
        if (!$value$plusargs("case=%s", chosen)) chosen = "pass2_long";
        plan(chosen, MODE_RESET_CFG);
      end
      "errors": begin
        plan("error_decode");
        plan("error_order");
        plan("error_marker");
        plan("error_short");
        plan("error_run");
        plan("error_size");
        plan("error_extra");
        plan("", MODE_CONFIG);
      end
      "no_restart": begin
        plan("no_restart");
        plan("no_restart", MODE_NO_ROOM);
      end
      "intervals": begin
        plan("intervals_5");
        plan("intervals_6");
        plan("intervals_7");

        // The EOI's code byte reaches lane 1 after its last interval has
        // ended, so it stays in the lane's input until START1 drops it.
        plan("split_marker", MODE_HELD_TAIL);
        plan("intervals_6");
      end
      "tables": begin
        plan("tables_one", MODE_READBACK);
        plan("tables_two");
        plan("tables_limit");
        plan("tables_saturate");
        plan("tables_fifteen");
        plan("grey", MODE_TABLES);
      end
      "pass2": begin
        coef_in_gap  = 30;
        bits_out_gap = 40;
        plan("pass2_short");
        plan("pass2_long");
      end
      "saturate": begin
        plan("saturate");
      end
      "density": begin
        plan("density", MODE_IN_TURN);
      end
      "case": begin
        if (!$value$plusargs("case=%s", chosen)) stop_bench("+test=case needs +case=NAME");
        plan(chosen);
      end
      default: begin
        stop_bench($sformatf("unknown test %s", test_name));
      end
    endcase

    reset_design(test_name == "reset_core" || test_name == "reset_cfg");
    check_register_file();
    foreach (plan_cases[entry]) begin
      run_entry(plan_cases[entry], plan_modes[entry]);
    end

    core_wait(16);
    $display("test %s: %0d jobs in %0d clk_core cycles", test_name, jobs_run, core_cycle);
    finish_bench();
  end

endmodule
