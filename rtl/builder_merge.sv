// ==========================================================================
// builder_merge.sv : lane histogram merge with saturation and floors
// ==========================================================================

module builder_merge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         abort,
  input  logic         go,
  input  logic         is_ac,
  input  logic         table_class,
  output logic         read_valid,
  output logic [7:0]   read_addr,
  input  logic         ret_valid,
  input  logic [255:0] ret_data,
  output logic         entry_valid,
  output logic [7:0]   entry_index,
  output logic [7:0]   entry_symbol,
  output logic [31:0]  entry_count,
  output logic [7:0]   symbols,
  output logic         done
);

  // --------------------------------------------------------------------------
  // Candidate order
  // --------------------------------------------------------------------------

  // DC sizes sit at {s, 4'hF}. AC candidates are 0x00, the run/size
  // symbols with size 1 to 10, and 0xF0 ahead of 0xF1.
  function automatic logic [7:0] first_candidate(input logic ac);
    return ac ? 8'h00 : 8'h0F;
  endfunction

  function automatic logic [7:0] next_candidate(input logic [7:0] symbol, input logic ac);
    logic [3:0] row;
    row = symbol[7:4] + 4'd1;
    if (!ac)
      return symbol + 8'h10;
    if (symbol[3:0] == 4'd10)
      return {row, (row == 4'd15) ? 4'd0 : 4'd1};
    return symbol + 8'd1;
  endfunction

  function automatic logic last_candidate(input logic [7:0] symbol, input logic ac);
    return ac ? (symbol == 8'hFA) : (symbol == 8'hBF);
  endfunction

  // --------------------------------------------------------------------------
  // Reads
  // --------------------------------------------------------------------------

  logic       requesting;
  logic [7:0] request_symbol;

  assign read_valid = requesting;
  assign read_addr  = request_symbol;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      requesting <= 1'b0;
    end else if (go) begin
      requesting      <= 1'b1;
      request_symbol <= first_candidate(is_ac);
    end else if (requesting) begin
      requesting      <= !last_candidate(request_symbol, is_ac);
      request_symbol <= next_candidate(request_symbol, is_ac);
    end
  end

  // --------------------------------------------------------------------------
  // Lane pairs
  // --------------------------------------------------------------------------

  logic        merging;
  logic        accept;
  logic [7:0]  return_symbol;
  logic [31:0] lane_count [4];
  logic        pair_valid;
  logic        pair_last;
  logic [7:0]  pair_symbol;
  logic [32:0] pair_low;
  logic [32:0] pair_high;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_count[lane] = ret_data[64 * lane + 32 * table_class +: 32];
    end
  end

  // The walk reads the lanes too, so returns count here only while merging.
  assign accept = ret_valid && merging;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      merging    <= 1'b0;
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= accept;
      if (go) begin
        merging <= 1'b1;
      end else if (accept && last_candidate(return_symbol, is_ac)) begin
        merging <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      return_symbol <= first_candidate(is_ac);
    end else if (accept) begin
      return_symbol <= next_candidate(return_symbol, is_ac);
      pair_symbol   <= return_symbol;
      pair_last     <= last_candidate(return_symbol, is_ac);
      pair_low      <= {1'b0, lane_count[0]} + {1'b0, lane_count[1]};
      pair_high     <= {1'b0, lane_count[2]} + {1'b0, lane_count[3]};
    end
  end

  // --------------------------------------------------------------------------
  // Total
  // --------------------------------------------------------------------------

  logic        total_valid;
  logic        total_last;
  logic [7:0]  total_symbol;
  logic [33:0] total;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      total_symbol <= pair_symbol;
      total_last   <= pair_last;
      total        <= {1'b0, pair_low} + {1'b0, pair_high};
    end
  end

  // --------------------------------------------------------------------------
  // Saturation, floors and entries
  // --------------------------------------------------------------------------

  logic        total_zero;
  logic [31:0] saturated;
  logic        keep;
  logic        closing;
  logic        floor_eob;

  assign total_zero = (total == 34'd0);
  assign saturated  = (total[33:32] != 2'd0) ? 32'hFFFF_FFFF : total[31:0];
  assign keep       = !total_zero || !is_ac;

  // An AC table with no counted symbol still codes EOB.
  assign floor_eob = closing && (symbols == 8'd0);

  always_comb begin
    entry_valid  = total_valid && keep;
    entry_index  = symbols + 8'd1;
    entry_symbol = total_symbol;
    entry_count  = total_zero ? {31'd0, !is_ac} : saturated;
    if (floor_eob) begin
      entry_valid  = 1'b1;
      entry_symbol = 8'h00;
      entry_count  = 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      closing <= 1'b0;
      done    <= 1'b0;
    end else begin
      done <= closing;
      if (go) begin
        closing <= 1'b0;
        symbols <= 8'd0;
      end else if (total_valid) begin
        closing <= total_last;
        if (keep) begin
          symbols <= symbols + 8'd1;
        end
      end else if (closing) begin
        closing <= 1'b0;
        if (floor_eob) begin
          symbols <= 8'd1;
        end
      end
    end
  end

endmodule
