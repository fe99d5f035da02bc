// ==========================================================================
// top_regs_tb.sv : unit testbench of the register slave
// ==========================================================================

module top_regs_tb;

  logic          clk_core = 1'b0;
  logic          clk_cfg  = 1'b0;
  logic          rst_n;

  logic [7:0]    cfg_awaddr;
  logic          cfg_awvalid;
  logic          cfg_awready;
  logic [31:0]   cfg_wdata;
  logic [3:0]    cfg_wstrb;
  logic          cfg_wvalid;
  logic          cfg_wready;
  logic [1:0]    cfg_bresp;
  logic          cfg_bvalid;
  logic          cfg_bready;
  logic [7:0]    cfg_araddr;
  logic          cfg_arvalid;
  logic          cfg_arready;
  logic [31:0]   cfg_rdata;
  logic [1:0]    cfg_rresp;
  logic          cfg_rvalid;
  logic          cfg_rready;
  logic          irq;

  logic          core_in_reset;
  logic          busy1;
  logic          busy2;
  logic [5:0]    event_hold;
  logic          event_table_read;
  logic [63:0]   table_read_data;
  logic [31:0]   error_word;
  logic [127:0]  lane_cycles;
  logic [127:0]  lane_blocks;
  logic [31:0]   build_cycles;

  logic [12:0]   image_width;
  logic [12:0]   image_height;
  logic [2:0]    format_layout;
  logic [2:0]    format_transform;
  logic [15:0]   restart_in;
  logic [15:0]   restart_out;
  logic          command_start1;
  logic          command_start2;
  logic          command_abort;
  logic          command_build;
  logic          table_request;
  logic          table_write;
  logic [2:0]    table_sel;
  logic [7:0]    table_addr;
  logic [63:0]   table_wdata;
  logic [1:0]    table_lane;

  // rising edges of the two clocks are aligned
  always #5 clk_core = !clk_core;

  initial begin
    #5;
    forever begin
      clk_cfg = 1'b1;
      #10;
      clk_cfg = 1'b0;
      #10;
    end
  end

  // The testbench drives and samples 1 ns after a rising edge, so its
  // processes never race the design at the edge.
  task automatic cfg_tick();
    @(posedge clk_cfg);
    #1;
  endtask

  task automatic core_tick();
    @(posedge clk_core);
    #1;
  endtask

  top_regs u_dut (
    .clk              (clk_cfg),
    .rst_n            (rst_n),
    .cfg_awaddr       (cfg_awaddr),
    .cfg_awvalid      (cfg_awvalid),
    .cfg_awready      (cfg_awready),
    .cfg_wdata        (cfg_wdata),
    .cfg_wstrb        (cfg_wstrb),
    .cfg_wvalid       (cfg_wvalid),
    .cfg_wready       (cfg_wready),
    .cfg_bresp        (cfg_bresp),
    .cfg_bvalid       (cfg_bvalid),
    .cfg_bready       (cfg_bready),
    .cfg_araddr       (cfg_araddr),
    .cfg_arvalid      (cfg_arvalid),
    .cfg_arready      (cfg_arready),
    .cfg_rdata        (cfg_rdata),
    .cfg_rresp        (cfg_rresp),
    .cfg_rvalid       (cfg_rvalid),
    .cfg_rready       (cfg_rready),
    .irq              (irq),
    .core_in_reset    (core_in_reset),
    .busy1            (busy1),
    .busy2            (busy2),
    .event_done1      (event_hold[0]),
    .event_done2      (event_hold[1]),
    .event_err_decode (event_hold[2]),
    .event_err_order  (event_hold[3]),
    .event_aborted    (event_hold[4]),
    .event_table_read (event_table_read),
    .table_read_data  (table_read_data),
    .error_word       (error_word),
    .lane_cycles      (lane_cycles),
    .lane_blocks      (lane_blocks),
    .build_cycles     (build_cycles),
    .image_width      (image_width),
    .image_height     (image_height),
    .format_layout    (format_layout),
    .format_transform (format_transform),
    .restart_in       (restart_in),
    .restart_out      (restart_out),
    .command_start1   (command_start1),
    .command_start2   (command_start2),
    .command_abort    (command_abort),
    .command_build    (command_build),
    .table_request    (table_request),
    .table_write      (table_write),
    .table_sel        (table_sel),
    .table_addr       (table_addr),
    .table_wdata      (table_wdata),
    .table_lane       (table_lane)
  );

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  int failures;

  task automatic fail(input string text);
    $error("%s", text);
    failures++;
  endtask

  // ------------------------------------------------------------------------
  // Core side model
  // ------------------------------------------------------------------------

  // Commands and table requests are turned into pulses by an edge detect,
  // as the core does. A read is answered after a fixed delay.
  logic [4:0]  command_seen;
  int          command_count [4];
  logic        request_seen;
  int          request_count;
  logic        last_write;
  logic [2:0]  last_sel;
  logic [7:0]  last_addr;
  logic [63:0] last_wdata;
  logic [1:0]  last_lane;
  int          read_delay;

  function automatic logic [63:0] table_word(input logic [1:0] lane, input logic [2:0] sel, input logic [7:0] addr);
    return {8'hC0 | 8'(lane), 8'(sel), 8'(addr), 8'h5A, 32'h1234_0000 | 32'(addr)};
  endfunction

  always @(posedge clk_core) begin
    command_seen <= {table_request, command_build, command_abort, command_start2, command_start1};
    if (command_start1 && !command_seen[0]) command_count[0]++;
    if (command_start2 && !command_seen[1]) command_count[1]++;
    if (command_abort && !command_seen[2]) command_count[2]++;
    if (command_build && !command_seen[3]) command_count[3]++;
    if (table_request && !command_seen[4]) begin
      request_count++;
      last_write <= table_write;
      last_sel   <= table_sel;
      last_addr  <= table_addr;
      last_wdata <= table_wdata;
      last_lane  <= table_lane;
      if (!table_write) begin
        read_delay <= 7;
      end
    end
    if (read_delay > 0) begin
      read_delay <= read_delay - 1;
    end
  end

  logic [1:0] read_stretch;

  always @(posedge clk_core) begin
    if (read_delay == 1 && !core_in_reset) begin
      table_read_data <= table_word(last_lane, last_sel, last_addr);
      read_stretch    <= 2'b11;
    end else begin
      read_stretch    <= {read_stretch[0], 1'b0};
    end
  end

  assign event_table_read = read_stretch[1];

  // events are held for two core cycles
  task automatic raise_event(input int index);
    core_tick();
    event_hold[index] = 1'b1;
    repeat (2) core_tick();
    event_hold[index] = 1'b0;
    core_tick();
  endtask

  // ------------------------------------------------------------------------
  // AXI4-Lite master
  // ------------------------------------------------------------------------

  task automatic axi_write(input logic [7:0] addr, input logic [31:0] data, output logic [1:0] resp);
    int  gap;
    bit  address_fire;
    bit  data_fire;
    gap         = $urandom_range(2);
    cfg_awaddr  = addr;
    cfg_wdata   = data;
    cfg_wstrb   = 4'($urandom);
    cfg_awvalid = 1'b1;
    cfg_wvalid  = (gap == 0);
    while (cfg_awvalid || cfg_wvalid || gap > 0) begin
      address_fire = cfg_awvalid && cfg_awready;
      data_fire    = cfg_wvalid && cfg_wready;
      cfg_tick();
      if (address_fire) begin
        cfg_awvalid = 1'b0;
      end
      if (data_fire) begin
        cfg_wvalid = 1'b0;
      end else if (gap > 0) begin
        gap--;
        cfg_wvalid = (gap == 0);
      end
    end
    cfg_bready = 1'b1;
    while (!cfg_bvalid) begin
      cfg_tick();
    end
    resp = cfg_bresp;
    cfg_tick();
    cfg_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [7:0] addr, output logic [31:0] data, output logic [1:0] resp);
    bit address_fire;
    cfg_araddr  = addr;
    cfg_arvalid = 1'b1;
    address_fire = 0;
    while (!address_fire) begin
      address_fire = cfg_arready;
      cfg_tick();
    end
    cfg_arvalid = 1'b0;
    cfg_rready  = 1'b1;
    while (!cfg_rvalid) begin
      cfg_tick();
    end
    data = cfg_rdata;
    resp = cfg_rresp;
    cfg_tick();
    cfg_rready = 1'b0;
  endtask

  task automatic write_expect(input logic [7:0] addr, input logic [31:0] data, input logic [1:0] expected);
    logic [1:0] resp;
    axi_write(addr, data, resp);
    if (resp !== expected) begin
      fail($sformatf("write %02x: response %0d, expected %0d", addr, resp, expected));
    end
  endtask

  task automatic read_expect(input logic [7:0] addr, input logic [31:0] value, input logic [1:0] expected);
    logic [31:0] data;
    logic [1:0]  resp;
    axi_read(addr, data, resp);
    if (resp !== expected || data !== value) begin
      fail($sformatf("read %02x: %08x response %0d, expected %08x response %0d", addr, data, resp, value, expected));
    end
  endtask

  // ------------------------------------------------------------------------
  // Tests
  // ------------------------------------------------------------------------

  logic [63:0] word;

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    failures         = 0;
    request_count    = 0;
    command_count    = '{0, 0, 0, 0};
    read_delay       = 0;
    read_stretch     = '0;
    rst_n            = 1'b0;
    core_in_reset    = 1'b0;
    busy1            = 1'b0;
    busy2            = 1'b0;
    event_hold       = '0;
    table_read_data  = '0;
    error_word       = 32'h0007_0211;
    build_cycles     = 32'd9876;
    for (int j = 0; j < 4; j++) begin
      lane_cycles[32*j +: 32] = 32'h100 + 32'(j);
      lane_blocks[32*j +: 32] = 32'h200 + 32'(j);
    end
    cfg_awvalid = 1'b0;
    cfg_wvalid  = 1'b0;
    cfg_arvalid = 1'b0;
    cfg_bready  = 1'b0;
    cfg_rready  = 1'b0;
    cfg_awaddr  = '0;
    cfg_araddr  = '0;
    cfg_wdata   = '0;
    cfg_wstrb   = '0;

    // the port is quiet in reset and takes an access in the first cycle after
    repeat (3) cfg_tick();
    if (cfg_awready || cfg_wready || cfg_arready || cfg_bvalid || cfg_rvalid || irq) begin
      fail("port active in reset");
    end
    rst_n = 1'b1;
    #1;
    if (!cfg_arready || !cfg_awready || !cfg_wready) begin
      fail("port not ready in the first cycle after reset");
    end
    read_expect(8'h00, 32'h465A_0100, OKAY);

    // configuration registers
    write_expect(8'h10, 32'hFFFF_FFFF, OKAY);
    read_expect(8'h10, 32'h1FFF_1FFF, OKAY);
    write_expect(8'h10, 32'h0123_0456, OKAY);
    write_expect(8'h14, 32'h0000_0054, OKAY);
    write_expect(8'h18, 32'h0004_0010, OKAY);
    write_expect(8'h0C, 32'hFFFF_FFFF, OKAY);
    read_expect(8'h10, 32'h0123_0456, OKAY);
    read_expect(8'h14, 32'h0000_0054, OKAY);
    read_expect(8'h18, 32'h0004_0010, OKAY);
    read_expect(8'h0C, 32'h0000_1730, OKAY);
    if (image_width !== 13'h456 || image_height !== 13'h123 || format_layout !== 3'd4 || format_transform !== 3'd5 ||
        restart_in !== 16'h10 || restart_out !== 16'h4) begin
      fail("configuration outputs");
    end
    write_expect(8'h0C, 32'h0, OKAY);

    // unmapped, write-only and core-side registers
    write_expect(8'h1C, 32'hDEAD_BEEF, OKAY);
    read_expect(8'h1C, 32'h0, OKAY);
    read_expect(8'hFC, 32'h0, OKAY);
    read_expect(8'h04, 32'h0, OKAY);
    read_expect(8'h28, 32'h0007_0211, OKAY);
    read_expect(8'h34, 32'h101, OKAY);
    read_expect(8'h4C, 32'h203, OKAY);
    read_expect(8'h50, 32'd9876, OKAY);

    // commands reach the core once each
    write_expect(8'h04, 32'h1, OKAY);
    write_expect(8'h04, 32'h4, OKAY);
    write_expect(8'h04, 32'h8, OKAY);
    write_expect(8'h04, 32'h2, OKAY);
    repeat (4) cfg_tick();
    if (command_count[0] != 1 || command_count[1] != 1 || command_count[2] != 1 || command_count[3] != 1) begin
      fail($sformatf("commands %0d %0d %0d %0d", command_count[0], command_count[1], command_count[2], command_count[3]));
    end
    read_expect(8'h08, 32'h0, OKAY);

    // 4:2:0 allows five MCUs per output interval, so six is refused
    write_expect(8'h18, 32'h0006_0010, OKAY);
    write_expect(8'h04, 32'h2, OKAY);
    repeat (4) cfg_tick();
    if (command_count[1] != 1) begin
      fail("START2 with a bad output interval");
    end
    read_expect(8'h08, 32'h0000_0400, OKAY);
    write_expect(8'h18, 32'h0000_0010, OKAY);
    write_expect(8'h04, 32'h2, OKAY);
    read_expect(8'h08, 32'h0000_0400, OKAY);
    write_expect(8'h08, 32'h0000_0400, OKAY);
    read_expect(8'h08, 32'h0, OKAY);

    // sticky bits, clearing and the interrupt
    busy1 = 1'b1;
    raise_event(0);
    raise_event(2);
    raise_event(3);
    read_expect(8'h08, 32'h0000_0311, OKAY);
    busy1 = 1'b0;
    busy2 = 1'b1;
    raise_event(1);
    raise_event(4);
    read_expect(8'h08, 32'h0000_1332, OKAY);
    busy2 = 1'b0;
    if (irq) begin
      fail("interrupt without enable");
    end
    write_expect(8'h0C, 32'h0000_0020, OKAY);
    repeat (2) cfg_tick();
    if (!irq) begin
      fail("no interrupt for DONE2");
    end
    write_expect(8'h08, 32'h0000_0020, OKAY);
    repeat (2) cfg_tick();
    if (irq) begin
      fail("interrupt after clearing DONE2");
    end
    write_expect(8'h08, 32'hFFFF_FFFF, OKAY);
    read_expect(8'h08, 32'h0, OKAY);

    // table writes in two halves, broadcast with the word index
    write_expect(8'h20, 32'h1300_0005, OKAY);
    write_expect(8'h24, 32'h89AB_CDEF, OKAY);
    if (request_count != 0) begin
      fail("table request after the low half");
    end
    write_expect(8'h24, 32'h0123_4567, OKAY);
    repeat (2) cfg_tick();
    if (request_count != 1 || last_write !== 1'b1 || last_sel !== 3'd3 || last_addr !== 8'd5 ||
        last_wdata !== 64'h0123_4567_89AB_CDEF) begin
      fail($sformatf("table write %0d %0d %0d %0d %016x", request_count, last_write, last_sel, last_addr, last_wdata));
    end
    read_expect(8'h20, 32'h1300_0006, OKAY);

    // table reads from the selected lane, low half then high half
    write_expect(8'h20, 32'h2400_0010, OKAY);
    word = table_word(2'd2, 3'd4, 8'h10);
    read_expect(8'h24, word[31:0], OKAY);
    read_expect(8'h24, word[63:32], OKAY);
    word = table_word(2'd2, 3'd4, 8'h11);
    read_expect(8'h24, word[31:0], OKAY);
    if (request_count != 3 || last_write !== 1'b0 || last_lane !== 2'd2) begin
      fail("table read requests");
    end
    write_expect(8'h20, 32'h2400_0030, OKAY);
    word = table_word(2'd2, 3'd4, 8'h30);
    read_expect(8'h24, word[31:0], OKAY);
    read_expect(8'h20, 32'h2400_0030, OKAY);

    // refused while a pass runs and while the core is in reset
    write_expect(8'h20, 32'h0000_0008, OKAY);
    busy1 = 1'b1;
    write_expect(8'h24, 32'h1, SLVERR);
    read_expect(8'h24, 32'h0, SLVERR);
    busy1 = 1'b0;
    repeat (2) cfg_tick();
    core_in_reset = 1'b1;
    write_expect(8'h24, 32'h1, SLVERR);
    read_expect(8'h24, 32'h0, SLVERR);
    read_expect(8'h08, 32'h0000_0004, OKAY);
    core_in_reset = 1'b0;
    read_expect(8'h20, 32'h0000_0008, OKAY);
    if (request_count != 4) begin
      fail("request while refused");
    end

    // a core reset during a pass sets ABORTED
    busy2 = 1'b1;
    repeat (3) cfg_tick();
    core_tick();
    busy2 = 1'b0;
    core_in_reset = 1'b1;
    repeat (3) cfg_tick();
    core_in_reset = 1'b0;
    read_expect(8'h08, 32'h0000_1000, OKAY);
    write_expect(8'h08, 32'h0000_1000, OKAY);

    // a core reset while a table read waits ends it with SLVERR
    fork
      begin
        read_expect(8'h24, 32'h0, SLVERR);
      end
      begin
        wait (table_request);
        core_tick();
        core_in_reset = 1'b1;
        repeat (6) core_tick();
        core_in_reset = 1'b0;
      end
    join

    // a register reset clears everything and quiets the port
    write_expect(8'h0C, 32'h0000_1000, OKAY);
    write_expect(8'h08, 32'h0, OKAY);
    raise_event(4);
    repeat (2) cfg_tick();
    if (!irq) begin
      fail("no interrupt for ABORTED");
    end
    rst_n = 1'b0;
    #1;
    if (irq || cfg_awready || cfg_wready || cfg_arready) begin
      fail("port active in reset");
    end
    repeat (2) cfg_tick();
    rst_n = 1'b1;
    read_expect(8'h10, 32'h0, OKAY);
    read_expect(8'h0C, 32'h0, OKAY);
    read_expect(8'h08, 32'h0, OKAY);
    read_expect(8'h20, 32'h0, OKAY);

    $display("top_regs_tb: %0d table requests", request_count);
    if (failures == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $error("%0d failures", failures);
    end
    $finish;
  end

  initial begin
    #200000;
    $error("time limit");
    $finish;
  end

endmodule
