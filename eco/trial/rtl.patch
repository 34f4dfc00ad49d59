diff --git a/rtl/rvd_apb.sv b/rtl/rvd_apb.sv
index d43befa..fb1a3d4 100644
--- a/rtl/rvd_apb.sv
+++ b/rtl/rvd_apb.sv
@@ -27,7 +27,7 @@ module rvd_apb (
   input  logic [3:0]  event_toggle_core
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h52D5_0100;
+  localparam logic [31:0] ID_VALUE = 32'h52D5_0101;
 
   typedef enum logic [1:0] {
     ST_IDLE,
@@ -49,6 +49,8 @@ module rvd_apb (
   logic [3:0]  event_set;
   logic [3:0]  event_clear;
   logic [3:0]  events;
+  logic        error_clear;
+  logic        error_seen;
   logic [3:0]  irq_enable;
   logic        enable_pending;
   logic        access_ok;
@@ -160,7 +162,7 @@ module rvd_apb (
       read_value = {29'd0, access_ok, core_reset_seen, idle_seen};
     end
     if (is_events) begin
-      read_value = {23'd0, events[3], 5'd0, events[2:0]};
+      read_value = {23'd0, events[3], 4'd0, error_seen, events[2:0]};
     end
     if (is_irq_enable) begin
       read_value = {23'd0, irq_enable[3], 5'd0, irq_enable[2:0]};
@@ -242,6 +244,7 @@ module rvd_apb (
 
   // Write the registers
   assign event_clear = (access & apb_pwrite & is_events) ? {apb_pwdata[8], apb_pwdata[2:0]} : 4'd0;
+  assign error_clear = access & apb_pwrite & is_events & apb_pwdata[3];
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -280,4 +283,13 @@ module rvd_apb (
     end
   end
 
+  // Record error responses
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      error_seen <= 1'b0;
+    end else begin
+      error_seen <= (error_seen & !error_clear) | apb_pslverr;
+    end
+  end
+
 endmodule
