diff -ru a/rtl/top/ahb_slave.sv b/rtl/top/ahb_slave.sv
--- a/rtl/top/ahb_slave.sv
+++ b/rtl/top/ahb_slave.sv
@@ -99,6 +99,9 @@
   logic [8:0]  status_level;
   logic [4:0]  status_flags;        // restart waiting, all idle, ring low, full, open
   logic        ring_low;
+  logic        ring_low_event;      // IRQ_STATUS[5]
+  logic        ring_low_event_next;
+  logic        ring_low_clear;
   logic [8:0]  push_level;
   logic [31:0] read_value;
   logic [47:0] push_time;
@@ -201,6 +204,19 @@
     irq_status_next = irq_status_next | irq_set;
   end
 
+  // A rise of the flag sets the event on the edge that loads the flag, and wins
+  // over a clear in the same cycle.
+  assign ring_low_clear = write_pending && write_index == REG_IRQ_STATUS && hwdata[5];
+  assign ring_low_event_next = (ring_low & ~status_flags[2]) | (ring_low_event & ~ring_low_clear);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      ring_low_event <= 1'b0;
+    end else begin
+      ring_low_event <= ring_low_event_next;
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       event0 <= '0;
@@ -261,7 +277,9 @@
   end
 
   // MINOR REVISION
-  revision_bits u_revision (
+  revision_bits #(
+    .VALUE (8'h01)
+  ) u_revision (
     .value (minor_revision)
   );
 
@@ -273,7 +291,8 @@
       REG_ID: read_value = {ID_MAJOR, minor_revision};
       REG_CONFIG: read_value = CONFIG_VALUE;
       REG_STATUS: read_value = {7'd0, status_level, 10'd0, status_flags[4:2], lead_busy | write_lead, status_flags[1:0]};
-      REG_IRQ_STATUS: read_value = {26'd0, status_flags[2], irq_status_next};
+      // Bit 5 shows a rise from the next cycle on, which keeps the threshold compare off the read path
+      REG_IRQ_STATUS: read_value = {26'd0, ring_low_event & ~ring_low_clear, irq_status_next};
       REG_IRQ_ENABLE: read_value = {26'd0, irq_enable_next};
       REG_LEAD: read_value = {10'd0, lead_next};
       REG_RING_LOW: read_value = {23'd0, low_threshold_next};
@@ -301,7 +320,7 @@
       if (take && legal && !hwrite) begin
         hrdata <= read_value;
       end
-      irq <= |({status_flags[2], irq_status} & irq_enable);
+      irq <= |({ring_low_event, irq_status} & irq_enable);
     end
   end
 
