# ==========================================================================
# bench.patch : short reset, pass end and input pace runs
# ==========================================================================

--- a/tb/fitzroy_tb.sv
+++ b/tb/fitzroy_tb.sv
@@ -29,9 +29,10 @@
   localparam logic [7:0] REG_LANE_BLOCKS0 = 8'h40;
   localparam logic [7:0] REG_BUILD_CYCLES = 8'h50;
 
-  localparam logic [31:0] ID_VALUE   = 32'h465A_0101;
+  localparam logic [31:0] ID_VALUE   = 32'h465A_0104;
   localparam logic [31:0] CMD_START2 = 32'h0000_0002;
   localparam logic [31:0] CMD_ABORT  = 32'h0000_0004;
+  localparam logic [31:0] CMD_BUILD  = 32'h0000_0008;
 
   localparam logic [31:0] ST_BUSY1      = 32'h0000_0001;
   localparam logic [31:0] ST_BUSY2      = 32'h0000_0002;
@@ -187,9 +188,13 @@
   int     errors         = 0;
   longint watchdog_limit = 1500000;
   int     error_limit    = 40;
+  string  first_error    = "";
 
   function automatic void fail(input string text);
     errors += 1;
+    if (errors == 1) begin
+      first_error = $sformatf("at cycle %0d: %s", core_cycle, text);
+    end
     if (errors <= error_limit) begin
       $display("error at cycle %0d: %s", core_cycle, text);
     end
@@ -215,7 +220,11 @@
       $display("BENCH PASS");
       $finish;
     end else begin
-      $display("BENCH FAIL %0d errors", total);
+      if (first_error != "") begin
+        $display("BENCH FAIL %0d errors, the first %s", total, first_error);
+      end else begin
+        $display("BENCH FAIL %0d errors", total);
+      end
       $fatal(1, "testbench failed");
     end
   endfunction
@@ -549,16 +558,21 @@
   // Output stream readiness
   // ==========================================================================
 
-  int coef_out_stall = 0;
-  int bits_out_stall = 0;
+  int     coef_out_stall   = 0;
+  int     bits_out_stall   = 0;
+  bit     coef_out_held    = 1'b0;
+  longint last_beat_opens  = 0;
 
+  // With LAST_BEAT_OPENS ahead, the last beat of a packet is held until the
+  // clk_core edge that ends that cycle.
   always @(negedge clk_core) begin
     if (coef_out_stall > 0) begin
       coef_out_stall -= 1;
     end else if (coef_out_gap > 0 && $urandom_range(99) < coef_out_gap) begin
       coef_out_stall = $urandom_range(5);
     end
-    coef_out_tready = (coef_out_stall == 0) && (coef_out_gap == 0 || $urandom_range(99) >= coef_out_gap);
+    coef_out_tready = !coef_out_held && (coef_out_stall == 0) &&
+                      (coef_out_gap == 0 || $urandom_range(99) >= coef_out_gap);
 
     if (bits_out_stall > 0) begin
       bits_out_stall -= 1;
@@ -566,6 +580,9 @@
       bits_out_stall = $urandom_range(5);
     end
     bits_out_tready = (bits_out_stall == 0) && (bits_out_gap == 0 || $urandom_range(99) >= bits_out_gap);
+    if (bits_out_tvalid === 1'b1 && bits_out_tlast === 1'b1 && core_cycle < last_beat_opens) begin
+      bits_out_tready = 1'b0;
+    end
   end
 
   // ==========================================================================
@@ -659,10 +676,16 @@
     out_count = (kind == OUT_DHT) ? dht_count : (kind == OUT_DATA) ? bits_out_count : 0;
   endfunction
 
+  // Packet ends are counted even in a void job.
+  longint packet_ends = 0;
+
   always @(posedge strobe) begin
     if (stream_armed && bits_out_tvalid === 1'b1 && bits_out_tready === 1'b1 && !job_void) begin
       check_out_beat();
     end
