# ==========================================================================
# rtl.patch : job register lock of release 1.1 on top_regs
# ==========================================================================

--- a/rtl/top_regs.sv
+++ b/rtl/top_regs.sv
@@ -58,7 +58,7 @@
   output logic [1:0]    table_lane
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h465A_0100;
+  localparam logic [31:0] ID_VALUE = 32'h465A_0101;
 
   localparam logic [5:0] ADDR_ID           = 6'h00;
   localparam logic [5:0] ADDR_CONTROL      = 6'h01;
@@ -117,12 +117,18 @@
   logic          read_go;
   logic          core_busy;
   logic          table_refused;
+  logic          job_locked;
 
   assign write_go      = !awready_q && !wready_q && !bvalid_q && !table_wait;
   assign read_go       = !arready_q && !rvalid_q && !table_wait && !write_go;
   assign core_busy     = busy1 || busy2;
   assign table_refused = core_busy || core_in_reset;
 
+  // The job registers are locked by the BUSY bits that a STATUS read of
+  // the same cycle returns, so no flop is needed. A core held in reset
+  // runs no pass, so its stale BUSY bits do not lock them.
+  assign job_locked    = core_busy && !core_in_reset;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       awready_q <= 1'b1;
@@ -173,6 +179,8 @@
   logic table_read_failed;
   logic restart_out_valid;
   logic [5:0] restart_out_limit;
+  logic write_job;
+  logic job_refused;
 
   assign write_table_data  = write_go && (write_word == ADDR_TABLE_DATA);
   assign write_table_low   = write_table_data && !table_refused && !table_half;
@@ -182,6 +190,8 @@
   assign read_table_high   = read_table_data && !table_refused && table_half;
   assign table_read_ended  = table_wait && event_table_read;
   assign table_read_failed = table_wait && !event_table_read && table_refused;
+  assign write_job         = write_go && ((write_word == ADDR_IMAGE) || (write_word == ADDR_FORMAT) || (write_word == ADDR_RESTART));
+  assign job_refused       = write_job && job_locked;
 
   always_comb begin
     case (format_layout)
@@ -211,16 +221,22 @@
           irq_enable <= sticky_field(write_data);
         end
         ADDR_IMAGE: begin
-          image_width  <= write_data[12:0];
-          image_height <= write_data[28:16];
+          if (!job_locked) begin
+            image_width  <= write_data[12:0];
+            image_height <= write_data[28:16];
+          end
         end
         ADDR_FORMAT: begin
-          format_layout    <= write_data[2:0];
-          format_transform <= write_data[6:4];
+          if (!job_locked) begin
+            format_layout    <= write_data[2:0];
+            format_transform <= write_data[6:4];
+          end
         end
         ADDR_RESTART: begin
-          restart_in  <= write_data[15:0];
-          restart_out <= write_data[31:16];
+          if (!job_locked) begin
+            restart_in  <= write_data[15:0];
+            restart_out <= write_data[31:16];
+          end
         end
         default: begin
         end
@@ -382,7 +398,7 @@
       bresp_error <= 1'b0;
     end else if (write_go) begin
       bvalid_q    <= 1'b1;
-      bresp_error <= write_table_data && table_refused;
+      bresp_error <= (write_table_data && table_refused) || job_refused;
     end else if (cfg_bready) begin
       bvalid_q <= 1'b0;
     end
