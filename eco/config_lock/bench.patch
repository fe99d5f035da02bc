# ==========================================================================
# bench.patch : job register lock runs of release 1.1 for the testbench
# ==========================================================================

--- a/tb/fitzroy_tb.sv
+++ b/tb/fitzroy_tb.sv
@@ -29,7 +29,7 @@
   localparam logic [7:0] REG_LANE_BLOCKS0 = 8'h40;
   localparam logic [7:0] REG_BUILD_CYCLES = 8'h50;
 
-  localparam logic [31:0] ID_VALUE   = 32'h465A_0100;
+  localparam logic [31:0] ID_VALUE   = 32'h465A_0101;
   localparam logic [31:0] CMD_START2 = 32'h0000_0002;
   localparam logic [31:0] CMD_ABORT  = 32'h0000_0004;
 
@@ -722,8 +722,17 @@
     logic [3:0]  strobes;
     logic [1:0]  expected;
     bit          checked;
+    longint      not_before;
   } write_t;
 
+  typedef struct {
+    bit          write;
+    logic [7:0]  addr;
+    logic [31:0] data;
+    logic [1:0]  resp;
+    longint      taken;
+  } access_t;
+
   write_t      write_queue [$];
   write_t      write_due   [$];
   int          axi_work          = 0;
@@ -737,6 +746,15 @@
   bit          axi_jitter        = 1'b0;
   longint      write_accept_edge = 0;
 
+  // Edges of clk_cfg at which accesses are taken, and a log of answered
+  // accesses while logging is set
+  longint      write_taken [$];
+  longint      writes_taken      = 0;
+  longint      last_taken_edge   = 0;
+  longint      read_taken_edge   = 0;
+  bit          logging           = 1'b0;
+  access_t     access_log  [$];
+
   initial begin : axi_engine
     write_t current;
     write_t answered;
@@ -753,6 +771,7 @@
     int     aw_delay;
     int     w_delay;
     int     waited;
+    longint taken;
 
     presenting = 1'b0;
     reading    = 1'b0;
@@ -779,6 +798,10 @@
         waited     = 0;
         aw_delay   = axi_jitter ? $urandom_range(2) : 0;
         w_delay    = axi_jitter ? $urandom_range(2) : 0;
+        if (current.not_before > cfg_cycle + 1) begin
+          aw_delay += int'(current.not_before - cfg_cycle - 1);
+          w_delay  += int'(current.not_before - cfg_cycle - 1);
+        end
         cfg_awaddr = current.addr;
         cfg_wdata  = current.data;
         cfg_wstrb  = current.strobes;
@@ -816,6 +839,9 @@
         read_data = cfg_rdata;
         read_resp = cfg_rresp;
       end
+      if (ar_fire) begin
+        read_taken_edge = cfg_cycle + 1;
+      end
       waited += 1;
       if (waited > AXI_TIMEOUT) begin
         stop_bench($sformatf("AXI4-Lite access to 0x%02h not finished in %0d clk_cfg cycles",
@@ -833,12 +859,19 @@
         w_done     = 1'b1;
       end
       if (presenting && aw_done && w_done) begin
-        presenting = 1'b0;
-        waited     = 0;
+        presenting      = 1'b0;
+        waited          = 0;
+        last_taken_edge = write_accept_edge;
+        write_taken.push_back(write_accept_edge);
+        writes_taken   += 1;
       end
       if (b_fire) begin
         cfg_bready = 1'b0;
         answered   = write_due.pop_front();
+        taken      = write_taken.pop_front();
+        if (logging) begin
+          access_log.push_back('{1'b1, answered.addr, answered.data, last_bresp, taken});
+        end
         if (answered.checked && last_bresp !== answered.expected) begin
           fail($sformatf("write of 0x%08h to 0x%02h answered %s, expected %s", answered.data, answered.addr,
                          resp_name(last_bresp), resp_name(answered.expected)));
@@ -852,6 +885,9 @@
         addressed   = 1'b1;
       end
       if (r_fire) begin
+        if (logging) begin
+          access_log.push_back('{1'b0, read_addr, read_data, read_resp, read_taken_edge});
+        end
         cfg_rready   = 1'b0;
         reading      = 1'b0;
         read_pending = 1'b0;
