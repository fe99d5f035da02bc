// ==========================================================================
// fitzroy.sv : top level of the compressed-domain JPEG transcoder
// ==========================================================================

module fitzroy (
  input  logic          clk_core,
  input  logic          clk_cfg,
  input  logic          rst_core_n,
  input  logic          rst_cfg_n,

  input  logic [127:0]  bits_in_tdata,
  input  logic [15:0]   bits_in_tkeep,
  input  logic [1:0]    bits_in_tdest,
  input  logic          bits_in_tlast,
  input  logic          bits_in_tvalid,
  output logic          bits_in_tready,
  output logic [3:0]    bits_in_space,

  output logic [127:0]  bits_out_tdata,
  output logic [15:0]   bits_out_tkeep,
  output logic          bits_out_tlast,
  output logic          bits_out_tvalid,
  input  logic          bits_out_tready,

  output logic [255:0]  coef_out_tdata,
  output logic          coef_out_tlast,
  output logic          coef_out_tvalid,
  input  logic          coef_out_tready,

  input  logic [255:0]  coef_in_tdata,
  input  logic          coef_in_tlast,
  input  logic          coef_in_tvalid,
  output logic          coef_in_tready,

  input  logic [7:0]    cfg_awaddr,
  input  logic          cfg_awvalid,
  output logic          cfg_awready,
  input  logic [31:0]   cfg_wdata,
  input  logic [3:0]    cfg_wstrb,
  input  logic          cfg_wvalid,
  output logic          cfg_wready,
  output logic [1:0]    cfg_bresp,
  output logic          cfg_bvalid,
  input  logic          cfg_bready,
  input  logic [7:0]    cfg_araddr,
  input  logic          cfg_arvalid,
  output logic          cfg_arready,
  output logic [31:0]   cfg_rdata,
  output logic [1:0]    cfg_rresp,
  output logic          cfg_rvalid,
  input  logic          cfg_rready,

  output logic          irq,

  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [167:0]  scan_in,
  output logic [167:0]  scan_out
);

  // a builder read gets its data after two stages out, the lane's three
  // cycles and two stages back
  localparam int TABLE_LATENCY = 7;

  // ------------------------------------------------------------------------
  // Resets and test
  // ------------------------------------------------------------------------

  logic core_rst_n;
  logic cfg_rst_n;
  logic test_enable;

  top_reset u_reset (
    .clk_core   (clk_core),
    .clk_cfg    (clk_cfg),
    .rst_core_n (rst_core_n),
    .rst_cfg_n  (rst_cfg_n),
    .test_mode  (test_mode),
    .core_rst_n (core_rst_n),
    .cfg_rst_n  (cfg_rst_n)
  );

  assign test_enable = scan_en || test_mode;

  // ------------------------------------------------------------------------
  // Signals
  // ------------------------------------------------------------------------

  // registers to core
  logic [12:0]  image_width;
  logic [12:0]  image_height;
  logic [2:0]   format_layout;
  logic [2:0]   format_transform;
  logic [15:0]  restart_in;
  logic [15:0]  restart_out;
  logic         command_start1;
  logic         command_start2;
  logic         command_abort;
  logic         command_build;
  logic         table_request;
  logic         table_write;
  logic [2:0]   table_sel;
  logic [7:0]   table_addr;
  logic [63:0]  table_wdata;
  logic [1:0]   table_lane;

  // core to registers
  logic         busy1;
  logic         busy2;
  logic         event_done1;
  logic         event_done2;
  logic         event_err_decode;
  logic         event_err_order;
  logic         event_aborted;
  logic         event_table_read;
  logic [63:0]  table_read_data;
  logic [31:0]  error_word;
  logic [127:0] lane_cycles;
  logic [127:0] lane_blocks;
  logic [31:0]  build_cycles;

  // core configuration, first stage
  logic [2:0]   cfg_layout;
  logic [2:0]   cfg_transform;
  logic [15:0]  cfg_in_interval;
  logic [25:0]  cfg_total_mcus;

  // broadcast first stage
  logic         bc_pass1_start;
  logic         bc_pass2_start;
  logic         bc_abort;
  logic         bc_flush_in;
  logic         bc_flush_out;
  logic         bc_tbl_valid;
  logic         bc_tbl_write;
  logic [2:0]   bc_tbl_sel;
  logic [7:0]   bc_tbl_addr;
  logic [63:0]  bc_tbl_wdata;

  // unit control
  logic         unit_pass1_start;
  logic         unit_pass2_start;
  logic         unit_abort;
  logic         dht_start;
  logic         parse_active;
  logic         builder_start;
  logic         builder_done;
  logic         bm_grant;
  logic         lanes_done;
  logic         reader_idle;
  logic         packet_done;

  // lane status after the pipelines
  logic [3:0]   top_pass1_done;
  logic [3:0]   top_first_symbol;
  logic [3:0]   top_err_valid;
  logic [31:0]  top_err_code;
  logic [63:0]  top_err_interval;
  logic [3:0]   top_tbl_rvalid;
  logic [255:0] top_tbl_rdata;
  logic [3:0]   top_in_space;
  logic [3:0]   top_wr_valid;
  logic [3:0]   top_close_valid;
  logic [23:0]  top_close_blocks;

  // parser and assembler words
  logic [3:0]   parse_valid;
  logic [3:0]   parse_ready;
  logic [127:0] parse_data;
  logic [11:0]  parse_bytes;
  logic [3:0]   parse_last;
  logic [3:0]   join_valid;
  logic [3:0]   join_ready;
  logic [127:0] join_data;
  logic [11:0]  join_bytes;
  logic [3:0]   join_last;
  logic         parse_err_valid;
  logic [7:0]   parse_err_code;
  logic [1:0]   parse_err_lane;
  logic [15:0]  parse_err_interval;

  // table builder
  logic         builder_tbl_valid;
  logic         builder_tbl_write;
  logic [2:0]   builder_tbl_sel;
  logic [7:0]   builder_tbl_addr;
  logic [63:0]  builder_tbl_wdata;
  logic         bm_ce;
  logic         bm_we;
  logic [7:0]   bm_addr;
  logic [63:0]  bm_wdata;
  logic [63:0]  bm_rdata;
  logic [7:0]   dht_data;
  logic         dht_valid;
  logic         dht_last;
  logic         dht_ready;

  // broadcast second stage, pair 0 for lanes 0 and 1, pair 1 for 2 and 3
  logic [1:0]   pair_pass1_start;
  logic [1:0]   pair_pass2_start;
  logic [1:0]   pair_abort;
  logic [5:0]   pair_cfg_layout;
  logic [5:0]   pair_cfg_transform;
  logic [31:0]  pair_cfg_in_interval;
  logic [51:0]  pair_cfg_total_mcus;
  logic [1:0]   pair_tbl_valid;
  logic [1:0]   pair_tbl_write;
  logic [5:0]   pair_tbl_sel;
  logic [15:0]  pair_tbl_addr;
  logic [127:0] pair_tbl_wdata;

  // lane ports
  logic [3:0]   lane_pass1_done;
  logic [3:0]   lane_first_symbol;
  logic [3:0]   lane_err_valid;
  logic [31:0]  lane_err_code;
  logic [63:0]  lane_err_interval;
  logic [3:0]   lane_in_valid;
  logic [3:0]   lane_in_ready;
  logic [127:0] lane_in_data;
  logic [11:0]  lane_in_bytes;
  logic [3:0]   lane_in_last;
  logic [3:0]   lane_in_space;
  logic [3:0]   lane_out_valid;
  logic [3:0]   lane_out_ready;
  logic [127:0] lane_out_data;
  logic [11:0]  lane_out_bytes;
  logic [3:0]   lane_out_last;
  logic [3:0]   lane_tbl_rvalid;
  logic [255:0] lane_tbl_rdata;

  // crossbar ports, lane side of the hub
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

  // hub streams before the reset gate
  logic         hub_coef_out_tvalid;
  logic         hub_coef_in_tready;

  // ------------------------------------------------------------------------
  // Registers
  // ------------------------------------------------------------------------

  top_regs u_regs (
    .clk              (clk_cfg),
    .rst_n            (cfg_rst_n),
    .cfg_awaddr       (cfg_awaddr),
    .cfg_awvalid      (cfg_awvalid),
    .cfg_awready      (cfg_awready),
    .cfg_wdata        (cfg_wdata),
    .cfg_wstrb        (cfg_wstrb),
    .cfg_wvalid       (cfg_wvalid),
    .cfg_wready       (cfg_wready),
    .cfg_bresp        (cfg_bresp),
    .cfg_bvalid       (cfg_bvalid),
    .cfg_bready       (cfg_bready),
    .cfg_araddr       (cfg_araddr),
    .cfg_arvalid      (cfg_arvalid),
    .cfg_arready      (cfg_arready),
    .cfg_rdata        (cfg_rdata),
    .cfg_rresp        (cfg_rresp),
    .cfg_rvalid       (cfg_rvalid),
    .cfg_rready       (cfg_rready),
    .irq              (irq),
    .core_in_reset    (!core_rst_n),
    .busy1            (busy1),
    .busy2            (busy2),
    .event_done1      (event_done1),
    .event_done2      (event_done2),
    .event_err_decode (event_err_decode),
    .event_err_order  (event_err_order),
    .event_aborted    (event_aborted),
    .event_table_read (event_table_read),
    .table_read_data  (table_read_data),
    .error_word       (error_word),
    .lane_cycles      (lane_cycles),
    .lane_blocks      (lane_blocks),
    .build_cycles     (build_cycles),
    .image_width      (image_width),
    .image_height     (image_height),
    .format_layout    (format_layout),
    .format_transform (format_transform),
    .restart_in       (restart_in),
    .restart_out      (restart_out),
    .command_start1   (command_start1),
    .command_start2   (command_start2),
    .command_abort    (command_abort),
    .command_build    (command_build),
    .table_request    (table_request),
    .table_write      (table_write),
    .table_sel        (table_sel),
    .table_addr       (table_addr),
    .table_wdata      (table_wdata),
    .table_lane       (table_lane)
  );

  // ------------------------------------------------------------------------
  // Job control
  // ------------------------------------------------------------------------

  top_control u_control (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .cfg_rst_n          (cfg_rst_n),
    .image_width        (image_width),
    .image_height       (image_height),
    .format_layout      (format_layout),
    .format_transform   (format_transform),
    .restart_in         (restart_in),
    .command_start1     (command_start1),
    .command_start2     (command_start2),
    .command_abort      (command_abort),
    .command_build      (command_build),
    .table_request      (table_request),
    .table_write        (table_write),
    .table_sel          (table_sel),
    .table_addr         (table_addr),
    .table_wdata        (table_wdata),
    .table_lane         (table_lane),
    .busy1              (busy1),
    .busy2              (busy2),
    .event_done1        (event_done1),
    .event_done2        (event_done2),
    .event_err_decode   (event_err_decode),
    .event_err_order    (event_err_order),
    .event_aborted      (event_aborted),
    .event_table_read   (event_table_read),
    .table_read_data    (table_read_data),
    .error_word         (error_word),
    .lane_cycles        (lane_cycles),
    .lane_blocks        (lane_blocks),
    .build_cycles       (build_cycles),
    .cfg_layout         (cfg_layout),
    .cfg_transform      (cfg_transform),
    .cfg_in_interval    (cfg_in_interval),
    .cfg_total_mcus     (cfg_total_mcus),
    .lane_pass1_start   (bc_pass1_start),
    .lane_pass2_start   (bc_pass2_start),
    .lane_abort         (bc_abort),
    .lane_flush_in      (bc_flush_in),
    .lane_flush_out     (bc_flush_out),
    .lane_tbl_valid     (bc_tbl_valid),
    .lane_tbl_write     (bc_tbl_write),
    .lane_tbl_sel       (bc_tbl_sel),
    .lane_tbl_addr      (bc_tbl_addr),
    .lane_tbl_wdata     (bc_tbl_wdata),
    .lane_pass1_done    (top_pass1_done),
    .lane_first_symbol  (top_first_symbol),
    .lane_err_valid     (top_err_valid),
    .lane_err_code      (top_err_code),
    .lane_err_interval  (top_err_interval),
    .lane_tbl_rvalid    (top_tbl_rvalid),
    .lane_tbl_rdata     (top_tbl_rdata),
    .lane_wr_valid      (top_wr_valid),
    .lane_close_valid   (top_close_valid),
    .lane_close_blocks  (top_close_blocks),
    .unit_pass1_start   (unit_pass1_start),
    .unit_pass2_start   (unit_pass2_start),
    .unit_abort         (unit_abort),
    .dht_start          (dht_start),
    .parse_active       (parse_active),
    .builder_start      (builder_start),
    .bm_grant           (bm_grant),
    .lanes_done         (lanes_done),
    .reader_idle        (reader_idle),
    .builder_done       (builder_done),
    .packet_done        (packet_done),
    .builder_tbl_valid  (builder_tbl_valid),
    .builder_tbl_write  (builder_tbl_write),
    .builder_tbl_sel    (builder_tbl_sel),
    .builder_tbl_addr   (builder_tbl_addr),
    .builder_tbl_wdata  (builder_tbl_wdata),
    .parse_err_valid    (parse_err_valid),
    .parse_err_code     (parse_err_code),
    .parse_err_lane     (parse_err_lane),
    .parse_err_interval (parse_err_interval)
  );

  // ------------------------------------------------------------------------
  // Compressed input and output
  // ------------------------------------------------------------------------

  top_parser u_parser (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .pass1_start     (unit_pass1_start),
    .active          (parse_active),
    .cfg_in_interval (cfg_in_interval),
    .cfg_total_mcus  (cfg_total_mcus),
    .bits_in_tdata   (bits_in_tdata),
    .bits_in_tkeep   (bits_in_tkeep),
    .bits_in_tdest   (bits_in_tdest),
    .bits_in_tlast   (bits_in_tlast),
    .bits_in_tvalid  (bits_in_tvalid),
    .bits_in_tready  (bits_in_tready),
    .bits_in_space   (bits_in_space),
    .lane_space      (top_in_space),
    .word_valid      (parse_valid),
    .word_ready      (parse_ready),
    .word_data       (parse_data),
    .word_bytes      (parse_bytes),
    .word_last       (parse_last),
    .err_valid       (parse_err_valid),
    .err_code        (parse_err_code),
    .err_lane        (parse_err_lane),
    .err_interval    (parse_err_interval)
  );

  top_assembler u_assembler (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .dht_start        (dht_start),
    .pass2_start      (unit_pass2_start),
    .abort            (unit_abort),
    .cfg_out_interval (restart_out),
    .cfg_total_mcus   (cfg_total_mcus),
    .dht_data         (dht_data),
    .dht_valid        (dht_valid),
    .dht_last         (dht_last),
    .dht_ready        (dht_ready),
    .word_valid       (join_valid),
    .word_ready       (join_ready),
    .word_data        (join_data),
    .word_bytes       (join_bytes),
    .word_last        (join_last),
    .bits_out_tdata   (bits_out_tdata),
    .bits_out_tkeep   (bits_out_tkeep),
    .bits_out_tlast   (bits_out_tlast),
    .bits_out_tvalid  (bits_out_tvalid),
    .bits_out_tready  (bits_out_tready),
    .packet_done      (packet_done)
  );

  // ------------------------------------------------------------------------
  // Coefficient hub and table builder
  // ------------------------------------------------------------------------

  coef_hub u_hub (
    .clk_core         (clk_core),
    .rst_n            (core_rst_n),
    .test_enable      (test_enable),
    .cfg_layout       (cfg_layout),
    .cfg_transform    (cfg_transform),
    .cfg_width        (image_width),
    .cfg_height       (image_height),
    .cfg_total_mcus   (cfg_total_mcus),
    .cfg_out_interval (restart_out),
    .pass1_start      (unit_pass1_start),
    .pass2_start      (unit_pass2_start),
    .abort            (unit_abort),
    .lanes_done       (lanes_done),
    .reader_idle      (reader_idle),
    .pass2_dealt      (),
    .coef_out_tdata   (coef_out_tdata),
    .coef_out_tlast   (coef_out_tlast),
    .coef_out_tvalid  (hub_coef_out_tvalid),
    .coef_out_tready  (coef_out_tready),
    .coef_in_tdata    (coef_in_tdata),
    .coef_in_tlast    (coef_in_tlast),
    .coef_in_tvalid   (coef_in_tvalid),
    .coef_in_tready   (hub_coef_in_tready),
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

  // a port stops taking transfers as soon as its logic enters reset
  assign coef_out_tvalid = hub_coef_out_tvalid && core_rst_n;
  assign coef_in_tready  = hub_coef_in_tready && core_rst_n;

  table_builder #(
    .TABLE_LATENCY (TABLE_LATENCY)
  ) u_builder (
    .clk_core    (clk_core),
    .rst_n       (core_rst_n),
    .test_enable (test_enable),
    .start       (builder_start),
    .abort       (unit_abort),
    .busy        (),
    .done        (builder_done),
    .tbl_valid   (builder_tbl_valid),
    .tbl_write   (builder_tbl_write),
    .tbl_sel     (builder_tbl_sel),
    .tbl_addr    (builder_tbl_addr),
    .tbl_wdata   (builder_tbl_wdata),
    .tbl_rvalid  (top_tbl_rvalid[0]),
    .tbl_rdata   (top_tbl_rdata),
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

  // ------------------------------------------------------------------------
  // Lane pipelines
  // ------------------------------------------------------------------------

  for (genvar p = 0; p < 2; p++) begin : g_pair
    top_pair_stage u_stage (
      .clk                (clk_core),
      .rst_n              (core_rst_n),
      .pass1_start_in     (bc_pass1_start),
      .pass2_start_in     (bc_pass2_start),
      .abort_in           (bc_abort),
      .cfg_layout_in      (cfg_layout),
      .cfg_transform_in   (cfg_transform),
      .cfg_in_interval_in (cfg_in_interval),
      .cfg_total_mcus_in  (cfg_total_mcus),
      .tbl_valid_in       (bc_tbl_valid),
      .tbl_write_in       (bc_tbl_write),
      .tbl_sel_in         (bc_tbl_sel),
      .tbl_addr_in        (bc_tbl_addr),
      .tbl_wdata_in       (bc_tbl_wdata),
      .pass1_start        (pair_pass1_start[p]),
      .pass2_start        (pair_pass2_start[p]),
      .abort              (pair_abort[p]),
      .cfg_layout         (pair_cfg_layout[3*p +: 3]),
      .cfg_transform      (pair_cfg_transform[3*p +: 3]),
      .cfg_in_interval    (pair_cfg_in_interval[16*p +: 16]),
      .cfg_total_mcus     (pair_cfg_total_mcus[26*p +: 26]),
      .tbl_valid          (pair_tbl_valid[p]),
      .tbl_write          (pair_tbl_write[p]),
      .tbl_sel            (pair_tbl_sel[3*p +: 3]),
      .tbl_addr           (pair_tbl_addr[8*p +: 8]),
      .tbl_wdata          (pair_tbl_wdata[64*p +: 64])
    );
  end

  for (genvar j = 0; j < 4; j++) begin : g_pipe
    top_lane_pipe u_pipe (
      .clk                  (clk_core),
      .rst_n                (core_rst_n),
      .flush_in_path        (bc_flush_in),
      .flush_out_path       (bc_flush_out),
      .lane_pass1_done      (lane_pass1_done[j]),
      .lane_first_symbol    (lane_first_symbol[j]),
      .lane_err_valid       (lane_err_valid[j]),
      .lane_err_code        (lane_err_code[8*j +: 8]),
      .lane_err_interval    (lane_err_interval[16*j +: 16]),
      .lane_tbl_rvalid      (lane_tbl_rvalid[j]),
      .lane_tbl_rdata       (lane_tbl_rdata[64*j +: 64]),
      .lane_in_space        (lane_in_space[j]),
      .lane_wr_valid        (wr_valid[j]),
      .lane_close_valid     (close_valid[j]),
      .lane_close_blocks    (close_blocks[6*j +: 6]),
      .pass1_done           (top_pass1_done[j]),
      .first_symbol         (top_first_symbol[j]),
      .err_valid            (top_err_valid[j]),
      .err_code             (top_err_code[8*j +: 8]),
      .err_interval         (top_err_interval[16*j +: 16]),
      .tbl_rvalid           (top_tbl_rvalid[j]),
      .tbl_rdata            (top_tbl_rdata[64*j +: 64]),
      .in_space             (top_in_space[j]),
      .wr_valid             (top_wr_valid[j]),
      .close_valid          (top_close_valid[j]),
      .close_blocks         (top_close_blocks[6*j +: 6]),
      .word_in_valid        (parse_valid[j]),
      .word_in_ready        (parse_ready[j]),
      .word_in_data         (parse_data[32*j +: 32]),
      .word_in_bytes        (parse_bytes[3*j +: 3]),
      .word_in_last         (parse_last[j]),
      .lane_in_valid        (lane_in_valid[j]),
      .lane_in_ready        (lane_in_ready[j]),
      .lane_in_data         (lane_in_data[32*j +: 32]),
      .lane_in_bytes        (lane_in_bytes[3*j +: 3]),
      .lane_in_last         (lane_in_last[j]),
      .lane_out_valid       (lane_out_valid[j]),
      .lane_out_ready       (lane_out_ready[j]),
      .lane_out_data        (lane_out_data[32*j +: 32]),
      .lane_out_bytes       (lane_out_bytes[3*j +: 3]),
      .lane_out_last        (lane_out_last[j]),
      .word_out_valid       (join_valid[j]),
      .word_out_ready       (join_ready[j]),
      .word_out_data        (join_data[32*j +: 32]),
      .word_out_bytes       (join_bytes[3*j +: 3]),
      .word_out_last        (join_last[j])
    );
  end

  // ------------------------------------------------------------------------
  // Lanes
  // ------------------------------------------------------------------------

  lane u_lane0 (
    .clk_core        (clk_core),
    .rst_core_n      (core_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[31:0]),
    .scan_out        (scan_out[31:0]),
    .lane_index      (2'd0),
    .cfg_layout      (pair_cfg_layout[2:0]),
    .cfg_transform   (pair_cfg_transform[2:0]),
    .cfg_in_interval (pair_cfg_in_interval[15:0]),
    .cfg_total_mcus  (pair_cfg_total_mcus[25:0]),
    .pass1_start     (pair_pass1_start[0]),
    .pass2_start     (pair_pass2_start[0]),
    .abort           (pair_abort[0]),
    .pass1_done      (lane_pass1_done[0]),
    .first_symbol    (lane_first_symbol[0]),
    .err_valid       (lane_err_valid[0]),
    .err_code        (lane_err_code[7:0]),
    .err_interval    (lane_err_interval[15:0]),
    .in_data         (lane_in_data[31:0]),
    .in_bytes        (lane_in_bytes[2:0]),
    .in_last         (lane_in_last[0]),
    .in_valid        (lane_in_valid[0]),
    .in_ready        (lane_in_ready[0]),
    .in_space        (lane_in_space[0]),
    .out_data        (lane_out_data[31:0]),
    .out_bytes       (lane_out_bytes[2:0]),
    .out_last        (lane_out_last[0]),
    .out_valid       (lane_out_valid[0]),
    .out_ready       (lane_out_ready[0]),
    .bank_phase      (bank_phase[2:0]),
    .wr_valid        (wr_valid[0]),
    .wr_slot         (wr_slot[5:0]),
    .wr_data         (wr_data[127:0]),
    .close_valid     (close_valid[0]),
    .close_tile      (close_tile[0]),
    .close_blocks    (close_blocks[5:0]),
    .close_mcu       (close_mcu[25:0]),
    .grant_valid     (grant_valid[0]),
    .grant_tile      (grant_tile[0]),
    .grant_blocks    (grant_blocks[5:0]),
    .rd_valid        (rd_valid[0]),
    .rd_slot         (rd_slot[5:0]),
    .rd_rvalid       (rd_rvalid[0]),
    .rd_rrow         (rd_rrow[2:0]),
    .rd_rdata        (rd_rdata[127:0]),
    .tbl_valid       (pair_tbl_valid[0]),
    .tbl_write       (pair_tbl_write[0]),
    .tbl_sel         (pair_tbl_sel[2:0]),
    .tbl_addr        (pair_tbl_addr[7:0]),
    .tbl_wdata       (pair_tbl_wdata[63:0]),
    .tbl_rvalid      (lane_tbl_rvalid[0]),
    .tbl_rdata       (lane_tbl_rdata[63:0])
  );

  lane u_lane1 (
    .clk_core        (clk_core),
    .rst_core_n      (core_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[63:32]),
    .scan_out        (scan_out[63:32]),
    .lane_index      (2'd1),
    .cfg_layout      (pair_cfg_layout[2:0]),
    .cfg_transform   (pair_cfg_transform[2:0]),
    .cfg_in_interval (pair_cfg_in_interval[15:0]),
    .cfg_total_mcus  (pair_cfg_total_mcus[25:0]),
    .pass1_start     (pair_pass1_start[0]),
    .pass2_start     (pair_pass2_start[0]),
    .abort           (pair_abort[0]),
    .pass1_done      (lane_pass1_done[1]),
    .first_symbol    (lane_first_symbol[1]),
    .err_valid       (lane_err_valid[1]),
    .err_code        (lane_err_code[15:8]),
    .err_interval    (lane_err_interval[31:16]),
    .in_data         (lane_in_data[63:32]),
    .in_bytes        (lane_in_bytes[5:3]),
    .in_last         (lane_in_last[1]),
    .in_valid        (lane_in_valid[1]),
    .in_ready        (lane_in_ready[1]),
    .in_space        (lane_in_space[1]),
    .out_data        (lane_out_data[63:32]),
    .out_bytes       (lane_out_bytes[5:3]),
    .out_last        (lane_out_last[1]),
    .out_valid       (lane_out_valid[1]),
    .out_ready       (lane_out_ready[1]),
    .bank_phase      (bank_phase[5:3]),
    .wr_valid        (wr_valid[1]),
    .wr_slot         (wr_slot[11:6]),
    .wr_data         (wr_data[255:128]),
    .close_valid     (close_valid[1]),
    .close_tile      (close_tile[1]),
    .close_blocks    (close_blocks[11:6]),
    .close_mcu       (close_mcu[51:26]),
    .grant_valid     (grant_valid[1]),
    .grant_tile      (grant_tile[1]),
    .grant_blocks    (grant_blocks[11:6]),
    .rd_valid        (rd_valid[1]),
    .rd_slot         (rd_slot[11:6]),
    .rd_rvalid       (rd_rvalid[1]),
    .rd_rrow         (rd_rrow[5:3]),
    .rd_rdata        (rd_rdata[255:128]),
    .tbl_valid       (pair_tbl_valid[0]),
    .tbl_write       (pair_tbl_write[0]),
    .tbl_sel         (pair_tbl_sel[2:0]),
    .tbl_addr        (pair_tbl_addr[7:0]),
    .tbl_wdata       (pair_tbl_wdata[63:0]),
    .tbl_rvalid      (lane_tbl_rvalid[1]),
    .tbl_rdata       (lane_tbl_rdata[127:64])
  );

  lane u_lane2 (
    .clk_core        (clk_core),
    .rst_core_n      (core_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[95:64]),
    .scan_out        (scan_out[95:64]),
    .lane_index      (2'd2),
    .cfg_layout      (pair_cfg_layout[5:3]),
    .cfg_transform   (pair_cfg_transform[5:3]),
    .cfg_in_interval (pair_cfg_in_interval[31:16]),
    .cfg_total_mcus  (pair_cfg_total_mcus[51:26]),
    .pass1_start     (pair_pass1_start[1]),
    .pass2_start     (pair_pass2_start[1]),
    .abort           (pair_abort[1]),
    .pass1_done      (lane_pass1_done[2]),
    .first_symbol    (lane_first_symbol[2]),
    .err_valid       (lane_err_valid[2]),
    .err_code        (lane_err_code[23:16]),
    .err_interval    (lane_err_interval[47:32]),
    .in_data         (lane_in_data[95:64]),
    .in_bytes        (lane_in_bytes[8:6]),
    .in_last         (lane_in_last[2]),
    .in_valid        (lane_in_valid[2]),
    .in_ready        (lane_in_ready[2]),
    .in_space        (lane_in_space[2]),
    .out_data        (lane_out_data[95:64]),
    .out_bytes       (lane_out_bytes[8:6]),
    .out_last        (lane_out_last[2]),
    .out_valid       (lane_out_valid[2]),
    .out_ready       (lane_out_ready[2]),
    .bank_phase      (bank_phase[8:6]),
    .wr_valid        (wr_valid[2]),
    .wr_slot         (wr_slot[17:12]),
    .wr_data         (wr_data[383:256]),
    .close_valid     (close_valid[2]),
    .close_tile      (close_tile[2]),
    .close_blocks    (close_blocks[17:12]),
    .close_mcu       (close_mcu[77:52]),
    .grant_valid     (grant_valid[2]),
    .grant_tile      (grant_tile[2]),
    .grant_blocks    (grant_blocks[17:12]),
    .rd_valid        (rd_valid[2]),
    .rd_slot         (rd_slot[17:12]),
    .rd_rvalid       (rd_rvalid[2]),
    .rd_rrow         (rd_rrow[8:6]),
    .rd_rdata        (rd_rdata[383:256]),
    .tbl_valid       (pair_tbl_valid[1]),
    .tbl_write       (pair_tbl_write[1]),
    .tbl_sel         (pair_tbl_sel[5:3]),
    .tbl_addr        (pair_tbl_addr[15:8]),
    .tbl_wdata       (pair_tbl_wdata[127:64]),
    .tbl_rvalid      (lane_tbl_rvalid[2]),
    .tbl_rdata       (lane_tbl_rdata[191:128])
  );

  lane u_lane3 (
    .clk_core        (clk_core),
    .rst_core_n      (core_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[127:96]),
    .scan_out        (scan_out[127:96]),
    .lane_index      (2'd3),
    .cfg_layout      (pair_cfg_layout[5:3]),
    .cfg_transform   (pair_cfg_transform[5:3]),
    .cfg_in_interval (pair_cfg_in_interval[31:16]),
    .cfg_total_mcus  (pair_cfg_total_mcus[51:26]),
    .pass1_start     (pair_pass1_start[1]),
    .pass2_start     (pair_pass2_start[1]),
    .abort           (pair_abort[1]),
    .pass1_done      (lane_pass1_done[3]),
    .first_symbol    (lane_first_symbol[3]),
    .err_valid       (lane_err_valid[3]),
    .err_code        (lane_err_code[31:24]),
    .err_interval    (lane_err_interval[63:48]),
    .in_data         (lane_in_data[127:96]),
    .in_bytes        (lane_in_bytes[11:9]),
    .in_last         (lane_in_last[3]),
    .in_valid        (lane_in_valid[3]),
    .in_ready        (lane_in_ready[3]),
    .in_space        (lane_in_space[3]),
    .out_data        (lane_out_data[127:96]),
    .out_bytes       (lane_out_bytes[11:9]),
    .out_last        (lane_out_last[3]),
    .out_valid       (lane_out_valid[3]),
    .out_ready       (lane_out_ready[3]),
    .bank_phase      (bank_phase[11:9]),
    .wr_valid        (wr_valid[3]),
    .wr_slot         (wr_slot[23:18]),
    .wr_data         (wr_data[511:384]),
    .close_valid     (close_valid[3]),
    .close_tile      (close_tile[3]),
    .close_blocks    (close_blocks[23:18]),
    .close_mcu       (close_mcu[103:78]),
    .grant_valid     (grant_valid[3]),
    .grant_tile      (grant_tile[3]),
    .grant_blocks    (grant_blocks[23:18]),
    .rd_valid        (rd_valid[3]),
    .rd_slot         (rd_slot[23:18]),
    .rd_rvalid       (rd_rvalid[3]),
    .rd_rrow         (rd_rrow[11:9]),
    .rd_rdata        (rd_rdata[511:384]),
    .tbl_valid       (pair_tbl_valid[1]),
    .tbl_write       (pair_tbl_write[1]),
    .tbl_sel         (pair_tbl_sel[5:3]),
    .tbl_addr        (pair_tbl_addr[15:8]),
    .tbl_wdata       (pair_tbl_wdata[127:64]),
    .tbl_rvalid      (lane_tbl_rvalid[3]),
    .tbl_rdata       (lane_tbl_rdata[255:192])
  );

  // the top's own chains are stitched after synthesis
  assign scan_out[167:128] = '0;

endmodule
