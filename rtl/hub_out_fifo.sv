// ==========================================================================
// hub_out_fifo.sv : three-beat buffer of the coefficient output
// ==========================================================================

module hub_out_fifo (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         clear,

  input  logic         push,
  input  logic [255:0] push_data,
  input  logic         push_last,

  output logic [255:0] tdata,
  output logic         tlast,
  output logic         tvalid,
  input  logic         tready,
  output logic         pop
);

  logic [255:0] tail_data [2];
  logic [1:0]   tail_last;
  logic [1:0]   tail_count;
  logic         tail_read;
  logic         tail_write;
  logic         head_free;
  logic         head_from_tail;
  logic         head_from_push;
  logic         head_load;
  logic         tail_push;
  logic         head_clk;
  logic [1:0]   tail_clk;

  // ------------------------------------------------------------------------
  // Control
  // ------------------------------------------------------------------------

  // The reader reserves room before it reads, so a push always fits.
  assign pop            = tvalid && tready;
  assign head_free      = !tvalid || pop;
  assign head_from_tail = head_free && tail_count != 2'd0;
  assign head_from_push = head_free && tail_count == 2'd0 && push;
  assign head_load      = head_from_tail || head_from_push;
  assign tail_push      = push && !head_from_push;

  always_ff @(posedge clk_core) begin
    if (!rst_n || clear) begin
      tvalid     <= 1'b0;
      tail_count <= 2'd0;
      tail_read  <= 1'b0;
      tail_write <= 1'b0;
    end else begin
      tvalid     <= head_load || !head_free;
      tail_count <= tail_count + 2'(tail_push) - 2'(head_from_tail);
      if (head_from_tail) begin
        tail_read <= !tail_read;
      end
      if (tail_push) begin
        tail_write <= !tail_write;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Head
  // ------------------------------------------------------------------------

  clock_gate u_head_gate (
    .clk         (clk_core),
    .enable      (head_load),
    .test_enable (test_enable),
    .gclk        (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (tail_count != 2'd0) begin
      tdata <= tail_data[tail_read];
    end else begin
      tdata <= push_data;
    end
  end

  // tlast is reset so that the stream's control is known from reset on.
  always_ff @(posedge clk_core) begin
    if (!rst_n || clear) begin
      tlast <= 1'b0;
    end else if (head_load && tail_count != 2'd0) begin
      tlast <= tail_last[tail_read];
    end else if (head_load) begin
      tlast <= push_last;
    end
  end

  // ------------------------------------------------------------------------
  // Tail
  // ------------------------------------------------------------------------

  for (genvar entry = 0; entry < 2; entry++) begin : g_tail
    clock_gate u_tail_gate (
      .clk         (clk_core),
      .enable      (tail_push && tail_write == 1'(entry)),
      .test_enable (test_enable),
      .gclk        (tail_clk[entry])
    );

    logic [255:0] stored_data;
    logic         stored_last;

    always_ff @(posedge tail_clk[entry]) begin
      stored_data <= push_data;
      stored_last <= push_last;
    end

    assign tail_data[entry] = stored_data;
    assign tail_last[entry] = stored_last;
  end

endmodule
