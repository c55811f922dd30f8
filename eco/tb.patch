--- a/tb/dds_tb.sv
+++ b/tb/dds_tb.sv
@@ -10,6 +10,7 @@
   localparam logic [15:0] REG_IRQ_STATUS = 16'h0C;
   localparam logic [15:0] REG_IRQ_ENABLE = 16'h10;
   localparam logic [15:0] REG_LEAD = 16'h14;
+  localparam logic [15:0] REG_RING_LOW = 16'h18;
   localparam logic [15:0] REG_EVENT0 = 16'h20;
   localparam logic [15:0] REG_EVENT1 = 16'h24;
   localparam logic [15:0] REG_EVENT2 = 16'h28;
@@ -20,7 +21,9 @@
   localparam logic [15:0] REG_NOW_HI = 16'h40;
   localparam logic [15:0] REG_LATE = 16'h50;
 
+  localparam logic [31:0] ID_VALUE = 32'h0DD5_0101;
   localparam int LEAD_RESET = 1024;
+  localparam int RING_LOW_RESET = 64;
   localparam int RESET_NS = 40;
   localparam int OPEN_SMP_CYCLES = 6;    // ring_open after the later release
   localparam int OPEN_FAB_CYCLES = 6;
@@ -143,6 +146,7 @@
     bit error_first;
     int waits;
     logic [15:0] wait_resp;    // ahb_hresp in each wait cycle
+    longint addr_cycle;        // fab_cycle of the address phase
     longint done_cycle;
     realtime done_time;
   } xfer_t;
@@ -154,6 +158,12 @@
     fab_cycle++;
   end
 
+  // ahb_irq in each fabric cycle, read at the falling edge
+  bit irq_history[1024];
+
+  always @(negedge fab_clk)
+    irq_history[int'(fab_cycle % 1024)] = (ahb_irq === 1'b1);
+
   task automatic ahb_idle();
     ahb_hsel = 1'b0;
     ahb_htrans = 2'b00;
@@ -175,6 +185,7 @@
     x.waits = 0;
     x.wait_resp = '0;
     x.done_cycle = 0;
+    x.addr_cycle = 0;
     return x;
   endfunction
 
@@ -263,6 +274,8 @@
             fail("ahb_hresp unknown at the end of a transfer");
         end
         data = shown;
+        if (data >= 0)
+          ahb_queue[data].addr_cycle = fab_cycle - 1;
         shown = -1;
         if (next < count) begin
           shown = next;
@@ -583,7 +596,7 @@
     int accepted;
     accepted = 0;
     foreach (ahb_queue[k])
-      if (ahb_queue[k].addr != REG_EVENT2 && ahb_queue[k].error)
+      if (ahb_queue[k].write && ahb_queue[k].addr inside {REG_EVENT0, REG_EVENT1} && ahb_queue[k].error)
         fail($sformatf("event word write 0x%02h got ERROR", ahb_queue[k].addr));
     foreach (list[k]) begin
       error = ahb_queue[push_first_xfer[k]].error;
@@ -1056,6 +1069,9 @@
   end
 
   // REGISTER HELPERS
+  int ring_low_now = RING_LOW_RESET;   // RING_LOW as the bench expects it
+  int irq_enable_now = 0;              // IRQ_ENABLE as the bench last wrote it
+
   task automatic read_status(output logic [31:0] status);
     read_ok(REG_STATUS, status);
   endtask
@@ -1202,6 +1218,18 @@
       list.push_back(ev_write(t, ch, a, table_entry(ch, a, generation)));
   endfunction
 
+  // Bench state that one run of a list leaves behind for the next
+  task automatic next_run();
+    expected_bad = 0;
+    expected_rejected = 0;
+    expected_either = 0;
+    ring_low_now = RING_LOW_RESET;
+    irq_enable_now = 0;
+    ebus_mode = 0;
+    hready_hold = 1'b0;
+    ahb_gap = 0;
+  endtask
+
   // Common start: both resets at their minimum length, then the ring opens
   task automatic start_design();
     realtime released;
@@ -1273,7 +1301,7 @@
   task automatic check_identity();
     logic [31:0] value;
     read_ok(REG_ID, value);
