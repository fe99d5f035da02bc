// ==========================================================================
// lane_outfifo.sv : output FIFO of interval bytes on the register file
// ==========================================================================

module lane_outfifo (
  input  logic         clk,
  input  logic         reset,

  input  logic         word_valid,
  input  logic [63:0]  word_data,
  input  logic         word_last,
  input  logic [3:0]   word_bytes,

  input  logic         flush_issued,
  output logic         space_ok,
  output logic         flush_ok,

  output logic         out_valid,
  output logic [31:0]  out_data,
  output logic [2:0]   out_bytes,
  output logic         out_last,
  input  logic         out_ready
);

  // Words that can still arrive once issue stops: one from each of the ten
  // stages below the issue, two for the late count and one tail word.
  localparam int RESERVE = 16;

  // Interval ends that may be pending in the FIFO at once
  localparam int ENDS = 4;

  logic [5:0]  write_addr;
  logic [5:0]  read_addr;
  logic [6:0]  count;
  logic        read_issue;
  logic        read_landing;
  logic [63:0] mem_rdata;

  // Byte counts of the interval ends, with the address of each end word
  logic [5:0]  end_addr  [ENDS];
  logic [2:0]  end_bytes [ENDS];
  logic [1:0]  end_head;
  logic [1:0]  end_tail;
  logic [2:0]  end_count;
  logic [2:0]  end_credit;
  logic        end_match;
  logic        end_pop;

  logic        landing_last;
  logic [3:0]  landing_bytes;

  // Two output words, each read out in two halves
  logic [63:0] out_word  [2];
  logic [1:0]  out_full;
  logic [1:0]  out_end;
  logic [3:0]  out_size  [2];
  logic        out_head;
  logic        out_tail;
  logic        out_half;
  logic        out_done;
  logic        out_short;
  logic [1:0]  out_used;

  // ------------------------------------------------------------------------
  // Register file
  // ------------------------------------------------------------------------

  mem_fifo_64x64 u_fifo (
    .clk   (clk),
    .wen   (word_valid),
    .waddr (write_addr),
    .wdata (word_data),
    .ren   (read_issue),
    .raddr (read_addr),
    .rdata (mem_rdata)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      write_addr <= 6'd0;
      read_addr  <= 6'd0;
      count      <= 7'd0;
      space_ok   <= 1'b0;
    end else begin
      if (word_valid) begin
        write_addr <= write_addr + 6'd1;
      end
      if (read_issue) begin
        read_addr <= read_addr + 6'd1;
      end
      count    <= count + {6'd0, word_valid} - {6'd0, read_issue};
      space_ok <= (count <= 7'(64 - RESERVE));
    end
  end

  // ------------------------------------------------------------------------
  // Interval ends
  // ------------------------------------------------------------------------

  assign end_match = (end_count != 3'd0) && (end_addr[end_head] == read_addr);
  assign end_pop   = read_issue & end_match;
  assign flush_ok  = end_credit != 3'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      end_head   <= 2'd0;
      end_tail   <= 2'd0;
      end_count  <= 3'd0;
      end_credit <= 3'(ENDS);
    end else begin
      if (word_valid && word_last) begin
        end_tail <= end_tail + 2'd1;
      end
      if (end_pop) begin
        end_head <= end_head + 2'd1;
      end
      end_count  <= end_count + {2'd0, word_valid & word_last} - {2'd0, end_pop};
      end_credit <= end_credit - {2'd0, flush_issued} + {2'd0, end_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid && word_last) begin
      end_addr[end_tail]  <= write_addr;
      end_bytes[end_tail] <= 3'(word_bytes - 4'd1);
    end
  end

  // ------------------------------------------------------------------------
  // Reads into the output words
  // ------------------------------------------------------------------------

  assign out_used   = {1'b0, out_full[0]} + {1'b0, out_full[1]} + {1'b0, read_landing};
  assign read_issue = (count != 7'd0) && (out_used < 2'd2);

  always_ff @(posedge clk) begin
    if (reset) begin
      read_landing <= 1'b0;
    end else begin
      read_landing <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      landing_last  <= end_match;
      landing_bytes <= end_match ? {1'b0, end_bytes[end_head]} + 4'd1 : 4'd8;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_full <= 2'b00;
      out_head <= 1'b0;
      out_tail <= 1'b0;
      out_half <= 1'b0;
    end else begin
      if (read_landing) begin
        out_full[out_tail] <= 1'b1;
        out_tail           <= ~out_tail;
      end
      if (out_valid && out_ready) begin
        out_half <= ~out_done;
        if (out_done) begin
          out_full[out_head] <= 1'b0;
          out_head           <= ~out_head;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_landing) begin
      out_word[out_tail] <= mem_rdata;
      out_end[out_tail]  <= landing_last;
      out_size[out_tail] <= landing_bytes;
    end
  end

  // ------------------------------------------------------------------------
  // Output halves
  // ------------------------------------------------------------------------

  assign out_short = out_size[out_head] <= 4'd4;
  assign out_valid = out_full[out_head];
  assign out_done  = out_half | (out_end[out_head] & out_short);
  assign out_last  = out_end[out_head] & (out_half | out_short);
  assign out_data  = out_half ? out_word[out_head][63:32] : out_word[out_head][31:0];

  always_comb begin
    if (!out_end[out_head]) begin
      out_bytes = 3'd4;
    end else if (out_half) begin
      out_bytes = 3'(out_size[out_head] - 4'd4);
    end else begin
      out_bytes = out_short ? out_size[out_head][2:0] : 3'd4;
    end
  end

endmodule