+    if (stream_armed && bits_out_tvalid === 1'b1 && bits_out_tready === 1'b1 && bits_out_tlast === 1'b1) begin
+      packet_ends += 1;
+    end
   end
 
   function automatic void check_out_beat();
@@ -1204,9 +1227,13 @@
   int bits_in_sent     = 0;
   bit bits_in_finished = 1'b0;
   bit rate_checked     = 1'b1;
+  bit beat_paced       = 1'b0;
   bit lanes_in_turn    = 1'b0;
+  bit lane_kept        = 1'b0;
   bit room_ignored     = 1'b0;
   int turn_lane        = 3;
+  int late_beats       = 0;
+  int repeat_starts    = 0;
   int lane_next [4];
   int lane_wait [4];
   int lane_wait_worst [4];
@@ -1218,14 +1245,16 @@
   // Next chunk to start: the earliest in file order whose lane has room,
   // keeping each lane's chunks in order. IN_FILE_ORDER waits for the
   // earliest chunk of all instead of passing it. With lanes_in_turn the
-  // lanes that have room are served in turn instead, and with
+  // lanes that have room are served in turn instead, and with lane_kept
+  // as well the lane served last stays while it has room. With
   // room_ignored every chunk starts in file order, room or not.
   function automatic int pick_chunk(input bit in_file_order);
     int first_any  = -1;
     int first_free = -1;
+    int first_step = lane_kept ? 0 : 1;
     int chunk;
     if (lanes_in_turn) begin
-      for (int step = 1; step <= 4; step++) begin
+      for (int step = first_step; step < first_step + 4; step++) begin
         if (chunk_due((turn_lane + step) % 4)) begin
           turn_lane = (turn_lane + step) % 4;
           return lane_chunks[turn_lane][lane_next[turn_lane]];
@@ -1257,6 +1286,8 @@
     int beats;
     int held    = 0;
     int settled = 0;
+    int index;
+    int taken_lane;
     bit fire    = 1'b0;
 
     bits_in_sent     = 0;
@@ -1273,10 +1304,20 @@
         return;
       end
 
-      // Beat taken at the last rising edge
+      // Beat taken at the last rising edge. Beat k of a chunk started with
+      // room is due within 4 (k + 1) cycles of the chunk's first offer.
+      taken_lane = -1;
       if (fire) begin
         bits_in_sent  += 1;
         bits_in_tvalid = 1'b0;
+        taken_lane     = chunk_lane[chunk];
+        index          = beat - chunk_first[chunk];
+        if (beat_paced && offered > 4 * (index + 1)) begin
+          late_beats += 1;
+          fail($sformatf("bits_in beat %0d of a %0d-beat chunk for lane %0d started with room taken after %0d cycles, %s",
+                         index, chunk_last[chunk] - chunk_first[chunk] + 1, chunk_lane[chunk], offered,
+                         "slower than one beat per four cycles"));
+        end
         if (late_tail && beat == chunk_last[chunk] && started == chunk_first.size()) begin
           $display("case %s: last input beat taken at cycle %0d, %0d cycles after the last block on coef_out",
                    case_name, core_cycle, settled);
@@ -1302,6 +1343,9 @@
         if (gap == 0 || $urandom_range(99) >= gap) begin
           chunk = pick_chunk(in_file_order);
           if (chunk >= 0) begin
+            if (chunk_lane[chunk] == taken_lane) begin
+              repeat_starts += 1;
+            end
             lane_next[chunk_lane[chunk]] += 1;
             started += 1;
             beat     = chunk_first[chunk];
@@ -1349,6 +1393,128 @@
   endtask
 
   // ==========================================================================
+  // Small chunks
+  // ==========================================================================
+
+  // Cuts every interval of the case again into chunks of 1 to 17 bytes,
+  // one chunk of each lane in turn in file order. Every even chunk of a
+  // lane has one beat and every odd chunk up to two, so a driver that keeps
+  // the lane while it has room can start each odd chunk straight after the
+  // even one. An interval ends on an even chunk, which holds the whole
+  // marker, and the next interval starts with 17 bytes. The sizes between
+  // step through their range and do not depend on the seed.
+  function automatic void split_chunks();
+    logic [7:0]   stream [4][$];
+    int           ends   [4][$];
+    int           sizes  [4][$];
+    int           next   [4];
+    int           offset [4];
+    int           chunk;
+    int           length;
+    int           first;
+    int           size;
+    int           part;
+    int           remaining;
+    int           position;
+    int           turn = 0;
+    bit           left;
+    logic [159:0] word;
+
+    // Bytes of each lane, and the ends of its intervals
+    for (int lane = 0; lane < 4; lane++) begin
+      foreach (lane_chunks[lane][entry]) begin
+        chunk = lane_chunks[lane][entry];
+        for (int beat = chunk_first[chunk]; beat <= chunk_last[chunk]; beat++) begin
+          for (int byte_index = 0; byte_index < 16; byte_index++) begin
+            if (bits_in_words[beat][128 + byte_index]) begin
+              stream[lane].push_back(bits_in_words[beat][8 * byte_index +: 8]);
+            end
+          end
+        end
+        length = stream[lane].size();
+        if (length >= 2 && stream[lane][length - 2] == 8'hFF &&
+            (stream[lane][length - 1] inside {[8'hD0 : 8'hD7], 8'hD9})) begin
+          ends[lane].push_back(length);
+        end
+      end
+      if (stream[lane].size() != 0 && (ends[lane].size() == 0 || ends[lane][$] != stream[lane].size())) begin
+        ends[lane].push_back(stream[lane].size());
+      end
+    end
+
+    // New chunk sizes
+    for (int lane = 0; lane < 4; lane++) begin
+      first    = 0;
+      position = 0;
+      foreach (ends[lane][interval]) begin
+        length = 0;
+        do begin
+          remaining = ends[lane][interval] - first;
+          if (position % 2 == 0 && remaining <= 16) begin
+            size = remaining;
+          end else if (position % 2 == 0) begin
+            size = 1 + (7 * turn) % 16;
+            size = (size < remaining - 3) ? size : remaining - 3;
+          end else begin
+            size = (length == 0) ? 17 : 1 + (7 * turn) % 17;
+            size = (size < remaining - 2) ? size : remaining - 2;
+          end
+          sizes[lane].push_back(size);
+          first    += size;
+          position += 1;
+          length   += 1;
+          turn     += 1;
+        end while (first < ends[lane][interval]);
+      end
+      next[lane]   = 0;
+      offset[lane] = 0;
+    end
+
+    // Beats, one chunk of each lane in turn
+    chunk_first.delete();
+    chunk_last.delete();
+    chunk_lane.delete();
+    for (int lane = 0; lane < 4; lane++) begin
+      lane_chunks[lane].delete();
+    end
+    bits_in_count = 0;
+    do begin
+      left = 1'b0;
+      for (int lane = 0; lane < 4; lane++) begin
+        if (next[lane] < sizes[lane].size()) begin
+          size = sizes[lane][next[lane]];
+          chunk_first.push_back(bits_in_count + 1);
+          for (int done = 0; done < size; done += 16) begin
+            part = (size - done < 16) ? size - done : 16;
+            word = '0;
+            for (int byte_index = 0; byte_index < part; byte_index++) begin
+              word[8 * byte_index +: 8] = stream[lane][offset[lane] + done + byte_index];
+              word[128 + byte_index]    = 1'b1;
+            end
+            word[145:144] = 2'(lane);
+            word[146]     = (done + part == size);
+            bits_in_count += 1;
+            if (bits_in_count >= STREAM_WORDS) begin
+              stop_bench($sformatf("case %s needs more than %0d beats in small chunks", case_name,
+                                   STREAM_WORDS - 1));
+            end
+            bits_in_words[bits_in_count] = word;
+          end
+          chunk_last.push_back(bits_in_count);
+          chunk_lane.push_back(lane);
+          lane_chunks[lane].push_back(chunk_first.size() - 1);
+          offset[lane] += size;
+          next[lane]   += 1;
+          left          = left || next[lane] < sizes[lane].size();
+        end
+      end
+    end while (left);
+    bits_in_words[0] = 160'(bits_in_count);
+    $display("case %s: input cut into %0d chunks of 1 to 17 bytes, %0d beats", case_name, chunk_first.size(),
+             bits_in_count);
+  endfunction
+
+  // ==========================================================================
   // coef_in driver
   // ==========================================================================
 
@@ -2352,6 +2518,549 @@
   endtask
 
   // ==========================================================================
+  // Resets at the end of a pass
+  // ==========================================================================
+
+  localparam int     END_RESET_CYCLES = 8;
+  localparam int     END_FIRST        = -2;
+  localparam int     END_LAST         = 4;
+  localparam longint HELD_FOREVER     = 64'h3FFF_FFFF_FFFF_FFFF;
+
+  function automatic string cycles_text(input int count);
+    if (count == 1) return "1 cycle";
+    return $sformatf("%0d cycles", count);
+  endfunction
+
+  // Place of a reset against an edge, for messages
+  function automatic string timing(input int offset);
+    if (offset < 0) return {cycles_text(-offset), " before"};
+    if (offset > 0) return {cycles_text(offset), " after"};
+    return "at";
+  endfunction
+
+  function automatic string edge_name(input bit on_cfg_edge);
+    if (on_cfg_edge) return "on a clk_cfg edge";
+    return "between clk_cfg edges";
+  endfunction
+
+  function automatic string command_packet(input logic [31:0] command);
+    if (command == CMD_START2) return "data packet";
+    return "DHT packet";
+  endfunction
+
+  // Runs COMMAND with the last beat of its packet held, lets that beat go
+  // on a clk_cfg edge or between them, and asserts rst_core_n for
+  // END_RESET_CYCLES cycles from the edge OFFSET cycles after it. OUTCOME
+  // is A for ABORTED alone, D for DONE alone, B for both and N for neither.
+  task automatic end_with_reset(input logic [31:0] command, input int offset, input bit on_cfg_edge,
+                                output byte outcome);
+    logic [31:0] status;
+    logic [31:0] done_bit;
+    longint      ends;
+    longint      opens;
+    longint      deadline;
+    string       done_name;
+    string       where;
+
+    done_bit  = (command == CMD_START2) ? ST_DONE2 : ST_DONE1;
+    done_name = (command == CMD_START2) ? "DONE2" : "DONE1";
+    where     = $sformatf("rst_core_n asserted %s the last beat of the %s, which is taken %s", timing(offset),
+                          command_packet(command), edge_name(on_cfg_edge));
+
+    // Command, with the last beat held
+    set_phase((command == CMD_START2) ? PHASE_PASS2 : PHASE_PASS1);
+    reset_monitors();
+    stream_cut      = 1'b0;
+    last_beat_opens = HELD_FOREVER;
+    expect_packet((command == CMD_START2) ? OUT_DATA : OUT_DHT);
+    ends = packet_ends;
+    axi_drain();
+    reg_write(REG_CONTROL, command);
+    if (command == CMD_START2) begin
+      fork
+        drive_coef_in(driver_epoch, 0);
+      join_none
+    end
+    deadline = core_cycle + ((command == CMD_START2) ? pass2_limit : pass1_limit);
+    do begin
+      @(posedge strobe);
+      if (core_cycle > deadline) begin
+        stop_bench($sformatf("case %s: the last beat of the %s is not offered", case_name, command_packet(command)));
+      end
+    end while (!(bits_out_tvalid === 1'b1 && bits_out_tlast === 1'b1));
+
+    // Release and reset. The edge that ends an even cycle is a clk_cfg edge.
+    opens = core_cycle + 16;
+    if ((opens % 2 == 0) != on_cfg_edge) begin
+      opens += 1;
+    end
+    last_beat_opens = opens;
+    while (core_cycle < opens + offset + END_RESET_CYCLES || core_cycle < opens) begin
+      @(negedge clk_core);
+      if (core_cycle == opens + offset) begin
+        rst_core_n = 1'b0;
+        interrupt_job();
+      end else if (core_cycle == opens + offset + END_RESET_CYCLES) begin
+        rst_core_n = 1'b1;
+      end
+    end
+
+    // Exactly one of DONE and ABORTED, and no DONE without the last beat
+    settle_status(ST_CORE_RESET | ST_BUSY1 | ST_BUSY2, 32'h0, {"CORE_RESET and BUSY clear after ", where}, status);
+    last_beat_opens = 0;
+    case (status & (done_bit | ST_ABORTED))
+      ST_ABORTED: outcome = "A";
+      done_bit:   outcome = "D";
+      32'h0:      outcome = "N";
+      default:    outcome = "B";
+    endcase
+    if (outcome == "B") begin
+      fail($sformatf("STATUS is 0x%08h after %s: %s and ABORTED both set, exactly one must be", status, where,
+                     done_name));
+    end else if (outcome == "N") begin
+      fail($sformatf("STATUS is 0x%08h after %s: neither %s nor ABORTED set, exactly one must be", status, where,
+                     done_name));
+    end else if (outcome == "D" && packet_ends == ends) begin
+      fail($sformatf("STATUS is 0x%08h after %s: %s set, but the last beat was never taken", status, where,
+                     done_name));
+    end
+    if ((status & ~(done_bit | ST_ABORTED)) != 0) begin
+      fail($sformatf("STATUS is 0x%08h after %s, only %s or ABORTED expected", status, where, done_name));
+    end
+    clear_status();
+    set_phase(PHASE_IDLE);
+    stream_cut = 1'b0;
+  endtask
+
+  // Sweeps the reset across the end of the pass that COMMAND starts, with
+  // the last beat taken on a clk_cfg edge and between them. A later reset
+  // never finds a pass running that an earlier one found ended. The first
+  // offset keeps the last beat from being taken, and by the last one the
+  // pass must have ended, or the sweep has missed the end.
+  task automatic sweep_pass_end(input logic [31:0] command);
+    byte   outcome;
+    string outcomes;
+    int    first_done;
+    for (int edge_kind = 0; edge_kind < 2; edge_kind++) begin
+      outcomes   = "";
+      first_done = END_LAST + 1;
+      for (int offset = END_FIRST; offset <= END_LAST; offset++) begin
+        end_with_reset(command, offset, edge_kind == 0, outcome);
+        outcomes = $sformatf("%s%c", outcomes, outcome);
+        if (outcome == "D" && first_done > END_LAST) begin
+          first_done = offset;
+        end else if (outcome == "A" && first_done <= END_LAST) begin
+          fail($sformatf("ABORTED with rst_core_n asserted %s the last beat of the %s, but DONE with it %s",
+                         timing(offset), command_packet(command), timing(first_done)));
+        end
+      end
+      if (outcomes[0] != "A" || outcomes[outcomes.len() - 1] != "D") begin
+        fail($sformatf("rst_core_n from %s to %s the last beat of the %s gives %s, %s", timing(END_FIRST),
+                       timing(END_LAST), command_packet(command), outcomes, "which does not span the end of the pass"));
+      end
+      $display("case %s: rst_core_n from %s to %s the last beat of the %s, taken %s, gives %s %s", case_name,
+               timing(END_FIRST), timing(END_LAST), command_packet(command), edge_name(edge_kind == 0), outcomes,
+               "(A ABORTED, D DONE, B both)");
+    end
+  endtask
+
+  task automatic run_pass_end_job();
+    prepare_job();
+    start_pass1(1'b0);
+    finish_pass1();
+    clear_status();
+    sweep_pass_end(CMD_START2);
+    sweep_pass_end(CMD_BUILD);
+  endtask
+
+  // ==========================================================================
+  // Short resets
+  // ==========================================================================
+
+  // Reads that a reset may drop are driven by the bench itself, because
+  // the engine waits for every answer. Handshakes are logged with the
+  // clk_core cycle that their clk_cfg edge ends.
+  typedef struct {
+    longint      cycle;
+    bit          address;
+    logic [31:0] data;
+    logic [1:0]  resp;
+  } read_event_t;
+
+  read_event_t read_events [$];
+  bit          read_watched = 1'b0;
+
+  localparam int ANSWER_LIMIT = 200;
+  localparam int PULSE_FIRST  = 1;
+  localparam int PULSE_LAST   = 6;
+
+  always @(posedge cfg_strobe) begin
+    if (read_watched && cfg_arvalid === 1'b1 && cfg_arready === 1'b1) begin
+      read_events.push_back('{core_cycle, 1'b1, 32'h0, 2'b00});
+    end
+    if (read_watched && cfg_rready === 1'b1 && cfg_rvalid === 1'b1) begin
+      read_events.push_back('{core_cycle, 1'b0, cfg_rdata, cfg_rresp});
+    end
+  end
+
+  // Offers a read from the next clk_cfg tick and follows it for LIMIT
+  // clk_cfg cycles. The engine must be idle.
+  task automatic direct_read(input logic [7:0] addr, input int limit, input string what, output bit answered,
+                             output logic [31:0] data, output logic [1:0] resp);
+    int seen;
+    bit addressed = 1'b0;
+    answered      = 1'b0;
+    data          = '0;
+    resp          = '0;
+    read_watched  = 1'b1;
+    seen          = read_events.size();
+    cfg_tick();
+    cfg_araddr  = addr;
+    cfg_arvalid = 1'b1;
+    cfg_rready  = 1'b1;
+    for (int cycle = 0; cycle < limit && !answered; cycle++) begin
+      cfg_tick();
+      for (; seen < read_events.size(); seen++) begin
+        if (read_events[seen].address) begin
+          addressed   = 1'b1;
+          cfg_arvalid = 1'b0;
+        end else if (addressed) begin
+          answered = 1'b1;
+          data     = read_events[seen].data;
+          resp     = read_events[seen].resp;
+        end else begin
+          fail($sformatf("%s: answer 0x%08h %s before the address was taken", what, read_events[seen].data,
+                         resp_name(read_events[seen].resp)));
+        end
+      end
+    end
+    cfg_arvalid = 1'b0;
+    cfg_rready  = 1'b0;
+  endtask
+
+  // Offers a TABLE_DATA read at the next clk_cfg tick and returns at the
+  // falling edge after the edge that takes its address.
+  task automatic address_table_read(output longint handshake);
+    int     seen;
+    longint deadline;
+    read_watched = 1'b1;
+    seen         = read_events.size();
+    cfg_tick();
+    cfg_araddr   = REG_TABLE_DATA;
+    cfg_arvalid  = 1'b1;
+    cfg_rready   = 1'b1;
+    deadline     = core_cycle + 2 * AXI_TIMEOUT;
+    do begin
+      @(negedge clk_core);
+      if (core_cycle > deadline) begin
+        stop_bench("TABLE_DATA read address not taken");
+      end
+    end while (read_events.size() == seen);
+    if (!read_events[seen].address) begin
+      fail($sformatf("TABLE_DATA read answered 0x%08h before its address was taken", read_events[seen].data));
+    end
+    handshake   = read_events[seen].cycle;
+    cfg_arvalid = 1'b0;
+  endtask
+
+  // A register reset of LENGTH clk_core cycles from DELAY cycles after the
+  // address of a TABLE_DATA read of RATIOS word 5 is taken. The cut read
+  // may be answered until the register logic enters reset. The next read
+  // waits at the port from then on and must be taken in the first clk_cfg
+  // cycle after the reset ends. TABLE_ADDR is back at 0, so the two reads
+  // return DECODE_VALUES word 0 of lane 0, and the two after them word 1.
+  task automatic cfg_pulse_in_read(input int delay, input int length, input logic [63:0] ratio_word,
+                                   input logic [63:0] first_word, input logic [63:0] second_word);
+    longint      handshake;
+    longint      entered;
+    longint      taken_due;
+    longint      taken     = -1;
+    int          seen;
+    int          cut_answers = 0;
+    bit          answered    = 1'b0;
+    logic [31:0] data;
+    logic [31:0] expected;
+    logic [1:0]  resp;
+    string       where;
+
+    where = $sformatf("rst_cfg_n low for %0d clk_core cycles from %s a TABLE_DATA address was taken", length,
+                      timing(delay));
+    reg_write(REG_TABLE_ADDR, (32'(2) << 24) | 32'(5));
+    axi_drain();
+    axil_armed = 1'b0;
+    seen       = read_events.size();
+    address_table_read(handshake);
+    seen += 1;
+
+    // The logic enters reset at the second clk_cfg edge that sees the port
+    // low and leaves it at the second that sees it high. clk_cfg edges end
+    // even cycles.
+    entered   = handshake + delay + ((handshake + delay) % 2) + 2;
+    taken_due = handshake + delay + length + ((handshake + delay + length) % 2) + 4;
+    while (core_cycle < taken_due + 2 * ANSWER_LIMIT && !answered) begin
+      if (core_cycle == handshake + delay) begin
+        rst_cfg_n = 1'b0;
+      end else if (core_cycle == handshake + delay + length) begin
+        rst_cfg_n = 1'b1;
+      end
+      if (core_cycle == entered + 1) begin
+        cfg_arvalid = 1'b1;
+      end
+      for (; seen < read_events.size(); seen++) begin
+        if (read_events[seen].address) begin
+          taken       = read_events[seen].cycle;
+          cfg_arvalid = 1'b0;
+        end else if (taken >= 0) begin
+          answered = 1'b1;
+          data     = read_events[seen].data;
+          resp     = read_events[seen].resp;
+        end else if (read_events[seen].cycle <= entered) begin
+          cut_answers += 1;
+          if (cut_answers > 1) begin
+            fail($sformatf("%s: the read is answered twice", where));
+          end else if (read_events[seen].resp !== RESP_OKAY || read_events[seen].data !== ratio_word[31:0]) begin
+            fail($sformatf("%s: the read is answered 0x%08h %s before the reset, RATIOS word 5 reads 0x%08h",
+                           where, read_events[seen].data, resp_name(read_events[seen].resp), ratio_word[31:0]));
+          end
+        end else begin
+          fail($sformatf("%s: answer 0x%08h %s with no read waiting after the reset", where, read_events[seen].data,
+                         resp_name(read_events[seen].resp)));
+        end
+      end
+      @(negedge clk_core);
+    end
+    cfg_arvalid = 1'b0;
+    cfg_rready  = 1'b0;
+    if (!answered) begin
+      stop_bench($sformatf("%s: the next TABLE_DATA read is not answered", where));
+    end
+    if (taken != taken_due) begin
+      fail($sformatf("%s: the next read was taken %s the release, not in the first clk_cfg cycle %s", where,
+                     timing(int'(taken - (handshake + delay + length))), "after the reset ends"));
+    end
+    if (resp !== RESP_OKAY || data !== first_word[31:0]) begin
+      fail($sformatf("%s: the next TABLE_DATA read returns 0x%08h %s, not 0x%08h OKAY, %s %s", where, data,
+                     resp_name(resp), first_word[31:0], "the low half of DECODE_VALUES word 0,",
+                     "which TABLE_ADDR selects after reset"));
+    end
+
+    // High half, then word 1 through the engine
+    direct_read(REG_TABLE_DATA, ANSWER_LIMIT, where, answered, data, resp);
+    if (!answered) begin
+      stop_bench($sformatf("%s: the second read was not answered", where));
+    end
+    if (resp !== RESP_OKAY || data !== first_word[63:32]) begin
+      fail($sformatf("%s: the second TABLE_DATA read returns 0x%08h %s, not 0x%08h OKAY, %s", where, data,
+                     resp_name(resp), first_word[63:32], "the high half of DECODE_VALUES word 0"));
+    end
+    repeat (2) cfg_tick();
+    axil_armed = 1'b1;
+    for (int half = 0; half < 2; half++) begin
+      reg_read(REG_TABLE_DATA, data);
+      expected = (half == 0) ? second_word[31:0] : second_word[63:32];
+      if (data !== expected) begin
+        fail($sformatf("%s: TABLE_DATA read %0d after it returns 0x%08h, not 0x%08h from DECODE_VALUES word 1", where,
+                       half + 3, data, expected));
+      end
+    end
+  endtask
+
+  // A core reset of the single clk_core edge STEP cycles after the edge
+  // that takes a TABLE_DATA read's address. The read must be answered, with
+  // SLVERR or with its word, and the port must take the next access.
+  task automatic core_pulse_in_read(input int step, input logic [63:0] ratio_word);
+    longint      handshake;
+    int          seen;
+    bit          answered = 1'b0;
+    bit          locked   = 1'b0;
+    logic [31:0] data;
+    logic [31:0] status;
+    logic [1:0]  resp;
+    string       where;
+
+    where = $sformatf("rst_core_n low for one clk_core edge %s, %s a TABLE_DATA address was taken",
+                      edge_name(step % 2 == 0), timing(step));
+    reg_write(REG_TABLE_ADDR, (32'(2) << 24) | 32'(5));
+    axi_drain();
+    seen = read_events.size();
+    address_table_read(handshake);
+    seen += 1;
+    while (core_cycle < handshake + step + 1) begin
+      if (core_cycle == handshake + step) begin
+        rst_core_n = 1'b0;
+      end
+      @(negedge clk_core);
+    end
+    rst_core_n = 1'b1;
+
+    // The cut read
+    for (int cycle = 0; cycle < ANSWER_LIMIT && !answered; cycle++) begin
+      cfg_tick();
+      if (seen < read_events.size()) begin
+        answered = 1'b1;
+        data     = read_events[seen].data;
+        resp     = read_events[seen].resp;
+      end
+    end
+    cfg_rready = 1'b0;
+    if (!answered) begin
+      locked = 1'b1;
+      fail($sformatf("%s: the read is not answered in %0d clk_cfg cycles, and AXI4-Lite answers every read", where,
+                     ANSWER_LIMIT));
+    end else if (resp !== RESP_SLVERR && (resp !== RESP_OKAY || data !== ratio_word[31:0])) begin
+      fail($sformatf("%s: the read is answered 0x%08h %s, RATIOS word 5 reads 0x%08h", where, data, resp_name(resp),
+                     ratio_word[31:0]));
+    end
+
+    // The next access
+    if (!locked) begin
+      direct_read(REG_ID, ANSWER_LIMIT, where, answered, data, resp);
+      if (!answered) begin
+        locked = 1'b1;
+        fail($sformatf("%s: the next access is not taken in %0d clk_cfg cycles", where, ANSWER_LIMIT));
+      end else if (resp !== RESP_OKAY || data !== ID_VALUE) begin
+        fail($sformatf("%s: the next access, an ID read, returns 0x%08h %s", where, data, resp_name(resp)));
+      end
+    end
+    if (locked) begin
+      $display("case %s: %s: port locked", case_name, where);
+    end else begin
+      $display("case %s: %s: answered %s", case_name, where, resp_name(resp));
+    end
+
+    // Only a register reset frees a locked port.
+    if (locked) begin
+      cfg_tick();
+      rst_cfg_n = 1'b0;
+      repeat (3) cfg_tick();
+      axil_in_reset = 1'b1;
+      repeat (4) cfg_tick();
+      cfg_tick();
+      axil_in_reset = 1'b0;
+      rst_cfg_n     = 1'b1;
+      repeat (3) cfg_tick();
+      restore_registers();
+    end
+    settle_status(ST_CORE_RESET | ST_BUSY1 | ST_BUSY2 | ST_ABORTED, 32'h0,
+                  "CORE_RESET clear and nothing aborted after a core reset with no pass", status);
+  endtask
+
+  // rst_core_n low for exactly one clk_core edge while pass 1 waits for
+  // coef_out. The pass must end as ABORTED.
+  task automatic core_pulse_in_pass(input bit on_cfg_edge);
+    logic [31:0] status;
+    longint      deadline;
+    string       where;
+
+    where = $sformatf("rst_core_n was low for one clk_core edge %s in pass 1", edge_name(on_cfg_edge));
+    reset_monitors();
+    coef_out_held = 1'b1;
+    start_pass1(1'b0);
+    deadline = core_cycle + pass1_limit;
+    do begin
+      @(posedge strobe);
+      if (core_cycle > deadline) begin
+        stop_bench($sformatf("case %s: no block offered on coef_out", case_name));
+      end
+    end while (coef_out_tvalid !== 1'b1);
+    core_wait(32);
+    check_reg(REG_STATUS, ST_BUSY1, "STATUS with pass 1 waiting for coef_out");
+
+    // The edge that ends an even cycle is a clk_cfg edge.
+    cfg_tick();
+    if (!on_cfg_edge) begin
+      core_wait(1);
+    end
+    rst_core_n = 1'b0;
+    interrupt_job();
+    core_wait(1);
+    rst_core_n = 1'b1;
+    core_wait(40);
+    reg_read(REG_STATUS, status);
+    if (status !== ST_ABORTED) begin
+      fail($sformatf("STATUS is 0x%08h 40 cycles after %s, expected 0x%08h, as a reset that ends a pass sets ABORTED",
+                     status, where, ST_ABORTED));
+    end
+    check_irq(1'b1, {"after ", where});
+    $display("case %s: STATUS 0x%08h after %s", case_name, status, where);
+    coef_out_held = 1'b0;
+    set_phase(PHASE_IDLE);
+    stream_cut = 1'b0;
+    clear_status();
+  endtask
+
+  // Writes table 1 of setup.hex again, which a core reset clears
+  function automatic void reload_limits();
+    bit copying = 1'b0;
+    for (int entry = 1; entry <= setup_count; entry++) begin
+      if (setup_words[entry][39:32] == REG_TABLE_ADDR) begin
+        copying = (setup_words[entry][26:24] == 3'd1);
+      end
+      if (copying) begin
+        reg_write(setup_words[entry][39:32], setup_words[entry][31:0]);
+      end
+    end
+  endfunction
+
+  // Job registers and IRQ_ENABLE back after a register reset
+  function automatic void restore_registers();
+    for (int job = 0; job < 3; job++) begin
+      reg_write(job_addr(job), job_setup[job]);
+    end
+    reg_write(REG_IRQ_ENABLE, ST_STICKY);
+  endfunction
+
+  task automatic run_cfg_pulse_job();
+    logic [63:0] ratio_word;
+    logic [63:0] first_word;
+    logic [63:0] second_word;
+    if (!loaded_word(2, 5, ratio_word) || !loaded_word(0, 0, first_word) || !loaded_word(0, 1, second_word)) begin
+      stop_bench($sformatf("case %s loads no RATIOS word 5 or DECODE_VALUES words 0 and 1", case_name));
+    end
+    prepare_job();
+    for (int length = 2; length <= 3; length++) begin
+      for (int delay = PULSE_FIRST; delay <= PULSE_LAST; delay++) begin
+        cfg_pulse_in_read(delay, length, ratio_word, first_word, second_word);
+      end
+    end
+    $display("case %s: register resets of 2 and 3 cycles from %0d to %0d cycles after a TABLE_DATA address checked",
+             case_name, PULSE_FIRST, PULSE_LAST);
+    restore_registers();
+    check_reg(REG_STATUS, 32'h0, "STATUS after the register resets");
+  endtask
+
+  task automatic run_core_pulse_job();
+    logic [63:0] ratio_word;
+    if (!loaded_word(2, 5, ratio_word)) begin
+      stop_bench($sformatf("case %s loads no RATIOS word 5", case_name));
+    end
+    prepare_job();
+    core_pulse_in_pass(1'b1);
+    reload_limits();
+    core_pulse_in_pass(1'b0);
+    for (int step = PULSE_FIRST; step <= PULSE_LAST; step++) begin
+      core_pulse_in_read(step, ratio_word);
+    end
+    reload_limits();
+  endtask
+
+  // Pass 1 on chunks of 1 to 17 bytes, each started only on a lane with
+  // room, and on the lane served last while it has room
+  task automatic run_paced_job();
+    split_chunks();
+    late_beats    = 0;
+    repeat_starts = 0;
+    beat_paced    = 1'b1;
+    prepare_job();
+    start_pass1(1'b0);
+    finish_pass1();
+    beat_paced = 1'b0;
+    $display("case %s: %0d chunks started with room, %0d of them right after a beat of their lane, %0d beats late",
+             case_name, chunk_first.size(), repeat_starts, late_beats);
+    clear_status();
+  endtask
+
+  // ==========================================================================
   // Register checks
   // ==========================================================================
 
@@ -2431,6 +3140,10 @@
   localparam int MODE_LOCKED     = 10;
   localparam int MODE_EDGE       = 11;
   localparam int MODE_LOCK_RESET = 12;
+  localparam int MODE_PACED      = 13;
+  localparam int MODE_PASS_END   = 14;
+  localparam int MODE_CFG_PULSE  = 15;
+  localparam int MODE_CORE_PULSE = 16;
 
   // A lane needs about 45 cycles to decode up to a held last beat.
   localparam int TAIL_HOLD_CYCLES = 64;
@@ -2458,22 +3171,35 @@
       end
       interrupt_by_reset(mode != MODE_RESET_CFG);
     end
-    if (mode == MODE_HELD_TAIL && case_kind != KIND_FULL) begin
+    if ((mode == MODE_HELD_TAIL || mode >= MODE_PACED) && case_kind != KIND_FULL) begin
       stop_bench($sformatf("case %s is not a full job", name));
     end
     bits_in_hold  = (mode == MODE_HELD_TAIL) ? TAIL_HOLD_CYCLES : 0;
     late_tail     = (mode == MODE_HELD_TAIL);
     readback_lane = (mode == MODE_READBACK) ? 0 : -1;
-    lanes_in_turn = (mode == MODE_IN_TURN);
+    lanes_in_turn = (mode == MODE_IN_TURN || mode == MODE_PACED);
+    lane_kept     = (mode == MODE_PACED);
     room_ignored  = (mode == MODE_NO_ROOM);
-    case (case_kind)
-      KIND_FULL:  run_full_job(mode == MODE_FIGURES, mode == MODE_TABLES);
-      KIND_ERROR: run_error_job();
-      KIND_BUILD: run_build_job();
-      default:    stop_bench($sformatf("case %s has unknown kind %0d", name, case_kind));
-    endcase
-    bits_in_hold = 0;
-    late_tail    = 1'b0;
+    if (mode == MODE_PACED) begin
+      run_paced_job();
+    end else if (mode == MODE_PASS_END) begin
+      run_pass_end_job();
+    end else if (mode == MODE_CFG_PULSE) begin
+      run_cfg_pulse_job();
+    end else if (mode == MODE_CORE_PULSE) begin
+      run_core_pulse_job();
+    end else begin
+      case (case_kind)
+        KIND_FULL:  run_full_job(mode == MODE_FIGURES, mode == MODE_TABLES);
+        KIND_ERROR: run_error_job();
+        KIND_BUILD: run_build_job();
+        default:    stop_bench($sformatf("case %s has unknown kind %0d", name, case_kind));
+      endcase
+    end
+    bits_in_hold  = 0;
+    late_tail     = 1'b0;
+    lanes_in_turn = 1'b0;
+    lane_kept     = 1'b0;
     if (mode == MODE_RESET_CFG) begin
       reset_registers_idle();
     end
@@ -2494,6 +3220,7 @@
     string  parts [$];
     int     first;
     int     seed;
+    bit     pulsed;
     process main_process;
 
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
@@ -2595,6 +3322,18 @@
       "lock_reset": begin
         plan("transform6", MODE_LOCK_RESET);
       end
+      "paced_chunks": begin
+        plan("grey", MODE_PACED);
+      end
+      "pass_end": begin
+        plan("transform6", MODE_PASS_END);
+      end
+      "cfg_pulse": begin
+        plan("transform6", MODE_CFG_PULSE);
+      end
+      "core_pulse": begin
+        plan("transform6", MODE_CORE_PULSE);
+      end
       "case": begin
         if (!$value$plusargs("case=%s", chosen)) stop_bench("+test=case needs +case=NAME");
         plan(chosen);
@@ -2604,7 +3343,11 @@
       end
     endcase
 
-    reset_design(test_name == "reset_core" || test_name == "reset_cfg");
+    pulsed = 1'b0;
+    foreach (parts[part]) begin
+      pulsed = pulsed || parts[part] == "reset_core" || parts[part] == "reset_cfg";
+    end
+    reset_design(pulsed);
     check_register_file();
     foreach (plan_cases[entry]) begin
       run_entry(plan_cases[entry], plan_modes[entry]);
--- a/tb/unit/top_regs_tb.sv
+++ b/tb/unit/top_regs_tb.sv
@@ -330,7 +330,7 @@
     if (!cfg_arready || !cfg_awready || !cfg_wready) begin
       fail("port not ready in the first cycle after reset");
     end
-    read_expect(8'h00, 32'h465A_0101, OKAY);
+    read_expect(8'h00, 32'h465A_0104, OKAY);
 
     // configuration registers
     write_expect(8'h10, 32'hFFFF_FFFF, OKAY);
--- a/design.json
+++ b/design.json
@@ -92,14 +92,14 @@
       "+test=workload+density",
       "+test=transforms+saturate",
       "+test=backpressure",
-      "+test=reset_core",
-      "+test=reset_cfg",
+      "+test=reset_core+core_pulse",
+      "+test=reset_cfg+cfg_pulse",
       "+test=errors",
-      "+test=intervals+no_restart",
+      "+test=intervals+no_restart+paced_chunks",
       "+test=tables",
       "+test=pass2",
       "+test=lock_passes",
-      "+test=lock_edge",
+      "+test=lock_edge+pass_end",
       "+test=lock_reset"
     ],
     "timescale": "1ns/1ps"
