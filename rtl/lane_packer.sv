// ==========================================================================
// lane_packer.sv : bit packer, byte stuffing and FIFO word assembly
// ==========================================================================

module lane_packer (
  input  logic         clk,
  input  logic         reset,

  input  logic         code_valid,
  input  logic         code_flush,
  input  logic [15:0]  code_bits,
  input  logic [4:0]   code_length,
  input  logic [10:0]  extra_bits,
  input  logic [3:0]   extra_length,

  output logic         word_valid,
  output logic [63:0]  word_data,
  output logic         word_last,
  output logic [3:0]   word_bytes
);

  logic         join_valid;
  logic         join_flush;
  logic [26:0]  join_bits;
  logic [4:0]   join_length;

  logic [63:0]  accumulator;
  logic [4:0]   fill;
  logic [2:0]   pad;
  logic [4:0]   append_length;
  logic [26:0]  append_bits;
  logic [63:0]  packed_next;
  logic [5:0]   total;

  logic         pack_valid;
  logic         pack_last;
  logic [63:0]  pack_bits;
  logic [5:0]   pack_total;
  logic [95:0]  pack_window;
  logic [31:0]  pack_word;

  logic         split_valid;
  logic         split_last;
  logic [31:0]  split_bytes;
  logic [2:0]   split_count;

  logic [3:0]   stuffed;
  logic [3:0]   lane_of [4];
  logic [63:0]  stuff_bytes;
  logic [3:0]   stuff_count;

  logic         expand_valid;
  logic         expand_last;
  logic [63:0]  expand_bytes;
  logic [3:0]   expand_count;

  logic [63:0]  hold_bytes;
  logic [3:0]   hold_count;
  logic         tail_pending;
  logic [127:0] merged;
  logic [4:0]   merged_count;

  // ------------------------------------------------------------------------
  // Code and magnitude bits joined
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      join_valid <= 1'b0;
    end else begin
      join_valid <= code_valid;
    end
  end

  always_ff @(posedge clk) begin
    join_flush  <= code_flush;
    join_bits   <= ({11'd0, code_bits} << extra_length) | {16'd0, extra_bits};
    join_length <= code_length + {1'b0, extra_length};
  end

  // ------------------------------------------------------------------------
  // Bit packer
  // ------------------------------------------------------------------------

  // The accumulator is right-aligned: its low fill bits are pending, the
  // oldest first. An interval end pads them with ones to a whole byte.
  assign pad           = 3'd0 - fill[2:0];
  assign append_length = join_flush ? {2'b00, pad} : join_length;
  assign append_bits   = join_flush ? {20'd0, 7'((8'd1 << pad) - 8'd1)} : join_bits;
  assign packed_next   = (accumulator << append_length) | {37'd0, append_bits};
  assign total         = {1'b0, fill} + {1'b0, append_length};

  always_ff @(posedge clk) begin
    if (reset) begin
      fill <= 5'd0;
    end else if (join_valid) begin
      if (join_flush) begin
        fill <= 5'd0;
      end else begin
        fill <= total[5] ? 5'(total - 6'd32) : total[4:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (join_valid) begin
      accumulator <= packed_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pack_valid <= 1'b0;
    end else begin
      pack_valid <= join_valid & (total[5] | join_flush);
    end
  end

  always_ff @(posedge clk) begin
    pack_last  <= join_flush;
    pack_bits  <= packed_next;
    pack_total <= total;
  end

  // The 32 bits below bit pack_total, left-aligned. A short tail comes
  // out with zeros after it.
  assign pack_window = {pack_bits, 32'd0};
  assign pack_word   = 32'(pack_window >> pack_total);

  always_ff @(posedge clk) begin
    if (reset) begin
      split_valid <= 1'b0;
    end else begin
      split_valid <= pack_valid;
    end
  end

  always_ff @(posedge clk) begin
    split_last  <= pack_last;
    split_bytes <= {pack_word[7:0], pack_word[15:8], pack_word[23:16], pack_word[31:24]};
    if (pack_last && !pack_total[5]) begin
      split_count <= {1'b0, pack_total[4:3]};
    end else begin
      split_count <= 3'd4;
    end
  end

  // ------------------------------------------------------------------------
  // Byte stuffing
  // ------------------------------------------------------------------------

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      stuffed[i] = (split_bytes[8*i +: 8] == 8'hFF) && (3'(i) < split_count);
    end
    lane_of[0] = 4'd0;
    for (int i = 1; i < 4; i++) begin
      lane_of[i] = lane_of[i-1] + 4'd1 + {3'd0, stuffed[i-1]};
    end
    stuff_count = {1'b0, split_count} + {3'd0, stuffed[0]} + {3'd0, stuffed[1]} + {3'd0, stuffed[2]} + {3'd0, stuffed[3]};
  end

  // A stuffed lane is left at zero.
  always_comb begin
    stuff_bytes = '0;
    for (int i = 0; i < 4; i++) begin
      for (int k = 0; k < 8; k++) begin
        if (lane_of[i] == 4'(k) && 3'(i) < split_count) begin
          stuff_bytes[8*k +: 8] = split_bytes[8*i +: 8];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      expand_valid <= 1'b0;
    end else begin
      expand_valid <= split_valid;
    end
  end

  always_ff @(posedge clk) begin
    expand_last  <= split_last;
    expand_bytes <= stuff_bytes;
    expand_count <= stuff_count;
  end

  // ------------------------------------------------------------------------
  // FIFO words
  // ------------------------------------------------------------------------

  // Up to 8 bytes wait for the next word. They always include the last
  // byte seen, so the interval end never falls on a word already written.
  always_comb begin
    merged = '0;
    for (int p = 0; p < 16; p++) begin
      if (p < 8 && 4'(p) < hold_count) begin
        merged[8*p +: 8] = hold_bytes[8*p +: 8];
      end else begin
        for (int k = 0; k < 8; k++) begin
          if (4'(k) < expand_count && {1'b0, hold_count} + 5'(k) == 5'(p)) begin
            merged[8*p +: 8] = expand_bytes[8*k +: 8];
          end
        end
      end
    end
    merged_count = {1'b0, hold_count} + {1'b0, expand_count};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_count   <= 4'd0;
      tail_pending <= 1'b0;
      word_valid   <= 1'b0;
    end else if (tail_pending) begin
      hold_count   <= 4'd0;
      tail_pending <= 1'b0;
      word_valid   <= 1'b1;
    end else if (expand_valid) begin
      if (merged_count > 5'd8) begin
        hold_count   <= 4'(merged_count - 5'd8);
        tail_pending <= expand_last;
        word_valid   <= 1'b1;
      end else begin
        hold_count <= expand_last ? 4'd0 : merged_count[3:0];
        word_valid <= expand_last;
      end
    end else begin
      word_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (tail_pending) begin
      word_data  <= hold_bytes;
      word_last  <= 1'b1;
      word_bytes <= hold_count;
    end else begin
      word_data  <= merged[63:0];
      word_last  <= expand_last & (merged_count <= 5'd8);
      word_bytes <= (merged_count > 5'd8) ? 4'd8 : merged_count[3:0];
    end
    if (expand_valid && !tail_pending) begin
      hold_bytes <= (merged_count > 5'd8) ? merged[127:64] : merged[63:0];
    end
  end

endmodule
