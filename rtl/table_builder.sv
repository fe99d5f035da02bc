// ==========================================================================
// table_builder.sv : Huffman table build from the merged lane histograms
// ==========================================================================

module table_builder #(
  parameter int TABLE_LATENCY = 3
) (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         start,
  input  logic         abort,
  output logic         busy,
  output logic         done,
  output logic         tbl_valid,
  output logic         tbl_write,
  output logic [2:0]   tbl_sel,
  output logic [7:0]   tbl_addr,
  output logic [63:0]  tbl_wdata,
  input  logic         tbl_rvalid,
  input  logic [255:0] tbl_rdata,
  output logic         bm_ce,
  output logic         bm_we,
  output logic [7:0]   bm_addr,
  output logic [63:0]  bm_wdata,
  input  logic [63:0]  bm_rdata,
  output logic [7:0]   dht_data,
  output logic         dht_valid,
  output logic         dht_last,
  input  logic         dht_ready
);

  // TABLE_LATENCY counts the cycles from a read on tbl_* to its data on
  // tbl_rdata. Every table and buffer request is registered here before it
  // leaves, and read data is registered where it arrives.

  localparam logic [2:0] TABLE_ENCODE    = 3'd3;
  localparam logic [2:0] TABLE_HISTOGRAM = 3'd4;

  typedef enum logic [3:0] {
    BUILD_IDLE,
    BUILD_CLEAR,
    BUILD_MERGE,
    BUILD_SORT,
    BUILD_LENGTHS,
    BUILD_LIMIT,
    BUILD_WALK,
    BUILD_FLUSH,
    BUILD_SEND
  } build_state_t;

  build_state_t phase;

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  logic gated_clk;
  logic clock_enable;

  assign clock_enable = start || (phase != BUILD_IDLE) || done || !rst_n;

  clock_gate u_clock_gate (
    .clk         (clk_core),
    .enable      (clock_enable),
    .test_enable (test_enable),
    .gclk        (gated_clk)
  );

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  logic [1:0] table_index;
  logic       is_ac;
  logic       table_class;
  logic [7:0] clear_addr;
  logic [8:0] symbol_total;
  logic       merge_go;
  logic       sort_go;
  logic       lengths_go;
  logic       limit_go;
  logic       walk_go;
  logic       head_push;
  logic       flush;
  logic       send_go;

  logic       merge_done;
  logic       sort_done;
  logic       lengths_done;
  logic       limit_done;
  logic       walk_done;
  logic       send_done;
  logic [7:0] symbols;

  assign is_ac       = table_index[0];
  assign table_class = table_index[1];

  always_ff @(posedge gated_clk) begin
    if (!rst_n || abort) begin
      phase      <= BUILD_IDLE;
      busy       <= 1'b0;
      done       <= 1'b0;
      merge_go   <= 1'b0;
      sort_go    <= 1'b0;
      lengths_go <= 1'b0;
      limit_go   <= 1'b0;
      walk_go    <= 1'b0;
      head_push  <= 1'b0;
      flush      <= 1'b0;
      send_go    <= 1'b0;
    end else begin
      done       <= 1'b0;
      merge_go   <= 1'b0;
      sort_go    <= 1'b0;
      lengths_go <= 1'b0;
      limit_go   <= 1'b0;
      walk_go    <= 1'b0;
      head_push  <= 1'b0;
      flush      <= 1'b0;
      send_go    <= 1'b0;
      case (phase)
        BUILD_IDLE: begin
          if (start) begin
            phase        <= BUILD_CLEAR;
            busy         <= 1'b1;
            clear_addr   <= 8'd0;
            table_index  <= 2'd0;
            symbol_total <= 9'd0;
          end
        end
        BUILD_CLEAR: begin
          clear_addr <= clear_addr + 8'd1;
          if (clear_addr == 8'd255) begin
            phase    <= BUILD_MERGE;
            merge_go <= 1'b1;
          end
        end
        BUILD_MERGE: begin
          if (merge_done) begin
            phase        <= BUILD_SORT;
            sort_go      <= 1'b1;
            symbol_total <= symbol_total + {1'b0, symbols};
          end
        end
        BUILD_SORT: begin
          if (sort_done) begin
            phase      <= BUILD_LENGTHS;
            lengths_go <= 1'b1;
          end
        end
        BUILD_LENGTHS: begin
          if (lengths_done) begin
            phase     <= BUILD_LIMIT;
            limit_go  <= 1'b1;
            head_push <= 1'b1;
          end
        end
        BUILD_LIMIT: begin
          if (limit_done) begin
            phase   <= BUILD_WALK;
            walk_go <= 1'b1;
          end
        end
        BUILD_WALK: begin
          if (walk_done) begin
            if (table_index == 2'd3) begin
              phase <= BUILD_FLUSH;
              flush <= 1'b1;
            end else begin
              phase       <= BUILD_MERGE;
              merge_go    <= 1'b1;
              table_index <= table_index + 2'd1;
            end
          end
        end
        BUILD_FLUSH: begin
          phase   <= BUILD_SEND;
          send_go <= 1'b1;
        end
        BUILD_SEND: begin
          if (send_done) begin
            phase <= BUILD_IDLE;
            busy  <= 1'b0;
            done  <= 1'b1;
          end
        end
        default: begin
          phase <= BUILD_IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Units
  // --------------------------------------------------------------------------

  logic        x_rvalid;
  logic [63:0] x_rdata;
  logic        y_rvalid;
  logic [63:0] y_rdata;
  logic        ret_valid;

  logic        merge_read_valid;
  logic [7:0]  merge_read_addr;
  logic        entry_valid;
  logic [7:0]  entry_index;
  logic [7:0]  entry_symbol;
  logic [31:0] entry_count;

  builder_merge u_merge (
    .clk          (gated_clk),
    .rst_n        (rst_n),
    .abort        (abort),
    .go           (merge_go),
    .is_ac        (is_ac),
    .table_class  (table_class),
    .read_valid   (merge_read_valid),
    .read_addr    (merge_read_addr),
    .ret_valid    (ret_valid),
    .ret_data     (tbl_rdata),
    .entry_valid  (entry_valid),
    .entry_index  (entry_index),
    .entry_symbol (entry_symbol),
    .entry_count  (entry_count),
    .symbols      (symbols),
    .done         (merge_done)
  );

  logic        sort_x_ce;
  logic        sort_x_we;
  logic [7:0]  sort_x_addr;
  logic [63:0] sort_x_wdata;
  logic        sort_y_ce;
  logic        sort_y_we;
  logic [7:0]  sort_y_addr;
  logic [63:0] sort_y_wdata;

  builder_sort u_sort (
    .clk         (gated_clk),
    .rst_n       (rst_n),
    .abort       (abort),
    .clear       (merge_go),
    .tally_valid (entry_valid),
    .tally_digit (entry_count[2:0]),
    .go          (sort_go),
    .symbols     (symbols),
    .x_ce        (sort_x_ce),
    .x_we        (sort_x_we),
    .x_addr      (sort_x_addr),
    .x_wdata     (sort_x_wdata),
    .y_ce        (sort_y_ce),
    .y_we        (sort_y_we),
    .y_addr      (sort_y_addr),
    .y_wdata     (sort_y_wdata),
    .x_rvalid    (x_rvalid),
    .x_rdata     (x_rdata),
    .y_rvalid    (y_rvalid),
    .y_rdata     (y_rdata),
    .done        (sort_done)
  );

  logic        lengths_x_ce;
  logic        lengths_x_we;
  logic [7:0]  lengths_x_addr;
  logic [63:0] lengths_x_wdata;
  logic        lengths_y_ce;
  logic        lengths_y_we;
  logic [7:0]  lengths_y_addr;
  logic [63:0] lengths_y_wdata;
  logic [5:0]  max_length;

  builder_lengths u_lengths (
    .clk        (gated_clk),
    .rst_n      (rst_n),
    .abort      (abort),
    .go         (lengths_go),
    .symbols    (symbols),
    .x_ce       (lengths_x_ce),
    .x_we       (lengths_x_we),
    .x_addr     (lengths_x_addr),
    .x_wdata    (lengths_x_wdata),
    .y_ce       (lengths_y_ce),
    .y_we       (lengths_y_we),
    .y_addr     (lengths_y_addr),
    .y_wdata    (lengths_y_wdata),
    .x_rvalid   (x_rvalid),
    .x_rdata    (x_rdata),
    .y_rvalid   (y_rvalid),
    .y_rdata    (y_rdata),
    .max_length (max_length),
    .done       (lengths_done)
  );

  logic        limit_x_ce;
  logic        limit_x_we;
  logic [7:0]  limit_x_addr;
  logic [63:0] limit_x_wdata;
  logic        bits_valid;
  logic [7:0]  bits_value;

  builder_limit u_limit (
    .clk        (gated_clk),
    .rst_n      (rst_n),
    .abort      (abort),
    .go         (limit_go),
    .max_length (max_length),
    .x_ce       (limit_x_ce),
    .x_we       (limit_x_we),
    .x_addr     (limit_x_addr),
    .x_wdata    (limit_x_wdata),
    .x_rvalid   (x_rvalid),
    .x_rdata    (x_rdata),
    .bits_valid (bits_valid),
    .bits_value (bits_value),
    .done       (limit_done)
  );

  logic        walk_x_ce;
  logic [7:0]  walk_x_addr;
  logic        walk_table_valid;
  logic        walk_table_write;
  logic [7:0]  walk_table_addr;
  logic [63:0] walk_table_wdata;
  logic        walk_byte_valid;
  logic [7:0]  walk_byte_data;

  builder_walk u_walk (
    .clk         (gated_clk),
    .rst_n       (rst_n),
    .abort       (abort),
    .go          (walk_go),
    .is_ac       (is_ac),
    .table_class (table_class),
    .symbols     (symbols),
    .x_ce        (walk_x_ce),
    .x_addr      (walk_x_addr),
    .x_rvalid    (x_rvalid),
    .x_rdata     (x_rdata),
    .table_valid (walk_table_valid),
    .table_write (walk_table_write),
    .table_addr  (walk_table_addr),
    .table_wdata (walk_table_wdata),
    .ret_valid   (ret_valid),
    .ret_class0  (tbl_rdata[20:0]),
    .byte_valid  (walk_byte_valid),
    .byte_data   (walk_byte_data),
    .done        (walk_done)
  );

  logic        byte_valid;
  logic [7:0]  byte_data;
  logic [8:0]  body_bytes;
  logic        dht_y_ce;
  logic        dht_y_we;
  logic [7:0]  dht_y_addr;
  logic [63:0] dht_y_wdata;

  // Tc Th leads each table, then its 16 counts and its symbols.
  always_comb begin
    byte_valid = head_push;
    byte_data  = {3'd0, is_ac, 3'd0, table_class};
    if (phase == BUILD_LIMIT && bits_valid) begin
      byte_valid = 1'b1;
      byte_data  = bits_value;
    end
    if (phase == BUILD_WALK && walk_byte_valid) begin
      byte_valid = 1'b1;
      byte_data  = walk_byte_data;
    end
  end

  assign body_bytes = symbol_total + 9'd68;

  builder_dht u_dht (
    .clk        (gated_clk),
    .rst_n      (rst_n),
    .abort      (abort),
    .restart    (merge_go && table_index == 2'd0),
    .byte_valid (byte_valid),
    .byte_data  (byte_data),
    .flush      (flush),
    .go         (send_go),
    .body_bytes (body_bytes),
    .y_ce       (dht_y_ce),
    .y_we       (dht_y_we),
    .y_addr     (dht_y_addr),
    .y_wdata    (dht_y_wdata),
    .y_rvalid   (y_rvalid),
    .y_rdata    (y_rdata),
    .dht_data   (dht_data),
    .dht_valid  (dht_valid),
    .dht_last   (dht_last),
    .dht_ready  (dht_ready),
    .done       (send_done)
  );

  // --------------------------------------------------------------------------
  // Request selection
  // --------------------------------------------------------------------------

  logic        x_ce;
  logic        x_we;
  logic [7:0]  x_addr;
  logic [63:0] x_wdata;
  logic        y_ce;
  logic        y_we;
  logic [7:0]  y_addr;
  logic [63:0] y_wdata;
  logic        table_valid;
  logic        table_write;
  logic [2:0]  table_sel;
  logic [7:0]  table_addr;
  logic [63:0] table_wdata;

  always_comb begin
    x_ce    = 1'b0;
    x_we    = 1'b0;
    x_addr  = 8'd0;
    x_wdata = 64'd0;
    case (phase)
      BUILD_SORT: begin
        x_ce    = sort_x_ce;
        x_we    = sort_x_we;
        x_addr  = sort_x_addr;
        x_wdata = sort_x_wdata;
      end
      BUILD_LENGTHS: begin
        x_ce    = lengths_x_ce;
        x_we    = lengths_x_we;
        x_addr  = lengths_x_addr;
        x_wdata = lengths_x_wdata;
      end
      BUILD_LIMIT: begin
        x_ce    = limit_x_ce;
        x_we    = limit_x_we;
        x_addr  = limit_x_addr;
        x_wdata = limit_x_wdata;
      end
      BUILD_WALK: begin
        x_ce    = walk_x_ce;
        x_addr  = walk_x_addr;
      end
      default: begin
      end
    endcase
  end

  always_comb begin
    y_ce    = dht_y_ce;
    y_we    = dht_y_we;
    y_addr  = dht_y_addr;
    y_wdata = dht_y_wdata;
    if (phase == BUILD_MERGE) begin
      y_ce    = entry_valid;
      y_we    = 1'b1;
      y_addr  = entry_index;
      y_wdata = {24'd0, entry_symbol, entry_count};
    end
    if (phase == BUILD_SORT) begin
      y_ce    = sort_y_ce;
      y_we    = sort_y_we;
      y_addr  = sort_y_addr;
      y_wdata = sort_y_wdata;
    end
    if (phase == BUILD_LENGTHS) begin
      y_ce    = lengths_y_ce;
      y_we    = lengths_y_we;
      y_addr  = lengths_y_addr;
      y_wdata = lengths_y_wdata;
    end
  end

  always_comb begin
    table_valid = 1'b0;
    table_write = 1'b1;
    table_sel   = TABLE_ENCODE;
    table_addr  = clear_addr;
    table_wdata = 64'd0;
    case (phase)
      BUILD_CLEAR: begin
        table_valid = 1'b1;
      end
      BUILD_MERGE: begin
        table_valid = merge_read_valid;
        table_write = 1'b0;
        table_sel   = TABLE_HISTOGRAM;
        table_addr  = merge_read_addr;
      end
      BUILD_WALK: begin
        table_valid = walk_table_valid;
        table_write = walk_table_write;
        table_addr  = walk_table_addr;
        table_wdata = walk_table_wdata;
      end
      default: begin
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Request registers and read returns
  // --------------------------------------------------------------------------

  logic                     x_ce_q;
  logic                     x_we_q;
  logic [7:0]               x_addr_q;
  logic [39:0]              x_wdata_q;
  logic [20:0]              table_high_q;
  logic [20:0]              table_low_q;
  logic [TABLE_LATENCY-1:0] table_reads;

  always_ff @(posedge gated_clk) begin
    if (!rst_n || abort) begin
      x_ce_q      <= 1'b0;
      bm_ce       <= 1'b0;
      tbl_valid   <= 1'b0;
      x_rvalid    <= 1'b0;
      y_rvalid    <= 1'b0;
      table_reads <= '0;
    end else begin
      x_ce_q      <= x_ce;
      bm_ce       <= y_ce;
      tbl_valid   <= table_valid;
      x_rvalid    <= x_ce_q && !x_we_q;
      y_rvalid    <= bm_ce && !bm_we;
      table_reads <= (table_reads << 1) | TABLE_LATENCY'(tbl_valid && !tbl_write);
    end
  end

  // Entries fill the low 40 bits of a scratch word, and encode words hold
  // 21 bits in each half.
  always_ff @(posedge gated_clk) begin
    x_we_q       <= x_we;
    x_addr_q     <= x_addr;
    x_wdata_q    <= x_wdata[39:0];
    bm_we        <= y_we;
    bm_addr      <= y_addr;
    bm_wdata     <= y_wdata;
    tbl_write    <= table_write;
    tbl_sel      <= table_sel;
    tbl_addr     <= table_addr;
    table_high_q <= table_wdata[52:32];
    table_low_q  <= table_wdata[20:0];
  end

  assign tbl_wdata = {11'd0, table_high_q, 11'd0, table_low_q};
  assign y_rdata   = bm_rdata;
  assign ret_valid = table_reads[TABLE_LATENCY-1];

  // Read returns are timed here by TABLE_LATENCY, so a read still in flight
  // at an abort is dropped.

  // --------------------------------------------------------------------------
  // Scratch
  // --------------------------------------------------------------------------

  mem_256x64 u_scratch (
    .clk   (gated_clk),
    .ce    (x_ce_q),
    .we    (x_we_q),
    .addr  (x_addr_q),
    .wdata ({24'd0, x_wdata_q}),
    .rdata (x_rdata)
  );

endmodule
