// ==========================================================================
// top_assembler.sv : joins DHT bytes and lane intervals into bits_out
// ==========================================================================

module top_assembler (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          dht_start,
  input  logic          pass2_start,
  input  logic          abort,
  input  logic [15:0]   cfg_out_interval,
  input  logic [25:0]   cfg_total_mcus,

  input  logic [7:0]    dht_data,
  input  logic          dht_valid,
  input  logic          dht_last,
  output logic          dht_ready,

  input  logic [3:0]    word_valid,
  output logic [3:0]    word_ready,
  input  logic [127:0]  word_data,
  input  logic [11:0]   word_bytes,
  input  logic [3:0]    word_last,

  output logic [127:0]  bits_out_tdata,
  output logic [15:0]   bits_out_tkeep,
  output logic          bits_out_tlast,
  output logic          bits_out_tvalid,
  input  logic          bits_out_tready,

  output logic          packet_done
);

  typedef enum logic [2:0] {
    IDLE,
    TABLES,
    WORDS,
    MARKER,
    TAIL,
    DRAIN
  } phase_t;

  phase_t        phase;
  logic [2:0]    interval_index;
  logic [26:0]   interval_next;
  logic          interval_final;

  logic [7:0]    pack_byte [16];
  logic [3:0]    fill;

  logic          out_valid_q;
  logic [127:0]  out_data_q;
  logic [15:0]   out_keep_q;
  logic          out_last_q;

  // ------------------------------------------------------------------------
  // Lane words, second stage
  // ------------------------------------------------------------------------

  // Words are fetched in interval order, lane k mod 4 for interval k, into
  // one register slice that the four lanes share. The fetch runs ahead of
  // the markers, so the next lane's words can wait while a marker goes out.
  logic [1:0]    fetch_lane;
  logic          fetching;
  logic          fetch_valid;
  logic          fetch_ready;
  logic          fetch_last;
  logic          lane_valid;
  logic          lane_ready;
  logic [31:0]   lane_data;
  logic [2:0]    lane_bytes;
  logic          lane_last;

  assign fetching    = (phase == WORDS) || (phase == MARKER);
  assign fetch_valid = fetching && word_valid[fetch_lane];
  assign fetch_last  = word_last[fetch_lane];

  always_comb begin
    word_ready = '0;
    word_ready[fetch_lane] = fetching && fetch_ready;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || pass2_start) begin
      fetch_lane <= '0;
    end else if (fetch_valid && fetch_ready && fetch_last) begin
      fetch_lane <= fetch_lane + 2'd1;
    end
  end

  top_slice #(.WIDTH(36)) u_join (
    .clk       (clk),
    .rst_n     (rst_n),
    .flush     (abort),
    .in_valid  (fetch_valid),
    .in_ready  (fetch_ready),
    .in_data   ({fetch_last, word_bytes[3*fetch_lane +: 3], word_data[32*fetch_lane +: 32]}),
    .out_valid (lane_valid),
    .out_ready (lane_ready),
    .out_data  ({lane_last, lane_bytes, lane_data})
  );

  // ------------------------------------------------------------------------
  // Byte source of this cycle
  // ------------------------------------------------------------------------

  logic          take;
  logic          ending;
  logic [2:0]    source_bytes;
  logic [7:0]    source_byte [4];
  logic [4:0]    total;
  logic          full_beat;
  logic          may_flush;

  assign may_flush  = !out_valid_q;

  // The output register must be empty for any byte that completes a beat.
  assign dht_ready  = (phase == TABLES) && may_flush;

  always_comb begin
    source_bytes   = 3'd0;
    ending         = 1'b0;
    take           = 1'b0;
    source_byte[0] = lane_data[7:0];
    source_byte[1] = lane_data[15:8];
    source_byte[2] = lane_data[23:16];
    source_byte[3] = lane_data[31:24];
    case (phase)
      TABLES: begin
        source_byte[0] = dht_data;
        source_bytes   = 3'd1;
        ending         = dht_last;
        take           = dht_valid && may_flush;
      end
      WORDS: begin
        source_bytes   = lane_bytes;
        take           = lane_valid && ((5'(fill) + 5'(lane_bytes) < 5'd16) || may_flush);
      end
      MARKER: begin
        source_byte[0] = 8'hFF;
        source_byte[1] = interval_final ? 8'hD9 : {5'b11010, interval_index};
        source_bytes   = 3'd2;
        ending         = interval_final;
        take           = may_flush || (!interval_final && (fill < 4'd14));
      end
      default: begin
      end
    endcase
  end

  assign lane_ready = (phase == WORDS) && take;

  assign total     = 5'(fill) + 5'(source_bytes);
  assign full_beat = total[4];

  // ------------------------------------------------------------------------
  // Packing
  // ------------------------------------------------------------------------

  // The pack register is a ring of 16 bytes: new bytes land from the fill
  // position on, and those past byte 15 wrap to the start of the next beat.
  logic [7:0]    merged_byte [16];
  logic [3:0]    offset [16];
  logic          flush;
  logic          tail_flush;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      offset[i]      = 4'(i) - fill;
      merged_byte[i] = (4'(i) < fill) ? pack_byte[i] : source_byte[offset[i][1:0]];
    end
  end

  assign flush      = take && (full_beat || ending);
  assign tail_flush = (phase == TAIL) && may_flush;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (take && (5'(offset[i]) < 5'(source_bytes))) begin
        pack_byte[i] <= source_byte[offset[i][1:0]];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      fill <= '0;
    end else if (take) begin
      fill <= (ending && !(full_beat && (total[3:0] != 4'd0))) ? 4'd0 : total[3:0];
    end else if (tail_flush) begin
      fill <= '0;
    end
  end

  // ------------------------------------------------------------------------
  // Output register
  // ------------------------------------------------------------------------

  logic [15:0] thermometer;
  logic [15:0] fill_thermometer;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      thermometer[i]      = 5'(i) < total;
      fill_thermometer[i] = 4'(i) < fill;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      out_valid_q <= 1'b0;
      out_keep_q  <= '0;
      out_last_q  <= 1'b0;
    end else if (flush) begin
      out_valid_q <= 1'b1;
      out_keep_q  <= thermometer;
      out_last_q  <= ending && (total <= 5'd16);
    end else if (tail_flush) begin
      out_valid_q <= 1'b1;
      out_keep_q  <= fill_thermometer;
      out_last_q  <= 1'b1;
    end else if (bits_out_tready) begin
      out_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (flush) begin
        out_data_q[8*i +: 8] <= merged_byte[i];
      end else if (tail_flush) begin
        out_data_q[8*i +: 8] <= pack_byte[i];
      end
    end
  end

  assign bits_out_tdata  = out_data_q;
  assign bits_out_tkeep  = out_keep_q;
  assign bits_out_tlast  = out_last_q;
  assign bits_out_tvalid = out_valid_q && rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_done <= 1'b0;
    end else begin
      packet_done <= out_valid_q && bits_out_tready && out_last_q && !abort;
    end
  end

  // ------------------------------------------------------------------------
  // Phase and interval count
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      phase <= IDLE;
    end else if (dht_start) begin
      phase <= TABLES;
    end else if (pass2_start) begin
      phase <= WORDS;
    end else begin
      case (phase)
        TABLES: begin
          if (take && ending) begin
            phase <= DRAIN;
          end
        end
        WORDS: begin
          if (take && lane_last) begin
            phase <= MARKER;
          end
        end
        MARKER: begin
          if (take && ending) begin
            phase <= (total > 5'd16) ? TAIL : DRAIN;
          end else if (take) begin
            phase <= WORDS;
          end
        end
        TAIL: begin
          if (tail_flush) begin
            phase <= DRAIN;
          end
        end
        DRAIN: begin
          if (out_valid_q && bits_out_tready && out_last_q) begin
            phase <= IDLE;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // interval_final follows interval_next one cycle later, and a marker is
  // never taken in the cycle after the previous one
  always_ff @(posedge clk) begin
    if (pass2_start) begin
      interval_index <= '0;
      interval_next  <= 27'(cfg_out_interval);
    end else if ((phase == MARKER) && take) begin
      interval_index <= interval_index + 3'd1;
      interval_next  <= interval_next + 27'(cfg_out_interval);
    end
  end

  always_ff @(posedge clk) begin
    interval_final <= interval_next >= 27'(cfg_total_mcus);
  end

endmodule
