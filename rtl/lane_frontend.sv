// ==========================================================================
// lane_frontend.sv : byte unstuffing, marker detection and bit window
// ==========================================================================

module lane_frontend (
  input  logic        clk,
  input  logic        clear,
  input  logic        test_enable,

  input  logic        word_valid,
  output logic        word_read,
  input  logic [63:0] word_data,

  output logic [63:0] window,
  output logic [6:0]  window_bits,
  output logic        data_end,
  input  logic        align,
  input  logic [4:0]  align_bits,
  input  logic        skip
);

  typedef enum logic [2:0] {
    UNIT_NONE,
    UNIT_DATA,
    UNIT_STUFFED,
    UNIT_FILL,
    UNIT_MARKER
  } unit_t;

  // --------------------------------------------------------------------------
  // Word pair
  // --------------------------------------------------------------------------

  logic [63:0] current_word;
  logic [63:0] next_word;
  logic        current_valid;
  logic        next_valid;
  logic [2:0]  byte_index;
  logic        read_pending;
  logic        skipping;
  logic        marker_seen;

  logic [7:0]  stream [4];
  logic [3:0]  have;
  logic [3:0]  is_ff;
  logic [3:0]  is_zero;

  for (genvar j = 0; j < 4; j++) begin : g_stream
    logic [3:0] position;

    assign position = {1'b0, byte_index} + 4'(j);
    assign stream[j] = position[3] ? next_word[8 * position[2:0] +: 8] : current_word[8 * position[2:0] +: 8];
    assign have[j] = current_valid & (~position[3] | next_valid);
    assign is_ff[j] = stream[j] == 8'hFF;
    assign is_zero[j] = stream[j] == 8'h00;
  end

  function automatic unit_t unit_at(input logic [3:0] have_bytes,
                                    input logic [3:0] ff_bytes,
                                    input logic [3:0] zero_bytes,
                                    input int         position);
    if (!have_bytes[position]) begin
      return UNIT_NONE;
    end
    if (!ff_bytes[position]) begin
      return UNIT_DATA;
    end
    if (!have_bytes[position + 1]) begin
      return UNIT_NONE;
    end
    if (zero_bytes[position + 1]) begin
      return UNIT_STUFFED;
    end
    if (ff_bytes[position + 1]) begin
      return UNIT_FILL;
    end
    return UNIT_MARKER;
  endfunction

  // --------------------------------------------------------------------------
  // Unstuffing, up to two units a cycle
  // --------------------------------------------------------------------------

  logic [7:0]  queued [4];
  logic [2:0]  queued_count;
  logic [1:0]  take_count;
  logic        out_free;

  unit_t       first_unit;
  unit_t       second_unit;
  logic [2:0]  first_length;
  logic [2:0]  consumed;
  logic [7:0]  emitted [2];
  logic [1:0]  emitted_count;
  logic        marker_found;
  logic        drop_current;
  logic        drop_both;

  // The unstuffer runs while the byte queue has room for two more bytes,
  // counted before this cycle's take.
  assign out_free = queued_count <= 3'd2;

  always_comb begin
    first_unit = unit_at(have, is_ff, is_zero, 0);
    first_length = (first_unit == UNIT_STUFFED) ? 3'd2 : 3'd1;
    if (first_length == 3'd2) begin
      second_unit = unit_at(have, is_ff, is_zero, 2);
    end else begin
      second_unit = unit_at(have, is_ff, is_zero, 1);
    end

    consumed = 3'd0;
    emitted[0] = 8'h00;
    emitted[1] = 8'h00;
    emitted_count = 2'd0;
    marker_found = 1'b0;
    drop_current = 1'b0;
    drop_both = 1'b0;

    if (skipping) begin
      // Skip mode drops everything up to the marker, then the rest of the
      // marker's FIFO word, because the packer starts every interval on a
      // fresh word.
      case (first_unit)
        UNIT_DATA, UNIT_FILL: consumed = 3'd1;
        UNIT_STUFFED: consumed = 3'd2;
        UNIT_MARKER: begin
          drop_both = byte_index == 3'd7;
          drop_current = byte_index != 3'd7;
        end
        default: consumed = 3'd0;
      endcase
    end else if (!marker_seen && out_free) begin
      case (first_unit)
        UNIT_DATA, UNIT_STUFFED, UNIT_FILL: begin
          consumed = first_length;
          if (first_unit != UNIT_FILL) begin
            emitted[0] = stream[0];
            emitted_count = 2'd1;
          end
          case (second_unit)
            UNIT_DATA, UNIT_STUFFED: begin
              consumed = first_length + ((second_unit == UNIT_STUFFED) ? 3'd2 : 3'd1);
              emitted[emitted_count[0]] = (first_length == 3'd2) ? stream[2] : stream[1];
              emitted_count = emitted_count + 2'd1;
            end
            UNIT_FILL: consumed = first_length + 3'd1;
            UNIT_MARKER: marker_found = 1'b1;
            default: consumed = first_length;
          endcase
        end
        UNIT_MARKER: marker_found = 1'b1;
        default: consumed = 3'd0;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Word management
  // --------------------------------------------------------------------------

  logic [3:0]  next_index;
  logic        advance;
  logic        shift_words;
  logic        after_current_valid;
  logic        words_enable;
  logic        words_clock;

  assign next_index = {1'b0, byte_index} + {1'b0, consumed};
  assign advance = next_index[3];
  assign shift_words = advance | drop_current;
  assign after_current_valid = drop_both ? 1'b0 : (shift_words ? next_valid : current_valid);

  // A read starts on the registered word count alone, which keeps the
  // unstuffing decision off the FIFO read-enable path.
  assign word_read = word_valid & ~clear &
                     ((2'(current_valid) + 2'(next_valid) + 2'(read_pending)) < 2'd2);

  assign words_enable = shift_words | drop_both | read_pending;

  clock_gate u_words_gate (
    .clk         (clk),
    .enable      (words_enable),
    .test_enable (test_enable),
    .gclk        (words_clock)
  );

  // Word registers
  always_ff @(posedge words_clock) begin
    if (read_pending && !after_current_valid) begin
      current_word <= word_data;
    end else if (shift_words && !drop_both) begin
      current_word <= next_word;
    end
    if (read_pending && after_current_valid) begin
      next_word <= word_data;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      current_valid <= 1'b0;
      next_valid <= 1'b0;
      byte_index <= 3'd0;
      read_pending <= 1'b0;
    end else begin
      read_pending <= word_read;
      current_valid <= after_current_valid | read_pending;
      next_valid <= (shift_words | drop_both) ? 1'b0 : next_valid;
      if (read_pending && after_current_valid) begin
        next_valid <= 1'b1;
      end
      if (drop_both || drop_current) begin
        byte_index <= 3'd0;
      end else begin
        byte_index <= next_index[2:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Marker state
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (clear) begin
      skipping <= 1'b0;
      marker_seen <= 1'b0;
    end else if (skip) begin
      skipping <= 1'b1;
      marker_seen <= 1'b0;
    end else if (skipping) begin
      skipping <= ~(drop_current | drop_both);
    end else if (marker_found) begin
      marker_seen <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Byte queue and bit window
  // --------------------------------------------------------------------------

  logic [7:0]  kept [4];
  logic [2:0]  kept_count;
  logic [63:0] refill;
  logic        window_enable;
  logic        window_clock;

  // Up to two bytes a cycle go into the window, as many as fit, except in the
  // align cycle of the symbol loop.
  always_comb begin
    take_count = 2'd0;
    if (!align && !skip && !skipping && queued_count != 3'd0) begin
      if (window_bits <= 7'd48) begin
        take_count = (queued_count == 3'd1) ? 2'd1 : 2'd2;
      end else if (window_bits <= 7'd56) begin
        take_count = 2'd1;
      end
    end
  end

  // Bytes left after the take
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      kept[q] = 8'h00;
    end
    case (take_count)
      2'd1: begin
        kept[0] = queued[1];
        kept[1] = queued[2];
        kept[2] = queued[3];
      end
      2'd2: begin
        kept[0] = queued[2];
        kept[1] = queued[3];
      end
      default: kept = queued;
    endcase
    kept_count = queued_count - {1'b0, take_count};
  end

  always_ff @(posedge clk) begin
    if (clear || skip || skipping) begin
      queued_count <= 3'd0;
    end else begin
      queued <= kept;
      if (out_free && emitted_count != 2'd0) begin
        queued[kept_count[1:0]] <= emitted[0];
        if (emitted_count == 2'd2) begin
          queued[2'(kept_count + 3'd1)] <= emitted[1];
        end
      end
      queued_count <= kept_count + ((out_free) ? {1'b0, emitted_count} : 3'd0);
    end
  end

  assign refill = {queued[0], (take_count == 2'd2) ? queued[1] : 8'h00, 48'd0} >> window_bits;
  assign window_enable = clear | skip | align | (take_count != 2'd0);
  assign data_end = marker_seen & (queued_count == 3'd0) & ~skipping;

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_enable),
    .test_enable (test_enable),
    .gclk        (window_clock)
  );

  always_ff @(posedge window_clock) begin
    if (clear || skip) begin
      window <= 64'd0;
      window_bits <= 7'd0;
    end else if (align) begin
      window <= window << align_bits;
      window_bits <= window_bits - {2'd0, align_bits};
    end else begin
      window <= window | refill;
      window_bits <= window_bits + {2'd0, take_count, 3'd0};
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!clear) begin
      assert (!(align && ({2'd0, align_bits} > window_bits)))
        else $error("window aligned past its valid bits");
      assert (!(read_pending && after_current_valid && next_valid && !shift_words))
        else $error("front end word arrived with no free slot");
    end
  end

endmodule
