// ==========================================================================
// lane_decode.sv : lane decode path and interval sequencing
// ==========================================================================

module lane_decode #(
  parameter int BLOCK_BUFFERS = 2,
  parameter int TABLE_LATENCY = 3
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         test_enable,

  input  logic [1:0]   lane_index,
  input  logic [2:0]   cfg_layout,
  input  logic [2:0]   cfg_transform,
  input  logic [15:0]  cfg_in_interval,
  input  logic [25:0]  cfg_total_mcus,

  input  logic         pass1_start,
  input  logic         abort,
  input  logic         accept_enable,
  output logic         pass1_done,
  output logic         first_symbol,
  output logic         err_valid,
  output logic [7:0]   err_code,
  output logic [15:0]  err_interval,

  input  logic [31:0]  in_data,
  input  logic [2:0]   in_bytes,
  input  logic         in_last,
  input  logic         in_valid,
  output logic         in_ready,
  output logic         in_space,

  input  logic [2:0]   bank_phase,
  output logic         wr_valid,
  output logic [5:0]   wr_slot,
  output logic [127:0] wr_data,
  output logic         close_valid,
  output logic         close_tile,
  output logic [5:0]   close_blocks,
  output logic [25:0]  close_mcu,
  input  logic         grant_valid,
  input  logic         grant_tile,

  input  logic         tbl_valid,
  input  logic         tbl_write,
  input  logic [2:0]   tbl_sel,
  input  logic [7:0]   tbl_addr,
  input  logic [63:0]  tbl_wdata,
  output logic         tbl_rvalid,
  output logic [63:0]  tbl_rdata,

  output logic         sym_valid,
  input  logic         sym_ready,
  output logic         sym_class,
  output logic [3:0]   sym_dc_size,
  output logic [63:0]  sym_bitmap,
  output logic [255:0] sym_sizes
);

  logic clk;
  logic clear;

  assign clk = clk_core;
  assign clear = ~rst_core_n | abort | pass1_start;

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------

  function automatic logic [1:0] component_of(input logic [2:0] layout, input logic [2:0] index);
    case (layout)
      3'd1: return index[1:0];
      3'd2, 3'd3: return (index == 3'd2) ? 2'd1 : ((index == 3'd3) ? 2'd2 : 2'd0);
      3'd4: return (index == 3'd4) ? 2'd1 : ((index == 3'd5) ? 2'd2 : 2'd0);
      default: return 2'd0;
    endcase
  endfunction

  logic [2:0]  last_block;
  logic [5:0]  quarter_mcus;
  logic [25:0] first_mcu;
  logic [25:0] interval_gap;
  logic [25:0] interval_stride;
  logic        single_interval;

  // Last block of an MCU and MCUs in a quarter
  always_ff @(posedge clk) begin
    case (cfg_layout)
      3'd1: begin
        last_block <= 3'd2;
        quarter_mcus <= 6'd10;
      end
      3'd2, 3'd3: begin
        last_block <= 3'd3;
        quarter_mcus <= 6'd8;
      end
      3'd4: begin
        last_block <= 3'd5;
        quarter_mcus <= 6'd5;
      end
      default: begin
        last_block <= 3'd0;
        quarter_mcus <= 6'd32;
      end
    endcase
    first_mcu <= (lane_index[0] ? {10'd0, cfg_in_interval} : 26'd0) +
                 (lane_index[1] ? {9'd0, cfg_in_interval, 1'b0} : 26'd0);
    interval_gap <= {10'd0, cfg_in_interval} + {9'd0, cfg_in_interval, 1'b0};
    interval_stride <= {8'd0, cfg_in_interval, 2'd0};
    single_interval <= cfg_in_interval == 16'd0;
  end

  // --------------------------------------------------------------------------
  // Pass state
  // --------------------------------------------------------------------------

  logic running;
  logic done_now;
  logic symbol_seen;
  logic symbol_done;

  always_ff @(posedge clk) begin
    if (!rst_core_n || abort) begin
      running <= 1'b0;
      pass1_done <= 1'b0;
    end else if (pass1_start) begin
      running <= 1'b1;
      pass1_done <= 1'b0;
    end else if (running && done_now) begin
      running <= 1'b0;
      pass1_done <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      symbol_seen <= 1'b0;
      first_symbol <= 1'b0;
    end else begin
      first_symbol <= symbol_done & ~symbol_seen;
      if (symbol_done) begin
        symbol_seen <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Interval sequencer
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    SEQUENCE_IDLE,
    SEQUENCE_CHECK,
    SEQUENCE_LIMIT,
    SEQUENCE_RUN,
    SEQUENCE_DONE
  } sequence_t;

  sequence_t   sequence_state;
  logic [15:0] interval_number;
  logic [26:0] interval_start;
  logic [25:0] interval_left;
  logic [25:0] mcus_left;
  logic [2:0]  block_index;
  logic        block_first;

  logic        interval_valid;
  logic        block_class;
  logic        next_class;
  logic [1:0]  block_component;
  logic        block_mcu_last;
  logic        block_last;
  logic        block_done;
  logic        interval_done;

  assign interval_valid = sequence_state == SEQUENCE_RUN;
  assign block_component = component_of(cfg_layout, block_index);
  assign block_class = block_component != 2'd0;
  assign next_class = component_of(cfg_layout, block_mcu_last ? 3'd0 : block_index + 3'd1) != 2'd0;
  assign block_mcu_last = block_index == last_block;
  assign block_last = block_mcu_last & (mcus_left == 26'd1);

  always_ff @(posedge clk) begin
    if (!rst_core_n || abort) begin
      sequence_state <= SEQUENCE_IDLE;
    end else if (pass1_start) begin
      sequence_state <= SEQUENCE_CHECK;
      interval_number <= {14'd0, lane_index};
      interval_start <= {1'b0, first_mcu};
    end else begin
      case (sequence_state)
        SEQUENCE_CHECK: begin
          block_index <= 3'd0;
          block_first <= 1'b1;
          interval_left <= cfg_total_mcus - interval_start[25:0];
          if (single_interval) begin
            mcus_left <= cfg_total_mcus;
            sequence_state <= (lane_index == 2'd0) ? SEQUENCE_RUN : SEQUENCE_DONE;
          end else if (interval_start >= {1'b0, cfg_total_mcus}) begin
            sequence_state <= SEQUENCE_DONE;
          end else begin
            sequence_state <= SEQUENCE_LIMIT;
          end
        end
        SEQUENCE_LIMIT: begin
          if (interval_left < {10'd0, cfg_in_interval}) begin
            mcus_left <= interval_left;
          end else begin
            mcus_left <= {10'd0, cfg_in_interval};
          end
          sequence_state <= SEQUENCE_RUN;
        end
        SEQUENCE_RUN: begin
          if (interval_done) begin
            interval_number <= interval_number + 16'd4;
            interval_start <= interval_start + {1'b0, interval_stride};
            sequence_state <= single_interval ? SEQUENCE_DONE : SEQUENCE_CHECK;
          end else if (block_done) begin
            block_first <= 1'b0;
            if (block_mcu_last) begin
              block_index <= 3'd0;
              mcus_left <= mcus_left - 26'd1;
            end else begin
              block_index <= block_index + 3'd1;
            end
          end
        end
        default: sequence_state <= sequence_state;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Input FIFO and front end
  // --------------------------------------------------------------------------

  logic        word_valid;
  logic        word_read;
  logic [63:0] word_data;
  logic [63:0] window;
  logic [6:0]  window_bits;
  logic        data_end;
  logic        align;
  logic [4:0]  align_bits;
  logic        skip;

  lane_infifo u_infifo (
    .clk        (clk),
    .clear      (clear),
    .enable     (running & accept_enable),
    .in_data    (in_data),
    .in_bytes   (in_bytes),
    .in_last    (in_last),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_space   (in_space),
    .word_valid (word_valid),
    .word_read  (word_read),
    .word_data  (word_data)
  );

  lane_frontend u_frontend (
    .clk         (clk),
    .clear       (clear),
    .test_enable (test_enable),
    .word_valid  (word_valid),
    .word_read   (word_read),
    .word_data   (word_data),
    .window      (window),
    .window_bits (window_bits),
    .data_end    (data_end),
    .align       (align),
    .align_bits  (align_bits),
    .skip        (skip)
  );

  // --------------------------------------------------------------------------
  // Decoder
  // --------------------------------------------------------------------------

  logic        event_room;
  logic        event_valid;
  logic        event_first;
  logic        event_write;
  logic        event_last;
  logic [5:0]  event_position;
  logic        event_negative;
  logic [10:0] event_magnitude;
  logic [1:0]  event_component;
  logic        event_interval_first;
  logic        event_mcu_last;
  logic        event_interval_last;
  logic        decoder_idle;
  logic        decoder_error;
  logic [7:0]  decoder_error_code;
  logic [63:0] decoder_rdata;

  lane_decoder u_decoder (
    .clk                  (clk),
    .rst_n                (rst_core_n),
    .clear                (clear),
    .test_enable          (test_enable),
    .tbl_valid            (tbl_valid),
    .tbl_write            (tbl_write),
    .tbl_sel              (tbl_sel),
    .tbl_addr             (tbl_addr),
    .tbl_wdata            (tbl_wdata),
    .tbl_rdata            (decoder_rdata),
    .window               (window),
    .window_bits          (window_bits),
    .data_end             (data_end),
    .align                (align),
    .align_bits           (align_bits),
    .skip                 (skip),
    .interval_valid       (interval_valid),
    .block_class          (block_class),
    .next_class           (next_class),
    .block_component      (block_component),
    .block_first          (block_first),
    .block_mcu_last       (block_mcu_last),
    .block_last           (block_last),
    .block_done           (block_done),
    .interval_done        (interval_done),
    .event_room           (event_room),
    .event_valid          (event_valid),
    .event_first          (event_first),
    .event_write          (event_write),
    .event_last           (event_last),
    .event_position       (event_position),
    .event_negative       (event_negative),
    .event_magnitude      (event_magnitude),
    .event_component      (event_component),
    .event_interval_first (event_interval_first),
    .event_mcu_last       (event_mcu_last),
    .event_interval_last  (event_interval_last),
    .symbol_done          (symbol_done),
    .error_valid          (decoder_error),
    .error_code           (decoder_error_code),
    .idle                 (decoder_idle)
  );

  always_ff @(posedge clk) begin
    if (clear) begin
      err_valid <= 1'b0;
      err_code <= 8'h00;
      err_interval <= 16'd0;
    end else begin
      err_valid <= decoder_error;
      if (decoder_error) begin
        err_code <= decoder_error_code;
        err_interval <= interval_number;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Requantizer and block buffers
  // --------------------------------------------------------------------------

  logic        alloc_ready;
  logic [1:0]  alloc_index;
  logic        alloc;
  logic        alloc_class;
  logic        alloc_mcu_last;
  logic        alloc_interval_last;
  logic        write_valid;
  logic [1:0]  write_index;
  logic [63:0] write_onehot;
  logic [BLOCK_BUFFERS*48-1:0] write_value;
  logic [BLOCK_BUFFERS*16-1:0] write_size;
  logic        write_nonzero;
  logic        end_valid;
  logic [1:0]  end_index;
  logic        dc_valid;
  logic [1:0]  dc_index;
  logic [3:0]  dc_size;
  logic        requant_idle;
  logic [63:0] requant_rdata;

  lane_requant #(
    .BLOCK_BUFFERS (BLOCK_BUFFERS)
  ) u_requant (
    .clk                  (clk),
    .clear                (clear),
    .tbl_valid            (tbl_valid),
    .tbl_write            (tbl_write),
    .tbl_sel              (tbl_sel),
    .tbl_addr             (tbl_addr),
    .tbl_wdata            (tbl_wdata),
    .tbl_rdata            (requant_rdata),
    .transform            (cfg_transform),
    .event_valid          (event_valid),
    .event_first          (event_first),
    .event_write          (event_write),
    .event_last           (event_last),
    .event_position       (event_position),
    .event_negative       (event_negative),
    .event_magnitude      (event_magnitude),
    .event_component      (event_component),
    .event_interval_first (event_interval_first),
    .event_mcu_last       (event_mcu_last),
    .event_interval_last  (event_interval_last),
    .event_room           (event_room),
    .alloc_ready          (alloc_ready),
    .alloc_index          (alloc_index),
    .alloc                (alloc),
    .alloc_class          (alloc_class),
    .alloc_mcu_last       (alloc_mcu_last),
    .alloc_interval_last  (alloc_interval_last),
    .write_valid          (write_valid),
    .write_index          (write_index),
    .write_onehot         (write_onehot),
    .write_value          (write_value),
    .write_size           (write_size),
    .write_nonzero        (write_nonzero),
    .end_valid            (end_valid),
    .end_index            (end_index),
    .dc_valid             (dc_valid),
    .dc_index             (dc_index),
    .dc_size              (dc_size),
    .idle                 (requant_idle)
  );

  logic row_valid;
  logic row_mcu_last;
  logic row_interval_last;
  logic row_done;
  logic buffers_empty;

  lane_blockbuf #(
    .BLOCK_BUFFERS (BLOCK_BUFFERS)
  ) u_blockbuf (
    .clk                 (clk),
    .clear               (clear),
    .test_enable         (test_enable),
    .alloc_ready         (alloc_ready),
    .alloc_index         (alloc_index),
    .alloc               (alloc),
    .alloc_class         (alloc_class),
    .alloc_mcu_last      (alloc_mcu_last),
    .alloc_interval_last (alloc_interval_last),
    .write_valid         (write_valid),
    .write_index         (write_index),
    .write_onehot        (write_onehot),
    .write_value         (write_value),
    .write_size          (write_size),
    .write_nonzero       (write_nonzero),
    .end_valid           (end_valid),
    .end_index           (end_index),
    .dc_valid            (dc_valid),
    .dc_index            (dc_index),
    .dc_size             (dc_size),
    .sym_valid           (sym_valid),
    .sym_ready           (sym_ready),
    .sym_class           (sym_class),
    .sym_dc_size         (sym_dc_size),
    .sym_bitmap          (sym_bitmap),
    .sym_sizes           (sym_sizes),
    .row_valid           (row_valid),
    .row_mcu_last        (row_mcu_last),
    .row_interval_last   (row_interval_last),
    .row_phase           (bank_phase),
    .row_data            (wr_data),
    .row_done            (row_done),
    .empty               (buffers_empty)
  );

  // --------------------------------------------------------------------------
  // Block writer
  // --------------------------------------------------------------------------

  logic writer_idle;

  lane_writer u_writer (
    .clk               (clk),
    .clear             (clear),
    .start             (pass1_start),
    .quarter_mcus      (quarter_mcus),
    .first_mcu         (first_mcu),
    .interval_gap      (interval_gap),
    .row_valid         (row_valid),
    .row_mcu_last      (row_mcu_last),
    .row_interval_last (row_interval_last),
    .row_done          (row_done),
    .wr_valid          (wr_valid),
    .wr_slot           (wr_slot),
    .close_valid       (close_valid),
    .close_tile        (close_tile),
    .close_blocks      (close_blocks),
    .close_mcu         (close_mcu),
    .grant_valid       (grant_valid),
    .grant_tile        (grant_tile),
    .idle              (writer_idle)
  );

  assign done_now = (sequence_state == SEQUENCE_DONE) & decoder_idle & requant_idle &
                    buffers_empty & writer_idle;

  // --------------------------------------------------------------------------
  // Table read data
  // --------------------------------------------------------------------------

  // The units answer one cycle after the access and drive zero otherwise.
  // Further stages make up the latency that the lane top needs.
  logic [TABLE_LATENCY-1:0] answer;
  logic [63:0]              answer_data;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      answer <= '0;
    end else begin
      answer <= TABLE_LATENCY'({answer, tbl_valid & ~tbl_write & (tbl_sel <= 3'd2)});
    end
  end

  assign answer_data = decoder_rdata | requant_rdata;

  if (TABLE_LATENCY == 1) begin : g_table_direct
    assign tbl_rdata = answer_data;
  end else begin : g_table_delay
    logic [63:0] delay [TABLE_LATENCY - 1];

    always_ff @(posedge clk) begin
      delay[0] <= answer_data;
      for (int s = 1; s < TABLE_LATENCY - 1; s++) begin
        delay[s] <= delay[s - 1];
      end
    end

    assign tbl_rdata = delay[TABLE_LATENCY - 2];
  end

  assign tbl_rvalid = answer[TABLE_LATENCY - 1];

endmodule
