// ==========================================================================
// builder_walk.sv : canonical codes, HUFFVAL bytes and encode-table writes
// ==========================================================================

module builder_walk (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        abort,
  input  logic        go,
  input  logic        is_ac,
  input  logic        table_class,
  input  logic [7:0]  symbols,
  output logic        x_ce,
  output logic [7:0]  x_addr,
  input  logic        x_rvalid,
  input  logic [63:0] x_rdata,
  output logic        table_valid,
  output logic        table_write,
  output logic [7:0]  table_addr,
  output logic [63:0] table_wdata,
  input  logic        ret_valid,
  input  logic [20:0] ret_class0,
  output logic        byte_valid,
  output logic [7:0]  byte_data,
  output logic        done
);

  // HUFFVAL is the sorted list read backward from the last entry, so the
  // pseudo-symbol at entry 0 is never read. The count of each length is
  // read from the scratch at 176 + length when the codes reach that
  // length. Class 1 codes share encode words with class 0, so each class 1
  // word is read from the lanes first and written back with both halves.
  // Up to PENDING such reads are in flight, and a return takes the table
  // port ahead of a new read.

  localparam int         FIFO_DEPTH = 4;
  localparam int         PENDING    = 4;
  localparam logic [3:0] FINAL_PAGE = 4'b1011;

  // --------------------------------------------------------------------------
  // Symbol and count reads
  // --------------------------------------------------------------------------

  logic       running;
  logic [4:0] length;
  logic [7:0] fetch_position;
  logic [7:0] fifo [FIFO_DEPTH];
  logic [1:0] fifo_head;
  logic [1:0] fifo_tail;
  logic [2:0] fifo_fill;
  logic [2:0] in_flight;
  logic       count_wanted;
  logic       count_asked;
  logic [1:0] count_tags;
  logic       count_arrived;
  logic       symbol_arrived;
  logic       ask_count;
  logic       fetch;
  logic       pop;

  assign ask_count      = running && count_wanted && !count_asked;
  assign fetch          = running && !ask_count && (fetch_position != 8'd0)
                          && ((fifo_fill + in_flight) < 3'(FIFO_DEPTH));
  assign count_arrived  = x_rvalid && count_tags[1];
  assign symbol_arrived = x_rvalid && !count_tags[1];
  assign x_ce           = ask_count || fetch;
  assign x_addr         = ask_count ? {FINAL_PAGE, length[3:0]} : fetch_position;

  always_ff @(posedge clk) begin
    if (!rst_n || abort || go) begin
      fifo_head  <= 2'd0;
      fifo_tail  <= 2'd0;
      fifo_fill  <= 3'd0;
      in_flight  <= 3'd0;
      count_tags <= 2'd0;
    end else begin
      count_tags <= {count_tags[0], ask_count};
      if (symbol_arrived) begin
        fifo[fifo_tail] <= x_rdata[39:32];
        fifo_tail       <= fifo_tail + 2'd1;
      end
      if (pop) begin
        fifo_head <= fifo_head + 2'd1;
      end
      fifo_fill <= fifo_fill + {2'd0, symbol_arrived} - {2'd0, pop};
      in_flight <= in_flight + {2'd0, fetch} - {2'd0, symbol_arrived};
    end
  end

  // --------------------------------------------------------------------------
  // Codes
  // --------------------------------------------------------------------------

  logic [15:0] code;
  logic [7:0]  left;
  logic [7:0]  consumed;
  logic [7:0]  symbol;
  logic [20:0] entry;
  logic        finishing;
  logic        advance;
  logic        port_free;
  logic [28:0] pending [PENDING];
  logic [1:0]  pending_head;
  logic [1:0]  pending_tail;
  logic [2:0]  pending_fill;
  logic        returning;
  logic        ask;

  assign symbol    = fifo[fifo_head];
  assign entry     = {length, code};
  assign port_free = !table_class || (!returning && pending_fill != 3'(PENDING));
  assign finishing = running && (consumed == symbols) && (pending_fill == 3'd0);
  assign advance   = running && !count_wanted && (consumed != symbols) && (left == 8'd0);
  assign pop       = running && !count_wanted && (consumed != symbols) && (left != 8'd0)
                     && (fifo_fill != 3'd0) && port_free;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      running <= 1'b0;
      done    <= 1'b0;
    end else begin
      done <= 1'b0;
      if (go) begin
        running        <= 1'b1;
        fetch_position <= symbols;
        consumed       <= 8'd0;
        length         <= 5'd1;
        code           <= 16'd0;
        count_wanted   <= 1'b1;
        count_asked    <= 1'b0;
      end
      if (fetch) begin
        fetch_position <= fetch_position - 8'd1;
      end
      if (ask_count) begin
        count_asked <= 1'b1;
      end
      if (count_arrived) begin
        left         <= x_rdata[7:0];
        count_wanted <= 1'b0;
        count_asked  <= 1'b0;
      end
      if (advance) begin
        length       <= length + 5'd1;
        code         <= {code[14:0], 1'b0};
        count_wanted <= 1'b1;
      end
      if (pop) begin
        code     <= code + 16'd1;
        left     <= left - 8'd1;
        consumed <= consumed + 8'd1;
      end
      if (finishing) begin
        running <= 1'b0;
        done    <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Class 1 words in flight
  // --------------------------------------------------------------------------

  assign returning = running && ret_valid && (pending_fill != 3'd0);
  assign ask       = pop && table_class;

  always_ff @(posedge clk) begin
    if (!rst_n || abort || go) begin
      pending_head <= 2'd0;
      pending_tail <= 2'd0;
      pending_fill <= 3'd0;
    end else begin
      if (ask) begin
        pending[pending_tail] <= {symbol, entry};
        pending_tail          <= pending_tail + 2'd1;
      end
      if (returning) begin
        pending_head <= pending_head + 2'd1;
      end
      pending_fill <= pending_fill + {2'd0, ask} - {2'd0, returning};
    end
  end

  // --------------------------------------------------------------------------
  // Encode table and HUFFVAL
  // --------------------------------------------------------------------------

  always_comb begin
    table_valid = pop || returning;
    table_write = returning || !table_class;
    table_addr  = returning ? pending[pending_head][28:21] : symbol;
    if (returning) begin
      table_wdata = {11'd0, pending[pending_head][20:0], 11'd0, ret_class0};
    end else begin
      table_wdata = {43'd0, entry};
    end
  end

  assign byte_valid = pop;
  assign byte_data  = is_ac ? symbol : {4'd0, symbol[7:4]};

endmodule
