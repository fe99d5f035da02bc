// ==========================================================================
// lane_encode.sv : lane encode side, histograms and entropy coder
// ==========================================================================

module lane_encode (
  input  logic          clk,
  input  logic          reset,
  input  logic          test_enable,
  input  logic [2:0]    cfg_layout,

  input  logic          pass1_start,
  input  logic          pass2_start,
  output logic          clearing,
  output logic          counts_idle,

  input  logic          sym_valid,
  output logic          sym_ready,
  input  logic          sym_class,
  input  logic [3:0]    sym_dc_size,
  input  logic [63:0]   sym_bitmap,
  input  logic [255:0]  sym_sizes,

  input  logic          grant_valid,
  input  logic          grant_tile,
  input  logic [5:0]    grant_blocks,
  output logic          rd_valid,
  output logic [5:0]    rd_slot,
  input  logic          rd_rvalid,
  input  logic [2:0]    rd_rrow,
  input  logic [127:0]  rd_rdata,
  output logic          close_valid,
  output logic          close_tile,
  output logic [5:0]    close_blocks,

  output logic          out_valid,
  output logic [31:0]   out_data,
  output logic [2:0]    out_bytes,
  output logic          out_last,
  input  logic          out_ready,

  input  logic          tbl_valid,
  input  logic          tbl_write,
  input  logic [2:0]    tbl_sel,
  input  logic [7:0]    tbl_addr,
  input  logic [63:0]   tbl_wdata,
  output logic          tbl_rvalid,
  output logic [63:0]   tbl_rdata
);

  logic          coder_reset;

  logic          histogram_rvalid;
  logic [63:0]   histogram_rdata;
  logic          encode_rvalid;
  logic [63:0]   encode_rdata;

  logic          hold_full;
  logic [703:0]  hold_values;
  logic [63:0]   hold_nonzero;
  logic [1:0]    hold_component;
  logic          hold_first;
  logic          hold_last;
  logic          hold_take;

  logic          space_ok;
  logic          flush_ok;
  logic          flush_issued;

  logic          symbol_valid;
  logic          symbol_flush;
  logic          symbol_class;
  logic [7:0]    symbol_index;
  logic [10:0]   symbol_extra;
  logic [3:0]    symbol_extra_size;

  logic          code_valid;
  logic          code_flush;
  logic [15:0]   code_bits;
  logic [4:0]    code_length;
  logic [10:0]   extra_bits;
  logic [3:0]    extra_length;

  logic          word_valid;
  logic [63:0]   word_data;
  logic          word_last;
  logic [3:0]    word_bytes;

  // The pass-2 path starts empty at every pass-2 start.
  assign coder_reset = reset | pass2_start;

  // ------------------------------------------------------------------------
  // Pass 1
  // ------------------------------------------------------------------------

  lane_symbolizer u_symbolizer (
    .clk         (clk),
    .reset       (reset),
    .test_enable (test_enable),
    .clear_start (pass1_start),
    .clearing    (clearing),
    .idle        (counts_idle),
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
    .tbl_rvalid  (histogram_rvalid),
    .tbl_rdata   (histogram_rdata)
  );

  // ------------------------------------------------------------------------
  // Pass 2
  // ------------------------------------------------------------------------

  lane_reader2 u_reader2 (
    .clk            (clk),
    .reset          (coder_reset),
    .test_enable    (test_enable),
    .cfg_layout     (cfg_layout),
    .grant_valid    (grant_valid),
    .grant_tile     (grant_tile),
    .grant_blocks   (grant_blocks),
    .rd_valid       (rd_valid),
    .rd_slot        (rd_slot),
    .rd_rvalid      (rd_rvalid),
    .rd_rrow        (rd_rrow),
    .rd_rdata       (rd_rdata),
    .close_valid    (close_valid),
    .close_tile     (close_tile),
    .close_blocks   (close_blocks),
    .hold_full      (hold_full),
    .hold_values    (hold_values),
    .hold_nonzero   (hold_nonzero),
    .hold_component (hold_component),
    .hold_first     (hold_first),
    .hold_last      (hold_last),
    .hold_take      (hold_take)
  );

  lane_symbolizer2 u_symbolizer2 (
    .clk               (clk),
    .reset             (coder_reset),
    .test_enable       (test_enable),
    .hold_full         (hold_full),
    .hold_values       (hold_values),
    .hold_nonzero      (hold_nonzero),
    .hold_component    (hold_component),
    .hold_first        (hold_first),
    .hold_last         (hold_last),
    .hold_take         (hold_take),
    .space_ok          (space_ok),
    .flush_ok          (flush_ok),
    .flush_issued      (flush_issued),
    .symbol_valid      (symbol_valid),
    .symbol_flush      (symbol_flush),
    .symbol_class      (symbol_class),
    .symbol_index      (symbol_index),
    .symbol_extra      (symbol_extra),
    .symbol_extra_size (symbol_extra_size)
  );

  lane_encoder u_encoder (
    .clk               (clk),
    .reset             (coder_reset),
    .symbol_valid      (symbol_valid),
    .symbol_flush      (symbol_flush),
    .symbol_class      (symbol_class),
    .symbol_index      (symbol_index),
    .symbol_extra      (symbol_extra),
    .symbol_extra_size (symbol_extra_size),
    .tbl_valid         (tbl_valid),
    .tbl_write         (tbl_write),
    .tbl_sel           (tbl_sel),
    .tbl_addr          (tbl_addr),
    .tbl_wdata         (tbl_wdata),
    .tbl_rvalid        (encode_rvalid),
    .tbl_rdata         (encode_rdata),
    .code_valid        (code_valid),
    .code_flush        (code_flush),
    .code_bits         (code_bits),
    .code_length       (code_length),
    .extra_bits        (extra_bits),
    .extra_length      (extra_length)
  );

  lane_packer u_packer (
    .clk          (clk),
    .reset        (coder_reset),
    .code_valid   (code_valid),
    .code_flush   (code_flush),
    .code_bits    (code_bits),
    .code_length  (code_length),
    .extra_bits   (extra_bits),
    .extra_length (extra_length),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .word_last    (word_last),
    .word_bytes   (word_bytes)
  );

  lane_outfifo u_outfifo (
    .clk          (clk),
    .reset        (coder_reset),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .word_last    (word_last),
    .word_bytes   (word_bytes),
    .flush_issued (flush_issued),
    .space_ok     (space_ok),
    .flush_ok     (flush_ok),
    .out_valid    (out_valid),
    .out_data     (out_data),
    .out_bytes    (out_bytes),
    .out_last     (out_last),
    .out_ready    (out_ready)
  );

  // ------------------------------------------------------------------------
  // Table reads
  // ------------------------------------------------------------------------

  assign tbl_rvalid = histogram_rvalid | encode_rvalid;
  assign tbl_rdata  = histogram_rdata | encode_rdata;

endmodule
