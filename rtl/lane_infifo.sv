// ==========================================================================
// lane_infifo.sv : input byte packer and 512-byte FIFO
// ==========================================================================

module lane_infifo (
  input  logic        clk,
  input  logic        clear,
  input  logic        enable,
  input  logic [31:0] in_data,
  input  logic [2:0]  in_bytes,
  input  logic        in_last,
  input  logic        in_valid,
  output logic        in_ready,
  output logic        in_space,
  output logic        word_valid,
  input  logic        word_read,
  output logic [63:0] word_data
);

  // --------------------------------------------------------------------------
  // Thresholds in 8-byte FIFO words
  // --------------------------------------------------------------------------

  // in_space needs a 256-byte chunk, the 7 bytes that its final flush can
  // waste and the words still in flight on the space loop (64 bytes).
  // in_ready leaves room for the one word that can follow its fall.
  localparam int SPACE_WORDS = 42;
  localparam int READY_WORDS = 2;

  logic [7:0]  packed_bytes [8];
  logic [2:0]  packed_count;
  logic        flush_pending;

  logic [5:0]  write_pointer;
  logic [5:0]  read_pointer;
  logic [6:0]  word_count;

  logic        take;
  logic [2:0]  base;
  logic [3:0]  total;
  logic [7:0]  merged [8];
  logic [7:0]  remainder [3];
  logic        fifo_write;
  logic [63:0] fifo_wdata;
  logic [6:0]  free_words;

  // --------------------------------------------------------------------------
  // Byte merge
  // --------------------------------------------------------------------------

  assign take = in_valid & enable;
  assign base = flush_pending ? 3'd0 : packed_count;
  assign total = {1'b0, base} + (take ? {1'b0, in_bytes} : 4'd0);

  for (genvar k = 0; k < 8; k++) begin : g_merge
    logic [1:0] lane;
    logic       hit;

    assign lane = 2'(3'(k) - base);
    assign hit = (3'(k) >= base) && (4'(k) < total);
    assign merged[k] = hit ? in_data[8 * lane +: 8] : packed_bytes[k];
  end

  for (genvar k = 0; k < 3; k++) begin : g_remainder
    logic [1:0] lane;

    assign lane = 2'(3'(k) - base);
    assign remainder[k] = in_data[8 * lane +: 8];
  end

  // --------------------------------------------------------------------------
  // FIFO write
  // --------------------------------------------------------------------------

  assign fifo_write = flush_pending | (take & ((total >= 4'd8) | in_last));

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      fifo_wdata[8 * k +: 8] = flush_pending ? packed_bytes[k] : merged[k];
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      packed_count <= 3'd0;
      flush_pending <= 1'b0;
    end else if (flush_pending) begin
      packed_bytes <= merged;
      packed_count <= total[2:0];
      flush_pending <= take & in_last;
    end else if (take) begin
      if (total >= 4'd8) begin
        packed_bytes[0] <= remainder[0];
        packed_bytes[1] <= remainder[1];
        packed_bytes[2] <= remainder[2];
        packed_count <= in_last ? 3'd0 : 3'(total - 4'd8);
        flush_pending <= in_last & (total > 4'd8);
      end else begin
        packed_bytes <= merged;
        packed_count <= in_last ? 3'd0 : total[2:0];
      end
    end
  end

  // Pointers and count
  always_ff @(posedge clk) begin
    if (clear) begin
      write_pointer <= 6'd0;
      read_pointer <= 6'd0;
      word_count <= 7'd0;
    end else begin
      if (fifo_write) begin
        write_pointer <= write_pointer + 6'd1;
      end
      if (word_read) begin
        read_pointer <= read_pointer + 6'd1;
      end
      word_count <= word_count + 7'(fifo_write) - 7'(word_read);
    end
  end

  mem_fifo_64x64 u_fifo (
    .clk   (clk),
    .wen   (fifo_write),
    .waddr (write_pointer),
    .wdata (fifo_wdata),
    .ren   (word_read),
    .raddr (read_pointer),
    .rdata (word_data)
  );

  assign word_valid = word_count != 7'd0;

  // --------------------------------------------------------------------------
  // Ready and space
  // --------------------------------------------------------------------------

  // One word is always held back for the packer and one more while a split
  // final word waits for its flush.
  assign free_words = 7'd63 - word_count - 7'(flush_pending);

  always_ff @(posedge clk) begin
    if (clear) begin
      in_ready <= 1'b0;
      in_space <= 1'b0;
    end else begin
      in_ready <= enable & (free_words >= 7'(READY_WORDS));
      in_space <= enable & (free_words >= 7'(SPACE_WORDS));
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!clear) begin
      assert (!(fifo_write && !word_read && word_count == 7'd64))
        else $error("input FIFO overflow");
      assert (!(word_read && word_count == 7'd0))
        else $error("input FIFO read while empty");
    end
  end

endmodule
