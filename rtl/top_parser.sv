// ==========================================================================
// top_parser.sv : steers input chunks to the lanes and checks markers
// ==========================================================================

module top_parser (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          pass1_start,
  input  logic          active,
  input  logic [15:0]   cfg_in_interval,
  input  logic [25:0]   cfg_total_mcus,

  input  logic [127:0]  bits_in_tdata,
  input  logic [15:0]   bits_in_tkeep,
  input  logic [1:0]    bits_in_tdest,
  input  logic          bits_in_tlast,
  input  logic          bits_in_tvalid,
  output logic          bits_in_tready,
  output logic [3:0]    bits_in_space,

  input  logic [3:0]    lane_space,

  output logic [3:0]    word_valid,
  input  logic [3:0]    word_ready,
  output logic [127:0]  word_data,
  output logic [11:0]   word_bytes,
  output logic [3:0]    word_last,

  output logic          err_valid,
  output logic [7:0]    err_code,
  output logic [1:0]    err_lane,
  output logic [15:0]   err_interval
);

  localparam logic [7:0] CODE_WRONG_MARKER = 8'h10;
  localparam logic [7:0] CODE_NO_INTERVAL  = 8'h11;
  localparam logic [7:0] EOI_CODE          = 8'hD9;
  localparam int         QUIET_CYCLES      = 15;

  // marker code and flag describe the beat's last two bytes
  typedef struct packed {
    logic [7:0]   code;
    logic         marker;
    logic         last;
    logic [3:0]   count;
    logic [127:0] data;
  } beat_t;

  // two-beat queue shared by the lanes
  beat_t        queue [2];
  logic [1:0]   queue_lane [2];
  logic         queue_write;
  logic         queue_read;
  logic [1:0]   queue_count;
  beat_t        head;
  logic [1:0]   head_lane;

  // one beat per lane being cut into words
  beat_t        slot [4];
  logic [3:0]   slot_valid;
  logic [1:0]   word_index [4];
  logic [7:0]   prev_byte [4];
  logic [3:0]   in_chunk;
  logic [3:0]   dropping;
  logic [3:0]   hold;
  logic [3:0]   quiet_count [4];

  // interval tracking
  logic [25:0]  interval_length;
  logic [25:0]  final_start;
  logic         single_interval;
  logic [27:0]  interval_start [4];
  logic [13:0]  interval_round [4];
  logic [15:0]  interval_index [4];
  logic [3:0]   interval_left;
  logic [3:0]   interval_final;

  logic         tready_q;
  logic [3:0]   space_q;

  // ------------------------------------------------------------------------
  // Beat intake
  // ------------------------------------------------------------------------

  logic         accept;
  logic [15:0]  last_onehot;
  logic [14:0]  before_onehot;
  logic [7:0]   last_byte;
  logic [7:0]   before_byte;
  logic [3:0]   last_position;

  assign accept = bits_in_tvalid && tready_q;

  // tkeep is contiguous from bit 0, so the last byte is where it ends
  always_comb begin
    for (int i = 0; i < 15; i++) begin
      last_onehot[i] = bits_in_tkeep[i] && !bits_in_tkeep[i+1];
    end
    last_onehot[15] = bits_in_tkeep[15];
    for (int i = 0; i < 14; i++) begin
      before_onehot[i] = bits_in_tkeep[i+1] && !bits_in_tkeep[i+2];
    end
    before_onehot[14] = bits_in_tkeep[15];
  end

  always_comb begin
    last_byte     = '0;
    last_position = '0;
    for (int i = 0; i < 16; i++) begin
      last_byte     = last_byte | ({8{last_onehot[i]}} & bits_in_tdata[8*i +: 8]);
      last_position = last_position | ({4{last_onehot[i]}} & 4'(i));
    end
  end

  // a one-byte beat pairs with the lane's previous byte
  always_comb begin
    before_byte = bits_in_tkeep[1] ? 8'h00 : prev_byte[bits_in_tdest];
    for (int i = 0; i < 15; i++) begin
      before_byte = before_byte | ({8{before_onehot[i]}} & bits_in_tdata[8*i +: 8]);
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      queue_lane[queue_write]   <= bits_in_tdest;
      queue[queue_write].code   <= last_byte;
      queue[queue_write].marker <= (before_byte == 8'hFF) && (last_byte != 8'h00) && (last_byte != 8'hFF);
      queue[queue_write].last   <= bits_in_tlast;
      queue[queue_write].count  <= last_position;
      queue[queue_write].data   <= bits_in_tdata;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      if (pass1_start) begin
        prev_byte[j] <= '0;
      end else if (accept && (bits_in_tdest == 2'(j))) begin
        prev_byte[j] <= last_byte;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Queue to lane slots
  // ------------------------------------------------------------------------

  logic [3:0]   drop;
  logic [3:0]   final_word;
  logic [3:0]   step;
  logic [3:0]   pop;
  logic [3:0]   closing;
  logic [3:0]   wrong_marker;
  logic [3:0]   no_interval;
  logic [3:0]   slot_ready;
  logic [7:0]   expected_code [4];
  logic         move;
  logic [1:0]   queue_count_next;

  assign head             = queue[queue_read];
  assign head_lane        = queue_lane[queue_read];
  assign move             = (queue_count != 2'd0) && (!slot_valid[head_lane] || pop[head_lane]);
  assign queue_count_next = queue_count + 2'(accept) - 2'(move);

  always_ff @(posedge clk) begin
    if (!rst_n || !active) begin
      queue_count <= '0;
      queue_write <= 1'b0;
      queue_read  <= 1'b0;
    end else begin
      queue_count <= queue_count_next;
      if (accept) begin
        queue_write <= !queue_write;
      end
      if (move) begin
        queue_read <= !queue_read;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      if (move && (head_lane == 2'(j))) begin
        slot[j] <= head;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Word serializers
  // ------------------------------------------------------------------------

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      slot_ready[j]    = slot_valid[j] && !hold[j];
      drop[j]          = in_chunk[j] ? dropping[j] : !interval_left[j];
      final_word[j]    = (word_index[j] == slot[j].count[3:2]);
      step[j]          = slot_ready[j] && (drop[j] || word_ready[j]);
      pop[j]           = step[j] && (drop[j] || final_word[j]);
      closing[j]       = pop[j] && !drop[j] && slot[j].last && slot[j].marker;
      expected_code[j] = interval_final[j] ? EOI_CODE : {5'b11010, interval_index[j][2:0]};
      wrong_marker[j]  = closing[j] && (slot[j].code != expected_code[j]);
      no_interval[j]   = slot_ready[j] && !in_chunk[j] && !interval_left[j];
    end
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      word_valid[j]         = slot_ready[j] && !drop[j];
      word_data[32*j +: 32] = slot[j].data[32*word_index[j] +: 32];
      word_bytes[3*j +: 3]  = final_word[j] ? 3'(slot[j].count[1:0]) + 3'd1 : 3'd4;
      word_last[j]          = final_word[j] && slot[j].last && slot[j].marker;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !active) begin
      for (int j = 0; j < 4; j++) begin
        word_index[j] <= '0;
      end
      slot_valid <= '0;
      in_chunk   <= '0;
      dropping   <= '0;
    end else begin
      for (int j = 0; j < 4; j++) begin
        if (move && (head_lane == 2'(j))) begin
          slot_valid[j] <= 1'b1;
        end else if (pop[j]) begin
          slot_valid[j] <= 1'b0;
        end
        if (pop[j]) begin
          word_index[j] <= '0;
          in_chunk[j]   <= !slot[j].last;
          dropping[j]   <= drop[j] && !slot[j].last;
        end else if (step[j]) begin
          word_index[j] <= word_index[j] + 2'd1;
          in_chunk[j]   <= 1'b1;
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Interval tracking
  // ------------------------------------------------------------------------

  // R = 0 makes the scan one interval, which is the same as R = total.
  // An interval is the last one when it starts at or after final_start.
  always_ff @(posedge clk) begin
    interval_length <= (cfg_in_interval == 16'd0) ? cfg_total_mcus : 26'(cfg_in_interval);
    single_interval <= interval_length >= cfg_total_mcus;
    final_start     <= cfg_total_mcus - interval_length;
  end

  // The flags follow the counters one cycle later, so a lane holds for one
  // cycle after every change of its interval.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= '0;
    end else begin
      hold <= {4{pass1_start}} | closing;
    end
  end

  // lane j holds intervals j, j + 4 and so on
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      interval_index[j] = {interval_round[j], 2'(j)};
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      interval_left[j]  <= interval_start[j] < 28'(cfg_total_mcus);
      interval_final[j] <= single_interval || (interval_start[j] >= 28'(final_start));
    end
  end

  always_ff @(posedge clk) begin
    if (pass1_start) begin
      interval_start[0] <= '0;
      interval_start[1] <= 28'(interval_length);
      interval_start[2] <= 28'({interval_length, 1'b0});
      interval_start[3] <= 28'(interval_length) + 28'({interval_length, 1'b0});
      for (int j = 0; j < 4; j++) begin
        interval_round[j] <= '0;
      end
    end else begin
      for (int j = 0; j < 4; j++) begin
        if (closing[j]) begin
          interval_start[j] <= interval_start[j] + 28'({interval_length, 2'b00});
          interval_round[j] <= interval_round[j] + 14'd1;
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Errors
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_valid <= 1'b0;
    end else begin
      err_valid <= active && ((wrong_marker | no_interval) != 4'b0000);
    end
  end

  logic err_missing;

  always_ff @(posedge clk) begin
    for (int j = 3; j >= 0; j--) begin
      if (wrong_marker[j] || no_interval[j]) begin
        err_missing  <= no_interval[j];
        err_lane     <= 2'(j);
        err_interval <= interval_index[j];
      end
    end
  end

  assign err_code = err_missing ? CODE_NO_INTERVAL : CODE_WRONG_MARKER;

  // ------------------------------------------------------------------------
  // Ready and space
  // ------------------------------------------------------------------------

  // Ready is registered, so it is raised only while the queue can take one
  // more beat after this edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tready_q <= 1'b0;
    end else begin
      tready_q <= active && (queue_count_next <= 2'd1);
    end
  end

  // Space waits until the lane's own space flag has seen the last word sent.
  logic [3:0] lane_busy;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      lane_busy[j] = slot_valid[j]
                  || (accept && (bits_in_tdest == 2'(j)))
                  || ((queue_count != 2'd0) && (queue_lane[queue_read] == 2'(j)))
                  || ((queue_count == 2'd2) && (queue_lane[!queue_read] == 2'(j)));
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      if (!rst_n || !active || lane_busy[j]) begin
        quiet_count[j] <= '0;
      end else if (quiet_count[j] != 4'(QUIET_CYCLES)) begin
        quiet_count[j] <= quiet_count[j] + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      space_q <= '0;
    end else begin
      for (int j = 0; j < 4; j++) begin
        space_q[j] <= active && lane_space[j] && (quiet_count[j] == 4'(QUIET_CYCLES));
      end
    end
  end

  assign bits_in_tready = tready_q && rst_n;
  assign bits_in_space  = space_q & {4{rst_n}};

endmodule
