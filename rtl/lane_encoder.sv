// ==========================================================================
// lane_encoder.sv : Huffman code lookup in the encode table macro
// ==========================================================================

module lane_encoder (
  input  logic         clk,
  input  logic         reset,

  input  logic         symbol_valid,
  input  logic         symbol_flush,
  input  logic         symbol_class,
  input  logic [7:0]   symbol_index,
  input  logic [10:0]  symbol_extra,
  input  logic [3:0]   symbol_extra_size,

  input  logic         tbl_valid,
  input  logic         tbl_write,
  input  logic [2:0]   tbl_sel,
  input  logic [7:0]   tbl_addr,
  input  logic [63:0]  tbl_wdata,
  output logic         tbl_rvalid,
  output logic [63:0]  tbl_rdata,

  output logic         code_valid,
  output logic         code_flush,
  output logic [15:0]  code_bits,
  output logic [4:0]   code_length,
  output logic [10:0]  extra_bits,
  output logic [3:0]   extra_length
);

  localparam logic [2:0] TABLE_ENCODE = 3'd3;

  logic         table_hit;
  logic         table_read;
  logic         mem_ce;
  logic [7:0]   mem_addr;
  logic [63:0]  mem_rdata;

  logic         lookup_valid;
  logic         lookup_flush;
  logic         lookup_class;
  logic [10:0]  lookup_extra;
  logic [3:0]   lookup_extra_size;

  // ------------------------------------------------------------------------
  // Encode table macro
  // ------------------------------------------------------------------------

  assign table_hit = tbl_valid & (tbl_sel == TABLE_ENCODE);
  assign mem_ce    = table_hit | (symbol_valid & ~symbol_flush);
  assign mem_addr  = table_hit ? tbl_addr : symbol_index;

  mem_256x64 u_table (
    .clk   (clk),
    .ce    (mem_ce),
    .we    (table_hit & tbl_write),
    .addr  (mem_addr),
    .wdata (tbl_wdata),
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

  // ------------------------------------------------------------------------
  // Lookup
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_valid <= 1'b0;
      code_valid   <= 1'b0;
    end else begin
      lookup_valid <= symbol_valid;
      code_valid   <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    lookup_flush      <= symbol_flush;
    lookup_class      <= symbol_class;
    lookup_extra      <= symbol_extra;
    lookup_extra_size <= symbol_extra_size;
  end

  // A flush reads nothing, and the packer ignores its code fields.
  always_ff @(posedge clk) begin
    code_flush   <= lookup_flush;
    extra_bits   <= lookup_extra;
    extra_length <= lookup_extra_size;
    if (lookup_class) begin
      code_bits   <= mem_rdata[47:32];
      code_length <= mem_rdata[52:48];
    end else begin
      code_bits   <= mem_rdata[15:0];
      code_length <= mem_rdata[20:16];
    end
  end

endmodule
