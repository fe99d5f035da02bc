// ==========================================================================
// lane_stream_pkg.sv : test stream encoder for the lane units
// ==========================================================================

package lane_stream_pkg;

  // --------------------------------------------------------------------------
  // JPEG Annex K typical tables
  // --------------------------------------------------------------------------

  // Tables by decode number: 0 DC luma, 1 DC chroma, 2 AC luma, 3 AC chroma.
  typedef int unsigned counts_t [16];
  typedef byte unsigned values_t [$];

  function automatic counts_t table_bits(int t);
    case (t)
      0: return '{0, 1, 5, 1, 1, 1, 1, 1, 1, 0, 0, 0, 0, 0, 0, 0};
      1: return '{0, 3, 1, 1, 1, 1, 1, 1, 1, 1, 1, 0, 0, 0, 0, 0};
      2: return '{0, 2, 1, 3, 3, 2, 4, 3, 5, 5, 4, 4, 0, 0, 1, 125};
      default: return '{0, 2, 1, 2, 4, 4, 3, 4, 7, 5, 4, 4, 0, 1, 2, 119};
    endcase
  endfunction

  function automatic values_t table_values(int t);
    values_t v;
    if (t < 2) begin
      for (int i = 0; i < 12; i++) begin
        v.push_back(byte'(i));
      end
    end else if (t == 2) begin
      v = '{8'h01, 8'h02, 8'h03, 8'h00, 8'h04, 8'h11, 8'h05, 8'h12, 8'h21, 8'h31, 8'h41, 8'h06,
            8'h13, 8'h51, 8'h61, 8'h07, 8'h22, 8'h71, 8'h14, 8'h32, 8'h81, 8'h91, 8'ha1, 8'h08,
            8'h23, 8'h42, 8'hb1, 8'hc1, 8'h15, 8'h52, 8'hd1, 8'hf0, 8'h24, 8'h33, 8'h62, 8'h72,
            8'h82, 8'h09, 8'h0a, 8'h16, 8'h17, 8'h18, 8'h19, 8'h1a, 8'h25, 8'h26, 8'h27, 8'h28,
            8'h29, 8'h2a, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39, 8'h3a, 8'h43, 8'h44, 8'h45,
            8'h46, 8'h47, 8'h48, 8'h49, 8'h4a, 8'h53, 8'h54, 8'h55, 8'h56, 8'h57, 8'h58, 8'h59,
            8'h5a, 8'h63, 8'h64, 8'h65, 8'h66, 8'h67, 8'h68, 8'h69, 8'h6a, 8'h73, 8'h74, 8'h75,
            8'h76, 8'h77, 8'h78, 8'h79, 8'h7a, 8'h83, 8'h84, 8'h85, 8'h86, 8'h87, 8'h88, 8'h89,
            8'h8a, 8'h92, 8'h93, 8'h94, 8'h95, 8'h96, 8'h97, 8'h98, 8'h99, 8'h9a, 8'ha2, 8'ha3,
            8'ha4, 8'ha5, 8'ha6, 8'ha7, 8'ha8, 8'ha9, 8'haa, 8'hb2, 8'hb3, 8'hb4, 8'hb5, 8'hb6,
            8'hb7, 8'hb8, 8'hb9, 8'hba, 8'hc2, 8'hc3, 8'hc4, 8'hc5, 8'hc6, 8'hc7, 8'hc8, 8'hc9,
            8'hca, 8'hd2, 8'hd3, 8'hd4, 8'hd5, 8'hd6, 8'hd7, 8'hd8, 8'hd9, 8'hda, 8'he1, 8'he2,
            8'he3, 8'he4, 8'he5, 8'he6, 8'he7, 8'he8, 8'he9, 8'hea, 8'hf1, 8'hf2, 8'hf3, 8'hf4,
            8'hf5, 8'hf6, 8'hf7, 8'hf8, 8'hf9, 8'hfa};
    end else begin
      v = '{8'h00, 8'h01, 8'h02, 8'h03, 8'h11, 8'h04, 8'h05, 8'h21, 8'h31, 8'h06, 8'h12, 8'h41,
            8'h51, 8'h07, 8'h61, 8'h71, 8'h13, 8'h22, 8'h32, 8'h81, 8'h08, 8'h14, 8'h42, 8'h91,
            8'ha1, 8'hb1, 8'hc1, 8'h09, 8'h23, 8'h33, 8'h52, 8'hf0, 8'h15, 8'h62, 8'h72, 8'hd1,
            8'h0a, 8'h16, 8'h24, 8'h34, 8'he1, 8'h25, 8'hf1, 8'h17, 8'h18, 8'h19, 8'h1a, 8'h26,
            8'h27, 8'h28, 8'h29, 8'h2a, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39, 8'h3a, 8'h43, 8'h44,
            8'h45, 8'h46, 8'h47, 8'h48, 8'h49, 8'h4a, 8'h53, 8'h54, 8'h55, 8'h56, 8'h57, 8'h58,
            8'h59, 8'h5a, 8'h63, 8'h64, 8'h65, 8'h66, 8'h67, 8'h68, 8'h69, 8'h6a, 8'h73, 8'h74,
            8'h75, 8'h76, 8'h77, 8'h78, 8'h79, 8'h7a, 8'h82, 8'h83, 8'h84, 8'h85, 8'h86, 8'h87,
            8'h88, 8'h89, 8'h8a, 8'h92, 8'h93, 8'h94, 8'h95, 8'h96, 8'h97, 8'h98, 8'h99, 8'h9a,
            8'ha2, 8'ha3, 8'ha4, 8'ha5, 8'ha6, 8'ha7, 8'ha8, 8'ha9, 8'haa, 8'hb2, 8'hb3, 8'hb4,
            8'hb5, 8'hb6, 8'hb7, 8'hb8, 8'hb9, 8'hba, 8'hc2, 8'hc3, 8'hc4, 8'hc5, 8'hc6, 8'hc7,
            8'hc8, 8'hc9, 8'hca, 8'hd2, 8'hd3, 8'hd4, 8'hd5, 8'hd6, 8'hd7, 8'hd8, 8'hd9, 8'hda,
            8'he2, 8'he3, 8'he4, 8'he5, 8'he6, 8'he7, 8'he8, 8'he9, 8'hea, 8'hf2, 8'hf3, 8'hf4,
            8'hf5, 8'hf6, 8'hf7, 8'hf8, 8'hf9, 8'hfa};
    end
    return v;
  endfunction

  // --------------------------------------------------------------------------
  // Zigzag order
  // --------------------------------------------------------------------------

  function automatic int natural_of(int zigzag);
    int order [64] = '{0, 1, 8, 16, 9, 2, 3, 10, 17, 24, 32, 25, 18, 11, 4, 5,
                       12, 19, 26, 33, 40, 48, 41, 34, 27, 20, 13, 6, 7, 14, 21, 28,
                       35, 42, 49, 56, 57, 50, 43, 36, 29, 22, 15, 23, 30, 37, 44, 51,
                       58, 59, 52, 45, 38, 31, 39, 46, 53, 60, 61, 54, 47, 55, 62, 63};
    return order[zigzag];
  endfunction

  function automatic int size_of(int value);
    int magnitude;
    int size;
    magnitude = (value < 0) ? -value : value;
    size = 0;
    while (magnitude != 0) begin
      size++;
      magnitude = magnitude >> 1;
    end
    return size;
  endfunction

  // --------------------------------------------------------------------------
  // Code tables and decode table words
  // --------------------------------------------------------------------------

  class code_tables;
    int unsigned code   [4][256];
    int          length [4][256];
    bit [63:0]   value_words [128];
    bit [63:0]   limit_words [64];

    // HUFFVAL areas of the four tables in the 1,024-byte value space.
    int base [4] = '{0, 16, 32, 200};

    function new();
      byte unsigned area [1024];
      foreach (area[i]) begin
        area[i] = 8'h00;
      end
      for (int t = 0; t < 4; t++) begin
        counts_t     bits;
        values_t     values;
        int unsigned next_code;
        int          k;
        bits = table_bits(t);
        values = table_values(t);
        for (int s = 0; s < 256; s++) begin
          length[t][s] = 0;
        end
        next_code = 0;
        k = 0;
        for (int l = 1; l <= 16; l++) begin
          int unsigned first_code;
          int          first_k;
          bit [15:0]   limit;
          bit [9:0]    offset;
          first_code = next_code;
          first_k = k;
          for (int i = 0; i < bits[l - 1]; i++) begin
            if (length[t][values[k]] != 0) begin
              $fatal(1, "table %0d repeats symbol %02x", t, values[k]);
            end
            code[t][values[k]] = next_code;
            length[t][values[k]] = l;
            area[base[t] + k] = values[k];
            next_code++;
            k++;
          end
          limit = 16'((next_code) << (16 - l));
          offset = 10'(base[t] + first_k - int'(first_code));
          limit_words[16 * t + l - 1] = {38'd0, offset, limit};
          next_code = next_code << 1;
        end
        if (k != values.size()) begin
          $fatal(1, "table %0d has %0d values for %0d codes", t, values.size(), k);
        end
      end
      for (int w = 0; w < 128; w++) begin
        for (int b = 0; b < 8; b++) begin
          value_words[w][8 * b +: 8] = area[8 * w + b];
        end
      end
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Blocks
  // --------------------------------------------------------------------------

  // A block as decoded: the DC difference and the AC values in zigzag order.
  class block_t;
    int component;
    int dc_difference;
    int ac [64];

    // Roughly `symbols` symbols, with long runs now and then for ZRL, and
    // full-scale values now and then, which produce 0xFF bytes.
    function void randomize_block(int symbols, int block_component);
      int k;
      component = block_component;
      dc_difference = $urandom_range(0, 4) == 0 ? 0 : int'($urandom_range(1, 2047));
      if (dc_difference != 0) begin
        dc_difference = dc_difference >> $urandom_range(0, 10);
        if ($urandom_range(0, 1) == 1) begin
          dc_difference = -dc_difference;
        end
      end
      foreach (ac[i]) begin
        ac[i] = 0;
      end
      k = 1;
      for (int s = 0; s < symbols - 2 && k < 64; s++) begin
        int run;
        int value;
        run = ($urandom_range(0, 15) == 0) ? int'($urandom_range(16, 30)) : int'($urandom_range(0, 2));
        k += run;
        if (k > 63) begin
          break;
        end
        case ($urandom_range(0, 7))
          0: value = 1023;
          1: value = -1023;
          2: value = int'($urandom_range(1, 1023)) >> $urandom_range(0, 9);
          default: value = int'($urandom_range(1, 7));
        endcase
        if (value == 0) begin
          value = 1;
        end
        if ($urandom_range(0, 1) == 1) begin
          value = -value;
        end
        ac[k] = value;
        k++;
      end
      if ($urandom_range(0, 7) == 0) begin
        ac[63] = 5;
      end
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Entropy-coded byte stream
  // --------------------------------------------------------------------------

  class bit_writer;
    byte unsigned bytes [$];
    bit [7:0]     pending;
    int           pending_bits;
    int           ff_count;

    function new();
      pending = 8'h00;
      pending_bits = 0;
      ff_count = 0;
    endfunction

    function void put(int unsigned bits, int count);
      for (int i = count - 1; i >= 0; i--) begin
        pending = {pending[6:0], 1'(bits >> i)};
        pending_bits++;
        if (pending_bits == 8) begin
          bytes.push_back(pending);
          if (pending == 8'hFF) begin
            bytes.push_back(8'h00);
            ff_count++;
          end
          pending_bits = 0;
        end
      end
    endfunction

    function void put_value(int value, int size);
      int unsigned bits;
      bits = (value < 0) ? int'(value + (1 << size) - 1) : value;
      put(bits, size);
    endfunction

    // Pads the interval's last byte with 1 bits and appends its marker,
    // after `fill` fill bytes.
    function void finish(byte unsigned marker, int fill = 0);
      if (pending_bits != 0) begin
        put(32'hFF, 8 - pending_bits);
      end
      repeat (fill) begin
        bytes.push_back(8'hFF);
      end
      bytes.push_back(8'hFF);
      bytes.push_back(marker);
    endfunction
  endclass

  // Encodes one block with class tables and returns the number of symbols.
  function automatic int encode_block(bit_writer writer, code_tables tables, block_t block);
    int dc_table;
    int ac_table;
    int symbols;
    int run;
    int last_nonzero;
    int size;
    dc_table = (block.component == 0) ? 0 : 1;
    ac_table = dc_table + 2;
    size = size_of(block.dc_difference);
    writer.put(tables.code[dc_table][size], tables.length[dc_table][size]);
    writer.put_value(block.dc_difference, size);
    symbols = 1;
    last_nonzero = 0;
    for (int k = 1; k < 64; k++) begin
      if (block.ac[k] != 0) begin
        last_nonzero = k;
      end
    end
    run = 0;
    for (int k = 1; k <= last_nonzero; k++) begin
      if (block.ac[k] == 0) begin
        run++;
      end else begin
        while (run > 15) begin
          writer.put(tables.code[ac_table][8'hF0], tables.length[ac_table][8'hF0]);
          symbols++;
          run -= 16;
        end
        size = size_of(block.ac[k]);
        writer.put(tables.code[ac_table][16 * run + size], tables.length[ac_table][16 * run + size]);
        writer.put_value(block.ac[k], size);
        symbols++;
        run = 0;
      end
    end
    if (last_nonzero != 63) begin
      writer.put(tables.code[ac_table][8'h00], tables.length[ac_table][8'h00]);
      symbols++;
    end
    return symbols;
  endfunction

endpackage
