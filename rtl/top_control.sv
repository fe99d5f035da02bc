// ==========================================================================
// top_control.sv : core-side job control, errors and counters
// ==========================================================================

module top_control (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          cfg_rst_n,

  // register levels from clk_cfg
  input  logic [12:0]   image_width,
  input  logic [12:0]   image_height,
  input  logic [2:0]    format_layout,
  input  logic [2:0]    format_transform,
  input  logic [15:0]   restart_in,
  input  logic          command_start1,
  input  logic          command_start2,
  input  logic          command_abort,
  input  logic          command_build,
  input  logic          table_request,
  input  logic          table_write,
  input  logic [2:0]    table_sel,
  input  logic [7:0]    table_addr,
  input  logic [63:0]   table_wdata,
  input  logic [1:0]    table_lane,

  // state for the registers
  output logic          busy1,
  output logic          busy2,
  output logic          event_done1,
  output logic          event_done2,
  output logic          event_err_decode,
  output logic          event_err_order,
  output logic          event_aborted,
  output logic          event_table_read,
  output logic [63:0]   table_read_data,
  output logic [31:0]   error_word,
  output logic [127:0]  lane_cycles,
  output logic [127:0]  lane_blocks,
  output logic [31:0]   build_cycles,

  // configuration, first stage
  output logic [2:0]    cfg_layout,
  output logic [2:0]    cfg_transform,
  output logic [15:0]   cfg_in_interval,
  output logic [25:0]   cfg_total_mcus,

  // lane broadcast, first stage
  output logic          lane_pass1_start,
  output logic          lane_pass2_start,
  output logic          lane_abort,
  output logic          lane_flush_in,
  output logic          lane_flush_out,
  output logic          lane_tbl_valid,
  output logic          lane_tbl_write,
  output logic [2:0]    lane_tbl_sel,
  output logic [7:0]    lane_tbl_addr,
  output logic [63:0]   lane_tbl_wdata,

  // lane status after the pipelines
  input  logic [3:0]    lane_pass1_done,
  input  logic [3:0]    lane_first_symbol,
  input  logic [3:0]    lane_err_valid,
  input  logic [31:0]   lane_err_code,
  input  logic [63:0]   lane_err_interval,
  input  logic [3:0]    lane_tbl_rvalid,
  input  logic [255:0]  lane_tbl_rdata,
  input  logic [3:0]    lane_wr_valid,
  input  logic [3:0]    lane_close_valid,
  input  logic [23:0]   lane_close_blocks,

  // units, in step with the lanes
  output logic          unit_pass1_start,
  output logic          unit_pass2_start,
  output logic          unit_abort,
  output logic          dht_start,
  output logic          parse_active,
  output logic          builder_start,
  output logic          bm_grant,
  output logic          lanes_done,
  input  logic          reader_idle,
  input  logic          builder_done,
  input  logic          packet_done,

  // table builder's lane port
  input  logic          builder_tbl_valid,
  input  logic          builder_tbl_write,
  input  logic [2:0]    builder_tbl_sel,
  input  logic [7:0]    builder_tbl_addr,
  input  logic [63:0]   builder_tbl_wdata,

  // parser errors
  input  logic          parse_err_valid,
  input  logic [7:0]    parse_err_code,
  input  logic [1:0]    parse_err_lane,
  input  logic [15:0]   parse_err_interval
);

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    BUILD,
    ENCODE
  } state_t;

  // Cycles for the round trip of a start through both lane pipelines, for
  // lanes_done to reach the hub's reader before reader_idle is taken, and
  // for a lane to fall silent after an abort.
  localparam int SETTLE_CYCLES = 15;
  localparam int DONE_CYCLES   = 8;
  localparam int FLUSH_CYCLES  = 8;

  state_t        state;
  logic          build_only;
  logic          builder_finished;
  logic          packet_finished;

  // ------------------------------------------------------------------------
  // Configuration and MCU count
  // ------------------------------------------------------------------------

  logic [13:0]   width_count;
  logic [13:0]   height_count;
  logic [20:0]   product_low;
  logic [18:0]   product_high;

  // first stage of the lanes' configuration ports
  always_ff @(posedge clk) begin
    cfg_layout      <= format_layout;
    cfg_transform   <= format_transform;
    cfg_in_interval <= restart_in;
  end

  // three stages, so the product is ready long before a start can follow
  // a write of IMAGE
  always_ff @(posedge clk) begin
    width_count    <= 14'(image_width) + 14'd1;
    height_count   <= 14'(image_height) + 14'd1;
    product_low    <= width_count * height_count[6:0];
    product_high   <= 19'(width_count * height_count[13:7]);
    cfg_total_mcus <= 26'(product_low) + 26'({product_high, 7'b0});
  end

  // ------------------------------------------------------------------------
  // Commands
  // ------------------------------------------------------------------------

  logic start1_seen;
  logic start2_seen;
  logic abort_seen;
  logic build_seen;
  logic request_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start1_seen  <= 1'b0;
      start2_seen  <= 1'b0;
      abort_seen   <= 1'b0;
      build_seen   <= 1'b0;
      request_seen <= 1'b0;
    end else begin
      start1_seen  <= command_start1;
      start2_seen  <= command_start2;
      abort_seen   <= command_abort;
      build_seen   <= command_build;
      request_seen <= table_request;
    end
  end

  logic idle;
  logic abort_now;
  logic start1_now;
  logic start2_now;
  logic build_now;

  // a register reset aborts a running pass
  assign idle       = (state == IDLE);
  assign abort_now  = (command_abort && !abort_seen) || (!cfg_rst_n && !idle);
  assign start1_now = idle && !abort_now && command_start1 && !start1_seen;
  assign start2_now = idle && !abort_now && !start1_now && command_start2 && !start2_seen;
  assign build_now  = idle && !abort_now && !start1_now && !start2_now && command_build && !build_seen;

  // ------------------------------------------------------------------------
  // Job state
  // ------------------------------------------------------------------------

  logic [3:0] settle_count;
  logic [3:0] done_count;
  logic       decode_finished;
  logic       build_finished;

  assign decode_finished = (state == DECODE) && (done_count == 4'(DONE_CYCLES)) && reader_idle;
  assign build_finished  = (state == BUILD) && builder_finished && packet_finished;

  always_ff @(posedge clk) begin
    if (!rst_n || abort_now) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start1_now) begin
            state <= DECODE;
          end else if (start2_now) begin
            state <= ENCODE;
          end else if (build_now) begin
            state <= BUILD;
          end
        end
        DECODE: begin
          if (decode_finished) begin
            state <= BUILD;
          end
        end
        BUILD: begin
          if (build_finished) begin
            state <= IDLE;
          end
        end
        ENCODE: begin
          if (packet_done) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      build_only       <= 1'b0;
      builder_finished <= 1'b0;
      packet_finished  <= 1'b0;
      builder_start    <= 1'b0;
      bm_grant         <= 1'b0;
    end else begin
      builder_start <= !abort_now && (decode_finished || build_now);
      if (start1_now) begin
        build_only <= 1'b0;
      end else if (build_now) begin
        build_only <= 1'b1;
      end
      if (decode_finished || build_now) begin
        builder_finished <= 1'b0;
        packet_finished  <= 1'b0;
      end else begin
        if (builder_done) begin
          builder_finished <= 1'b1;
        end
        if (packet_done) begin
          packet_finished <= 1'b1;
        end
      end
      if (abort_now || build_finished) begin
        bm_grant <= 1'b0;
      end else if (decode_finished || build_now) begin
        bm_grant <= 1'b1;
      end
    end
  end

  // pass1_done is stale until the start has gone out and back
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_count <= '0;
      done_count   <= '0;
      lanes_done   <= 1'b0;
    end else begin
      if (start1_now) begin
        settle_count <= 4'(SETTLE_CYCLES);
      end else if (settle_count != 4'd0) begin
        settle_count <= settle_count - 4'd1;
      end
      lanes_done <= (state == DECODE) && (settle_count == 4'd0) && (lane_pass1_done == 4'hF);
      if (!lanes_done) begin
        done_count <= '0;
      end else if (done_count != 4'(DONE_CYCLES)) begin
        done_count <= done_count + 4'd1;
      end
    end
  end

  assign busy1 = (state == DECODE) || (state == BUILD);
  assign busy2 = (state == ENCODE);

  // ------------------------------------------------------------------------
  // Pulses to the lanes and units
  // ------------------------------------------------------------------------

  logic [2:0] flush_count;
  logic       dht_start_early;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_pass1_start <= 1'b0;
      lane_pass2_start <= 1'b0;
      lane_abort       <= 1'b0;
      lane_flush_in    <= 1'b0;
      lane_flush_out   <= 1'b0;
      flush_count      <= '0;
      dht_start_early  <= 1'b0;
      unit_pass1_start <= 1'b0;
      unit_pass2_start <= 1'b0;
      unit_abort       <= 1'b0;
      dht_start        <= 1'b0;
      parse_active     <= 1'b0;
    end else begin
      lane_pass1_start <= start1_now;
      lane_pass2_start <= start2_now;
      lane_abort       <= abort_now;
      lane_flush_in    <= abort_now;
      lane_flush_out   <= abort_now || (flush_count != 3'd0);
      flush_count      <= abort_now ? 3'(FLUSH_CYCLES - 1) : flush_count - 3'(flush_count != 3'd0);
      dht_start_early  <= start1_now || build_now;
      unit_pass1_start <= lane_pass1_start;
      unit_pass2_start <= lane_pass2_start;
      unit_abort       <= lane_abort;
      dht_start        <= dht_start_early;
      parse_active     <= (state == DECODE) || ((state == BUILD) && !build_only);
    end
  end

  // ------------------------------------------------------------------------
  // Lane table port
  // ------------------------------------------------------------------------

  // The builder owns the port while it runs. Software access is refused by
  // the registers during a pass, so the two never meet.
  logic       request_now;
  logic       read_pending;
  logic [1:0] read_lane;

  assign request_now = table_request && !request_seen && idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_tbl_valid <= 1'b0;
    end else begin
      lane_tbl_valid <= (state == BUILD) ? builder_tbl_valid : request_now;
    end
  end

  always_ff @(posedge clk) begin
    if (state == BUILD) begin
      lane_tbl_write <= builder_tbl_write;
      lane_tbl_sel   <= builder_tbl_sel;
      lane_tbl_addr  <= builder_tbl_addr;
      lane_tbl_wdata <= builder_tbl_wdata;
    end else begin
      lane_tbl_write <= table_write;
      lane_tbl_sel   <= table_sel;
      lane_tbl_addr  <= table_addr;
      lane_tbl_wdata <= table_wdata;
    end
  end

  logic table_read_now;

  assign table_read_now = read_pending && lane_tbl_rvalid[read_lane];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_lane    <= '0;
    end else if (request_now) begin
      read_pending <= !table_write;
      read_lane    <= table_lane;
    end else if (table_read_now) begin
      read_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (table_read_now) begin
      table_read_data <= lane_tbl_rdata[64*read_lane +: 64];
    end
  end

  // ------------------------------------------------------------------------
  // Errors
  // ------------------------------------------------------------------------

  logic        error_held;
  logic        lane_error;
  logic [1:0]  error_lane;
  logic [7:0]  error_code;
  logic [1:0]  error_source;
  logic [15:0] error_interval;

  assign lane_error = (lane_err_valid != 4'h0) && !idle;

  always_comb begin
    error_lane = 2'd0;
    for (int j = 3; j >= 0; j--) begin
      if (lane_err_valid[j]) begin
        error_lane = 2'(j);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !cfg_rst_n || start1_now || start2_now) begin
      error_held     <= 1'b0;
      error_code     <= '0;
      error_source   <= '0;
      error_interval <= '0;
    end else if (!error_held && lane_error) begin
      error_held     <= 1'b1;
      error_code     <= lane_err_code[8*error_lane +: 8];
      error_source   <= error_lane;
      error_interval <= lane_err_interval[16*error_lane +: 16];
    end else if (!error_held && parse_err_valid && !idle) begin
      error_held     <= 1'b1;
      error_code     <= parse_err_code;
      error_source   <= parse_err_lane;
      error_interval <= parse_err_interval;
    end
  end

  assign error_word = {error_interval, 6'b0, error_source, error_code};

  // ------------------------------------------------------------------------
  // Events for the registers
  // ------------------------------------------------------------------------

  // Each event is held for two core cycles, so exactly one clk_cfg edge
  // sees it. An abort during a register reset is reported once the
  // register side is out of reset.
  logic [5:0] event_pulse;
  logic [5:0] event_stretch;
  logic       aborted_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aborted_pending <= 1'b0;
      event_pulse     <= '0;
      event_stretch   <= '0;
    end else begin
      aborted_pending <= (aborted_pending || (abort_now && !idle)) && !cfg_rst_n;
      event_pulse[0]  <= build_finished && !abort_now;
      event_pulse[1]  <= (state == ENCODE) && packet_done && !abort_now;
      event_pulse[2]  <= lane_error;
      event_pulse[3]  <= parse_err_valid && !idle;
      event_pulse[4]  <= (aborted_pending || (abort_now && !idle)) && cfg_rst_n;
      event_pulse[5]  <= table_read_now;
      event_stretch   <= event_pulse;
    end
  end

  assign {event_table_read, event_aborted, event_err_order, event_err_decode, event_done2, event_done1} = event_pulse | event_stretch;

  // ------------------------------------------------------------------------
  // Performance counters
  // ------------------------------------------------------------------------

  // The counters, like ERROR, are read as registers of the map, so a
  // register reset clears them as well as a core reset.

  logic [31:0] elapsed [4];
  logic [3:0]  started;
  logic [31:0] build_count;
  logic        decoding;
  logic        building;

  assign decoding = (state == DECODE);
  assign building = (state == BUILD) && !builder_finished;

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      if (!rst_n || !cfg_rst_n || start1_now) begin
        started[j]              <= 1'b0;
        elapsed[j]              <= '0;
        lane_cycles[32*j +: 32] <= '0;
        lane_blocks[32*j +: 32] <= '0;
      end else if (decoding) begin
        if (lane_first_symbol[j] && !started[j]) begin
          started[j] <= 1'b1;
          elapsed[j] <= 32'd1;
        end else if (started[j] && (elapsed[j] != 32'hFFFF_FFFF)) begin
          elapsed[j] <= elapsed[j] + 32'd1;
        end
        if (lane_wr_valid[j] && started[j]) begin
          lane_cycles[32*j +: 32] <= elapsed[j];
        end
        if (lane_close_valid[j]) begin
          lane_blocks[32*j +: 32] <= lane_blocks[32*j +: 32] + 32'(lane_close_blocks[6*j +: 6]);
        end
      end
    end
  end

  // restarts at every row write, so it ends up counting from the last one
  always_ff @(posedge clk) begin
    if (!rst_n || !cfg_rst_n || start1_now || build_now) begin
      build_count <= '0;
    end else if (decoding && (lane_wr_valid != 4'h0)) begin
      build_count <= '0;
    end else if ((decoding || building) && (build_count != 32'hFFFF_FFFF)) begin
      build_count <= build_count + 32'd1;
    end
  end

  assign build_cycles = build_count;

endmodule
