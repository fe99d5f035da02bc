// ==========================================================================
// hub_dealer.sv : output intervals from coef_in into lane quarters
// ==========================================================================

module hub_dealer (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         stop,
  input  logic         start,
  input  logic [2:0]   cfg_layout,
  input  logic [25:0]  cfg_total_mcus,
  input  logic [15:0]  cfg_out_interval,

  input  logic [255:0] coef_in_tdata,
  input  logic         coef_in_tvalid,
  output logic         coef_in_tready,

  // closes held at the edge
  input  logic [3:0]   close_valid,
  input  logic [3:0]   close_tile,

  // banks
  input  logic [7:0]   phase_hot,
  output logic         port_ce,
  output logic [7:0]   port_addr,
  output logic [127:0] port_wdata,

  output logic         grant_valid,
  output logic [1:0]   grant_lane,
  output logic         grant_tile,
  output logic [5:0]   grant_blocks,
  output logic         pass2_dealt
);

  typedef enum logic [2:0] {
    IDLE,
    SIZE,
    COUNT,
    CLAIM,
    WRITE,
    NEXT
  } state_t;

  logic [2:0]   luma_blocks;
  logic [2:0]   mcu_blocks;

  logic         accept;
  logic [2:0]   beat;
  logic [2:0]   beat_next;
  logic         entry_clk;
  logic [255:0] entry;
  logic         entry_valid;
  logic         entry_valid_next;
  logic [2:0]   input_block;
  logic [25:0]  input_mcus_left;
  logic         input_open;
  logic         input_open_next;
  logic         mcu_received;

  state_t       state;
  logic [2:0]   interval;
  logic [25:0]  mcus_left;
  logic [5:0]   interval_mcus;
  logic [5:0]   interval_blocks;
  logic         final_interval;
  logic [4:0]   slot;
  logic [2:0]   next_row;
  logic [7:0]   busy;
  logic [5:0]   blocks_product;

  logic         odd_row;
  logic         write_now;
  logic         write_even;
  logic         block_end;
  logic         interval_end;

  // ------------------------------------------------------------------------
  // Layout
  // ------------------------------------------------------------------------

  assign luma_blocks = cfg_layout == 3'd4 ? 3'd4 : (cfg_layout == 3'd2 || cfg_layout == 3'd3 ? 3'd2 : 3'd1);
  assign mcu_blocks  = luma_blocks + (cfg_layout != 3'd0 ? 3'd2 : 3'd0);

  // ------------------------------------------------------------------------
  // Input beats
  // ------------------------------------------------------------------------

  // Beat 0 of each block is the header, which is taken and dropped. A data
  // beat waits in the entry register until the rotation brings its two rows.
  assign accept           = coef_in_tvalid && coef_in_tready;
  assign beat_next        = accept ? (beat == 3'd4 ? 3'd0 : beat + 3'd1) : beat;
  assign entry_valid_next = (accept && beat != 3'd0) || (entry_valid && !(write_now && next_row[0]));
  assign mcu_received     = accept && beat == 3'd4 && input_block == mcu_blocks - 3'd1;
  assign input_open_next  = start ? cfg_total_mcus != 26'd0 : input_open && !(mcu_received && input_mcus_left == 26'd1);

  always_ff @(posedge clk_core) begin
    if (!rst_n || stop || start) begin
      beat        <= 3'd0;
      entry_valid <= 1'b0;
      input_block <= 3'd0;
    end else begin
      beat        <= beat_next;
      entry_valid <= entry_valid_next;
      if (accept && beat == 3'd4) begin
        input_block <= mcu_received ? 3'd0 : input_block + 3'd1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (start) begin
      input_mcus_left <= cfg_total_mcus;
    end else if (mcu_received) begin
      input_mcus_left <= input_mcus_left - 26'd1;
    end
  end

  // The ready is a register: it opens for a header, for an empty entry, or
  // when the entry's second row goes to its bank in the next cycle.
  always_ff @(posedge clk_core) begin
    if (!rst_n || stop) begin
      input_open     <= 1'b0;
      coef_in_tready <= 1'b0;
    end else begin
      input_open     <= input_open_next;
      coef_in_tready <= input_open_next && !start && (beat_next == 3'd0 || !entry_valid_next || write_even);
    end
  end

  clock_gate u_entry_gate (
    .clk         (clk_core),
    .enable      (accept && beat != 3'd0),
    .test_enable (test_enable),
    .gclk        (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry <= coef_in_tdata;
  end

  // ------------------------------------------------------------------------
  // Interval size
  // ------------------------------------------------------------------------

  always_comb begin
    case (mcu_blocks)
      3'd3:    blocks_product = {interval_mcus[4:0], 1'b0} + interval_mcus;
      3'd4:    blocks_product = {interval_mcus[3:0], 2'b00};
      3'd6:    blocks_product = {interval_mcus[3:0], 2'b00} + {interval_mcus[4:0], 1'b0};
      default: blocks_product = interval_mcus;
    endcase
  end

  // ------------------------------------------------------------------------
  // Row writes
  // ------------------------------------------------------------------------

  // Interval k goes to lane k mod 4 and tile (k / 4) mod 2, which together
  // are the low three bits of k. Row r of a block is written when the dealer
  // meets bank r, and a beat that is late waits one rotation.
  assign write_now    = state == WRITE && phase_hot[3'(next_row + 3'd4)] && (next_row[0] || entry_valid);
  assign write_even   = write_now && !next_row[0];
  assign block_end    = write_now && next_row == 3'd7;
  assign interval_end = block_end && {1'b0, slot} == interval_blocks - 6'd1;

  // The half of the entry follows the rotation rather than next_row, which
  // keeps the 128-bit select off the write control.
  assign odd_row = phase_hot[1] | phase_hot[3] | phase_hot[5] | phase_hot[7];

  assign port_ce    = write_now;
  assign port_addr  = {interval, slot};
  assign port_wdata = odd_row ? entry[255:128] : entry[127:0];

  always_ff @(posedge clk_core) begin
    if (!rst_n || stop) begin
      state       <= IDLE;
      pass2_dealt <= 1'b0;
    end else if (start) begin
      state       <= SIZE;
      pass2_dealt <= 1'b0;
    end else begin
      case (state)
        SIZE: begin
          state <= COUNT;
        end

        COUNT: begin
          state <= CLAIM;
        end

        CLAIM: begin
          if (!busy[interval]) begin
            state <= WRITE;
          end
        end

        WRITE: begin
          if (interval_end) begin
            state <= NEXT;
          end
        end

        NEXT: begin
          if (final_interval) begin
            state       <= IDLE;
            pass2_dealt <= 1'b1;
          end else begin
            state <= SIZE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk_core) begin
    if (start) begin
      interval  <= 3'd0;
      mcus_left <= cfg_total_mcus;
    end else if (state == NEXT) begin
      interval  <= interval + 3'd1;
      mcus_left <= mcus_left - 26'(interval_mcus);
    end
  end

  always_ff @(posedge clk_core) begin
    if (state == SIZE) begin
      final_interval <= !(mcus_left > 26'(cfg_out_interval));
      if (mcus_left < 26'(cfg_out_interval)) begin
        interval_mcus <= mcus_left[5:0];
      end else begin
        interval_mcus <= cfg_out_interval[5:0];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (state == COUNT) begin
      interval_blocks <= blocks_product;
    end
  end

  always_ff @(posedge clk_core) begin
    if (state == CLAIM) begin
      slot     <= 5'd0;
      next_row <= 3'd0;
    end else if (write_now) begin
      next_row <= next_row + 3'd1;
      if (block_end) begin
        slot <= slot + 5'd1;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Quarter ownership
  // ------------------------------------------------------------------------

  // A quarter is busy from its claim until the lane's close for it.
  always_ff @(posedge clk_core) begin
    if (!rst_n || stop || start) begin
      busy <= 8'd0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (close_valid[lane]) begin
          busy[{close_tile[lane], 2'(lane)}] <= 1'b0;
        end
      end
      if (state == CLAIM && !busy[interval]) begin
        busy[interval] <= 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Grants
  // ------------------------------------------------------------------------

  // The grant reaches the lane port a cycle after the last row meets its
  // bank pins.
  always_ff @(posedge clk_core) begin
    if (!rst_n || stop) begin
      grant_valid <= 1'b0;
    end else begin
      grant_valid <= interval_end;
    end
  end

  always_ff @(posedge clk_core) begin
    if (interval_end) begin
      grant_lane   <= interval[1:0];
      grant_tile   <= interval[2];
      grant_blocks <= interval_blocks;
    end
  end

endmodule
