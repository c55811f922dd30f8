diff -ru a/tb/dds_tb.sv b/tb/dds_tb.sv
--- a/tb/dds_tb.sv
+++ b/tb/dds_tb.sv
@@ -22,7 +22,7 @@
   localparam logic [15:0] REG_LATE = 16'h50;
 
   localparam logic [23:0] ID_RELEASE = 24'h0DD5_02;
-  localparam logic [7:0] ID_MINOR = 8'h00;     // minor revision as released
+  localparam logic [7:0] ID_MINOR = 8'h01;     // minor revision of release 2.1
   localparam int LEAD_RESET = 1024;
   localparam int RING_LOW_RESET = 64;
   localparam int RESET_NS = 40;
@@ -1332,7 +1332,7 @@
   // RUN SELECTION
   // Each run is a process of its own, which keeps the simulator's build of every run apart and small.
   // A process draws from a generator of its own, so each one is seeded as the main process was.
-  string run_names[$] = '{"workload", "spacing", "envelope", "restart", "fab_reset", "smp_reset", "reset_mix", "ahb", "restart_flight", "env_stage", "lead_spacing", "reset_cross", "ring_low"};
+  string run_names[$] = '{"workload", "spacing", "envelope", "restart", "fab_reset", "smp_reset", "reset_mix", "ahb", "restart_flight", "env_stage", "lead_spacing", "reset_cross", "ring_low", "ring_low_event"};
   int run_request = -1;
 
   initial begin
@@ -1426,6 +1426,13 @@
     run_request = -1;
   end
 
+  initial begin
+    wait (run_request == 13);
+    void'($urandom(seed));
+    test_ring_low_event();
+    run_request = -1;
+  end
+
   task automatic run_one(string name);
     foreach (run_names[k])
       if (run_names[k] == name)
