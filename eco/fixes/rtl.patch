# ==========================================================================
# rtl.patch : reset and input space fixes of release 1.4
# ==========================================================================

--- a/rtl/fitzroy.sv
+++ b/rtl/fitzroy.sv
@@ -82,6 +82,17 @@
 
   assign test_enable = scan_en || test_mode;
 
+  // The registers see the core reset only at clk_cfg edges, so a core reset
+  // of one clk_core cycle is held for one more.
+  logic core_reset_held;
+  logic core_in_reset;
+
+  always_ff @(posedge clk_core) begin
+    core_reset_held <= !core_rst_n;
+  end
+
+  assign core_in_reset = !core_rst_n || core_reset_held;
+
   // ------------------------------------------------------------------------
   // Signals
   // ------------------------------------------------------------------------
@@ -276,7 +287,7 @@
     .cfg_rvalid       (cfg_rvalid),
     .cfg_rready       (cfg_rready),
     .irq              (irq),
-    .core_in_reset    (!core_rst_n),
+    .core_in_reset    (core_in_reset),
     .busy1            (busy1),
     .busy2            (busy2),
     .event_done1      (event_done1),
--- a/rtl/top_control.sv
+++ b/rtl/top_control.sv
@@ -327,12 +327,15 @@
   // ------------------------------------------------------------------------
 
   // The builder owns the port while it runs. Software access is refused by
-  // the registers during a pass, so the two never meet.
+  // the registers during a pass, so the two never meet. No request is
+  // taken while the registers are in reset.
   logic       request_now;
   logic       read_pending;
   logic [1:0] read_lane;
+  logic       stale_read;
+  logic [1:0] stale_lane;
 
-  assign request_now = table_request && !request_seen && idle;
+  assign request_now = table_request && !request_seen && idle && cfg_rst_n;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -358,10 +361,10 @@
 
   logic table_read_now;
 
-  assign table_read_now = read_pending && lane_tbl_rvalid[read_lane];
+  assign table_read_now = read_pending && lane_tbl_rvalid[read_lane] && !(stale_read && (stale_lane == read_lane));
 
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
+    if (!rst_n || !cfg_rst_n) begin
       read_pending <= 1'b0;
       read_lane    <= '0;
     end else if (request_now) begin
@@ -372,6 +375,20 @@
     end
   end
 
+  // A read that a register reset cuts off is still answered by its lane.
+  // That answer is dropped, so that it is not taken for the next read's.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      stale_read <= 1'b0;
+      stale_lane <= '0;
+    end else if (!cfg_rst_n && read_pending && !lane_tbl_rvalid[read_lane]) begin
+      stale_read <= 1'b1;
+      stale_lane <= read_lane;
+    end else if (lane_tbl_rvalid[stale_lane]) begin
+      stale_read <= 1'b0;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (table_read_now) begin
       table_read_data <= lane_tbl_rdata[64*read_lane +: 64];
@@ -426,8 +443,9 @@
   // ------------------------------------------------------------------------
 
   // Each event is held for two core cycles, so exactly one clk_cfg edge
-  // sees it. An abort during a register reset is reported once the
-  // register side is out of reset.
+  // sees it. Events are raised only out of core reset, which does not cut
+  // one short, and a register reset clears them. An abort during a
+  // register reset is reported once the register side is out of reset.
   logic [5:0] event_pulse;
   logic [5:0] event_stretch;
   logic       aborted_pending;
@@ -435,15 +453,21 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       aborted_pending <= 1'b0;
+    end else begin
+      aborted_pending <= (aborted_pending || (abort_now && !idle)) && !cfg_rst_n;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!cfg_rst_n) begin
       event_pulse     <= '0;
       event_stretch   <= '0;
     end else begin
-      aborted_pending <= (aborted_pending || (abort_now && !idle)) && !cfg_rst_n;
-      event_pulse[0]  <= build_finished && !abort_now;
-      event_pulse[1]  <= (state == ENCODE) && packet_done && !abort_now;
-      event_pulse[2]  <= lane_error;
-      event_pulse[3]  <= parse_err_valid && !idle;
-      event_pulse[4]  <= (aborted_pending || (abort_now && !idle)) && cfg_rst_n;
+      event_pulse[0]  <= build_finished && !abort_now && rst_n;
+      event_pulse[1]  <= (state == ENCODE) && packet_done && !abort_now && rst_n;
+      event_pulse[2]  <= lane_error && rst_n;
+      event_pulse[3]  <= parse_err_valid && !idle && rst_n;
+      event_pulse[4]  <= aborted_pending || (abort_now && !idle);
       event_pulse[5]  <= table_read_now;
       event_stretch   <= event_pulse;
     end
--- a/rtl/top_parser.sv
+++ b/rtl/top_parser.sv
@@ -336,7 +336,9 @@
     end
   end
 
-  // Space waits until the lane's own space flag has seen the last word sent.
+  // Space waits until the lane's own space flag has seen the last word sent,
+  // and falls in the edge that takes a beat for the lane, so that no second
+  // chunk is started on the bit that the first one has used.
   logic [3:0] lane_busy;
 
   always_comb begin
@@ -363,7 +365,7 @@
       space_q <= '0;
     end else begin
       for (int j = 0; j < 4; j++) begin
-        space_q[j] <= active && lane_space[j] && (quiet_count[j] == 4'(QUIET_CYCLES));
+        space_q[j] <= active && lane_space[j] && (quiet_count[j] == 4'(QUIET_CYCLES)) && !lane_busy[j];
       end
     end
   end
--- a/rtl/top_regs.sv
+++ b/rtl/top_regs.sv
@@ -58,7 +58,7 @@
   output logic [1:0]    table_lane
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h465A_0101;
+  localparam logic [31:0] ID_VALUE = 32'h465A_0104;
 
   localparam logic [5:0] ADDR_ID           = 6'h00;
   localparam logic [5:0] ADDR_CONTROL      = 6'h01;
@@ -338,8 +338,9 @@
   assign config_error = write_go && (write_word == ADDR_CONTROL) && write_data[1] && !restart_out_valid;
 
   // A core reset during a pass sets ABORTED here, because the core side
-  // cannot report it while it is held in reset.
-  assign sticky_set = {event_aborted || (core_in_reset && busy_seen),
+  // cannot report it while it is held in reset. A pass whose end is seen
+  // in the same cycle was not cut short by it.
+  assign sticky_set = {event_aborted || (core_in_reset && busy_seen && !event_done1 && !event_done2),
                        config_error,
                        event_err_order,
                        event_err_decode,
