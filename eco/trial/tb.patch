diff --git a/tb/mannar_rvd_tb.sv b/tb/mannar_rvd_tb.sv
index 2df64d9..3dd1815 100644
--- a/tb/mannar_rvd_tb.sv
+++ b/tb/mannar_rvd_tb.sv
@@ -16,7 +16,7 @@ module mannar_rvd_tb;
   localparam logic [11:0] REG_SLICES = 12'h024;
   localparam logic [11:0] REG_WEIGHT = 12'h400;
 
-  localparam logic [31:0] ID_VALUE = 32'h52D5_0100;
+  localparam logic [31:0] ID_VALUE = 32'h52D5_0101;
   localparam logic [15:0] MARKER = 16'h52D5;
   localparam logic [15:0] CLIP_DEFAULT = 16'h0FFF;
 
@@ -27,6 +27,7 @@ module mannar_rvd_tb;
   localparam logic [31:0] EVENT_ERRORS = 32'h0000_0007;
   localparam logic [31:0] EVENT_FRAME_DONE = 32'h0000_0100;
   localparam logic [31:0] EVENT_ALL = 32'h0000_0107;
+  localparam logic [31:0] EVENT_SLVERR = 32'h0000_0008;
 
   // Stream sizes
   localparam int BEATS_PER_SLICE = 512;
@@ -1284,6 +1285,16 @@ module mannar_rvd_tb;
     read_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
     read_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after unmapped writes");
 
+    // SLVERR records the refused accesses until it is cleared
+    read_expect(REG_EVENTS, 32'hFFFF_FFFF, EVENT_SLVERR, "EVENTS after refused accesses");
+    write_ok(REG_EVENTS, EVENT_ALL, "clear the other EVENTS bits");
+    read_expect(REG_EVENTS, 32'hFFFF_FFFF, EVENT_SLVERR, "SLVERR after clearing the other bits");
+    write_ok(REG_EVENTS, EVENT_SLVERR, "clear SLVERR");
+    read_expect(REG_EVENTS, 32'hFFFF_FFFF, 32'h0, "EVENTS after clearing SLVERR");
+    read_refused(unmapped[0], "unmapped address after clearing SLVERR");
+    read_expect(REG_EVENTS, 32'hFFFF_FFFF, EVENT_SLVERR, "SLVERR after one refused read");
+    write_ok(REG_EVENTS, EVENT_SLVERR, "clear SLVERR again");
+
     // Every lane copy of every weight
     configure("access setup");
     read_back_weights("weights after setup");
