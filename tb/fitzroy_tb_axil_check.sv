// ==========================================================================
// fitzroy_tb_axil_check.sv : AXI4-Lite slave response rule checker
// ==========================================================================

module fitzroy_tb_axil_check (
  input  logic        strobe,
  input  logic        armed,
  input  logic        in_reset,
  input  logic        awvalid,
  input  logic        awready,
  input  logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  input  logic        bready,
  input  logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  input  logic        rready,
  input  logic        irq,
  output int          violations
);

  longint      writes_addressed = 0;
  longint      writes_filled    = 0;
  longint      writes_answered  = 0;
  longint      reads_addressed  = 0;
  longint      reads_answered   = 0;
  logic        b_waiting        = 1'b0;
  logic        r_waiting        = 1'b0;
  logic [1:0]  held_bresp       = '0;
  logic [33:0] held_read        = '0;

  longint cycle = 0;

  initial violations = 0;

  function automatic void report(input string text);
    violations += 1;
    if (violations <= 5) begin
      $display("error at clk_cfg cycle %0d: cfg port: %s", cycle, text);
    end
  endfunction

  function automatic void restart();
    writes_addressed = 0;
    writes_filled    = 0;
    writes_answered  = 0;
    reads_addressed  = 0;
    reads_answered   = 0;
    b_waiting        = 1'b0;
    r_waiting        = 1'b0;
  endfunction

  // Sampled once per clk_cfg cycle, a quarter of a clk_core period before
  // the rising edge of clk_cfg.
  always @(posedge strobe) begin
    cycle += 1;
    if (!armed) begin
      restart();
    end else if (in_reset) begin
      if ({awready, wready, arready, bvalid, rvalid, irq} !== 6'b0) begin
        report("a ready, valid or irq is not 0 while the register logic is in reset");
      end
      restart();
    end else if ($isunknown({awready, wready, arready, bvalid, rvalid, irq})) begin
      report("a ready, valid or irq is unknown");
    end else begin

      // Response channels
      if (b_waiting && (!bvalid || bresp !== held_bresp)) begin
        report("bvalid fell or bresp changed before bready");
      end
      if (r_waiting && (!rvalid || {rresp, rdata} !== held_read)) begin
        report("rvalid fell or read data changed before rready");
      end
      if (bvalid && writes_answered >= writes_addressed) begin
        report("bvalid without an accepted write address");
      end
      if (bvalid && writes_answered >= writes_filled) begin
        report("bvalid without accepted write data");
      end
      if (rvalid && reads_answered >= reads_addressed) begin
        report("rvalid without an accepted read address");
      end
      if (rvalid && $isunknown({rresp, rdata})) begin
        report("read data or response is unknown");
      end
      if (bvalid && $isunknown(bresp)) begin
        report("write response is unknown");
      end

      // Transfers at the coming edge
      b_waiting  = bvalid && !bready;
      r_waiting  = rvalid && !rready;
      held_bresp = bresp;
      held_read  = {rresp, rdata};
      writes_addressed += longint'(awvalid && awready);
      writes_filled    += longint'(wvalid && wready);
      writes_answered  += longint'(bvalid && bready);
      reads_addressed  += longint'(arvalid && arready);
      reads_answered   += longint'(rvalid && rready);
    end
  end

endmodule
