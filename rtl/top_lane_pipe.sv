// ==========================================================================
// top_lane_pipe.sv : top-side pipeline registers of one lane
// ==========================================================================

// Every lane port gets two register stages on the top side. This module
// holds those that belong to one lane alone. The output words get their
// second stage in top_assembler, which takes one lane at a time. After an
// abort the input stages are cleared as the lane sees the abort, and the
// output stage for a few cycles longer, which drains words that the lane
// still sends before its own abort takes effect.

module top_lane_pipe (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         flush_in_path,
  input  logic         flush_out_path,

  // lane status and taps
  input  logic         lane_pass1_done,
  input  logic         lane_first_symbol,
  input  logic         lane_err_valid,
  input  logic [7:0]   lane_err_code,
  input  logic [15:0]  lane_err_interval,
  input  logic         lane_tbl_rvalid,
  input  logic [63:0]  lane_tbl_rdata,
  input  logic         lane_in_space,
  input  logic         lane_wr_valid,
  input  logic         lane_close_valid,
  input  logic [5:0]   lane_close_blocks,

  output logic         pass1_done,
  output logic         first_symbol,
  output logic         err_valid,
  output logic [7:0]   err_code,
  output logic [15:0]  err_interval,
  output logic         tbl_rvalid,
  output logic [63:0]  tbl_rdata,
  output logic         in_space,
  output logic         wr_valid,
  output logic         close_valid,
  output logic [5:0]   close_blocks,

  // interval bytes to the lane
  input  logic         word_in_valid,
  output logic         word_in_ready,
  input  logic [31:0]  word_in_data,
  input  logic [2:0]   word_in_bytes,
  input  logic         word_in_last,

  output logic         lane_in_valid,
  input  logic         lane_in_ready,
  output logic [31:0]  lane_in_data,
  output logic [2:0]   lane_in_bytes,
  output logic         lane_in_last,

  // interval bytes from the lane
  input  logic         lane_out_valid,
  output logic         lane_out_ready,
  input  logic [31:0]  lane_out_data,
  input  logic [2:0]   lane_out_bytes,
  input  logic         lane_out_last,

  output logic         word_out_valid,
  input  logic         word_out_ready,
  output logic [31:0]  word_out_data,
  output logic [2:0]   word_out_bytes,
  output logic         word_out_last
);

  localparam int BACK_FLAGS = 7;
  localparam int BACK_DATA  = 94;

  logic [BACK_FLAGS-1:0] flags_stage1;
  logic [BACK_FLAGS-1:0] flags_stage2;
  logic [BACK_DATA-1:0]  data_stage1;
  logic [BACK_DATA-1:0]  data_stage2;

  logic                  flush_in;
  logic                  flush_out;
  logic                  in_mid_valid;
  logic                  in_mid_ready;
  logic [35:0]           in_mid_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_in  <= 1'b0;
      flush_out <= 1'b0;
    end else begin
      flush_in  <= flush_in_path;
      flush_out <= flush_out_path;
    end
  end

  // ------------------------------------------------------------------------
  // Status and taps, two stages
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flags_stage1 <= '0;
      flags_stage2 <= '0;
    end else begin
      flags_stage1 <= {lane_pass1_done,
                       lane_first_symbol,
                       lane_err_valid,
                       lane_tbl_rvalid,
                       lane_in_space,
                       lane_wr_valid,
                       lane_close_valid};
      flags_stage2 <= flags_stage1;
    end
  end

  always_ff @(posedge clk) begin
    data_stage1 <= {lane_err_code, lane_err_interval, lane_tbl_rdata, lane_close_blocks};
    data_stage2 <= data_stage1;
  end

  assign {pass1_done, first_symbol, err_valid, tbl_rvalid, in_space, wr_valid, close_valid} = flags_stage2;
  assign {err_code, err_interval, tbl_rdata, close_blocks} = data_stage2;

  // ------------------------------------------------------------------------
  // Input stream
  // ------------------------------------------------------------------------

  top_slice #(.WIDTH(36)) u_in_stage1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .flush     (flush_in),
    .in_valid  (word_in_valid),
    .in_ready  (word_in_ready),
    .in_data   ({word_in_last, word_in_bytes, word_in_data}),
    .out_valid (in_mid_valid),
    .out_ready (in_mid_ready),
    .out_data  (in_mid_data)
  );

  // The second stage is a plain register. Its ready to the first stage
  // comes straight from the lane's registered in_ready, one flop-to-flop hop.
  assign in_mid_ready = !lane_in_valid || lane_in_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || flush_in) begin
      lane_in_valid <= 1'b0;
    end else if (in_mid_ready) begin
      lane_in_valid <= in_mid_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_mid_ready) begin
      {lane_in_last, lane_in_bytes, lane_in_data} <= in_mid_data;
    end
  end

  // ------------------------------------------------------------------------
  // Output stream, first stage
  // ------------------------------------------------------------------------

  top_slice #(.WIDTH(36)) u_out_stage1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .flush     (flush_out),
    .in_valid  (lane_out_valid),
    .in_ready  (lane_out_ready),
    .in_data   ({lane_out_last, lane_out_bytes, lane_out_data}),
    .out_valid (word_out_valid),
    .out_ready (word_out_ready),
    .out_data  ({word_out_last, word_out_bytes, word_out_data})
  );

endmodule