@@ -863,13 +899,15 @@
 
   // Strobes are random under jitter, because the register file ignores them.
   function automatic void post_write(input logic [7:0] addr, input logic [31:0] data, input logic [1:0] expected,
-                                     input bit checked, input logic [3:0] strobes = 4'hF);
+                                     input bit checked, input logic [3:0] strobes = 4'hF,
+                                     input longint not_before = 0);
     write_t entry;
-    entry.addr     = addr;
-    entry.data     = data;
-    entry.strobes  = axi_jitter ? 4'($urandom_range(15)) : strobes;
-    entry.expected = expected;
-    entry.checked  = checked;
+    entry.addr       = addr;
+    entry.data       = data;
+    entry.strobes    = axi_jitter ? 4'($urandom_range(15)) : strobes;
+    entry.expected   = expected;
+    entry.checked    = checked;
+    entry.not_before = not_before;
     write_queue.push_back(entry);
     writes_posted += 1;
     axi_work      += 1;
@@ -1357,6 +1395,388 @@
   endfunction
 
   // ==========================================================================
+  // Job register lock
+  // ==========================================================================
+
+  localparam int LOCK_NONE  = 0;
+  localparam int LOCK_TRAIN = 1;
+  localparam int LOCK_EDGE  = 2;
+  localparam int LOCK_RESET = 3;
+
+  localparam int TRAIN_DENSE    = 0;
+  localparam int TRAIN_READBACK = 1;
+  localparam int TRAIN_STATUS   = 2;
+
+  int          lock_mode  = LOCK_NONE;
+  int          edge_step  = 0;
+  bit          train_done = 1'b1;
+  logic [31:0] job_setup [3];
+  logic [31:0] job_held  [3];
+
+  // Outcome of the last judged log
+  longint      lock_command;
+  longint      lock_first;
+  longint      lock_busy;
+  longint      lock_free;
+  int          lock_free_job;
+  logic [31:0] lock_free_data;
+  int          lock_refused [3];
+
+  // Cycles from the command to the last refused and the first taken write,
+  // after pass 1 or a BUILD (slot 0) and after pass 2 (slot 1)
+  longint      fall_busy  [2];
+  longint      fall_free  [2];
+  longint      fall_cycle [2];
+
+  function automatic logic [7:0] job_addr(input int job);
+    case (job)
+      0:       return REG_IMAGE;
+      1:       return REG_FORMAT;
+      default: return REG_RESTART;
+    endcase
+  endfunction
+
+  function automatic logic [31:0] job_mask(input int job);
+    case (job)
+      0:       return 32'h1FFF_1FFF;
+      1:       return 32'h0000_0077;
+      default: return 32'hFFFF_FFFF;
+    endcase
+  endfunction
+
+  function automatic string job_name(input int job);
+    case (job)
+      0:       return "IMAGE";
+      1:       return "FORMAT";
+      default: return "RESTART";
+    endcase
+  endfunction
+
+  // Cycles from BASE to EDGE, for the summary lines
+  function automatic string cycles_after(input longint edge_number, input longint base);
+    if (edge_number < 0) return "none";
+    if (edge_number < base) return $sformatf("-%0d", base - edge_number);
+    return $sformatf("+%0d", edge_number - base);
+  endfunction
+
+  function automatic int job_index(input logic [7:0] addr);
+    for (int job = 0; job < 3; job++) begin
+      if (addr == job_addr(job)) return job;
+    end
+    return -1;
+  endfunction
+
+  function automatic void collect_job_setup();
+    int job;
+    for (job = 0; job < 3; job++) begin
+      job_setup[job] = '0;
+    end
+    for (int entry = 1; entry <= setup_count; entry++) begin
+      job = job_index(setup_words[entry][39:32]);
+      if (job >= 0) begin
+        job_setup[job] = setup_words[entry][31:0] & job_mask(job);
+      end
+    end
+    job_held = job_setup;
+  endfunction
+
+  // Every write of a train changes the register it is aimed at.
+  function automatic logic [31:0] train_flip(input int job, input int count);
+    int round;
+    round = count / 3;
+    case (job)
+      0:       return {3'b000, 13'(round + 1), 3'b000, 13'(round + 1)};
+      1:       return {25'h0, 3'(round % 7 + 1), 1'b0, 3'(round % 7 + 1)};
+      default: return {16'(round + 1), 16'(round + 1)};
+    endcase
+  endfunction
+
+  // Writes IMAGE, FORMAT and RESTART in turn until one is taken, the first
+  // not before FIRST_EDGE. A dense train keeps one write queued, so its
+  // writes are taken every second cycle and at most two follow the first
+  // one taken, which leaves that one in place for the read back.
+  task automatic job_train(input int style, input longint first_edge, input longint deadline);
+    logic [31:0] base [3];
+    logic [31:0] data;
+    logic [1:0]  resp;
+    int          count   = 0;
+    int          job;
+    int          scanned;
+    bit          taken   = 1'b0;
+
+    base    = job_held;
+    scanned = access_log.size();
+    while (!taken) begin
+      job = count % 3;
+      post_write(job_addr(job), base[job] ^ train_flip(job, count), RESP_OKAY, 1'b0, 4'hF,
+                 (count == 0) ? first_edge : 0);
+      count += 1;
+      case (style)
+        TRAIN_READBACK: axi_read(job_addr(job), data, resp);
+        TRAIN_STATUS:   axi_read(REG_STATUS, data, resp);
+        default:        wait (write_queue.size() == 0);
+      endcase
+      for (; scanned < access_log.size(); scanned++) begin
+        if (access_log[scanned].write && job_index(access_log[scanned].addr) >= 0 &&
+            access_log[scanned].resp !== RESP_SLVERR) begin
+          taken = 1'b1;
+        end
+      end
+      if (core_cycle > deadline) begin
+        stop_bench($sformatf("the job registers still refuse writes after %0d of them", count));
+      end
+    end
+    axi_drain();
+  endtask
+
+  // Goes through the log in order. A job register write is refused exactly
+  // when a STATUS read taken in its cycle would show BUSY1 or BUSY2 with
+  // CORE_RESET clear, and that falls once in a pass, so no access may find
+  // the registers locked after one has found them free. A read returns the
+  // last value taken. STARTED tells whether the logged command started a
+  // pass, which decides the first write after it.
+  function automatic void judge_log(input bit started, input string command_name);
+    access_t access;
+    string   what;
+    int      job;
+    bit      observed;
+    bit      locked;
+    bit      freed = 1'b0;
+
+    lock_command   = -1;
+    lock_first     = -1;
+    lock_busy      = -1;
+    lock_free      = -1;
+    lock_free_job  = -1;
+    lock_free_data = '0;
+    lock_refused   = '{0, 0, 0};
+    foreach (access_log[entry]) begin
+      access   = access_log[entry];
+      job      = job_index(access.addr);
+      observed = 1'b0;
+      locked   = 1'b0;
+      if (access.write && access.addr == REG_CONTROL) begin
+        lock_command = access.taken;
+      end else if (access.write && job >= 0) begin
+        what     = $sformatf("write of 0x%08h to %s taken at clk_cfg edge %0d answered %s", access.data, job_name(job),
+                             access.taken, resp_name(access.resp));
+        observed = 1'b1;
+        locked   = (access.resp === RESP_SLVERR);
+        if (access.resp !== RESP_OKAY && !locked) begin
+          fail(what);
+        end
+        if (locked) begin
+          lock_refused[job] += 1;
+        end else begin
+          job_held[job] = access.data & job_mask(job);
+        end
+        if (lock_command >= 0 && lock_first < 0) begin
+          lock_first = access.taken;
+          if (locked != started) begin
+            fail($sformatf("%s, %0d cycles after %s, expected %s", what, access.taken - lock_command, command_name,
+                           started ? "SLVERR" : "OKAY"));
+          end
+        end
+      end else if (!access.write && job >= 0) begin
+        if (access.resp !== RESP_OKAY || access.data !== job_held[job]) begin
+          fail($sformatf("%s read at clk_cfg edge %0d answered %s with 0x%08h, expected 0x%08h", job_name(job),
+                         access.taken, resp_name(access.resp), access.data, job_held[job]));
+        end
+      end else if (!access.write && access.addr == REG_STATUS) begin
+        what     = $sformatf("STATUS read at clk_cfg edge %0d is 0x%08h", access.taken, access.data);
+        observed = 1'b1;
+        locked   = (access.data & (ST_BUSY1 | ST_BUSY2)) != 0 && (access.data & ST_CORE_RESET) == 0;
+      end
+      if (observed && locked && freed) begin
+        fail($sformatf("%s, after a write was taken at clk_cfg edge %0d", what, lock_free));
+      end else if (observed && locked) begin
+        lock_busy = access.taken;
+      end else if (observed && !freed) begin
+        freed          = 1'b1;
+        lock_free      = access.taken;
+        lock_free_job  = job;
+        lock_free_data = access.data;
+      end
+    end
+  endfunction
+
+  // Logs the read back of the three job registers and judges the log
+  task automatic judge_train(input string command_name);
+    logic [31:0] value;
+    for (int job = 0; job < 3; job++) begin
+      reg_read(job_addr(job), value);
+    end
+    logging = 1'b0;
+    judge_log(1'b1, command_name);
+    if (lock_free_job < 0) begin
+      fail($sformatf("no job register write was taken after %s", command_name));
+    end else if (job_held[lock_free_job] !== (lock_free_data & job_mask(lock_free_job))) begin
+      fail($sformatf("the first %s write taken after %s was written over before the read back",
+                     job_name(lock_free_job), command_name));
+    end
+  endtask
+
+  // Starts a pass or a BUILD and watches the job registers until it ends.
+  // LOCK_TRAIN reads every write of its train back. LOCK_EDGE repeats the
+  // same pass four times: dense trains from 2 and from 3 cycles after the
+  // command (steps 0 and 1) find the first cycle with the registers free,
+  // and one STATUS read in the cycle before it (step 2) and in it (step 3)
+  // must show the pass running and ended. The repetitions are taken to end
+  // in the same cycle, because each command leaves an idle port at the same
+  // point with the same input behind it. If they do not, the checks fail.
+  task automatic watch_pass(input int slot, input logic [31:0] command, input string command_name);
+    longint      number;
+    longint      deadline;
+    longint      command_edge;
+    longint      target;
+    longint      low;
+    longint      high;
+    logic [31:0] status;
+    logic [31:0] busy_bit;
+
+    busy_bit = (slot == 0) ? ST_BUSY1 : ST_BUSY2;
+    deadline = core_cycle + ((slot == 0) ? pass1_limit : pass2_limit);
+
+    // Command from an idle port
+    axi_drain();
+    cfg_tick();
+    access_log.delete();
+    logging = 1'b1;
+    reg_write(REG_CONTROL, command);
+    number = writes_posted;
+    if (slot == 1 && coef_in_count > 0) begin
+      fork
+        drive_coef_in(driver_epoch, coef_in_gap);
+      join_none
+    end
+    wait (writes_taken >= number);
+    command_edge = last_taken_edge;
+
+    if (lock_mode == LOCK_TRAIN || edge_step < 2) begin
+
+      // Train until the first write taken
+      train_done = 1'b0;
+      fork
+        begin
+          job_train((lock_mode == LOCK_TRAIN) ? TRAIN_READBACK : TRAIN_DENSE, command_edge + 2 + edge_step, deadline);
+          train_done = 1'b1;
+        end
+      join_none
+      if (slot == 0 && bits_in_count > 0) begin
+        core_wait(8);
+        rate_checked = (case_kind == KIND_FULL) && !room_ignored;
+        fork
+          drive_bits_in(driver_epoch, 1'b0, bits_in_gap);
+        join_none
+      end
+      wait (train_done);
+      judge_train(command_name);
+      $display("case %s: %0d, %0d and %0d writes to IMAGE, FORMAT and RESTART refused after %s", case_name,
+               lock_refused[0], lock_refused[1], lock_refused[2], command_name);
+      $display("case %s: the last refused at %s cycles, the first taken at %s", case_name,
+               cycles_after(lock_busy, command_edge), cycles_after(lock_free, command_edge));
+      for (int job = 0; job < 3; job++) begin
+        if (lock_refused[job] == 0) begin
+          fail($sformatf("no write to %s was refused after %s", job_name(job), command_name));
+        end
+      end
+      if (lock_first != command_edge + 2 + edge_step) begin
+        fail($sformatf("the first write after %s was taken %0d cycles after it, not %0d", command_name,
+                       lock_first - command_edge, 2 + edge_step));
+      end
+
+      // Both phases together give the first free cycle
+      if (lock_mode == LOCK_EDGE && edge_step == 0) begin
+        fall_busy[slot] = lock_busy - command_edge;
+        fall_free[slot] = lock_free - command_edge;
+      end else if (lock_mode == LOCK_EDGE) begin
+        low  = (lock_busy - command_edge > fall_busy[slot]) ? lock_busy - command_edge : fall_busy[slot];
+        high = (lock_free - command_edge < fall_free[slot]) ? lock_free - command_edge : fall_free[slot];
+        fall_cycle[slot] = high;
+        if (low + 1 != high) begin
+          fail($sformatf("writes after %s were refused up to %0d cycles after it and taken from %0d on", command_name,
+                         low, high));
+        end
+      end
+
+    end else begin
+
+      // STATUS just before and at the first free cycle
+      target = command_edge + fall_cycle[slot] - ((edge_step == 2) ? 1 : 0);
+      if (cfg_cycle + 1 > target) begin
+        stop_bench($sformatf("the STATUS read %0d cycles after %s cannot be placed", target - command_edge,
+                             command_name));
+      end
+      while (cfg_cycle + 1 < target) begin
+        cfg_tick();
+      end
+      reg_read(REG_STATUS, status);
+      logging = 1'b0;
+      if (read_taken_edge != target) begin
+        fail($sformatf("the STATUS read was taken %0d cycles after %s, not %0d", read_taken_edge - command_edge,
+                       command_name, target - command_edge));
+      end else if (edge_step == 2 && ((status & busy_bit) == 0 || (status & ST_CORE_RESET) != 0)) begin
+        fail($sformatf("STATUS is 0x%08h %0d cycles after %s, when a job register write is refused", status,
+                       target - command_edge, command_name));
+      end else if (edge_step == 3 && (status & (ST_BUSY1 | ST_BUSY2)) != 0) begin
+        fail($sformatf("STATUS is 0x%08h %0d cycles after %s, when a job register write is taken", status,
+                       target - command_edge, command_name));
+      end else if (edge_step == 3) begin
+        $display("case %s: %0d cycles after %s STATUS shows the pass and a write is refused", case_name,
+                 fall_cycle[slot] - 1, command_name);
+        $display("case %s: %0d cycles after %s STATUS shows it ended and a write is taken", case_name,
+                 fall_cycle[slot], command_name);
+      end
+    end
+  endtask
+
+  // START2 with R' = 0 starts nothing, so the write right after it is taken.
+  task automatic check_idle_command();
+    logic [31:0] status;
+    access_log.delete();
+    logging = 1'b1;
+    reg_write(REG_RESTART, {16'h0, job_setup[2][15:0]});
+    reg_write(REG_CONTROL, CMD_START2);
+    reg_write(REG_RESTART, job_setup[2]);
+    reg_read(REG_RESTART, status);
+    logging = 1'b0;
+    judge_log(1'b0, "START2 with R' = 0");
+    if (lock_first != lock_command + 2) begin
+      fail($sformatf("the write after START2 with R' = 0 was taken %0d cycles after it, not 2",
+                     lock_first - lock_command));
+    end
+    settle_status(ST_ERR_CONFIG | ST_BUSY1 | ST_BUSY2, ST_ERR_CONFIG, "ERR_CONFIG alone after START2 with R' = 0",
+                  status);
+    clear_status();
+  endtask
+
+  // Once DONE has been seen, the values of setup.hex are written back.
+  function automatic void restore_job();
+    if (lock_mode == LOCK_TRAIN || lock_mode == LOCK_EDGE) begin
+      for (int job = 0; job < 3; job++) begin
+        reg_write(job_addr(job), job_setup[job]);
+      end
+      job_held = job_setup;
+    end
+  endfunction
+
+  // Writes while the core alone is held in reset are taken.
+  task automatic write_in_core_reset();
+    logic [31:0] status;
+    for (int job = 0; job < 3; job++) begin
+      job_held[job] = job_held[job] ^ train_flip(job, 3 * 20);
+      reg_write(job_addr(job), job_held[job]);
+    end
+    for (int job = 0; job < 3; job++) begin
+      check_reg(job_addr(job), job_held[job], $sformatf("%s written in core reset", job_name(job)));
+    end
+    reg_read(REG_STATUS, status);
+    if ((status & ST_CORE_RESET) == 0) begin
+      fail($sformatf("STATUS is 0x%08h after the writes in core reset, CORE_RESET should still be 1", status));
+    end
+  endtask
+
+  // ==========================================================================
   // Jobs
   // ==========================================================================
 
@@ -1371,6 +1791,7 @@
       reg_write(setup_words[index][39:32], setup_words[index][31:0]);
     end
     reg_write(REG_IRQ_ENABLE, ST_STICKY);
+    collect_job_setup();
     if (readback_lane >= 0) begin
       check_decode_tables(readback_lane, 0, 2, 1'b0, "after loading");
     end
@@ -1388,6 +1809,10 @@
     set_phase(PHASE_PASS1);
     stream_cut = 1'b0;
     expect_packet(case_kind == KIND_ERROR ? OUT_NONE : OUT_DHT);
+    if (lock_mode == LOCK_TRAIN) begin
+      watch_pass(0, case_command, "START1");
+      return;
+    end
     reg_write(REG_CONTROL, case_command);
 
     // Input is held back until these checks are done, so the pass is
@@ -1458,14 +1883,18 @@
     set_phase(PHASE_PASS2);
     stream_cut = 1'b0;
     expect_packet(OUT_DATA);
-    reg_write(REG_CONTROL, CMD_START2);
-    if (coef_in_count > 0) begin
-      settle_status(ST_BUSY2, ST_BUSY2, "BUSY2 after the start of pass 2", status);
-      reg_read(REG_TABLE_DATA, value, RESP_SLVERR);
-      $display("case %s: pass 2 runs at cycle %0d", case_name, core_cycle);
-      fork
-        drive_coef_in(driver_epoch, coef_in_gap);
-      join_none
+    if (lock_mode == LOCK_TRAIN || lock_mode == LOCK_EDGE) begin
+      watch_pass(1, CMD_START2, "START2");
+    end else begin
+      reg_write(REG_CONTROL, CMD_START2);
+      if (coef_in_count > 0) begin
+        settle_status(ST_BUSY2, ST_BUSY2, "BUSY2 after the start of pass 2", status);
+        reg_read(REG_TABLE_DATA, value, RESP_SLVERR);
+        $display("case %s: pass 2 runs at cycle %0d", case_name, core_cycle);
+        fork
+          drive_coef_in(driver_epoch, coef_in_gap);
+        join_none
+      end
     end
     wait_status(ST_DONE2, pass2_limit, "DONE2", status);
     if ((status & (ST_BUSY1 | ST_BUSY2 | ST_DONE1 | ST_CORE_RESET)) != 0) begin
@@ -1507,6 +1936,9 @@
 
   task automatic run_full_job(input bit figures, input bit read_tables);
     prepare_job();
+    if (lock_mode == LOCK_TRAIN) begin
+      check_idle_command();
+    end
     start_pass1(1'b0);
     finish_pass1();
     check_tables_after_pass1(figures, read_tables);
@@ -1514,19 +1946,45 @@
       check_lane_balance();
     end
     clear_status();
-    run_pass2();
-    clear_status();
+    restore_job();
+    for (int step = 0; step < ((lock_mode == LOCK_EDGE) ? 4 : 1); step++) begin
+      edge_step = step;
+      run_pass2();
+      clear_status();
+      restore_job();
+    end
+    edge_step = 0;
   endtask
 
+  // Repeated BUILDs run on the same loaded histograms.
   task automatic run_build_job();
+    logic [31:0] build;
+    logic [31:0] first_build = '0;
     prepare_job();
-    set_phase(PHASE_PASS1);
-    stream_cut = 1'b0;
-    expect_packet(OUT_DHT);
-    reg_write(REG_CONTROL, case_command);
-    finish_pass1();
-    check_tables_after_pass1(1'b0, 1'b1);
-    clear_status();
+    for (int step = 0; step < ((lock_mode == LOCK_EDGE) ? 4 : 1); step++) begin
+      set_phase(PHASE_PASS1);
+      stream_cut = 1'b0;
+      expect_packet(OUT_DHT);
+      if (lock_mode == LOCK_TRAIN || lock_mode == LOCK_EDGE) begin
+        edge_step = step;
+        watch_pass(0, case_command, "BUILD");
+      end else begin
+        reg_write(REG_CONTROL, case_command);
+      end
+      finish_pass1();
+      check_tables_after_pass1(1'b0, 1'b1);
+      clear_status();
+      restore_job();
+      if (lock_mode == LOCK_EDGE) begin
+        reg_read(REG_BUILD_CYCLES, build);
+        if (step == 0) begin
+          first_build = build;
+        end else if (build != first_build) begin
+          fail($sformatf("BUILD_CYCLES is %0d in BUILD %0d, %0d in the first", build, step + 1, first_build));
+        end
+      end
+    end
+    edge_step = 0;
   endtask
 
   task automatic run_error_job();
@@ -1702,14 +2160,28 @@
     logic [31:0] value;
     logic [1:0]  resp;
     longint      release_edge;
+    longint      reset_edge;
     string       reset_name;
 
     prepare_job();
     coef_out_gap = 30;
     start_pass1(1'b0);
 
-    // Assertion
+    // Assertion, with writes to the job registers and STATUS reads in turn
+    // across it under LOCK_RESET
     axi_drain();
+    if (lock_mode == LOCK_RESET) begin
+      access_log.delete();
+      logging    = 1'b1;
+      train_done = 1'b0;
+      fork
+        begin
+          job_train(TRAIN_STATUS, 0, core_cycle + pass1_limit);
+          judge_train("rst_core_n");
+          train_done = 1'b1;
+        end
+      join_none
+    end
     wait_offered_beat();
     if (core) begin
       rst_core_n = 1'b0;
@@ -1718,10 +2190,26 @@
       rst_cfg_n  = 1'b0;
       reset_name = "rst_cfg_n";
     end
+    reset_edge = cfg_cycle;
     interrupt_job();
     $display("case %s: %s asserted at cycle %0d after %0d of %0d input beats and %0d blocks", case_name,
              reset_name, core_cycle, bits_in_sent, bits_in_count, coef_received);
 
+    if (core && lock_mode == LOCK_RESET) begin
+      wait (train_done);
+      $display("case %s: %0d, %0d and %0d writes to IMAGE, FORMAT and RESTART refused in pass 1", case_name,
+               lock_refused[0], lock_refused[1], lock_refused[2]);
+      $display("case %s: the registers found locked at %s and free at %s cycles from rst_core_n falling", case_name,
+               cycles_after(lock_busy, reset_edge), cycles_after(lock_free, reset_edge));
+      if (lock_busy < 0) begin
+        fail("no job register write was refused in pass 1");
+      end
+      if (lock_free < reset_edge) begin
+        fail($sformatf("the job registers were found free at clk_cfg edge %0d, before rst_core_n fell at edge %0d",
+                       lock_free, reset_edge));
+      end
+    end
+
     if (core) begin
 
       // Core in reset
@@ -1735,6 +2223,9 @@
       reg_write(REG_TABLE_DATA, 32'h0, RESP_SLVERR);
       reg_write(REG_TABLE_ADDR, 32'h0);
       check_reg(REG_ID, ID_VALUE, "ID in core reset");
+      if (lock_mode == LOCK_RESET) begin
+        write_in_core_reset();
+      end
       core_wait(16);
 
       // Release, with an access in the first clk_cfg cycle after it
@@ -1937,6 +2428,9 @@
   localparam int MODE_READBACK   = 7;
   localparam int MODE_IN_TURN    = 8;
   localparam int MODE_NO_ROOM    = 9;
+  localparam int MODE_LOCKED     = 10;
+  localparam int MODE_EDGE       = 11;
+  localparam int MODE_LOCK_RESET = 12;
 
   // A lane needs about 45 cycles to decode up to a held last beat.
   localparam int TAIL_HOLD_CYCLES = 64;
@@ -1956,11 +2450,13 @@
       return;
     end
     load_case(name);
-    if (mode == MODE_RESET_CORE || mode == MODE_RESET_CFG) begin
+    lock_mode = (mode == MODE_LOCKED) ? LOCK_TRAIN : (mode == MODE_EDGE) ? LOCK_EDGE :
+                (mode == MODE_LOCK_RESET) ? LOCK_RESET : LOCK_NONE;
+    if (mode == MODE_RESET_CORE || mode == MODE_RESET_CFG || mode == MODE_LOCK_RESET) begin
       if (case_kind != KIND_FULL) begin
         stop_bench($sformatf("case %s is not a full job", name));
       end
-      interrupt_by_reset(mode == MODE_RESET_CORE);
+      interrupt_by_reset(mode != MODE_RESET_CFG);
     end
     if (mode == MODE_HELD_TAIL && case_kind != KIND_FULL) begin
       stop_bench($sformatf("case %s is not a full job", name));
@@ -1984,6 +2480,7 @@
     if (mode == MODE_RESET_CORE) begin
       cut_table_read();
     end
+    lock_mode = LOCK_NONE;
     jobs_run += 1;
   endtask
 
@@ -1994,6 +2491,8 @@
   initial begin : main
     string  test_name;
     string  chosen;
+    string  parts [$];
+    int     first;
     int     seed;
     process main_process;
 
@@ -2006,7 +2505,18 @@
     end
     $display("test %s, cases in %s", test_name, case_root);
 
-    case (test_name)
+    // A run may join tests with "+". Their cases follow one another after a
+    // single reset, and the gaps and jitter that a test sets hold for all of
+    // them, so such tests are joined with none.
+    first = 0;
+    for (int index = 0; index <= test_name.len(); index++) begin
+      if (index == test_name.len() || test_name.getc(index) == "+") begin
+        parts.push_back(test_name.substr(first, index - 1));
+        first = index + 1;
+      end
+    end
+
+    foreach (parts[part]) case (parts[part])
       "workload": begin
         plan("workload", MODE_FIGURES);
       end
@@ -2074,12 +2584,23 @@
       "density": begin
         plan("density", MODE_IN_TURN);
       end
+      "lock_passes": begin
+        plan("transform6", MODE_LOCKED);
+        plan("tables_one", MODE_LOCKED);
+      end
+      "lock_edge": begin
+        plan("transform6", MODE_EDGE);
+        plan("tables_one", MODE_EDGE);
+      end
+      "lock_reset": begin
+        plan("transform6", MODE_LOCK_RESET);
+      end
       "case": begin
         if (!$value$plusargs("case=%s", chosen)) stop_bench("+test=case needs +case=NAME");
         plan(chosen);
       end
       default: begin
-        stop_bench($sformatf("unknown test %s", test_name));
+        stop_bench($sformatf("unknown test %s", parts[part]));
       end
     endcase
 
--- a/tb/unit/top_regs_tb.sv
+++ b/tb/unit/top_regs_tb.sv
@@ -330,7 +330,7 @@
     if (!cfg_arready || !cfg_awready || !cfg_wready) begin
       fail("port not ready in the first cycle after reset");
     end
-    read_expect(8'h00, 32'h465A_0100, OKAY);
+    read_expect(8'h00, 32'h465A_0101, OKAY);
 
     // configuration registers
     write_expect(8'h10, 32'hFFFF_FFFF, OKAY);
--- a/design.json
+++ b/design.json
@@ -89,18 +89,18 @@
     ],
     "seconds": 40,
     "plusargs": [
-      "+test=workload",
-      "+test=transforms",
+      "+test=workload+density",
+      "+test=transforms+saturate",
       "+test=backpressure",
       "+test=reset_core",
       "+test=reset_cfg",
       "+test=errors",
-      "+test=no_restart",
-      "+test=intervals",
+      "+test=intervals+no_restart",
       "+test=tables",
       "+test=pass2",
-      "+test=saturate",
-      "+test=density"
+      "+test=lock_passes",
+      "+test=lock_edge",
+      "+test=lock_reset"
     ],
     "timescale": "1ns/1ps"
   },
