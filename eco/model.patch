diff -ru a/model/dds_model_pkg.sv b/model/dds_model_pkg.sv
--- a/model/dds_model_pkg.sv
+++ b/model/dds_model_pkg.sv
@@ -641,4 +641,102 @@
     endfunction
   endclass
 
+  // RING-LOW EVENT
+
+  // IRQ_STATUS[5] from release 2.1, one fabric cycle a step. A rise of the ring-low flag sets the bit on the
+  // edge that loads the flag, a write of 1 clears it on the edge that ends the write's data phase, and a set
+  // wins over a clear on the same edge. Only fab_rst_n resets it. A read shows the bit with a clear of its own
+  // cycle applied, and the interrupt term follows the bit one cycle behind. A value of -1 stands for a bit
+  // that a flag which the bench did not see may have set.
+  class ring_low_event;
+    int value;                 // the bit in this cycle
+    int irq;                   // its term of ahb_irq in this cycle
+    int anchor;                // the flag where it was last seen, or -1
+    bit cleared;               // a clear since then
+
+    function new();
+      reset();
+    endfunction
+
+    function void reset();
+      value = 0;
+      irq = 0;
+      anchor = 0;
+      cleared = 0;
+    endfunction
+
+    // What an IRQ_STATUS read in this cycle returns: a clear in this cycle shows, a rise does not
+    function int read(bit clear);
+      return clear ? 0 : value;
+    endfunction
+
+    // The bit after the edge that ends this cycle. flag is the flag in this cycle and flag_next the value that
+    // the edge loads, each -1 where it was not seen.
+    function int next(int flag, int flag_next, bit clear);
+      int kept;
+      bit seen_low;
+      kept = clear ? 0 : value;
+      if (flag == 0 && flag_next == 1)
+        return 1;
+      if (flag == 1 || flag_next == 0)
+        return kept;
+      if (kept == 1)
+        return 1;
+
+      // a flag last seen low and now high has risen since, and no clear came after that
+      seen_low = (flag == 0) || (flag < 0 && anchor == 0 && !cleared);
+      if (flag_next == 1 && seen_low && !clear)
+        return 1;
+      return -1;
+    endfunction
+
+    // enable is IRQ_ENABLE[5] as the register holds it in this cycle
+    function void step(int flag, int flag_next, bit clear, bit enable);
+      int result;
+      result = next(flag, flag_next, clear);
+      irq = enable ? value : 0;
+      if (flag >= 0) begin
+        anchor = flag;
+        cleared = 0;
+      end
+      if (clear)
+        cleared = 1;
+      if (flag_next >= 0) begin
+        anchor = flag_next;
+        cleared = 0;
+      end
+      value = result;
+    endfunction
+
+    // A read with no clear in its cycle gives the bit that an unseen flag left open
+    function void settle(int seen);
+      if (value < 0)
+        value = seen;
+    endfunction
+
+    // Cycles that the bench did not see
+    function void unseen(bit enable);
+      if (value != 1)
+        value = -1;
+      irq = enable ? value : 0;
+      anchor = -1;
+      cleared = 0;
+    endfunction
+
+    // Cycles in which the flag stayed low, with no clear
+    function void flag_low(bit enable);
+      irq = enable ? value : 0;
+      anchor = 0;
+      cleared = 0;
+    endfunction
+
+    // The flag rose in cycles that the bench did not see, with no clear after the rise
+    function void rose(bit enable);
+      value = 1;
+      irq = enable ? -1 : 0;
+      anchor = 1;
+      cleared = 0;
+    endfunction
+  endclass
+
 endpackage