diff -ru a/tb/dds_tb_tests.svh b/tb/dds_tb_tests.svh
--- a/tb/dds_tb_tests.svh
+++ b/tb/dds_tb_tests.svh
@@ -1354,15 +1354,23 @@
     if (ahb_irq !== 1'b0)
       fail("ahb_irq high after the bad event was cleared");
 
-    // ring low is live and ignores a write
+    // the ring-low event, set as the ring opened, and a clear while the ring stays low
     write_ok(REG_IRQ_ENABLE, 32'h20);
-    write_ok(REG_IRQ_STATUS, 32'h20);
     read_ok(REG_IRQ_STATUS, value);
-    expect_equal("IRQ_STATUS ring low", value[5], 1);
+    expect_equal("IRQ_STATUS ring-low event from the ring opening", value[5], 1);
     repeat (2)
       @(posedge fab_clk);
     if (ahb_irq !== 1'b1)
-      fail("ahb_irq low with ring low enabled");
+      fail("ahb_irq low with the ring-low event enabled");
+    write_ok(REG_IRQ_STATUS, 32'h20);
+    read_ok(REG_IRQ_STATUS, value);
+    expect_equal("IRQ_STATUS ring-low event after a clear with the ring low", value[5], 0);
+    read_status(value);
+    expect_equal("STATUS ring low after the event was cleared", value[3], 1);
+    repeat (2)
+      @(posedge fab_clk);
+    if (ahb_irq !== 1'b0)
+      fail("ahb_irq high after the ring-low event was cleared with the ring low");
     write_ok(REG_IRQ_ENABLE, 32'h0);
 
     // a restart clears the order reference; a full ring refuses and counts
@@ -2245,10 +2253,47 @@
   int ring_low_level_seen = 0;  // level of the last STATUS read
   int low_checked = 0;         // flag values checked against one level
   int low_either = 0;          // flag values checked against two levels, for a pop beside an unread cycle
-  int low_irq_checked = 0;
   int low_write_pops = 0;      // pops across a threshold in a RING_LOW write's data phase
   int low_push_writes = 0;     // pushes across a threshold right before or behind a RING_LOW write
 
+  // The ring-low event behind IRQ_STATUS[5], against its model cycle by cycle
+  ring_low_event low_event_model = new();
+  bit low_closed = 0;          // the ring closed since the last cycle that the model saw
+  int low_event_reads = 0;     // IRQ_STATUS reads of bit 5 checked
+  int low_event_settled = 0;   // reads that settled a bit which an unseen flag left open
+  int low_irq_checked = 0;
+  int low_irq_open = 0;        // ahb_irq cycles left open by an unseen flag
+  int low_set_and_clear = 0;   // rises on the edge that ends a clearing write's data phase
+  int low_closed_writes = 0;   // RING_LOW writes with the ring closed in their data phase
+  int low_event_more = 0;      // mismatches after the first of each check
+  bit low_event_reported[string];
+  int low_event_compared[string];  // reads and ahb_irq cycles compared, by check
+
+  // After start_design: the ring opened with level 0 below 64, so the event is set
+  task automatic low_event_start();
+    low_event_model.reset();
+    low_event_model.rose(0);
+    low_closed = 0;
+    low_event_reads = 0;
+    low_event_settled = 0;
+    low_irq_checked = 0;
+    low_irq_open = 0;
+    low_set_and_clear = 0;
+    low_event_more = 0;
+    low_event_reported.delete();
+    low_event_compared.delete();
+  endtask
+
+  // The first mismatch of each check is reported, and the rest are counted
+  function automatic void event_mismatch(string check, string text);
+    if (low_event_reported.exists(check)) begin
+      low_event_more++;
+      return;
+    end
+    low_event_reported[check] = 1;
+    fail(text);
+  endfunction
+
   function automatic void queue_read(logic [15:0] addr, int count = 1);
     repeat (count)
       ahb_queue.push_back(make_xfer(addr, 0, 0));
@@ -2286,9 +2331,89 @@
     return open && level < threshold;
   endfunction
 
+  // The ring-low event of the queue just run, from the flag of each cycle. quiet tells that the flag stayed low
+  // between the last cycle that the model saw and the queue.
+  function automatic void check_low_event(string where, longint first, int span, bit quiet, bit flag[],
+                                          bit flag_known[]);
+    int event_read[];          // IRQ_STATUS read with its address phase in the cycle, or -1
+    bit event_clear[];         // data phase of a write of 1 to IRQ_STATUS[5]
+    bit enable[];              // IRQ_ENABLE[5] as the register holds it
+    event_read = new[span];
+    event_clear = new[span];
+    enable = new[span];
+    foreach (enable[c]) begin
+      event_read[c] = -1;
+      enable[c] = irq_enable_now[5];
+    end
+    foreach (ahb_queue[k]) begin
+      xfer_t x;
+      int c;
+      x = ahb_queue[k];
+      c = int'(x.addr_cycle - first);
+      if (x.trans != 2'b10 || x.error)
+        continue;
+      if (!x.write && x.addr == REG_IRQ_STATUS)
+        event_read[c] = k;
+      if (x.write && x.addr == REG_IRQ_STATUS && x.wdata[5] && c + 1 < span)
+        event_clear[c + 1] = 1;
+      if (x.write && x.addr == REG_IRQ_ENABLE)
+        for (int j = c + 2; j < span; j++)
+          enable[j] = x.wdata[5];
+    end
+
+    if (quiet)
+      low_event_model.flag_low(enable[0]);
+    else
+      low_event_model.unseen(enable[0]);
+    for (int c = 0; c + 1 < span; c++) begin
+      int now_flag;
+      int next_flag;
+      int wanted;
+      int seen;
+      int line;
+      now_flag = flag_known[c] ? int'(flag[c]) : -1;
+      next_flag = flag_known[c + 1] ? int'(flag[c + 1]) : -1;
+      if (event_clear[c] && now_flag == 0 && next_flag == 1)
+        low_set_and_clear++;
+
+      // a read shows the bit with a clear of its own cycle, and a rise from the next cycle on
+      if (event_read[c] >= 0) begin
+        wanted = low_event_model.read(event_clear[c]);
+        seen = (ahb_queue[event_read[c]].rdata[5] === 1'b1);
+        if (wanted < 0) begin
+          low_event_model.settle(seen);
+          low_event_settled++;
+        end else if (seen != wanted) begin
+          event_mismatch(where, $sformatf("%s: IRQ_STATUS[5] read %0d in cycle %0d, expected %0d%s", where, seen, c,
+                                          wanted, event_clear[c] ? " (cleared in that cycle)" : ""));
+        end else begin
+          low_event_reads++;
+        end
+        if (wanted >= 0)
+          low_event_compared[where] = low_event_compared.exists(where) ? low_event_compared[where] + 1 : 1;
+      end
+      low_event_model.step(now_flag, next_flag, event_clear[c], enable[c]);
+
+      // ahb_irq of the next cycle
+      if (first + c + 1 < fab_cycle) begin
+        line = irq_history[int'((first + c + 1) % 1024)];
+        if (low_event_model.irq < 0)
+          low_irq_open++;
+        else if (line != low_event_model.irq)
+          event_mismatch({where, " ahb_irq"}, $sformatf("%s: ahb_irq %0d in cycle %0d, expected %0d (IRQ_ENABLE[5] %0d)",
+                                                        where, line, c + 1, low_event_model.irq, enable[c]));
+        else
+          low_irq_checked++;
+        if (low_event_model.irq >= 0)
+          low_event_compared[where] = low_event_compared.exists(where) ? low_event_compared[where] + 1 : 1;
+      end
+    end
+  endfunction
+
   // Checks the queue just run cycle by cycle. lvl and opn hold what the flag compares at the end of each cycle,
   // which a STATUS read shows one cycle later. Without pops the level moves only by the queue's own pushes,
-  // each from the cycle in which it is decided; with pops it is known only where STATUS was read.
+  // each from the cycle in which it is decided; with pops it is known only where STATUS was read. The flag
+  // then drives the ring-low event's model, against which every IRQ_STATUS read and ahb_irq are checked.
   function automatic void check_low_run(string where, int threshold, int level, bit pops);
     longint first;
     int span;
@@ -2299,6 +2424,7 @@
     bit opn_known[];
     bit flag[];
     bit flag_known[];
+    bit closed_first;          // the ring stayed closed from before the queue into it
 
     first = ahb_queue[0].addr_cycle;
     span = int'(ahb_queue[ahb_queue.size() - 1].addr_cycle - first) + 3;
@@ -2341,6 +2467,8 @@
         continue;
       if (x.addr == REG_RING_LOW)
         expect_equal($sformatf("%s: RING_LOW read in cycle %0d", where, c), x.rdata, thr[c]);
+      if (x.addr == REG_ID)
+        check_id($sformatf("%s, read in cycle %0d", where, c), x.rdata);
       // a read shows the level and ring_open that the flag of its own cycle was loaded from
       if (x.addr == REG_STATUS) begin
         if (c >= 1) begin
@@ -2353,10 +2481,6 @@
         flag_known[c] = 1;
         expect_equal($sformatf("%s: ring full in cycle %0d", where, c), x.rdata[1], x.rdata[24:16] >= 256);
       end
-      if (x.addr == REG_IRQ_STATUS) begin
-        flag[c] = x.rdata[5];
-        flag_known[c] = 1;
-      end
     end
 
     // level between the reads
@@ -2396,7 +2520,7 @@
       end
     end
 
-    // the flag in every cycle that shows it, and ahb_irq behind it
+    // the flag in every cycle that shows it
     for (int c = 1; c < span; c++) begin
       bit wanted;
       if (flag_known[c]) begin
@@ -2418,15 +2542,41 @@
         flag[c - 1] = low_of(opn[c - 2], lvl[c - 2], thr[c - 2]);
         flag_known[c - 1] = 1;
       end
-      if (flag_known[c - 1] && first + c < fab_cycle) begin
-        wanted = flag[c - 1] && irq_enable_now[5];
-        if (irq_history[int'((first + c) % 1024)] != wanted)
-          fail($sformatf("%s: ahb_irq %0d in cycle %0d, expected %0d", where, irq_history[int'((first + c) % 1024)],
-                         c, wanted));
-        low_irq_checked++;
-      end
     end
 
+    // A threshold of 0 keeps the flag low. So does a closed ring, which opens only once after a reset.
+    for (int c = 0; c < span; c++)
+      if ((c == 0 ? threshold : thr[c - 1]) == 0 && !flag_known[c]) begin
+        flag[c] = 0;
+        flag_known[c] = 1;
+      end
+    closed_first = 0;
+    if (low_closed)
+      for (int c = 0; c < span; c++)
+        if (opn_known[c]) begin
+          closed_first = !opn[c];
+          for (int j = 0; closed_first && j <= c + 1 && j < span; j++)
+            if (!flag_known[j]) begin
+              flag[j] = 0;
+              flag_known[j] = 1;
+            end
+          break;
+        end
+
+    check_low_event(where, first, span, threshold == 0 || closed_first, flag, flag_known);
+    foreach (ahb_queue[k]) begin
+      int c;
+      c = int'(ahb_queue[k].addr_cycle - first) + 1;
+      if (ahb_queue[k].trans == 2'b10 && ahb_queue[k].write && ahb_queue[k].addr == REG_RING_LOW && c < span &&
+          opn_known[c] && !opn[c])
+        low_closed_writes++;
+    end
+    for (int c = span - 1; c >= 0; c--)
+      if (opn_known[c]) begin
+        low_closed = !opn[c];
+        break;
+      end
+
     // crossings beside a threshold write: a pop in its data phase, a push right before or behind it
     foreach (ahb_queue[k]) begin
       int c;
@@ -2504,9 +2654,12 @@
     ahb_run();
     accepted = judge_events(low_pushes);
     check_low_run(where, threshold, level, pops);
-    foreach (ahb_queue[k])
+    foreach (ahb_queue[k]) begin
       if (ahb_queue[k].trans == 2'b10 && ahb_queue[k].write && ahb_queue[k].addr == REG_RING_LOW && !ahb_queue[k].error)
         ring_low_now = int'(ahb_queue[k].wdata[8:0]);
+      if (ahb_queue[k].trans == 2'b10 && ahb_queue[k].write && ahb_queue[k].addr == REG_IRQ_ENABLE && !ahb_queue[k].error)
+        irq_enable_now = int'(ahb_queue[k].wdata[5:0]);
+    end
     foreach (ahb_queue[k])
       if (ahb_queue[k].trans == 2'b10 && !ahb_queue[k].write && ahb_queue[k].addr == REG_STATUS) begin
         ring_open_expected = ahb_queue[k].rdata[0];
@@ -2565,6 +2718,7 @@
         0: begin
           queue_push(low_event());
           queue_read(REG_STATUS);
+          queue_write(REG_IRQ_STATUS, 32'h20);
           queue_read(REG_IRQ_STATUS);
         end
         1: begin
@@ -2612,13 +2766,16 @@
     blocks = 0;
     while (blocks < 24) begin
       ahb_queue.delete();
-      if (blocks % 2 == 0)
+      if (blocks % 2 == 0) begin
+        queue_write(REG_IRQ_STATUS, 32'h20);
         queue_read(REG_STATUS, 40);
-      else
+      end else begin
         for (int k = 0; k < 10; k++) begin
           queue_write(REG_RING_LOW, k % 2 == 0 ? other : threshold);
           queue_read(REG_STATUS, 3);
         end
+      end
+      queue_read(REG_IRQ_STATUS);
       low_run({where, ", pops"}, 1);
       blocks++;
       if (ring_low_level_seen <= stop && blocks >= 2)
@@ -2674,6 +2831,7 @@
     start_design();
     check_identity();
     ring_low_now = RING_LOW_RESET;
+    low_event_start();
     read_ok(REG_RING_LOW, value);
     expect_equal("RING_LOW after reset", value, RING_LOW_RESET);
     write_ok(REG_IRQ_ENABLE, 32'h20);
@@ -2736,6 +2894,8 @@
     @(negedge fab_clk);
     smp_rst_n = 1'b0;
     ring_open_expected = 0;
+    low_event_model.unseen(irq_enable_now[5]);
+    low_closed = 1;
     read_ok(REG_RING_LOW, value);
     expect_equal("RING_LOW while smp_rst_n is low", value, 300);
     #(RESET_NS);
@@ -2755,6 +2915,8 @@
     #1;
     fab_rst_n = 1'b0;
     drop_ring();
+    low_event_model.reset();
+    low_closed = 1;
     expected_bad = 0;
     expected_rejected = 0;
     expected_either = 0;
@@ -2784,6 +2946,8 @@
     repeat (5)
       @(posedge fab_clk);
     pulse_fab_reset();
+    low_event_model.reset();
+    low_closed = 1;
     ring_low_now = RING_LOW_RESET;
     irq_enable_now = 0;
     ahb_queue.delete();
@@ -2812,8 +2976,349 @@
 
     low_threshold(RING_LOW_RESET, "end");
     check_counters("ring_low");
-    $display("ring low: %0d flag reads against one level, %0d against two, %0d ahb_irq cycles", low_checked,
-             low_either, low_irq_checked);
+    $display("ring low: %0d flag reads against one level, %0d against two", low_checked, low_either);
     $display("ring low: %0d pops and %0d pushes across a threshold beside a RING_LOW write", low_write_pops,
              low_push_writes);
+    report_low_event("ring low");
+  endtask
+
+  task automatic report_low_event(string where, bit by_check = 0);
+    if (by_check)
+      foreach (low_event_compared[check])
+        $display("%s: %0d reads and ahb_irq cycles compared", check, low_event_compared[check]);
+    $display("%s: %0d IRQ_STATUS[5] reads and %0d ahb_irq cycles against the event model", where, low_event_reads,
+             low_irq_checked);
+    $display("%s: %0d reads and %0d ahb_irq cycles left open by an unseen flag, %0d rises on a clearing edge", where,
+             low_event_settled, low_irq_open, low_set_and_clear);
+    if (low_event_more > 0)
+      $display("%s: %0d more event mismatches after the first of each check", where, low_event_more);
+  endtask
+
+  // RING-LOW EVENT
+
+  localparam int EVENT_SPACING = 300;    // sample clocks between the entries that pop one at a time
+  longint event_due = 0;                 // time of the last entry pushed for a pop
+
+  function automatic bench_event event_at(longint stamp);
+    return ev_offset(48'(stamp), 0, 0, 20'(stamp));
+  endfunction
+
+  // One more entry behind the ring's last, then the flag and the bit behind the push
+  task automatic event_push(string where, bit clear = 0);
+    ahb_queue.delete();
+    push_first_xfer.delete();
+    low_pushes.delete();
+    if (event_due < now_latest() + lead_now + 200)
+      event_due = now_latest() + lead_now + 200;
+    if (event_due < order_ref)
+      event_due = order_ref;
+    queue_push(event_at(event_due));
+    event_due += EVENT_SPACING;
+    queue_read(REG_STATUS, 2);
+    queue_read(REG_IRQ_STATUS);
+    if (clear) begin
+      queue_write(REG_IRQ_STATUS, 32'h20);
+      queue_read(REG_IRQ_STATUS);
+    end
+    queue_read(REG_STATUS);
+    low_run(where, 0);
+  endtask
+
+  // Reads through the pop of the ring's head until the level falls below level, from early sample clocks
+  // before its dispatch. Each sweep block writes 1 to bit 5 every four cycles, with STATUS read on both sides
+  // of the clearing edge.
+  task automatic event_pop(longint due, int level, string where, bit sweep, int early = 8);
+    int blocks;
+    wait_until_now(due - lead_now - early);
+    blocks = 0;
+    while (blocks < 6) begin
+      ahb_queue.delete();
+      if (sweep) begin
+        for (int k = 0; k < 12; k++) begin
+          queue_write(REG_IRQ_STATUS, 32'h20);
+          queue_read(REG_STATUS, 2);
+          queue_read(REG_IRQ_STATUS);
+        end
+      end else begin
+        queue_read(REG_STATUS, 40);
+        queue_read(REG_IRQ_STATUS);
+      end
+      low_run(where, 1);
+      blocks++;
+      if (ring_low_level_seen < level)
+        break;
+    end
+    if (ring_low_level_seen >= level)
+      fail($sformatf("%s: the level stayed at %0d", where, ring_low_level_seen));
+  endtask
+
+  // STATUS and IRQ_STATUS in turn
+  function automatic void queue_pairs(int count);
+    repeat (count) begin
+      queue_read(REG_STATUS);
+      queue_read(REG_IRQ_STATUS);
+    end
+  endfunction
+
+  // Sets the bit by a rise and leaves the flag low with threshold 0, so that no later rise can set it
+  task automatic event_set_low(string where);
+    ahb_queue.delete();
+    queue_read(REG_STATUS, 2);
+    queue_write(REG_RING_LOW, 0);
+    queue_read(REG_STATUS, 2);
+    queue_write(REG_RING_LOW, 300);
+    queue_write(REG_RING_LOW, 0);
+    queue_read(REG_STATUS, 2);
+    queue_read(REG_IRQ_STATUS);
+    low_run(where, 1);
+  endtask
+
+  // smp_rst_n alone at its minimum length, falling after the queue's first cycles
+  task automatic event_smp_reset(string where, int after);
+    fork
+      low_run(where, 1);
+      begin
+        repeat (after)
+          @(posedge fab_clk);
+        #($urandom_range(500, 9500) / 1000.0);
+        smp_rst_n = 1'b0;
+        ring_open_expected = 0;
+        #(RESET_NS);
+        smp_rst_n = 1'b1;
+      end
+    join
+    if (!ring_open_expected)
+      fail($sformatf("%s: ring_open never rose", where));
+  endtask
+
+  task automatic test_ring_low_event();
+    bench_event list[$];
+    string where;
+    int met;
+    int tries;
+    realtime fall;
+
+    // ID field by field: 0x0DD5_02 and minor revision 0x01
+    start_design();
+    check_identity();
+    low_event_start();
+
+    // set as the ring opened, then a clear while the ring stays low
+    where = "event, set as the ring opened and cleared with the ring low";
+    ahb_queue.delete();
+    queue_read(REG_IRQ_STATUS);
+    queue_write(REG_IRQ_ENABLE, 32'h20);
+    queue_read(REG_STATUS, 3);
+    queue_write(REG_IRQ_STATUS, 32'h20);
+    queue_read(REG_IRQ_STATUS);
+    queue_read(REG_STATUS, 2);
+    queue_read(REG_IRQ_STATUS, 2);
+    queue_write(REG_IRQ_STATUS, 32'h20);
+    queue_read(REG_STATUS, 4);
+    queue_read(REG_IRQ_STATUS);
+    low_run(where, 1);
+
+    // a rise by a threshold write, which a read shows from the second cycle behind the write, and the bit kept
+    // as the flag falls
+    where = "event, rise by a RING_LOW write";
+    ahb_queue.delete();
+    queue_write(REG_RING_LOW, 0);
+    queue_read(REG_STATUS, 2);
+    queue_read(REG_IRQ_STATUS);
+    queue_write(REG_RING_LOW, 1);
+    queue_read(REG_IRQ_STATUS, 2);
+    queue_read(REG_STATUS, 2);
+    queue_write(REG_RING_LOW, 0);
+    queue_read(REG_STATUS, 2);
+    queue_read(REG_IRQ_STATUS, 2);
+    low_run(where, 1);
+
+    // writes of 0 to bit 5, with the other bits written 1 and 0, leave it set
+    where = "event, write of 0 to bit 5";
+    ahb_queue.delete();
+    queue_write(REG_IRQ_STATUS, 32'hFFFF_FFDF);
+    queue_read(REG_IRQ_STATUS);
+    queue_write(REG_IRQ_STATUS, 32'h0);
+    queue_read(REG_IRQ_STATUS, 2);
+    queue_write(REG_IRQ_STATUS, 32'h20);
+    queue_read(REG_IRQ_STATUS, 2);
+    low_run(where, 1);
+
+    // the flag high in one cycle: the threshold raised and lowered back to back
+    where = "event, rise of one cycle";
+    ahb_queue.delete();
+    queue_write(REG_RING_LOW, 1);
+    queue_write(REG_RING_LOW, 0);
+    queue_read(REG_STATUS, 3);
+    queue_read(REG_IRQ_STATUS, 2);
+    queue_write(REG_IRQ_STATUS, 32'h20);
+    queue_read(REG_IRQ_STATUS);
+    queue_read(REG_STATUS, 3);
+    low_run(where, 1);
+
+    // a bit set while IRQ_ENABLE[5] is off shows on ahb_irq when it is turned on, and goes with its clear
+    where = "event, ahb_irq with IRQ_ENABLE[5] on and off";
+    ahb_queue.delete();
+    queue_write(REG_IRQ_ENABLE, 32'h0);
+    queue_read(REG_STATUS, 2);
+    queue_write(REG_RING_LOW, 1);
+    queue_write(REG_RING_LOW, 0);
+    queue_read(REG_IRQ_STATUS);
+    queue_read(REG_STATUS, 3);
+    queue_write(REG_IRQ_ENABLE, 32'h20);
+    queue_read(REG_STATUS, 4);
+    queue_write(REG_IRQ_ENABLE, 32'h0);
+    queue_read(REG_STATUS, 4);
+    queue_write(REG_IRQ_ENABLE, 32'h20);
+    queue_read(REG_STATUS, 3);
+    queue_write(REG_IRQ_STATUS, 32'h20);
+    queue_read(REG_STATUS, 4);
+    queue_read(REG_IRQ_STATUS);
+    low_run(where, 1);
+
+    // a clear while the flag stays high leaves the bit at 0, and the next rise sets it
+    where = "event, clear with the flag high, then a later rise";
+    ahb_queue.delete();
+    queue_write(REG_RING_LOW, 5);
+    queue_read(REG_STATUS, 2);
+    queue_write(REG_IRQ_STATUS, 32'h20);
+    queue_read(REG_IRQ_STATUS);
+    queue_read(REG_STATUS, 4);
+    queue_read(REG_IRQ_STATUS);
+    queue_write(REG_RING_LOW, 0);
+    queue_read(REG_STATUS, 2);
+    queue_read(REG_IRQ_STATUS);
+    queue_write(REG_RING_LOW, 5);
+    queue_read(REG_IRQ_STATUS);
+    queue_read(REG_STATUS, 2);
+    queue_read(REG_IRQ_STATUS);
+    low_run(where, 1);
+
+    // rises by pops at threshold 2: two entries hold the level at 2, and each pop takes it to 1
+    where = "event, rise by a pop";
+    low_threshold(2, where);
+    event_due = 0;
+    event_push(where);
+    event_push(where, 1);
+    event_pop(event_due - 2 * EVENT_SPACING, 2, where, 0);
+    event_push(where);
+    ahb_queue.delete();
+    queue_write(REG_IRQ_STATUS, 32'h20);
+    queue_read(REG_IRQ_STATUS, 2);
+    low_run(where, 0);
+    event_pop(event_due - 2 * EVENT_SPACING, 2, where, 0);
+
+    // after the pop: a clear while the flag stays high, then the push that lowers it
+    where = "event, clear with the flag high after a pop";
+    ahb_queue.delete();
+    queue_read(REG_STATUS, 2);
+    queue_write(REG_IRQ_STATUS, 32'h20);
+    queue_read(REG_IRQ_STATUS);
+    queue_read(REG_STATUS, 4);
+    queue_read(REG_IRQ_STATUS);
+    low_run(where, 1);
+    event_push(where);
+
+    // a pop on the edge that ends a clearing write's data phase sets the bit. Each try starts one sample clock
+    // earlier, about three quarters of a fabric cycle, so that the pop meets every cycle of the four-cycle
+    // pattern.
+    where = "event, set and clear on one edge";
+    met = low_set_and_clear;
+    tries = 0;
+    while (tries < 16 && (tries < 6 || low_set_and_clear == met)) begin
+      event_pop(event_due - 2 * EVENT_SPACING, 2, where, 1, 8 + tries);
+      event_push(where);
+      tries++;
+    end
+    if (low_set_and_clear == met)
+      fail($sformatf("%s: no pop met a clear in %0d tries", where, tries));
+    $display("%s: %0d of %0d pops on a clearing edge", where, low_set_and_clear - met, tries);
+
+    // the ring runs empty, then entries pop through smp_rst_n alone, which keeps the bit
+    wait_until_now(event_due - EVENT_SPACING - lead_now + 40);
+    where = "event, smp_rst_n alone keeps the bit";
+    event_set_low({where, ", bit set before"});
+    list.delete();
+    for (int k = 0; k < 12; k++)
+      list.push_back(event_at(now_latest() + lead_now + 40 + 13 * k));
+    push_list(list);
+    ahb_queue.delete();
+    queue_pairs(40);
+    event_smp_reset(where, 6);
+
+    // with the bit cleared, a threshold written while the ring is closed sets it as the ring opens
+    where = "event, smp_rst_n alone, set as the ring opens";
+    met = low_closed_writes;
+    ahb_queue.delete();
+    queue_read(REG_STATUS, 2);
+    queue_write(REG_IRQ_STATUS, 32'h20);
+    queue_read(REG_IRQ_STATUS);
+    queue_read(REG_STATUS);
+    low_run({where, ", bit cleared before"}, 1);
+    list.delete();
+    for (int k = 0; k < 12; k++)
+      list.push_back(event_at(now_latest() + lead_now + 30 + 13 * k));
+    push_list(list);
+    ahb_queue.delete();
+    queue_pairs(3);
+    queue_write(REG_RING_LOW, 2);
+    queue_pairs(33);
+    queue_write(REG_RING_LOW, 0);
+    queue_read(REG_STATUS, 2);
+    queue_read(REG_IRQ_STATUS, 2);
+    event_smp_reset(where, 2);
+    if (low_closed_writes == met)
+      fail($sformatf("%s: the threshold write found the ring open", where));
+
+    // fab_rst_n alone amid reads, with entries in the ring: the bit reads 0 from the first cycle after it, and
+    // the ring opening at threshold 64 sets it again
+    where = "event, fab_rst_n alone";
+    event_set_low({where, ", bit set before"});
+    list.delete();
+    for (int k = 0; k < 6; k++)
+      list.push_back(event_at(now_latest() + lead_now + 3000 + k));
+    push_list(list);
+    ahb_queue.delete();
+    queue_pairs(10);
+    fork
+      ahb_run();
+      begin
+        repeat (7)
+          @(posedge fab_clk);
+        #($urandom_range(500, 9500) / 1000.0);
+        fall = $realtime;
+        fab_rst_n = 1'b0;
+        drop_ring();
+        low_event_model.reset();
+        low_closed = 1;
+      end
+    join
+    foreach (ahb_queue[k])
+      if (ahb_queue[k].error)
+        fail($sformatf("%s: transfer %0d around the reset got ERROR", where, k));
+    if ($realtime < fall + RESET_NS)
+      #(fall + RESET_NS - $realtime);
+    event_word0 = '0;
+    event_word1 = '0;
+    expected_bad = 0;
+    expected_rejected = 0;
+    expected_either = 0;
+    ring_low_now = RING_LOW_RESET;
+    irq_enable_now = 0;
+    ahb_queue.delete();
+    queue_read(REG_IRQ_STATUS);
+    queue_read(REG_ID);
+    queue_write(REG_IRQ_ENABLE, 32'h20);
+    queue_pairs(30);
+    queue_write(REG_RING_LOW, 0);
+    queue_read(REG_STATUS, 2);
+    queue_read(REG_IRQ_STATUS, 2);
+    release_fab_with_first = 1;
+    low_run(where, 1);
+    if (!ring_open_expected)
+      fail($sformatf("%s: ring_open never rose", where));
+
+    low_threshold(RING_LOW_RESET, "event, end");
+    check_counters("ring_low_event");
+    report_low_event("ring low event", 1);
   endtask