-    expect_equal("ID", value, 32'h0DD5_0100);
+    expect_equal("ID", value, ID_VALUE);
     read_ok(REG_CONFIG, value);
     expect_equal("CONFIG channels", value[3:0], 4);
     expect_equal("CONFIG tones", value[7:4], TONES);
@@ -1291,7 +1319,115 @@
   `include "dds_tb_probes.svh"
 `endif
 
-  // WATCHDOG AND RUN SELECTION
+  // RUN SELECTION
+  // Each run is a process of its own, which keeps the simulator's build of every run apart and small.
+  // A process draws from a generator of its own, so each one is seeded as the main process was.
+  string run_names[$] = '{"workload", "spacing", "envelope", "restart", "fab_reset", "smp_reset", "reset_mix", "ahb", "restart_flight", "env_stage", "lead_spacing", "reset_cross", "ring_low"};
+  int run_request = -1;
+
+  initial begin
+    wait (run_request == 0);
+    void'($urandom(seed));
+    test_workload();
+    run_request = -1;
+  end
+
+  initial begin
+    wait (run_request == 1);
+    void'($urandom(seed));
+    test_spacing();
+    run_request = -1;
+  end
+
+  initial begin
+    wait (run_request == 2);
+    void'($urandom(seed));
+    test_envelope();
+    run_request = -1;
+  end
+
+  initial begin
+    wait (run_request == 3);
+    void'($urandom(seed));
+    test_restart();
+    run_request = -1;
+  end
+
+  initial begin
+    wait (run_request == 4);
+    void'($urandom(seed));
+    test_fab_reset();
+    run_request = -1;
+  end
+
+  initial begin
+    wait (run_request == 5);
+    void'($urandom(seed));
+    test_smp_reset();
+    run_request = -1;
+  end
+
+  initial begin
+    wait (run_request == 6);
+    void'($urandom(seed));
+    test_reset_mix();
+    run_request = -1;
+  end
+
+  initial begin
+    wait (run_request == 7);
+    void'($urandom(seed));
+    test_ahb();
+    run_request = -1;
+  end
+
+  initial begin
+    wait (run_request == 8);
+    void'($urandom(seed));
+    test_restart_flight();
+    run_request = -1;
+  end
+
+  initial begin
+    wait (run_request == 9);
+    void'($urandom(seed));
+    test_env_stage();
+    run_request = -1;
+  end
+
+  initial begin
+    wait (run_request == 10);
+    void'($urandom(seed));
+    test_lead_spacing();
+    run_request = -1;
+  end
+
+  initial begin
+    wait (run_request == 11);
+    void'($urandom(seed));
+    test_reset_cross();
+    run_request = -1;
+  end
+
+  initial begin
+    wait (run_request == 12);
+    void'($urandom(seed));
+    test_ring_low();
+    run_request = -1;
+  end
+
+  task automatic run_one(string name);
+    foreach (run_names[k])
+      if (run_names[k] == name)
+        run_request = k;
+    if (run_request < 0) begin
+      fail($sformatf("unknown test %s", name));
+      return;
+    end
+    wait (run_request < 0);
+  endtask
+
+  // WATCHDOG
   initial begin
     realtime limit;
     limit = 3_000_000;
@@ -1327,21 +1463,22 @@
     void'($urandom(seed));
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
-    case (test_name)
-      "workload": test_workload();
-      "spacing": test_spacing();
-      "envelope": test_envelope();
-      "restart": test_restart();
-      "fab_reset": test_fab_reset();
-      "smp_reset": test_smp_reset();
-      "reset_mix": test_reset_mix();
-      "ahb": test_ahb();
-      "restart_flight": test_restart_flight();
-      "env_stage": test_env_stage();
-      "lead_spacing": test_lead_spacing();
-      "reset_cross": test_reset_cross();
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
+
+    // A list of runs separated by commas runs them one after another, each from its own start
+    while (test_name != "") begin
+      string rest;
+      rest = "";
+      for (int k = 0; k < test_name.len(); k++)
+        if (test_name[k] == ",") begin
+          rest = test_name.substr(k + 1, test_name.len() - 1);
+          test_name = test_name.substr(0, k - 1);
+          break;
+        end
+      run_one(test_name);
+      test_name = rest;
+      if (rest != "")
+        next_run();
+    end
     if (model.errors() > 0)
       fail($sformatf("%0d sample mismatches", model.errors()));
     $display("checked %0d samples over %0d sample clocks", checked_samples, cycle);
--- a/tb/dds_tb_tests.svh
+++ b/tb/dds_tb_tests.svh
@@ -110,7 +110,7 @@
     read_status(status);
     expect_equal({where, ": ring level"}, status[24:16], level);
     expect_equal({where, ": ring full"}, status[1], level >= 256);
-    expect_equal({where, ": ring low"}, status[3], level < 64);
+    expect_equal({where, ": ring low"}, status[3], level < ring_low_now);
   endtask
 
   // Far-future events: a 24-bit or 32-bit time compare would take them as due
@@ -792,7 +792,7 @@
     if (!ahb_queue[0].error)
       fail("push in the first cycle after fab_rst_n got OKAY");
     expect_equal("EVENT1 written in the second cycle after fab_rst_n", ahb_queue[10].rdata, 32'h0003_0000);
-    expect_equal("ID after fab_rst_n", ahb_queue[11].rdata, 32'h0DD5_0100);
+    expect_equal("ID after fab_rst_n", ahb_queue[11].rdata, ID_VALUE);
     expect_equal("IRQ_ENABLE written after fab_rst_n", ahb_queue[13].rdata, 32'h21);
     expected_either++;
     write_ok(REG_IRQ_ENABLE, 0);
@@ -915,7 +915,7 @@
       opened = open_seen_in_queue();
       if (ahb_queue[1].error)
         fail("register read after smp_rst_n got ERROR");
-      expect_equal("ID after smp_rst_n", ahb_queue[1].rdata, 32'h0DD5_0100);
+      expect_equal("ID after smp_rst_n", ahb_queue[1].rdata, ID_VALUE);
       if (!ahb_queue[0].error)
         fail($sformatf("%s in the first cycle after smp_rst_n got OKAY", i % 2 == 0 ? "push" : "LEAD write"));
       if (i % 2 == 0)
@@ -1159,7 +1159,7 @@
     logic [31:0] value;
     bit error;
     bench_event list[$];
-    logic [15:0] unmapped[6] = '{16'h18, 16'h1C, 16'h2C, 16'h44, 16'h60, 16'hFFFC};
+    logic [15:0] unmapped[6] = '{16'h1C, 16'h2C, 16'h44, 16'h4C, 16'h60, 16'hFFFC};
 
     start_design();
     check_identity();
@@ -2206,3 +2206,585 @@
     wait_until_now(stale_time + 60);
     check_counters("reset_cross");
   endtask
+
+  // RING-LOW THRESHOLD
+
+  // Harmless stage words, one every LOW_SPACING sample clocks, so that the sample side pops them one at a time
+  localparam int LOW_SPACING = 13;
+  bench_event low_pushes[$];
+  longint low_stamp = 0;
+  int ring_low_level_seen = 0;  // level of the last STATUS read
+  int low_checked = 0;         // flag values checked against one level
+  int low_either = 0;          // flag values checked against two levels, for a pop beside an unread cycle
+  int low_irq_checked = 0;
+  int low_write_pops = 0;      // pops across a threshold in a RING_LOW write's data phase
+  int low_push_writes = 0;     // pushes across a threshold right before or behind a RING_LOW write
+
+  function automatic void queue_read(logic [15:0] addr, int count = 1);
+    repeat (count)
+      ahb_queue.push_back(make_xfer(addr, 0, 0));
+  endfunction
+
+  function automatic void queue_write(logic [15:0] addr, logic [31:0] value);
+    ahb_queue.push_back(make_xfer(addr, 1, value));
+  endfunction
+
+  function automatic void queue_push(bench_event e);
+    logic [31:0] n0;
+    logic [31:0] n1;
+    n0 = e.stamp[31:0];
+    n1 = {e.arg[39:32], e.tone[1:0], e.channel[1:0], e.opcode, e.stamp[47:32]};
+    if (n0 != event_word0)
+      ahb_queue.push_back(make_xfer(REG_EVENT0, 1, n0));
+    if (n1 != event_word1)
+      ahb_queue.push_back(make_xfer(REG_EVENT1, 1, n1));
+    ahb_queue.push_back(make_xfer(REG_EVENT2, 1, e.arg[31:0]));
+    push_first_xfer.push_back(ahb_queue.size() - 1);
+    low_pushes.push_back(e);
+    event_word0 = n0;
+    event_word1 = n1;
+  endfunction
+
+  function automatic bench_event low_event();
+    bench_event e;
+    e = ev_offset(48'(low_stamp), 0, 0, 20'(low_stamp));
+    low_stamp += LOW_SPACING;
+    return e;
+  endfunction
+
+  // Flag of cycle c + 1 from cycle c: ring open and level below the threshold that the edge leaves
+  function automatic bit low_of(bit open, int level, int threshold);
+    return open && level < threshold;
+  endfunction
+
+  // Checks the queue just run cycle by cycle. lvl and opn hold what the flag compares at the end of each cycle,
+  // which a STATUS read shows one cycle later. Without pops the level moves only by the queue's own pushes,
+  // each from the cycle in which it is decided; with pops it is known only where STATUS was read.
+  function automatic void check_low_run(string where, int threshold, int level, bit pops);
+    longint first;
+    int span;
+    int thr[];
+    int lvl[];
+    bit lvl_known[];
+    bit opn[];
+    bit opn_known[];
+    bit flag[];
+    bit flag_known[];
+
+    first = ahb_queue[0].addr_cycle;
+    span = int'(ahb_queue[ahb_queue.size() - 1].addr_cycle - first) + 3;
+    if (span > 1000) begin
+      fail($sformatf("bench: ring-low run of %0d cycles", span));
+      return;
+    end
+    thr = new[span];
+    lvl = new[span];
+    lvl_known = new[span];
+    opn = new[span];
+    opn_known = new[span];
+    flag = new[span];
+    flag_known = new[span];
+    foreach (thr[c])
+      thr[c] = threshold;
+
+    // threshold after the edge that ends each cycle
+    foreach (ahb_queue[k]) begin
+      xfer_t x;
+      int c;
+      x = ahb_queue[k];
+      c = int'(x.addr_cycle - first);
+      if (x.trans != 2'b10 || x.addr != REG_RING_LOW)
+        continue;
+      if (x.error)
+        fail($sformatf("%s: %s of RING_LOW got ERROR", where, x.write ? "write" : "read"));
+      else if (x.write)
+        for (int j = c + 1; j < span; j++)
+          thr[j] = int'(x.wdata[8:0]);
+    end
+
+    // what the reads show
+    foreach (ahb_queue[k]) begin
+      xfer_t x;
+      int c;
+      x = ahb_queue[k];
+      c = int'(x.addr_cycle - first);
+      if (x.trans != 2'b10 || x.write || x.error)
+        continue;
+      if (x.addr == REG_RING_LOW)
+        expect_equal($sformatf("%s: RING_LOW read in cycle %0d", where, c), x.rdata, thr[c]);
+      // a read shows the level and ring_open that the flag of its own cycle was loaded from
+      if (x.addr == REG_STATUS) begin
+        if (c >= 1) begin
+          lvl[c - 1] = int'(x.rdata[24:16]);
+          lvl_known[c - 1] = 1;
+          opn[c - 1] = x.rdata[0];
+          opn_known[c - 1] = 1;
+        end
+        flag[c] = x.rdata[3];
+        flag_known[c] = 1;
+        expect_equal($sformatf("%s: ring full in cycle %0d", where, c), x.rdata[1], x.rdata[24:16] >= 256);
+      end
+      if (x.addr == REG_IRQ_STATUS) begin
+        flag[c] = x.rdata[5];
+        flag_known[c] = 1;
+      end
+    end
+
+    // level between the reads
+    if (!pops) begin
+      int pushed;
+      pushed = level;
+      for (int c = 0; c < span; c++) begin
+        foreach (ahb_queue[k])
+          if (ahb_queue[k].trans == 2'b10 && ahb_queue[k].write && ahb_queue[k].addr == REG_EVENT2 &&
+              !ahb_queue[k].error && int'(ahb_queue[k].addr_cycle - first) + 1 == c)
+            pushed++;
+        if (lvl_known[c] && lvl[c] != pushed)
+          fail($sformatf("%s: ring level %0d read in cycle %0d, expected %0d", where, lvl[c], c + 1, pushed));
+        if (opn_known[c] && !opn[c])
+          fail($sformatf("%s: ring_open low in the read of cycle %0d", where, c + 1));
+        lvl[c] = pushed;
+        lvl_known[c] = 1;
+        opn[c] = 1;
+        opn_known[c] = 1;
+      end
+    end else begin
+      int last;
+      last = -1;
+      for (int c = 0; c < span; c++) begin
+        if (!lvl_known[c])
+          continue;
+        if (last >= 0 && lvl[c] > lvl[last])
+          fail($sformatf("%s: ring level rose from %0d to %0d with pops only", where, lvl[last], lvl[c]));
+        if (last >= 0 && lvl[c] == lvl[last] && opn[c] == opn[last])
+          for (int j = last + 1; j < c; j++) begin
+            lvl[j] = lvl[c];
+            lvl_known[j] = 1;
+            opn[j] = opn[c];
+            opn_known[j] = 1;
+          end
+        last = c;
+      end
+    end
+
+    // the flag in every cycle that shows it, and ahb_irq behind it
+    for (int c = 1; c < span; c++) begin
+      bit wanted;
+      if (flag_known[c]) begin
+        if (lvl_known[c - 1]) begin
+          wanted = low_of(opn[c - 1], lvl[c - 1], thr[c - 1]);
+          if (flag[c] != wanted)
+            fail($sformatf("%s: ring low %0d in cycle %0d, expected %0d (level %0d, threshold %0d, open %0d)",
+                           where, flag[c], c, wanted, lvl[c - 1], thr[c - 1], opn[c - 1]));
+          low_checked++;
+        end else if (c >= 2 && lvl_known[c - 2] && lvl_known[c]) begin
+          // a pop in the unread cycle or the one after
+          if (flag[c] != low_of(opn[c - 2], lvl[c - 2], thr[c - 1]) && flag[c] != low_of(opn[c], lvl[c], thr[c - 1]))
+            fail($sformatf("%s: ring low %0d in cycle %0d, expected the level of cycle %0d (%0d) or %0d (%0d) below %0d",
+                           where, flag[c], c, c - 1, lvl[c - 2], c, lvl[c], thr[c - 1]));
+          low_either++;
+        end
+      end
+      if (!flag_known[c - 1] && c >= 2 && lvl_known[c - 2]) begin
+        flag[c - 1] = low_of(opn[c - 2], lvl[c - 2], thr[c - 2]);
+        flag_known[c - 1] = 1;
+      end
+      if (flag_known[c - 1] && first + c < fab_cycle) begin
+        wanted = flag[c - 1] && irq_enable_now[5];
+        if (irq_history[int'((first + c) % 1024)] != wanted)
+          fail($sformatf("%s: ahb_irq %0d in cycle %0d, expected %0d", where, irq_history[int'((first + c) % 1024)],
+                         c, wanted));
+        low_irq_checked++;
+      end
+    end
+
+    // crossings beside a threshold write: a pop in its data phase, a push right before or behind it
+    foreach (ahb_queue[k]) begin
+      int c;
+      int reach;
+      int earlier;
+      int later;
+      if (!(ahb_queue[k].trans == 2'b10 && ahb_queue[k].write && ahb_queue[k].addr == REG_RING_LOW))
+        continue;
+      c = int'(ahb_queue[k].addr_cycle - first);
+      reach = pops ? 0 : 2;
+      if (c < reach || c + reach + 1 >= span || !lvl_known[c - reach] || !lvl_known[c + reach + 1])
+        continue;
+      earlier = lvl[c - reach];
+      later = lvl[c + reach + 1];
+      if ((earlier < thr[c]) != (later < thr[c]) || (earlier < thr[c + 1]) != (later < thr[c + 1])) begin
+        if (pops)
+          low_write_pops++;
+        else
+          low_push_writes++;
+      end
+    end
+  endfunction
+
+  // Queue runs and walks go through one service process each, so that their bodies are built once
+  string low_where;
+  bit low_pops;
+  int low_requests = 0;
+  int low_completions = 0;
+  int walk_threshold;
+  int walk_top;
+  int walk_other;
+  int walk_at_top[$];
+  int walk_requests = 0;
+  int walk_completions = 0;
+
+  initial begin
+    forever begin
+      wait (low_requests != low_completions);
+      low_run_body(low_where, low_pops);
+      low_completions = low_requests;
+    end
+  end
+
+  initial begin
+    forever begin
+      wait (walk_requests != walk_completions);
+      low_walk_body(walk_threshold, walk_top, walk_other, walk_at_top);
+      walk_completions = walk_requests;
+    end
+  end
+
+  task automatic low_run(string where, bit pops);
+    low_where = where;
+    low_pops = pops;
+    low_requests++;
+    wait (low_completions == low_requests);
+  endtask
+
+  task automatic low_walk(int threshold, int top, int other, int at_top[$] = {});
+    walk_threshold = threshold;
+    walk_top = top;
+    walk_other = other;
+    walk_at_top = at_top;
+    walk_requests++;
+    wait (walk_completions == walk_requests);
+  endtask
+
+  // Runs ahb_queue, judges its pushes and checks it cycle by cycle
+  task automatic low_run_body(string where, bit pops);
+    int threshold;
+    int level;
+    int accepted;
+    threshold = ring_low_now;
+    level = shadow.size();
+    ahb_run();
+    accepted = judge_events(low_pushes);
+    check_low_run(where, threshold, level, pops);
+    foreach (ahb_queue[k])
+      if (ahb_queue[k].trans == 2'b10 && ahb_queue[k].write && ahb_queue[k].addr == REG_RING_LOW && !ahb_queue[k].error)
+        ring_low_now = int'(ahb_queue[k].wdata[8:0]);
+    foreach (ahb_queue[k])
+      if (ahb_queue[k].trans == 2'b10 && !ahb_queue[k].write && ahb_queue[k].addr == REG_STATUS) begin
+        ring_open_expected = ahb_queue[k].rdata[0];
+        ring_low_level_seen = int'(ahb_queue[k].rdata[24:16]);
+      end
+    low_pushes.delete();
+    push_first_xfer.delete();
+    ahb_queue.delete();
+  endtask
+
+  task automatic low_threshold(int value, string where);
+    ahb_queue.delete();
+    queue_write(REG_RING_LOW, value);
+    queue_read(REG_RING_LOW);
+    queue_read(REG_STATUS, 3);
+    queue_read(REG_IRQ_STATUS);
+    queue_read(REG_STATUS);
+    low_run(where, 1);
+  endtask
+
+  // Walks the ring level up to top by pushes and back to 0 by pops. Near the threshold the flag is read in
+  // every cycle, and writes move the threshold away and back beside pushes, and to other and back amid pops.
+  task automatic low_walk_body(int threshold, int top, int other, int at_top[$]);
+    bench_event list[$];
+    bench_event e;
+    int near;
+    int stop;
+    int blocks;
+    longint first_stamp;
+    string where;
+    where = $sformatf("threshold %0d", threshold);
+    low_threshold(threshold, {where, ", written"});
+
+    // bulk of the pushes, none due before the walk is over
+    near = (threshold < top ? threshold : top) - 4;
+    if (near < 0)
+      near = 0;
+    if (low_stamp < now_latest() + lead_now + 400 + 8 * top)
+      low_stamp = now_latest() + lead_now + 400 + 8 * top;
+    if (low_stamp < order_ref)
+      low_stamp = order_ref;
+    first_stamp = low_stamp;
+    for (int k = shadow.size(); k < near; k++)
+      list.push_back(low_event());
+    push_list(list, 64);
+    if (shadow.size() != near)
+      fail($sformatf("%s: %0d entries before the walk, expected %0d", where, shadow.size(), near));
+
+    // pushes one at a time, alone, behind a threshold write and ahead of one
+    ahb_queue.delete();
+    push_first_xfer.delete();
+    low_pushes.delete();
+    // the push from threshold - 1 comes alone; the others cross the threshold that the write beside them sets
+    for (int k = near; k < top; k++) begin
+      case ((k - near) % 3)
+        0: begin
+          queue_push(low_event());
+          queue_read(REG_STATUS);
+          queue_read(REG_IRQ_STATUS);
+        end
+        1: begin
+          e = low_event();
+          queue_write(REG_EVENT0, e.stamp[31:0]);
+          event_word0 = e.stamp[31:0];
+          queue_write(REG_RING_LOW, k + 1);
+          queue_push(e);
+          queue_read(REG_STATUS, 2);
+          queue_write(REG_RING_LOW, threshold);
+          queue_read(REG_STATUS);
+        end
+        default: begin
+          queue_push(low_event());
+          queue_write(REG_RING_LOW, k + 1);
+          queue_read(REG_STATUS, 2);
+          queue_write(REG_RING_LOW, threshold);
+          queue_read(REG_STATUS);
+        end
+      endcase
+    end
+    if (top >= 256) begin
+      queue_push(low_event());
+      queue_read(REG_STATUS, 2);
+    end
+    foreach (at_top[k]) begin
+      queue_write(REG_RING_LOW, at_top[k]);
+      queue_read(REG_RING_LOW);
+      queue_read(REG_STATUS);
+      queue_read(REG_IRQ_STATUS);
+      queue_read(REG_STATUS);
+    end
+    queue_write(REG_RING_LOW, threshold);
+    queue_read(REG_STATUS, 3);
+    low_run({where, ", pushes"}, 0);
+
+    // pops: the entry that leaves the level at top - k - 1 is due k spacings after the first
+    if (top - threshold - 6 > 0)
+      wait_until_now(first_stamp + longint'(top - threshold - 6) * LOW_SPACING - lead_now);
+    else
+      wait_until_now(first_stamp - lead_now - 20);
+    stop = (threshold < top ? threshold : top) - 4;
+    if (stop < 0)
+      stop = 0;
+    blocks = 0;
+    while (blocks < 24) begin
+      ahb_queue.delete();
+      if (blocks % 2 == 0)
+        queue_read(REG_STATUS, 40);
+      else
+        for (int k = 0; k < 10; k++) begin
+          queue_write(REG_RING_LOW, k % 2 == 0 ? other : threshold);
+          queue_read(REG_STATUS, 3);
+        end
+      low_run({where, ", pops"}, 1);
+      blocks++;
+      if (ring_low_level_seen <= stop && blocks >= 2)
+        break;
+    end
+    if (blocks == 24)
+      fail($sformatf("%s: the level never fell to %0d", where, stop));
+
+    // the ring runs empty
+    while (shadow.size() > 0)
+      @(posedge smp_clk);
+    wait_smp(40);
+    ahb_queue.delete();
+    queue_read(REG_STATUS, 4);
+    queue_read(REG_IRQ_STATUS);
+    low_run({where, ", empty"}, 1);
+    check_ring_level(0, {where, ", empty"});
+  endtask
+
+  // Pops against threshold writes that follow the level, so that many pops cross a threshold in a write's data phase
+  task automatic low_chase(int count);
+    bench_event list[$];
+    longint first_stamp;
+    int rounds;
+    int level;
+    if (low_stamp < now_latest() + lead_now + 400 + 8 * count)
+      low_stamp = now_latest() + lead_now + 400 + 8 * count;
+    first_stamp = low_stamp;
+    for (int k = 0; k < count; k++)
+      list.push_back(low_event());
+    push_list(list, 64);
+    wait_until_now(first_stamp - lead_now - 20);
+    rounds = 0;
+    level = count;
+    while (level > 0 && rounds < 40 * count) begin
+      ahb_queue.delete();
+      for (int k = 0; k < 4; k++) begin
+        queue_write(REG_RING_LOW, k % 2 == 0 ? level : level - 1);
+        queue_read(REG_STATUS, 2);
+      end
+      low_run("threshold following the level", 1);
+      level = ring_low_level_seen;
+      rounds++;
+    end
+    if (level > 0)
+      fail("threshold following the level: the ring never ran empty");
+  endtask
+
+  task automatic test_ring_low();
+    logic [31:0] value;
+    bench_event list[$];
+
+    start_design();
+    check_identity();
+    ring_low_now = RING_LOW_RESET;
+    read_ok(REG_RING_LOW, value);
+    expect_equal("RING_LOW after reset", value, RING_LOW_RESET);
+    write_ok(REG_IRQ_ENABLE, 32'h20);
+    irq_enable_now = 32'h20;
+    repeat (3)
+      @(posedge fab_clk);
+
+    // unused bits, reads right behind writes, and the flag's cycles at level 0
+    ahb_queue.delete();
+    queue_read(REG_STATUS);
+    queue_write(REG_RING_LOW, 32'hFFFF_FE05);
+    queue_read(REG_RING_LOW);
+    queue_read(REG_STATUS, 2);
+    queue_write(REG_RING_LOW, 32'h0000_0000);
+    queue_read(REG_STATUS);
+    queue_read(REG_STATUS);
+    queue_read(REG_IRQ_STATUS);
+    queue_read(REG_STATUS, 2);
+    queue_write(REG_RING_LOW, 32'hFFFF_FFFF);
+    queue_read(REG_RING_LOW);
+    queue_read(REG_IRQ_STATUS);
+    queue_read(REG_STATUS, 3);
+    queue_write(REG_RING_LOW, 32'hAAAA_AC00);
+    queue_read(REG_RING_LOW);
+    queue_read(REG_STATUS, 3);
+    queue_write(REG_RING_LOW, 32'h1);
+    queue_read(REG_STATUS, 3);
+    queue_write(REG_RING_LOW, 32'h0);
+    queue_write(REG_RING_LOW, 32'h100);
+    queue_read(REG_RING_LOW);
+    queue_write(REG_RING_LOW, RING_LOW_RESET);
+    queue_read(REG_STATUS, 4);
+    low_run("level 0", 1);
+
+    // the same with idle cycles between the transfers
+    ahb_gap = 1;
+    ahb_queue.delete();
+    queue_write(REG_RING_LOW, 32'h0);
+    queue_read(REG_STATUS, 3);
+    queue_write(REG_RING_LOW, 32'h3);
+    queue_read(REG_RING_LOW);
+    queue_read(REG_IRQ_STATUS, 2);
+    low_run("level 0 with idle cycles", 1);
+    ahb_gap = 0;
+
+    // each threshold walked across by pushes and by pops
+    low_walk(0, 4, 1);
+    low_walk(1, 6, 0);
+    low_walk(64, 70, 62);
+    low_chase(60);
+    low_walk(256, 256, 300, '{257, 300, 511, 32'hFFFF_FF00, 255, 256});
+    low_walk(511, 256, 257);
+
+    // smp_rst_n alone keeps the register, and a write while the ring is closed takes effect as it opens
+    low_threshold(300, "before smp_rst_n");
+    for (int k = 0; k < 3; k++)
+      list.push_back(low_event());
+    push_list(list);
+    list.delete();
+    @(negedge fab_clk);
+    smp_rst_n = 1'b0;
+    ring_open_expected = 0;
+    read_ok(REG_RING_LOW, value);
+    expect_equal("RING_LOW while smp_rst_n is low", value, 300);
+    #(RESET_NS);
+    smp_rst_n = 1'b1;
+    ahb_queue.delete();
+    queue_read(REG_RING_LOW);
+    queue_write(REG_RING_LOW, 20);
+    queue_read(REG_RING_LOW);
+    queue_read(REG_STATUS, 40);
+    low_run("after smp_rst_n", 1);
+    if (!ring_open_expected)
+      fail("after smp_rst_n: ring_open never rose");
+
+    // fab_rst_n alone returns it to its reset value, also while smp_rst_n stays high
+    low_threshold(300, "before fab_rst_n");
+    @(posedge fab_clk);
+    #1;
+    fab_rst_n = 1'b0;
+    drop_ring();
+    expected_bad = 0;
+    expected_rejected = 0;
+    expected_either = 0;
+    repeat (5)
+      @(posedge fab_clk);
+    if (smp_rst_n !== 1'b1)
+      fail("bench: smp_rst_n low during fab_rst_n alone");
+    event_word0 = '0;
+    event_word1 = '0;
+    ring_low_now = RING_LOW_RESET;
+    irq_enable_now = 0;
+    ahb_queue.delete();
+    queue_read(REG_RING_LOW);
+    queue_write(REG_RING_LOW, 300);
+    queue_read(REG_RING_LOW);
+    queue_read(REG_STATUS, 40);
+    release_fab_with_first = 1;
+    low_run("after fab_rst_n", 1);
+    if (!ring_open_expected)
+      fail("after fab_rst_n: ring_open never rose");
+
+    // a fabric reset with smp_clk standing keeps the ring closed; the threshold written then applies once it opens
+    write_ok(REG_IRQ_ENABLE, 32'h20);
+    irq_enable_now = 32'h20;
+    low_threshold(0, "before fab_rst_n with smp_clk standing");
+    smp_running = 0;
+    repeat (5)
+      @(posedge fab_clk);
+    pulse_fab_reset();
+    ring_low_now = RING_LOW_RESET;
+    irq_enable_now = 0;
+    ahb_queue.delete();
+    queue_read(REG_RING_LOW);
+    queue_write(REG_RING_LOW, 10);
+    queue_read(REG_RING_LOW);
+    queue_read(REG_STATUS, 16);
+    low_run("fab_rst_n with smp_clk standing", 1);
+    repeat (20)
+      @(posedge fab_clk);
+    write_ok(REG_IRQ_ENABLE, 32'h20);
+    irq_enable_now = 32'h20;
+    ahb_queue.delete();
+    queue_read(REG_STATUS, 8);
+    low_run("fab_rst_n with smp_clk standing, later", 1);
+    if (ring_open_expected)
+      fail("fab_rst_n with smp_clk standing: ring_open rose");
+    smp_running = 1;
+    ahb_queue.delete();
+    queue_read(REG_STATUS, 60);
+    low_run("smp_clk running again", 1);
+    if (!ring_open_expected)
+      fail("smp_clk running again: ring_open never rose");
+    write_ok(REG_IRQ_ENABLE, 32'h0);
+    irq_enable_now = 0;
+
+    low_threshold(RING_LOW_RESET, "end");
+    check_counters("ring_low");
+    $display("ring low: %0d flag reads against one level, %0d against two, %0d ahb_irq cycles", low_checked,
+             low_either, low_irq_checked);
+    $display("ring low: %0d pops and %0d pushes across a threshold beside a RING_LOW write", low_write_pops,
+             low_push_writes);
+  endtask
