// ==========================================================================
// top_regs.sv : AXI4-Lite register slave on clk_cfg
// ==========================================================================

module top_regs (
  input  logic          clk,
  input  logic          rst_n,

  input  logic [7:0]    cfg_awaddr,
  input  logic          cfg_awvalid,
  output logic          cfg_awready,
  input  logic [31:0]   cfg_wdata,
  input  logic [3:0]    cfg_wstrb,
  input  logic          cfg_wvalid,
  output logic          cfg_wready,
  output logic [1:0]    cfg_bresp,
  output logic          cfg_bvalid,
  input  logic          cfg_bready,
  input  logic [7:0]    cfg_araddr,
  input  logic          cfg_arvalid,
  output logic          cfg_arready,
  output logic [31:0]   cfg_rdata,
  output logic [1:0]    cfg_rresp,
  output logic          cfg_rvalid,
  input  logic          cfg_rready,
  output logic          irq,

  input  logic          core_in_reset,
  input  logic          busy1,
  input  logic          busy2,
  input  logic          event_done1,
  input  logic          event_done2,
  input  logic          event_err_decode,
  input  logic          event_err_order,
  input  logic          event_aborted,
  input  logic          event_table_read,
  input  logic [63:0]   table_read_data,
  input  logic [31:0]   error_word,
  input  logic [127:0]  lane_cycles,
  input  logic [127:0]  lane_blocks,
  input  logic [31:0]   build_cycles,

  output logic [12:0]   image_width,
  output logic [12:0]   image_height,
  output logic [2:0]    format_layout,
  output logic [2:0]    format_transform,
  output logic [15:0]   restart_in,
  output logic [15:0]   restart_out,
  output logic          command_start1,
  output logic          command_start2,
  output logic          command_abort,
  output logic          command_build,
  output logic          table_request,
  output logic          table_write,
  output logic [2:0]    table_sel,
  output logic [7:0]    table_addr,
  output logic [63:0]   table_wdata,
  output logic [1:0]    table_lane
);

  localparam logic [31:0] ID_VALUE = 32'h465A_0100;

  localparam logic [5:0] ADDR_ID           = 6'h00;
  localparam logic [5:0] ADDR_CONTROL      = 6'h01;
  localparam logic [5:0] ADDR_STATUS       = 6'h02;
  localparam logic [5:0] ADDR_IRQ_ENABLE   = 6'h03;
  localparam logic [5:0] ADDR_IMAGE        = 6'h04;
  localparam logic [5:0] ADDR_FORMAT       = 6'h05;
  localparam logic [5:0] ADDR_RESTART      = 6'h06;
  localparam logic [5:0] ADDR_TABLE_ADDR   = 6'h08;
  localparam logic [5:0] ADDR_TABLE_DATA   = 6'h09;
  localparam logic [5:0] ADDR_ERROR        = 6'h0A;
  localparam logic [5:0] ADDR_LANE_CYCLES  = 6'h0C;
  localparam logic [5:0] ADDR_LANE_BLOCKS  = 6'h10;
  localparam logic [5:0] ADDR_BUILD_CYCLES = 6'h14;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Sticky STATUS bits are kept as six flops, in this order:
  // DONE1, DONE2, ERR_DECODE, ERR_ORDER, ERR_CONFIG, ABORTED.
  function automatic logic [5:0] sticky_field(input logic [31:0] word);
    return {word[12], word[10], word[9], word[8], word[5], word[4]};
  endfunction

  function automatic logic [31:0] sticky_word(input logic [5:0] bits);
    return {19'h0, bits[5], 1'b0, bits[4], bits[3], bits[2], 2'b00, bits[1], bits[0], 4'h0};
  endfunction

  logic          awready_q;
  logic          wready_q;
  logic          arready_q;
  logic [5:0]    write_word;
  logic [31:0]   write_data;
  logic [5:0]    read_word;
  logic          bvalid_q;
  logic          bresp_error;
  logic          rvalid_q;
  logic          rresp_error;
  logic [31:0]   rdata_q;
  logic          irq_q;
  logic          table_wait;

  logic [5:0]    sticky;
  logic [5:0]    irq_enable;
  logic          busy_seen;

  logic [15:0]   table_index;
  logic          table_half;
  logic [31:0]   table_hold;

  // ------------------------------------------------------------------------
  // Access sequencing
  // ------------------------------------------------------------------------

  logic          write_go;
  logic          read_go;
  logic          core_busy;
  logic          table_refused;

  assign write_go      = !awready_q && !wready_q && !bvalid_q && !table_wait;
  assign read_go       = !arready_q && !rvalid_q && !table_wait && !write_go;
  assign core_busy     = busy1 || busy2;
  assign table_refused = core_busy || core_in_reset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awready_q <= 1'b1;
      wready_q  <= 1'b1;
      arready_q <= 1'b1;
    end else begin
      if (cfg_awvalid && awready_q) begin
        awready_q <= 1'b0;
      end else if (write_go) begin
        awready_q <= 1'b1;
      end
      if (cfg_wvalid && wready_q) begin
        wready_q <= 1'b0;
      end else if (write_go) begin
        wready_q <= 1'b1;
      end
      if (cfg_arvalid && arready_q) begin
        arready_q <= 1'b0;
      end else if (read_go) begin
        arready_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_awvalid && awready_q) begin
      write_word <= cfg_awaddr[7:2];
    end
    if (cfg_wvalid && wready_q) begin
      write_data <= cfg_wdata;
    end
    if (cfg_arvalid && arready_q) begin
      read_word <= cfg_araddr[7:2];
    end
  end

  // ------------------------------------------------------------------------
  // Configuration registers
  // ------------------------------------------------------------------------

  logic write_table_data;
  logic write_table_low;
  logic write_table_word;
  logic read_table_data;
  logic read_table_low;
  logic read_table_high;
  logic table_read_ended;
  logic table_read_failed;
  logic restart_out_valid;
  logic [5:0] restart_out_limit;

  assign write_table_data  = write_go && (write_word == ADDR_TABLE_DATA);
  assign write_table_low   = write_table_data && !table_refused && !table_half;
  assign write_table_word  = write_table_data && !table_refused && table_half;
  assign read_table_data   = read_go && (read_word == ADDR_TABLE_DATA);
  assign read_table_low    = read_table_data && !table_refused && !table_half;
  assign read_table_high   = read_table_data && !table_refused && table_half;
  assign table_read_ended  = table_wait && event_table_read;
  assign table_read_failed = table_wait && !event_table_read && table_refused;

  always_comb begin
    case (format_layout)
      3'd0:    restart_out_limit = 6'd32;
      3'd1:    restart_out_limit = 6'd10;
      3'd2:    restart_out_limit = 6'd8;
      3'd3:    restart_out_limit = 6'd8;
      3'd4:    restart_out_limit = 6'd5;
      default: restart_out_limit = 6'd0;
    endcase
  end

  assign restart_out_valid = (restart_out != 16'd0) && (restart_out <= 16'(restart_out_limit));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      image_width      <= '0;
      image_height     <= '0;
      format_layout    <= '0;
      format_transform <= '0;
      restart_in       <= '0;
      restart_out      <= '0;
      irq_enable       <= '0;
    end else if (write_go) begin
      case (write_word)
        ADDR_IRQ_ENABLE: begin
          irq_enable <= sticky_field(write_data);
        end
        ADDR_IMAGE: begin
          image_width  <= write_data[12:0];
          image_height <= write_data[28:16];
        end
        ADDR_FORMAT: begin
          format_layout    <= write_data[2:0];
          format_transform <= write_data[6:4];
        end
        ADDR_RESTART: begin
          restart_in  <= write_data[15:0];
          restart_out <= write_data[31:16];
        end
        default: begin
        end
      endcase
    end
  end

  // ------------------------------------------------------------------------
  // Table access
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_index <= '0;
      table_sel   <= '0;
      table_lane  <= '0;
      table_half  <= 1'b0;
    end else if (write_go && (write_word == ADDR_TABLE_ADDR)) begin
      table_index <= write_data[15:0];
      table_sel   <= write_data[26:24];
      table_lane  <= write_data[29:28];
      table_half  <= 1'b0;
    end else if (write_table_low || table_read_ended) begin
      table_half  <= 1'b1;
    end else if (write_table_word || read_table_high) begin
      table_index <= table_index + 16'd1;
      table_half  <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_hold <= '0;
    end else if (write_table_low) begin
      table_hold <= write_data;
    end else if (table_read_ended) begin
      table_hold <= table_read_data[63:32];
    end
  end

  // The request is a level of one clk_cfg cycle, which the core turns into
  // a pulse. The write data stays in place until the next write is taken.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_request <= 1'b0;
      table_write   <= 1'b0;
      table_addr    <= '0;
    end else begin
      table_request <= write_table_word || read_table_low;
      if (write_table_word || read_table_low) begin
        table_write <= write_table_word;
        table_addr  <= table_index[7:0];
      end
    end
  end

  assign table_wdata = {write_data, table_hold};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_wait <= 1'b0;
    end else if (read_table_low) begin
      table_wait <= 1'b1;
    end else if (table_read_ended || table_read_failed) begin
      table_wait <= 1'b0;
    end
  end

  // ------------------------------------------------------------------------
  // Commands
  // ------------------------------------------------------------------------

  logic write_control;

  assign write_control = write_go && (write_word == ADDR_CONTROL) && !core_in_reset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_start1 <= 1'b0;
      command_start2 <= 1'b0;
      command_abort  <= 1'b0;
      command_build  <= 1'b0;
    end else begin
      command_start1 <= write_control && write_data[0];
      command_start2 <= write_control && write_data[1] && restart_out_valid;
      command_abort  <= write_control && write_data[2];
      command_build  <= write_control && write_data[3];
    end
  end

  // ------------------------------------------------------------------------
  // Status and interrupt
  // ------------------------------------------------------------------------

  logic [5:0] sticky_set;
  logic [5:0] sticky_clear;
  logic       config_error;

  assign config_error = write_go && (write_word == ADDR_CONTROL) && write_data[1] && !restart_out_valid;

  // A core reset during a pass sets ABORTED here, because the core side
  // cannot report it while it is held in reset.
  assign sticky_set = {event_aborted || (core_in_reset && busy_seen),
                       config_error,
                       event_err_order,
                       event_err_decode,
                       event_done2,
                       event_done1};

  assign sticky_clear = (write_go && (write_word == ADDR_STATUS)) ? sticky_field(write_data) : 6'h0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sticky    <= '0;
      busy_seen <= 1'b0;
      irq_q     <= 1'b0;
    end else begin
      sticky    <= (sticky & ~sticky_clear) | sticky_set;
      busy_seen <= core_busy;
      irq_q     <= (sticky & irq_enable) != 6'h0;
    end
  end

  // ------------------------------------------------------------------------
  // Responses
  // ------------------------------------------------------------------------

  logic [31:0] status_word;
  logic [31:0] read_value;

  assign status_word = sticky_word(sticky) | {29'h0, core_in_reset, busy2, busy1};

  always_comb begin
    read_value = 32'h0;
    case (read_word)
      ADDR_ID:           read_value = ID_VALUE;
      ADDR_STATUS:       read_value = status_word;
      ADDR_IRQ_ENABLE:   read_value = sticky_word(irq_enable);
      ADDR_IMAGE:        read_value = {3'b000, image_height, 3'b000, image_width};
      ADDR_FORMAT:       read_value = {25'h0, format_transform, 1'b0, format_layout};
      ADDR_RESTART:      read_value = {restart_out, restart_in};
      ADDR_TABLE_ADDR:   read_value = {2'b00, table_lane, 1'b0, table_sel, 8'h00, table_index};
      ADDR_TABLE_DATA:   read_value = table_hold;
      ADDR_ERROR:        read_value = error_word;
      ADDR_BUILD_CYCLES: read_value = build_cycles;
      default: begin
        if (read_word[5:2] == ADDR_LANE_CYCLES[5:2]) begin
          read_value = lane_cycles[32*read_word[1:0] +: 32];
        end else if (read_word[5:2] == ADDR_LANE_BLOCKS[5:2]) begin
          read_value = lane_blocks[32*read_word[1:0] +: 32];
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bvalid_q    <= 1'b0;
      bresp_error <= 1'b0;
    end else if (write_go) begin
      bvalid_q    <= 1'b1;
      bresp_error <= write_table_data && table_refused;
    end else if (cfg_bready) begin
      bvalid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rvalid_q    <= 1'b0;
      rresp_error <= 1'b0;
      rdata_q     <= '0;
    end else if (read_go && !read_table_low) begin
      rvalid_q    <= 1'b1;
      rresp_error <= read_table_data && table_refused;
      rdata_q     <= (read_table_data && table_refused) ? 32'h0 : read_value;
    end else if (table_read_ended) begin
      rvalid_q    <= 1'b1;
      rresp_error <= 1'b0;
      rdata_q     <= table_read_data[31:0];
    end else if (table_read_failed) begin
      rvalid_q    <= 1'b1;
      rresp_error <= 1'b1;
      rdata_q     <= 32'h0;
    end else if (cfg_rready) begin
      rvalid_q <= 1'b0;
    end
  end

  // ------------------------------------------------------------------------
  // Port outputs
  // ------------------------------------------------------------------------

  assign cfg_awready = awready_q && rst_n;
  assign cfg_wready  = wready_q && rst_n;
  assign cfg_arready = arready_q && rst_n;
  assign cfg_bvalid  = bvalid_q && rst_n;
  assign cfg_bresp   = bresp_error ? SLVERR : OKAY;
  assign cfg_rvalid  = rvalid_q && rst_n;
  assign cfg_rresp   = rresp_error ? SLVERR : OKAY;
  assign cfg_rdata   = rdata_q;
  assign irq         = irq_q && rst_n;

endmodule
