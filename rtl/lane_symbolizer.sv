// ==========================================================================
// lane_symbolizer.sv : pass-1 symbol counts in the histogram macro
// ==========================================================================

module lane_symbolizer (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,

  input  logic         clear_start,
  output logic         clearing,
  output logic         idle,

  input  logic         sym_valid,
  output logic         sym_ready,
  input  logic         sym_class,
  input  logic [3:0]   sym_dc_size,
  input  logic [63:0]  sym_bitmap,
  input  logic [255:0] sym_sizes,

  input  logic         tbl_valid,
  input  logic         tbl_write,
  input  logic [2:0]   tbl_sel,
  input  logic [7:0]   tbl_addr,
  input  logic [63:0]  tbl_wdata,
  output logic         tbl_rvalid,
  output logic [63:0]  tbl_rdata
);

  localparam logic [2:0] TABLE_HISTOGRAM = 3'd4;

  localparam logic [1:0] KIND_SYMBOL = 2'd0;
  localparam logic [1:0] KIND_ZRL    = 2'd1;
  localparam logic [1:0] KIND_EOB    = 2'd2;
  localparam logic [1:0] KIND_DC     = 2'd3;

  // Even cycles read the macro and odd cycles write it, so one count
  // takes two cycles. phase is 0 in even cycles.
  logic         phase;

  logic [7:0]   clear_addr;

  logic         load;
  logic         block_valid;
  logic         dc_pending;
  logic         block_class;
  logic [3:0]   block_dc_size;
  logic [255:0] zigzag_sizes;
  logic [3:0]   sizes [1:63];
  logic [63:0]  zigzag_bitmap;
  logic         sizes_clk;

  logic         walker_busy;
  logic         walker_step;
  logic [1:0]   walker_kind;
  logic [3:0]   walker_run;
  logic [5:0]   walker_position;

  logic         symbol_valid;
  logic [1:0]   symbol_kind;
  logic [3:0]   symbol_run;
  logic [5:0]   symbol_position;
  logic         symbol_class;
  logic [3:0]   symbol_dc_size;
  logic [7:0]   symbol_addr;

  logic         issue_valid;
  logic [7:0]   issue_addr;
  logic         issue_class;

  logic         read_valid;
  logic [7:0]   read_addr;
  logic         read_class;

  logic         modify_valid;
  logic [7:0]   modify_addr;
  logic         modify_class;
  logic [63:0]  count_word;

  logic         write_valid;
  logic [7:0]   write_addr;
  logic [63:0]  write_word;

  logic [63:0]  source_word;
  logic [31:0]  source_count;
  logic [32:0]  incremented;
  logic [31:0]  new_count;
  logic [63:0]  new_word;

  logic         table_hit;
  logic         table_read;
  logic         mem_ce;
  logic         mem_we;
  logic [7:0]   mem_addr;
  logic [63:0]  mem_wdata;
  logic [63:0]  mem_rdata;

  // ------------------------------------------------------------------------
  // Phase and clear
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // Clear, one word a cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      clearing   <= 1'b0;
      clear_addr <= 8'd0;
    end else if (clear_start) begin
      clearing   <= 1'b1;
      clear_addr <= 8'd0;
    end else if (clearing) begin
      clearing   <= clear_addr != 8'hFF;
      clear_addr <= clear_addr + 8'd1;
    end
  end

  // ------------------------------------------------------------------------
  // Block copy
  // ------------------------------------------------------------------------

  // The copy is taken in the odd cycle after the last step of the block
  // before it, so the next DC count follows without a gap.
  assign sym_ready = ~clearing & (~block_valid | (phase & ~dc_pending & ~walker_busy));
  assign load      = sym_valid & sym_ready;

  lane_zigzag #(.WIDTH(1)) u_bitmap_order (
    .natural_order (sym_bitmap),
    .zigzag_order  (zigzag_bitmap)
  );

  lane_zigzag #(.WIDTH(4)) u_sizes_order (
    .natural_order (sym_sizes),
    .zigzag_order  (zigzag_sizes)
  );

  clock_gate u_sizes_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_enable),
    .gclk        (sizes_clk)
  );

  always_ff @(posedge sizes_clk) begin
    for (int position = 1; position < 64; position++) begin
      sizes[position] <= zigzag_sizes[4*position +: 4];
    end
    block_class   <= sym_class;
    block_dc_size <= sym_dc_size;
  end

  always_ff @(posedge clk) begin
    if (reset || clear_start) begin
      block_valid <= 1'b0;
      dc_pending  <= 1'b0;
    end else if (load) begin
      block_valid <= 1'b1;
      dc_pending  <= 1'b1;
    end else if (!phase) begin
      dc_pending <= 1'b0;
    end else if (!dc_pending && !walker_busy) begin
      block_valid <= 1'b0;
    end
  end

  // ------------------------------------------------------------------------
  // Symbols, one each even cycle
  // ------------------------------------------------------------------------

  assign walker_step = ~phase & block_valid & ~dc_pending & walker_busy;

  lane_walker u_walker (
    .clk        (clk),
    .reset      (reset | clear_start),
    .load       (load),
    .load_flags (zigzag_bitmap[63:1]),
    .step       (walker_step),
    .busy       (walker_busy),
    .kind       (walker_kind),
    .run        (walker_run),
    .position   (walker_position)
  );

  always_ff @(posedge clk) begin
    if (reset || clear_start) begin
      symbol_valid <= 1'b0;
    end else if (!phase) begin
      symbol_valid <= block_valid & (dc_pending | walker_busy);
    end
  end

  always_ff @(posedge clk) begin
    if (!phase) begin
      symbol_kind     <= dc_pending ? KIND_DC : walker_kind;
      symbol_run      <= walker_run;
      symbol_position <= walker_position;
      symbol_class    <= block_class;
      symbol_dc_size  <= block_dc_size;
    end
  end

  // Address in odd cycles. DC size s is counted at 16 s + 15.
  always_comb begin
    case (symbol_kind)
      KIND_DC     : symbol_addr = {symbol_dc_size, 4'hF};
      KIND_ZRL    : symbol_addr = 8'hF0;
      KIND_EOB    : symbol_addr = 8'h00;
      KIND_SYMBOL : symbol_addr = {symbol_run, sizes[symbol_position]};
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset || clear_start) begin
      issue_valid <= 1'b0;
    end else if (phase) begin
      issue_valid <= symbol_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (phase) begin
      issue_addr  <= symbol_addr;
      issue_class <= symbol_class;
    end
  end

  // ------------------------------------------------------------------------
  // Read, increment, write
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset || clear_start) begin
      read_valid   <= 1'b0;
      modify_valid <= 1'b0;
      write_valid  <= 1'b0;
    end else if (!phase) begin
      read_valid  <= issue_valid;
      write_valid <= modify_valid;
    end else begin
      modify_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!phase) begin
      read_addr  <= issue_addr;
      read_class <= issue_class;
      write_addr <= modify_addr;
      write_word <= new_word;
    end else begin
      modify_addr  <= read_addr;
      modify_class <= read_class;
      count_word   <= mem_rdata;
    end
  end

  // The read of a count comes before the write of the count ahead of it,
  // so an increment of the same address takes that count's new word.
  assign source_word  = (write_valid && write_addr == modify_addr) ? write_word : count_word;
  assign source_count = modify_class ? source_word[63:32] : source_word[31:0];
  assign incremented  = {1'b0, source_count} + 33'd1;
  assign new_count    = incremented[32] ? source_count : incremented[31:0];
  assign new_word     = modify_class ? {new_count, source_word[31:0]} : {source_word[63:32], new_count};

  // ------------------------------------------------------------------------
  // Histogram macro and table port
  // ------------------------------------------------------------------------

  assign table_hit = tbl_valid & (tbl_sel == TABLE_HISTOGRAM);

  always_comb begin
    if (table_hit) begin
      mem_ce    = 1'b1;
      mem_we    = tbl_write;
      mem_addr  = tbl_addr;
      mem_wdata = tbl_wdata;
    end else if (clearing) begin
      mem_ce    = 1'b1;
      mem_we    = 1'b1;
      mem_addr  = clear_addr;
      mem_wdata = '0;
    end else begin
      mem_ce    = phase ? write_valid : issue_valid;
      mem_we    = phase;
      mem_addr  = phase ? write_addr : issue_addr;
      mem_wdata = write_word;
    end
  end

  mem_256x64 u_histogram (
    .clk   (clk),
    .ce    (mem_ce),
    .we    (mem_we),
    .addr  (mem_addr),
    .wdata (mem_wdata),
    .rdata (mem_rdata)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      table_read <= 1'b0;
    end else begin
      table_read <= table_hit & ~tbl_write;
    end
  end

  assign tbl_rvalid = table_read;
  assign tbl_rdata  = table_read ? mem_rdata : '0;

  assign idle = ~clearing & ~block_valid & ~symbol_valid & ~issue_valid & ~read_valid & ~modify_valid & ~write_valid;

endmodule
