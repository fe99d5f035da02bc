// ==========================================================================
// xprop_tb.sv : unknown values on control outputs around both resets
// ==========================================================================

`timescale 1ns / 1ps

module xprop_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [7:0] REG_ID         = 8'h00;
  localparam logic [7:0] REG_STATUS     = 8'h08;
  localparam logic [7:0] REG_IRQ_ENABLE = 8'h0C;

  // The reset port passes two synchronizer stages, and the registers behind
  // them act on the third edge of the domain's clock.
  localparam int RESET_EDGES = 3;

  localparam int HOLD_CYCLES    = 24;
  localparam int RUN_CYCLES     = 400;
  localparam int SETTLE_CYCLES  = 100;
  localparam int HANDSHAKE_WAIT = 64;
  localparam int REPORTS        = 10;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         clk_core = 1'b0;
  logic         clk_cfg  = 1'b0;
  logic         rst_core_n;
  logic         rst_cfg_n;
  logic [127:0] bits_in_tdata;
  logic [15:0]  bits_in_tkeep;
  logic [1:0]   bits_in_tdest;
  logic         bits_in_tlast;
  logic         bits_in_tvalid;
  logic         bits_in_tready;
  logic [3:0]   bits_in_space;
  logic [127:0] bits_out_tdata;
  logic [15:0]  bits_out_tkeep;
  logic         bits_out_tlast;
  logic         bits_out_tvalid;
  logic         bits_out_tready;
  logic [255:0] coef_out_tdata;
  logic         coef_out_tlast;
  logic         coef_out_tvalid;
  logic         coef_out_tready;
  logic [255:0] coef_in_tdata;
  logic         coef_in_tlast;
  logic         coef_in_tvalid;
  logic         coef_in_tready;
  logic [7:0]   cfg_awaddr;
  logic         cfg_awvalid;
  logic         cfg_awready;
  logic [31:0]  cfg_wdata;
  logic [3:0]   cfg_wstrb;
  logic         cfg_wvalid;
  logic         cfg_wready;
  logic [1:0]   cfg_bresp;
  logic         cfg_bvalid;
  logic         cfg_bready;
  logic [7:0]   cfg_araddr;
  logic         cfg_arvalid;
  logic         cfg_arready;
  logic [31:0]  cfg_rdata;
  logic [1:0]   cfg_rresp;
  logic         cfg_rvalid;
  logic         cfg_rready;
  logic         irq;
  logic         scan_en;
  logic         test_mode;
  logic [167:0] scan_in;
  logic [167:0] scan_out;

  fitzroy dut (.*);

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Both clocks change in one process, so their aligned rising edges fall
  // in the same time step and no crossing races.
  longint core_cycle = 0;

  initial begin : clock_generator
    forever begin
      core_cycle += 1;
      clk_core    = 1'b1;
      clk_cfg     = core_cycle[0];
      #0.625ns;
      clk_core    = 1'b0;
      #0.625ns;
    end
  end

  task automatic core_wait(input int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  // Half a nanosecond after a clk_cfg edge, clear of every clock edge
  task automatic cfg_step();
    @(posedge clk_cfg);
    #0.5ns;
  endtask

  // A quarter nanosecond before each rising edge of clk_cfg
  event cfg_strobe;

  always @(posedge clk_cfg) begin
    #2.25ns;
    -> cfg_strobe;
  end

  // ==========================================================================
  // Inputs
  // ==========================================================================

  // Every payload that no valid qualifies is driven unknown, so only the
  // design's own registers and macros can give a known control output.
  task automatic idle_inputs();
    bits_in_tdata   = 'x;
    bits_in_tkeep   = 'x;
    bits_in_tdest   = 'x;
    bits_in_tlast   = 1'bx;
    bits_in_tvalid  = 1'b0;
    bits_out_tready = 1'b1;
    coef_out_tready = 1'b1;
    coef_in_tdata   = 'x;
    coef_in_tlast   = 1'bx;
    coef_in_tvalid  = 1'b0;
    cfg_awaddr      = 'x;
    cfg_awvalid     = 1'b0;
    cfg_wdata       = 'x;
    cfg_wstrb       = 'x;
    cfg_wvalid      = 1'b0;
    cfg_bready      = 1'b1;
    cfg_araddr      = 'x;
    cfg_arvalid     = 1'b0;
    cfg_rready      = 1'b1;
    scan_en         = 1'b0;
    test_mode       = 1'b0;
    scan_in         = 'x;
  endtask

  task automatic cfg_write(input logic [7:0] address, input logic [31:0] data);
    bit address_taken = 1'b0;
    bit data_taken    = 1'b0;
    bit taken_now;
    cfg_step();
    cfg_awaddr  = address;
    cfg_awvalid = 1'b1;
    cfg_wdata   = data;
    cfg_wstrb   = 4'hF;
    cfg_wvalid  = 1'b1;
    for (int cycle = 0; cycle < HANDSHAKE_WAIT && !(address_taken && data_taken); cycle++) begin
      @(cfg_strobe);
      taken_now = cfg_awvalid && cfg_awready;
      #0.5ns;
      if (taken_now) begin
        address_taken = 1'b1;
        cfg_awaddr    = 'x;
        cfg_awvalid   = 1'b0;
      end
      taken_now = cfg_wvalid && cfg_wready;
      if (taken_now) begin
        data_taken = 1'b1;
        cfg_wdata  = 'x;
        cfg_wstrb  = 'x;
        cfg_wvalid = 1'b0;
      end
    end
    if (!(address_taken && data_taken)) begin
      $fatal(1, "xprop: the write to 0x%02h was not taken in %0d cycles", address, HANDSHAKE_WAIT);
    end
    wait_response(1'b1, address);
  endtask

  task automatic cfg_read(input logic [7:0] address);
    bit taken_now = 1'b0;
    cfg_step();
    cfg_araddr  = address;
    cfg_arvalid = 1'b1;
    for (int cycle = 0; cycle < HANDSHAKE_WAIT && !taken_now; cycle++) begin
      @(cfg_strobe);
      taken_now = cfg_arvalid && cfg_arready;
      #0.5ns;
    end
    if (!taken_now) begin
      $fatal(1, "xprop: the read of 0x%02h was not taken in %0d cycles", address, HANDSHAKE_WAIT);
    end
    cfg_araddr  = 'x;
    cfg_arvalid = 1'b0;
    wait_response(1'b0, address);
  endtask

  // bready and rready stay at 1, so a response leaves after one cycle.
  task automatic wait_response(input bit write, input logic [7:0] address);
    for (int cycle = 0; cycle < HANDSHAKE_WAIT; cycle++) begin
      @(cfg_strobe);
      if (write ? cfg_bvalid === 1'b1 : cfg_rvalid === 1'b1) begin
        $display("xprop: %s of 0x%02h answered with response %b", write ? "write" : "read", address,
                 write ? cfg_bresp : cfg_rresp);
        return;
      end
    end
    $fatal(1, "xprop: no response to the %s of 0x%02h in %0d cycles", write ? "write" : "read", address, HANDSHAKE_WAIT);
  endtask

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Edges of each clock since its reset port went low, 0 while it is high
  int core_held = 0;
  int cfg_held  = 0;

  always @(posedge clk_core) begin
    core_held <= rst_core_n ? 0 : core_held + 1;
  end

  always @(posedge clk_cfg) begin
    cfg_held <= rst_cfg_n ? 0 : cfg_held + 1;
  end

  bit    core_live   = 1'b0;
  bit    cfg_live    = 1'b0;
  int    core_checks = 0;
  int    cfg_checks  = 0;
  int    failures    = 0;
  string phase       = "both resets held";

  task automatic fail(input string text);
    failures++;
    if (failures <= REPORTS) begin
      $display("xprop: %s at core cycle %0d (%s)", text, core_cycle, phase);
    end
  endtask

  task automatic known(input string name, input logic [3:0] value, input int width = 1);
    string bits;
    if ($isunknown(value)) begin
      bits = $sformatf("%b", value);
      fail($sformatf("%s is %s", name, bits.substr(4 - width, 3)));
    end
  endtask

  task automatic low(input string name, input logic value);
    if (value !== 1'b0) begin
      fail($sformatf("%s is %b in reset", name, value));
    end
  endtask

  // Every output but the data buses, sampled a quarter nanosecond before
  // each rising edge of clk_core, from the third edge of its reset on.
  always @(posedge clk_core) begin
    #1ns;
    if (core_held >= RESET_EDGES) begin
      core_live = 1'b1;
    end
    if (cfg_held >= RESET_EDGES) begin
      cfg_live = 1'b1;
    end

    if (core_live) begin
      core_checks++;
      known("bits_in_tready", bits_in_tready);
      known("bits_in_space", bits_in_space, 4);
      known("bits_out_tlast", bits_out_tlast);
      known("bits_out_tvalid", bits_out_tvalid);
      known("coef_out_tlast", coef_out_tlast);
      known("coef_out_tvalid", coef_out_tvalid);
      known("coef_in_tready", coef_in_tready);
      if (core_held >= RESET_EDGES) begin
        low("bits_in_tready", bits_in_tready);
        low("bits_out_tvalid", bits_out_tvalid);
        low("coef_out_tvalid", coef_out_tvalid);
        low("coef_in_tready", coef_in_tready);
      end
    end

    if (cfg_live) begin
      cfg_checks++;
      known("cfg_awready", cfg_awready);
      known("cfg_wready", cfg_wready);
      known("cfg_bvalid", cfg_bvalid);
      known("cfg_arready", cfg_arready);
      known("cfg_rvalid", cfg_rvalid);
      known("irq", irq);
      if (cfg_bvalid === 1'b1) begin
        known("cfg_bresp", cfg_bresp, 2);
      end
      if (cfg_rvalid === 1'b1) begin
        known("cfg_rresp", cfg_rresp, 2);
      end
      if (cfg_held >= RESET_EDGES) begin
        low("cfg_awready", cfg_awready);
        low("cfg_wready", cfg_wready);
        low("cfg_arready", cfg_arready);
        low("cfg_bvalid", cfg_bvalid);
        low("cfg_rvalid", cfg_rvalid);
        low("irq", irq);
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin : stimulus
    idle_inputs();
    rst_core_n = 1'b0;
    rst_cfg_n  = 1'b0;
    core_wait(HOLD_CYCLES);

    // Both released, with register traffic
    phase      = "after both resets";
    rst_core_n = 1'b1;
    rst_cfg_n  = 1'b1;
    core_wait(16);
    cfg_write(REG_IRQ_ENABLE, 32'h0000_003F);
    cfg_read(REG_ID);
    cfg_read(REG_STATUS);
    cfg_read(REG_IRQ_ENABLE);
    core_wait(RUN_CYCLES);

    // Core reset alone
    phase      = "core reset held";
    rst_core_n = 1'b0;
    core_wait(HOLD_CYCLES);
    phase      = "after the core reset";
    rst_core_n = 1'b1;
    core_wait(SETTLE_CYCLES);
    cfg_read(REG_STATUS);

    // Register reset alone
    phase      = "register reset held";
    rst_cfg_n  = 1'b0;
    core_wait(HOLD_CYCLES);
    phase      = "after the register reset";
    rst_cfg_n  = 1'b1;
    core_wait(SETTLE_CYCLES);
    cfg_read(REG_ID);
    core_wait(8);

    // Verdict
    $display("xprop: %0d core and %0d register samples, %0d failures", core_checks, cfg_checks, failures);
    if (core_checks == 0 || cfg_checks == 0) begin
      $fatal(1, "XPROP FAIL: a reset never acted, nothing was checked");
    end
    if (failures != 0) begin
      $fatal(1, "XPROP FAIL");
    end
    $display("XPROP PASS");
    $finish;
  end

endmodule
