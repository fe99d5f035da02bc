// ==========================================================================
// hub_close_queue.sv : closed quarters in close order
// ==========================================================================

module hub_close_queue (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         clear,

  // lane ports, for the quarter records
  input  logic [3:0]   close_valid,
  input  logic [3:0]   close_tile,
  input  logic [23:0]  close_blocks,
  input  logic [103:0] close_mcu,

  // the same closes one cycle later, pass 1 only
  input  logic [3:0]   push_valid,
  input  logic [3:0]   push_tile,

  input  logic         pop,
  output logic         head_valid,
  output logic [1:0]   head_lane,
  output logic         head_tile,
  output logic [5:0]   head_blocks,
  output logic [25:0]  head_mcu
);

  logic [5:0]  quarter_blocks [8];
  logic [25:0] quarter_mcu    [8];
  logic [2:0]  order [8];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  count;
  logic [2:0]  offset [4];
  logic [2:0]  pushes;
  logic [2:0]  head;

  // ------------------------------------------------------------------------
  // Quarter records
  // ------------------------------------------------------------------------

  // Quarter {tile, lane} is closed again only after its grant, long after
  // the reader has taken its record.
  for (genvar lane = 0; lane < 4; lane++) begin : g_record
    for (genvar tile = 0; tile < 2; tile++) begin : g_tile
      always_ff @(posedge clk_core) begin
        if (close_valid[lane] && close_tile[lane] == 1'(tile)) begin
          quarter_blocks[4*tile + lane] <= close_blocks[6*lane +: 6];
          quarter_mcu[4*tile + lane]    <= close_mcu[26*lane +: 26];
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Close order
  // ------------------------------------------------------------------------

  // Closes of one cycle enter together in lane order. At most eight
  // quarters are closed and not yet granted, so the order never overflows.
  always_comb begin
    offset[0] = 3'd0;
    for (int lane = 1; lane < 4; lane++) begin
      offset[lane] = offset[lane - 1] + 3'(push_valid[lane - 1]);
    end
    pushes = offset[3] + 3'(push_valid[3]);
  end

  always_ff @(posedge clk_core) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (push_valid[lane]) begin
        order[write_pointer + offset[lane]] <= {push_tile[lane], 2'(lane)};
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n || clear) begin
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      count         <= 4'd0;
    end else begin
      write_pointer <= write_pointer + pushes;
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count + 4'(pushes) - 4'(pop);
    end
  end

  assign head        = order[read_pointer];
  assign head_valid  = count != 4'd0;
  assign head_lane   = head[1:0];
  assign head_tile   = head[2];
  assign head_blocks = quarter_blocks[head];
  assign head_mcu    = quarter_mcu[head];

endmodule
