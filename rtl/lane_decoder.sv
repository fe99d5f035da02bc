// ==========================================================================
// lane_decoder.sv : Huffman decoder with a three-cycle symbol loop
// ==========================================================================

module lane_decoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        test_enable,

  input  logic        tbl_valid,
  input  logic        tbl_write,
  input  logic [2:0]  tbl_sel,
  input  logic [7:0]  tbl_addr,
  input  logic [63:0] tbl_wdata,
  output logic [63:0] tbl_rdata,

  input  logic [63:0] window,
  input  logic [6:0]  window_bits,
  input  logic        data_end,
  output logic        align,
  output logic [4:0]  align_bits,
  output logic        skip,

  input  logic        interval_valid,
  input  logic        block_class,
  input  logic        next_class,
  input  logic [1:0]  block_component,
  input  logic        block_first,
  input  logic        block_mcu_last,
  input  logic        block_last,
  output logic        block_done,
  output logic        interval_done,

  input  logic        event_room,
  output logic        event_valid,
  output logic        event_first,
  output logic        event_write,
  output logic        event_last,
  output logic [5:0]  event_position,
  output logic        event_negative,
  output logic [10:0] event_magnitude,
  output logic [1:0]  event_component,
  output logic        event_interval_first,
  output logic        event_mcu_last,
  output logic        event_interval_last,

  output logic        symbol_done,
  output logic        error_valid,
  output logic [7:0]  error_code,
  output logic        idle
);

  // Every symbol needs at most 16 code bits and 11 magnitude bits in the
  // window before its compare cycle.
  localparam logic [6:0] SYMBOL_BITS = 7'd27;

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    ALIGN,
    COMPARE,
    READ,
    FINISH,
    HALT
  } state_t;

  state_t      state;
  logic [4:0]  consumed;
  logic        is_dc;
  logic [5:0]  coefficient_index;
  logic [5:0]  remaining;
  logic        block_done_pending;

  // --------------------------------------------------------------------------
  // Decode limits and offsets
  // --------------------------------------------------------------------------

  logic [15:0] limit_word  [64];
  logic [9:0]  offset_word [64];
  logic        limits_write;
  logic        limits_read;

  assign limits_write = tbl_valid & tbl_write & (tbl_sel == 3'd1) & (tbl_addr[7:6] == 2'd0);
  assign limits_read = tbl_valid & ~tbl_write & (tbl_sel == 3'd1) & (tbl_addr[7:6] == 2'd0);

  for (genvar w = 0; w < 64; w++) begin : g_limit_word
    logic        word_enable;
    logic        word_clock;
    logic [15:0] limit;
    logic [9:0]  offset;

    assign word_enable = ~rst_n | (limits_write & (tbl_addr[5:0] == 6'(w)));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (word_enable),
      .test_enable (test_enable),
      .gclk        (word_clock)
    );

    always_ff @(posedge word_clock) begin
      if (!rst_n) begin
        limit <= 16'd0;
        offset <= 10'd0;
      end else begin
        limit <= tbl_wdata[15:0];
        offset <= tbl_wdata[25:16];
      end
    end

    assign limit_word[w] = limit;
    assign offset_word[w] = offset;
  end

  // --------------------------------------------------------------------------
  // Table pick
  // --------------------------------------------------------------------------

  // The table port and the symbol loop share one 4:1 table mux, because
  // accesses come only while no pass runs.
  logic [1:0]  next_table;
  logic [1:0]  compare_table;
  logic [1:0]  table_pick;
  logic [15:0] table_limit  [16];
  logic [9:0]  table_offset [16];
  logic        dc_class;

  assign dc_class = block_done_pending ? next_class : block_class;
  assign next_table = is_dc ? {1'b0, dc_class} : {1'b1, block_class};
  assign table_pick = limits_read ? tbl_addr[5:4] : compare_table;

  always_ff @(posedge clk) begin
    if ((state == ALIGN) || (state == WAIT)) begin
      compare_table <= next_table;
    end
  end

  for (genvar l = 0; l < 16; l++) begin : g_pick
    assign table_limit[l] = limit_word[{table_pick, 4'(l)}];
    assign table_offset[l] = offset_word[{table_pick, 4'(l)}];
  end

  // --------------------------------------------------------------------------
  // Compare cycle
  // --------------------------------------------------------------------------

  logic [15:0] lead;
  logic [15:0] below;
  logic [15:0] hit;
  logic [9:0]  sum [16];
  logic [9:0]  value_address;
  logic [4:0]  code_length;
  logic        code_match;

  assign lead = window[63:48];
  assign code_match = below[15];

  for (genvar l = 0; l < 16; l++) begin : g_compare
    logic [15:0] code;

    assign below[l] = lead < table_limit[l];
    assign code = lead >> (15 - l);
    assign sum[l] = table_offset[l] + code[9:0];
    if (l == 0) begin : g_first
      assign hit[l] = below[l];
    end else begin : g_next
      assign hit[l] = below[l] & ~below[l - 1];
    end
  end

  // Address and length of the hit
  always_comb begin
    value_address = 10'd0;
    code_length = 5'd0;
    for (int l = 0; l < 16; l++) begin
      value_address = value_address | (sum[l] & {10{hit[l]}});
      code_length = code_length | (5'(l + 1) & {5{hit[l]}});
    end
  end

  // --------------------------------------------------------------------------
  // Decode values
  // --------------------------------------------------------------------------

  logic        values_access;
  logic        values_ce;
  logic [6:0]  values_address;
  logic [63:0] values_rdata;

  assign values_access = tbl_valid & (tbl_sel == 3'd0) & ~tbl_addr[7];
  assign values_ce = values_access | (state == COMPARE);
  assign values_address = values_access ? tbl_addr[6:0] : value_address[9:3];

  mem_128x64 u_values (
    .clk   (clk),
    .ce    (values_ce),
    .we    (values_access & tbl_write),
    .addr  (values_address),
    .wdata (tbl_wdata),
    .rdata (values_rdata)
  );

  // Table port answer
  logic        values_answer;
  logic [63:0] limits_answer;

  always_ff @(posedge clk) begin
    values_answer <= values_access & ~tbl_write;
    limits_answer <= 64'd0;
    if (limits_read) begin
      limits_answer <= {38'd0, table_offset[tbl_addr[3:0]], table_limit[tbl_addr[3:0]]};
    end
  end

  assign tbl_rdata = (values_answer ? values_rdata : 64'd0) | limits_answer;

  // --------------------------------------------------------------------------
  // Read cycle
  // --------------------------------------------------------------------------

  logic [2:0]  byte_select;
  logic [4:0]  symbol_length;
  logic [26:0] symbol_bits;

  logic [7:0]  symbol;
  logic [3:0]  run;
  logic [3:0]  size;
  logic [5:0]  total_bits;
  logic        size_error;
  logic        short_error;
  logic        run_error;
  logic        zero_run;
  logic        end_of_block;
  logic        coefficient;
  logic        block_end;
  logic        read_error;
  logic [7:0]  read_error_code;

  assign symbol = values_rdata[8 * byte_select +: 8];
  assign run = symbol[7:4];
  assign size = symbol[3:0];
  assign total_bits = {1'b0, symbol_length} + {2'd0, size};

  assign zero_run = ~is_dc & (size == 4'd0) & (run == 4'd15);
  assign end_of_block = ~is_dc & (size == 4'd0) & (run != 4'd15);
  assign coefficient = ~is_dc & (size != 4'd0);

  assign size_error = is_dc ? (symbol > 8'd11) : (size > 4'd10);
  assign short_error = data_end & ({1'b0, total_bits} > window_bits);
  assign run_error = (coefficient & ({2'd0, run} > remaining)) | (zero_run & (remaining < 6'd15));
  assign block_end = end_of_block | (zero_run & (remaining == 6'd15)) | (coefficient & ({2'd0, run} == remaining));
  assign read_error = short_error | size_error | run_error;

  // A symbol that needs bits beyond the marker is reported as an early
  // marker ahead of its size and run checks, because those bits are not data.
  always_comb begin
    if (short_error) begin
      read_error_code = 8'h04;
    end else if (size_error) begin
      read_error_code = 8'h03;
    end else begin
      read_error_code = 8'h02;
    end
  end

  // --------------------------------------------------------------------------
  // Symbol loop
  // --------------------------------------------------------------------------

  logic [6:0]  aligned_bits;
  logic        window_ready;

  assign aligned_bits = window_bits - {2'd0, consumed};
  assign window_ready = ((state == ALIGN) ? (aligned_bits >= SYMBOL_BITS) : (window_bits >= SYMBOL_BITS)) | data_end;

  // Loop state
  assign align = state == ALIGN;
  assign align_bits = consumed;
  assign skip = state == FINISH;
  assign interval_done = state == FINISH;
  assign block_done = block_done_pending;

  always_ff @(posedge clk) begin
    if (clear) begin
      state <= IDLE;
      consumed <= 5'd0;
      is_dc <= 1'b1;
      block_done_pending <= 1'b0;
      error_valid <= 1'b0;
      error_code <= 8'h00;
    end else begin
      block_done_pending <= 1'b0;
      error_valid <= 1'b0;
      case (state)
        IDLE: begin
          consumed <= 5'd0;
          is_dc <= 1'b1;
          if (interval_valid) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (window_ready && event_room) begin
            state <= COMPARE;
          end
        end
        ALIGN: begin
          consumed <= 5'd0;
          if (window_ready && event_room) begin
            state <= COMPARE;
          end else begin
            state <= WAIT;
          end
        end
        COMPARE: begin
          if (code_match) begin
            state <= READ;
          end else begin
            state <= HALT;
            error_valid <= 1'b1;
            error_code <= (data_end && window_bits < 7'd16) ? 8'h04 : 8'h01;
          end
        end
        READ: begin
          consumed <= total_bits[4:0];
          if (read_error) begin
            state <= HALT;
            error_valid <= 1'b1;
            error_code <= read_error_code;
          end else begin
            is_dc <= block_end;
            block_done_pending <= block_end;
            if (block_end && block_last) begin
              state <= FINISH;
            end else begin
              state <= ALIGN;
            end
          end
        end
        FINISH: begin
          consumed <= 5'd0;
          state <= IDLE;
        end
        default: state <= HALT;
      endcase
    end
  end

  // Compare results
  always_ff @(posedge clk) begin
    if (state == COMPARE) begin
      byte_select <= value_address[2:0];
      symbol_length <= code_length;
      symbol_bits <= window[63:37];
    end
  end

  // --------------------------------------------------------------------------
  // Magnitude side pipeline
  // --------------------------------------------------------------------------

  logic        stage1_symbol;
  logic        stage1_valid;
  logic        stage1_first;
  logic        stage1_write;
  logic        stage1_last;
  logic        stage1_zero_run;
  logic [3:0]  stage1_run;
  logic [3:0]  stage1_size;
  logic [1:0]  stage1_component;
  logic        stage1_interval_first;
  logic        stage1_mcu_last;
  logic        stage1_interval_last;
  logic [26:0] stage1_shifted;

  logic        stage2_valid;
  logic        stage2_first;
  logic        stage2_write;
  logic        stage2_last;
  logic [5:0]  stage2_position;
  logic [3:0]  stage2_size;
  logic [10:0] stage2_raw;
  logic [1:0]  stage2_component;
  logic        stage2_interval_first;
  logic        stage2_mcu_last;
  logic        stage2_interval_last;

  logic [10:0] stage2_flipped;
  logic [3:0]  stage2_shift;

  always_ff @(posedge clk) begin
    if (clear) begin
      stage1_symbol <= 1'b0;
      stage1_valid <= 1'b0;
    end else begin
      stage1_symbol <= (state == READ) & ~read_error;
      stage1_valid <= (state == READ) & ~read_error & (is_dc | coefficient | block_end);
    end
    if (state == READ) begin
      stage1_first <= is_dc;
      stage1_write <= is_dc | coefficient;
      stage1_last <= block_end;
      stage1_zero_run <= zero_run;
      stage1_run <= run;
      stage1_size <= size;
      stage1_component <= block_component;
      stage1_interval_first <= block_first;
      stage1_mcu_last <= block_mcu_last;
      stage1_interval_last <= block_last;
    end
  end

  // The code bits of the symbol stay in symbol_bits until the next compare
  // cycle, two cycles after this stage.
  assign stage1_shifted = symbol_bits << symbol_length;

  // Coefficient index
  always_ff @(posedge clk) begin
    if (clear) begin
      coefficient_index <= 6'd1;
      remaining <= 6'd62;
    end else if (stage1_symbol) begin
      if (stage1_first) begin
        coefficient_index <= 6'd1;
        remaining <= 6'd62;
      end else if (stage1_zero_run) begin
        coefficient_index <= coefficient_index + 6'd16;
        remaining <= remaining - 6'd16;
      end else begin
        coefficient_index <= coefficient_index + {2'd0, stage1_run} + 6'd1;
        remaining <= remaining - {2'd0, stage1_run} - 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
    stage2_first <= stage1_first;
    stage2_write <= stage1_write;
    stage2_last <= stage1_last;
    stage2_position <= stage1_first ? 6'd0 : coefficient_index + {2'd0, stage1_run};
    stage2_size <= stage1_size;
    stage2_raw <= stage1_shifted[26:16];
    stage2_component <= stage1_component;
    stage2_interval_first <= stage1_interval_first;
    stage2_mcu_last <= stage1_mcu_last;
    stage2_interval_last <= stage1_interval_last;
  end

  // Sign and magnitude
  assign stage2_flipped = stage2_raw ^ {11{~stage2_raw[10]}};
  assign stage2_shift = 4'd11 - stage2_size;

  always_ff @(posedge clk) begin
    if (clear) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= stage2_valid;
    end
    event_first <= stage2_first;
    event_write <= stage2_write;
    event_last <= stage2_last;
    event_position <= stage2_position;
    event_negative <= (stage2_size != 4'd0) & ~stage2_raw[10];
    event_magnitude <= stage2_flipped >> stage2_shift;
    event_component <= stage2_component;
    event_interval_first <= stage2_interval_first;
    event_mcu_last <= stage2_mcu_last;
    event_interval_last <= stage2_interval_last;
  end

  assign symbol_done = stage1_symbol;
  assign idle = (state == IDLE) & ~stage1_valid & ~stage2_valid & ~event_valid;

endmodule
