--- a/rtl/rvd_apb.sv
+++ b/rtl/rvd_apb.sv
@@ -27,7 +27,7 @@
   input  logic [3:0]  event_toggle_core
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h52D5_0100;
+  localparam logic [31:0] ID_VALUE = 32'h52D5_0101;
 
   typedef enum logic [1:0] {
     ST_IDLE,
@@ -48,6 +48,7 @@
   logic        event_mask;
   logic [3:0]  event_set;
   logic [3:0]  event_clear;
+  logic [3:0]  event_write;
   logic [3:0]  events;
   logic [3:0]  irq_enable;
   logic        enable_pending;
@@ -59,6 +60,7 @@
   logic        is_ctrl;
   logic        is_status;
   logic        is_events;
+  logic        is_events_set;
   logic        is_irq_enable;
   logic        is_frame_slices;
   logic        is_clip;
@@ -134,13 +136,14 @@
   assign is_ctrl = aligned & (apb_paddr[11:2] == 10'h001);
   assign is_status = aligned & (apb_paddr[11:2] == 10'h002);
   assign is_events = aligned & (apb_paddr[11:2] == 10'h003);
+  assign is_events_set = aligned & (apb_paddr[11:2] == 10'h007);
   assign is_irq_enable = aligned & (apb_paddr[11:2] == 10'h004);
   assign is_frame_slices = aligned & (apb_paddr[11:2] == 10'h005);
   assign is_clip = aligned & (apb_paddr[11:2] == 10'h006);
   assign is_latency = aligned & (apb_paddr[11:2] == 10'h008);
   assign is_slices = aligned & (apb_paddr[11:2] == 10'h009);
   assign is_weight = aligned & (apb_paddr[11:10] == 2'b01);
-  assign mapped = is_id | is_ctrl | is_status | is_events | is_irq_enable | is_frame_slices | is_clip | is_latency | is_slices | is_weight;
+  assign mapped = is_id | is_ctrl | is_status | is_events | is_irq_enable | is_frame_slices | is_clip | is_latency | is_slices | is_weight | is_events_set;
 
   // Apply the access rules
   assign access_ok = !enable_apb & !enable_pending & !enable_echo & idle_seen;
@@ -243,6 +246,10 @@
   // Write the registers
   assign event_clear = (access & apb_pwrite & is_events) ? {apb_pwdata[8], apb_pwdata[2:0]} : 4'd0;
 
+  // Set events by software after the event mask, so that a write takes
+  // effect during a core reset and right after an APB reset too
+  assign event_write = (access & apb_pwrite & is_events_set) ? {apb_pwdata[8], apb_pwdata[2:0]} : 4'd0;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       enable_apb       <= 1'b0;
@@ -275,7 +282,7 @@
         clip_apb <= apb_pwdata[15:0];
       end
 
-      events <= (events & ~event_clear) | event_set;
+      events <= (events & ~event_clear) | event_set | event_write;
       irq    <= |(events & irq_enable);
     end
   end
