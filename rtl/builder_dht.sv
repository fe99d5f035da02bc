// ==========================================================================
// builder_dht.sv : DHT segment store and byte output
// ==========================================================================

module builder_dht (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        abort,
  input  logic        restart,
  input  logic        byte_valid,
  input  logic [7:0]  byte_data,
  input  logic        flush,
  input  logic        go,
  input  logic [8:0]  body_bytes,
  output logic        y_ce,
  output logic        y_we,
  output logic [7:0]  y_addr,
  output logic [63:0] y_wdata,
  input  logic        y_rvalid,
  input  logic [63:0] y_rdata,
  output logic [7:0]  dht_data,
  output logic        dht_valid,
  output logic        dht_last,
  input  logic        dht_ready,
  output logic        done
);

  // The segment length is known only once every table is merged, so the
  // body (Tc Th, BITS and HUFFVAL of each table) is packed eight bytes to
  // a word in the bitmap bank from word 204 on, above the sort buffers, and
  // sent after the last table. The packing register then holds the word
  // being sent.

  localparam logic [7:0] BODY_BASE = 8'd204;

  typedef enum logic [1:0] {
    SEND_IDLE,
    SEND_BYTES,
    SEND_FETCH,
    SEND_WAIT
  } send_state_t;

  send_state_t state;
  logic [63:0] pack;
  logic [2:0]  pack_fill;
  logic [5:0]  write_word;
  logic [5:0]  read_word;
  logic [3:0]  send_left;
  logic [9:0]  total_left;
  logic        word_full;
  logic        word_part;
  logic [9:0]  segment_length;
  logic        taken;

  assign word_full      = byte_valid && (pack_fill == 3'd7);
  assign word_part      = flush && (pack_fill != 3'd0);
  assign segment_length = {1'b0, body_bytes} + 10'd2;
  assign taken          = dht_valid && dht_ready;
  assign dht_data       = pack[7:0];

  // --------------------------------------------------------------------------
  // Bitmap bank requests
  // --------------------------------------------------------------------------

  always_comb begin
    y_ce    = word_full || word_part || (state == SEND_FETCH);
    y_we    = (state != SEND_FETCH);
    y_addr  = BODY_BASE + {2'd0, (state == SEND_FETCH) ? read_word : write_word};
    y_wdata = flush ? pack : {byte_data, pack[55:0]};
  end

  // --------------------------------------------------------------------------
  // Packing and output
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      state      <= SEND_IDLE;
      pack_fill  <= 3'd0;
      write_word <= 6'd0;
      dht_valid  <= 1'b0;
      dht_last   <= 1'b0;
      done       <= 1'b0;
    end else begin
      done <= 1'b0;
      if (restart) begin
        pack_fill  <= 3'd0;
        write_word <= 6'd0;
      end

      // Bytes are placed through a decode of pack_fill, not a variable
      // part-select, because a netlist written back from the part-select
      // holds a negative-offset select that some simulators misplace.
      if (byte_valid) begin
        for (int slot = 0; slot < 8; slot++) begin
          if (pack_fill == 3'(slot)) begin
            pack[8 * slot +: 8] <= byte_data;
          end
        end
        pack_fill <= pack_fill + 3'd1;
      end
      if (word_full || word_part) begin
        write_word <= write_word + 6'd1;
      end
      case (state)
        SEND_IDLE: begin
          if (go) begin
            state      <= SEND_BYTES;
            pack       <= {32'd0, segment_length[7:0], 6'd0, segment_length[9:8], 8'hC4, 8'hFF};
            send_left  <= 4'd4;
            total_left <= {1'b0, body_bytes} + 10'd4;
            read_word  <= 6'd0;
            dht_valid  <= 1'b1;
            dht_last   <= 1'b0;
          end
        end
        SEND_BYTES: begin
          if (taken) begin
            total_left <= total_left - 10'd1;
            pack       <= {8'd0, pack[63:8]};
            send_left  <= send_left - 4'd1;
            dht_last   <= (total_left == 10'd2);
            if (total_left == 10'd1) begin
              state     <= SEND_IDLE;
              dht_valid <= 1'b0;
              done      <= 1'b1;
            end else if (send_left == 4'd1) begin
              state     <= SEND_FETCH;
              dht_valid <= 1'b0;
            end
          end
        end
        SEND_FETCH: begin
          state     <= SEND_WAIT;
          read_word <= read_word + 6'd1;
        end
        SEND_WAIT: begin
          if (y_rvalid) begin
            state     <= SEND_BYTES;
            pack      <= y_rdata;
            send_left <= 4'd8;
            dht_valid <= 1'b1;
          end
        end
        default: begin
          state <= SEND_IDLE;
        end
      endcase
    end
  end

endmodule
