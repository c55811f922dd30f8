--- a/rtl/top/ahb_slave.sv
+++ b/rtl/top/ahb_slave.sv
@@ -52,6 +52,7 @@
   localparam logic [4:0] REG_IRQ_STATUS = 5'd3;
   localparam logic [4:0] REG_IRQ_ENABLE = 5'd4;
   localparam logic [4:0] REG_LEAD = 5'd5;
+  localparam logic [4:0] REG_RING_LOW = 5'd6;
   localparam logic [4:0] REG_EVENT0 = 5'd8;
   localparam logic [4:0] REG_EVENT1 = 5'd9;
   localparam logic [4:0] REG_EVENT2 = 5'd10;
@@ -65,7 +66,7 @@
   localparam logic [4:0] REG_LATE2 = 5'd22;
   localparam logic [4:0] REG_LATE3 = 5'd23;
 
-  localparam logic [31:0] ID_VALUE = 32'h0DD5_0100;
+  localparam logic [31:0] ID_VALUE = 32'h0DD5_0101;
   localparam logic [31:0] CONFIG_VALUE = {8'd0, 8'(LATE_THRESHOLD), 8'(LATENCY), 4'(TONES), 4'(CHANNELS)};
 
   logic [4:0]  index;
@@ -88,6 +89,8 @@
   logic [5:0]  irq_enable;
   logic [5:0]  irq_enable_next;
   logic [21:0] lead_next;
+  logic [8:0]  low_threshold;       // ring entries
+  logic [8:0]  low_threshold_next;
   logic [47:0] order_ref;
   logic [15:0] bad_count;
   logic [15:0] rejected_count;
@@ -110,7 +113,7 @@
 
   always_comb begin
     case (index)
-      REG_ID, REG_CONFIG, REG_STATUS, REG_IRQ_STATUS, REG_IRQ_ENABLE, REG_LEAD,
+      REG_ID, REG_CONFIG, REG_STATUS, REG_IRQ_STATUS, REG_IRQ_ENABLE, REG_LEAD, REG_RING_LOW,
       REG_EVENT0, REG_EVENT1, REG_EVENT2, REG_PUSH_ERRORS, REG_TIMELINE_ERRORS,
       REG_DISPATCHED, REG_NOW_LO, REG_NOW_HI, REG_LATE0, REG_LATE1, REG_LATE2,
       REG_LATE3: mapped = haddr[15:7] == '0;
@@ -180,6 +183,7 @@
   assign event1_next = (write_pending && write_index == REG_EVENT1) ? hwdata : event1;
   assign irq_enable_next = (write_pending && write_index == REG_IRQ_ENABLE) ? hwdata[5:0] : irq_enable;
   assign lead_next = write_lead ? hwdata[21:0] : lead;
+  assign low_threshold_next = (write_pending && write_index == REG_RING_LOW) ? hwdata[8:0] : low_threshold;
   assign lead_start = write_lead;
 
   assign irq_set[0] = waiting & ~push_rejected & push_bad;
@@ -202,6 +206,7 @@
       event1 <= '0;
       event2 <= '0;
       irq_enable <= '0;
+      low_threshold <= 9'd64;
       irq_status <= '0;
       bad_count <= '0;
       rejected_count <= '0;
@@ -212,6 +217,7 @@
         event2 <= hwdata;
       end
       irq_enable <= irq_enable_next;
+      low_threshold <= low_threshold_next;
       irq_status <= irq_status_next;
       if (irq_set[0]) begin
         bad_count <= bad_count + 16'd1;
@@ -227,9 +233,11 @@
   // REGISTERS CLEARED BY EITHER RESET
   // The level counts a push from its decision on, so a STATUS read right
   // behind a push already shows it. While the ring is closed, the pointers of
-  // a side whose clock stands are stale, so the level reads 0.
+  // a side whose clock stands are stale, so the level reads 0. Ring low
+  // compares with the threshold that a write in its data phase brings, so
+  // the flag never mixes an old threshold with a new level.
   assign push_level = ring_level + {8'd0, push | (waiting & push_ok)};
-  assign ring_low = ring_open & (push_level < 9'd64);
+  assign ring_low = ring_open & (push_level < low_threshold_next);
 
   always_ff @(posedge clk or negedge flush_n) begin
     if (!flush_n) begin
@@ -262,6 +270,7 @@
       REG_IRQ_STATUS: read_value = {26'd0, status_flags[2], irq_status_next};
       REG_IRQ_ENABLE: read_value = {26'd0, irq_enable_next};
       REG_LEAD: read_value = {10'd0, lead_next};
+      REG_RING_LOW: read_value = {23'd0, low_threshold_next};
       REG_EVENT0: read_value = event0_next;
       REG_EVENT1: read_value = event1_next;
       REG_EVENT2: read_value = event2;
