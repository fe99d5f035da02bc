// ==========================================================================
// fitzroy_tb_stream_check.sv : AXI4-Stream handshake rule checker
// ==========================================================================

module fitzroy_tb_stream_check #(
  parameter string NAME  = "stream",
  parameter int    WIDTH = 8
) (
  input  logic             strobe,
  input  logic             armed,
  input  logic             excused,
  input  logic             valid,
  input  logic             ready,
  input  logic [WIDTH-1:0] payload,
  output int               violations
);

  logic             waiting      = 1'b0;
  logic [WIDTH-1:0] held_payload = '0;

  longint cycle = 0;

  initial violations = 0;

  function automatic void report(input string text);
    violations += 1;
    if (violations <= 5) begin
      $display("error at cycle %0d: %s: %s", cycle, NAME, text);
    end
  endfunction

  // Sampled once per clk_core cycle, after the falling edge, so the values
  // are those that the next rising edge takes.
  always @(posedge strobe) begin
    cycle += 1;
    if (!armed) begin
      waiting = 1'b0;
    end else if ($isunknown({valid, ready})) begin
      report("valid or ready is unknown");
      waiting = 1'b0;
    end else begin
      if (waiting && !excused) begin
        if (!valid) begin
          report("valid fell before ready");
        end else if (payload !== held_payload) begin
          report("payload changed while valid waited for ready");
        end
      end
      waiting      = valid && !ready;
      held_payload = payload;
    end
  end

endmodule
