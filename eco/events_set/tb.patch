diff --git a/tb/mannar_rvd_tb.sv b/tb/mannar_rvd_tb.sv
index 2df64d9..609c38d 100644
--- a/tb/mannar_rvd_tb.sv
+++ b/tb/mannar_rvd_tb.sv
@@ -12,11 +12,12 @@ module mannar_rvd_tb;
   localparam logic [11:0] REG_IRQ_ENABLE = 12'h010;
   localparam logic [11:0] REG_FRAME_SLICES = 12'h014;
   localparam logic [11:0] REG_CLIP = 12'h018;
+  localparam logic [11:0] REG_EVENTS_SET = 12'h01C;
   localparam logic [11:0] REG_LATENCY = 12'h020;
   localparam logic [11:0] REG_SLICES = 12'h024;
   localparam logic [11:0] REG_WEIGHT = 12'h400;
 
-  localparam logic [31:0] ID_VALUE = 32'h52D5_0100;
+  localparam logic [31:0] ID_VALUE = 32'h52D5_0101;
   localparam logic [15:0] MARKER = 16'h52D5;
   localparam logic [15:0] CLIP_DEFAULT = 16'h0FFF;
 
@@ -1251,6 +1252,229 @@ module mannar_rvd_tb;
     final_checks(1'b0);
   endtask
 
+  // EVENTS_SET
+
+  // Write EVENTS_SET and check irq one apb_clk cycle after the write's last edge
+  task automatic events_set_write(input logic [31:0] value, input bit irq_expected, input string what);
+    bit error;
+    if (irq) fail($sformatf("%s: irq high before the write", what));
+    apb_write(REG_EVENTS_SET, value, error);
+    if (error) fail($sformatf("%s: write of 0x%h to 0x%h ended with PSLVERR", what, value, REG_EVENTS_SET));
+    repeat (2) @(negedge apb_clk);
+    if (irq !== irq_expected) fail($sformatf("%s: irq %b one apb_clk cycle after the write", what, irq));
+  endtask
+
+  task automatic events_set_bits();
+    logic [31:0] mask;
+    bit enabled;
+    string what;
+    read_expect(REG_EVENTS_SET, 32'hFFFF_FFFF, 32'h0, "EVENTS_SET read");
+
+    // Each bit with its interrupt enabled, then disabled and the other bits enabled
+    for (int bit_index = 0; bit_index < 9; bit_index++) begin
+      if (!EVENT_ALL[bit_index]) continue;
+      mask = 32'h1 << bit_index;
+      for (int pass = 0; pass < 2; pass++) begin
+        enabled = pass == 0;
+        what = $sformatf("EVENTS_SET bit %0d with its interrupt %s", bit_index, choose(enabled, "enabled", "disabled"));
+        write_ok(REG_IRQ_ENABLE, enabled ? mask : EVENT_ALL & ~mask, what);
+        events_set_write(mask, enabled, what);
+        read_expect(REG_EVENTS, 32'hFFFF_FFFF, mask, what);
+        if (irq !== enabled) fail($sformatf("%s: irq %b after the EVENTS read", what, irq));
+        write_ok(REG_EVENTS, mask, {what, ", clear"});
+        read_expect(REG_EVENTS, 32'hFFFF_FFFF, 32'h0, {what, ", cleared"});
+        if (irq) fail($sformatf("%s: irq high after the clear", what));
+      end
+    end
+
+    // Writes of 0 and of the unused bits set nothing
+    write_ok(REG_IRQ_ENABLE, EVENT_ALL, "IRQ_ENABLE");
+    events_set_write(32'h0, 1'b0, "EVENTS_SET written 0");
+    events_set_write(~EVENT_ALL, 1'b0, "EVENTS_SET unused bits");
+    read_expect(REG_EVENTS, 32'hFFFF_FFFF, 32'h0, "EVENTS after EVENTS_SET writes of 0 and the unused bits");
+
+    // Every bit at once, then a write of 0 that leaves them set
+    events_set_write(EVENT_ALL, 1'b1, "EVENTS_SET every bit");
+    read_expect(REG_EVENTS, 32'hFFFF_FFFF, EVENT_ALL, "EVENTS after EVENTS_SET every bit");
+    read_expect(REG_EVENTS_SET, 32'hFFFF_FFFF, 32'h0, "EVENTS_SET read with every bit set");
+    write_ok(REG_EVENTS_SET, 32'h0, "EVENTS_SET written 0 with every bit set");
+    read_expect(REG_EVENTS, 32'hFFFF_FFFF, EVENT_ALL, "EVENTS after EVENTS_SET written 0");
+    read_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, EVENT_ALL, "IRQ_ENABLE after EVENTS_SET writes");
+    read_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after EVENTS_SET writes");
+    write_ok(REG_EVENTS, EVENT_ERRORS, "clear the error events");
+    read_expect(REG_EVENTS, 32'hFFFF_FFFF, EVENT_FRAME_DONE, "EVENTS after clearing the error events");
+    if (!irq) fail("irq low with FRAME_DONE set and enabled");
+    write_ok(REG_EVENTS, EVENT_FRAME_DONE, "clear FRAME_DONE");
+    repeat (2) @(negedge apb_clk);
+    if (irq) fail("irq high after EVENTS was cleared");
+    read_expect(REG_EVENTS, 32'hFFFF_FFFF, 32'h0, "EVENTS after clearing FRAME_DONE");
+    write_ok(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE");
+  endtask
+
+  // The core's events are masked in both cases, but a write of EVENTS_SET is not
+  task automatic events_set_in_resets();
+    logic [31:0] value;
+    logic [31:0] ignored;
+    bit error;
+    bit completed;
+
+    // First access after an APB reset, in its first cycle. The bits set before the reset
+    // are the complement, so the read shows both the reset's clear and the write.
+    for (int pass = 0; pass < 2; pass++) begin
+      value = pass == 0 ? 32'h0000_0006 : 32'h0000_0101;
+      write_ok(REG_EVENTS_SET, EVENT_ALL & ~value, "EVENTS_SET before the APB reset");
+      wait_odd(1.0, 2.0);
+      pulse_apb_reset(12.0, 40.0);
+      apb_transfer(1'b1, REG_EVENTS_SET, value, ignored, error, completed, 1'b1);
+      if (!completed || error) fail($sformatf("EVENTS_SET as the first access after an APB reset: completed %b, PSLVERR %b", completed, error));
+      read_expect(REG_EVENTS, 32'hFFFF_FFFF, value, "EVENTS after EVENTS_SET as the first access after an APB reset");
+      if (irq) fail("irq high after an APB reset");
+      write_ok(REG_EVENTS, value, "clear EVENTS");
+    end
+
+    // During a core reset
+    wait_odd(1.0, 2.0);
+    core_rst_n = 1'b0;
+    wait_status(STATUS_CORE_RESET, 1'b1, 1000, "core reset for EVENTS_SET");
+    write_ok(REG_EVENTS_SET, EVENT_ALL, "EVENTS_SET during a core reset");
+    read_expect(REG_STATUS, 32'h1 << STATUS_CORE_RESET, 32'h1 << STATUS_CORE_RESET, "CORE_RESET after the EVENTS_SET write");
+    read_expect(REG_EVENTS, 32'hFFFF_FFFF, EVENT_ALL, "EVENTS after EVENTS_SET during a core reset");
+    wait_odd(1.0, 2.0);
+    core_rst_n = 1'b1;
+    wait_access("after the EVENTS_SET core reset");
+    read_expect(REG_EVENTS, 32'hFFFF_FFFF, EVENT_ALL, "EVENTS after the core reset ended");
+    write_ok(REG_EVENTS, EVENT_ALL, "clear EVENTS");
+    read_expect(REG_EVENTS, 32'hFFFF_FFFF, 32'h0, "EVENTS after the clear");
+  endtask
+
+  // Send slice 1 of the case and hold its last output beat. The delay from the beat to FRAME_DONE
+  // in EVENTS varies by up to three apb_clk cycles with the phase of the core cycle count, so start
+  // the slice at a multiple of 2,560 core cycles to give every slice the same delay.
+  task automatic hold_last_beat(input string what);
+    longint unsigned start;
+    while (core_cycle % 2560 != 0) @(negedge core_clk);
+    send_slice(0);
+    start = core_cycle;
+    while (!(expect_queue.size() == 1 && out_beat == BEATS_PER_SLICE - 1)) begin
+      @(posedge core_clk);
+      #0.1;
+      if (core_cycle - start > STALL_LIMIT) begin
+        fail($sformatf("%s: slice 1 did not reach its last beat", what));
+        finish_run();
+      end
+    end
+    ready_hold = 1'b1;
+    wait_core(IRQ_DELAY_LIMIT);
+    if (!m_axis_tvalid || m_axis_tready || out_beat != BEATS_PER_SLICE - 1) fail($sformatf("%s: last beat not held", what));
+    if (irq) fail($sformatf("%s: irq high before the frame's last beat was taken", what));
+  endtask
+
+  // Count falling edges of apb_clk, from the one the caller waits at, until irq is high
+  task automatic irq_rise(output int cycles);
+    cycles = 0;
+    do begin
+      @(negedge apb_clk);
+      cycles++;
+    end while (!irq && cycles < 40);
+  endtask
+
+  task automatic clear_frame_done(input string what);
+    wait_drained(BEATS_PER_SLICE, what);
+    read_expect(REG_EVENTS, 32'hFFFF_FFFF, EVENT_FRAME_DONE, what);
+    write_ok(REG_EVENTS, EVENT_FRAME_DONE, {what, ", clear"});
+    repeat (8) @(negedge apb_clk);
+    if (irq) fail($sformatf("%s: irq high after one clear", what));
+    read_expect(REG_EVENTS, 32'hFFFF_FFFF, 32'h0, {what, ", after one clear"});
+  endtask
+
+  // Release the held beat four apb_clk cycles on, which leaves room to start a write before it
+  task automatic release_last_beat();
+    repeat (4) @(negedge apb_clk);
+    ready_hold = 1'b0;
+  endtask
+
+  task automatic frame_done_alone(input string what, output int cycles);
+    hold_last_beat(what);
+    release_last_beat();
+    irq_rise(cycles);
+    clear_frame_done(what);
+  endtask
+
+  // Both sources are timed to irq, which follows EVENTS by one cycle, so equal counts mean
+  // that the core's event and the write set FRAME_DONE on the same apb_clk edge
+  task automatic events_set_meets_frame_done();
+    logic [31:0] ignored;
+    bit error;
+    bit completed;
+    int event_cycles;
+    int event_cycles_again;
+    int write_cycles;
+    int meet_cycles;
+    int write_wait;
+    int expected;
+    string what;
+    write_ok(REG_EVENTS, EVENT_ALL, "clear EVENTS");
+    write_ok(REG_FRAME_SLICES, 32'h1, "FRAME_SLICES of one slice");
+    frame_slices_active = 1;
+    write_ok(REG_IRQ_ENABLE, EVENT_FRAME_DONE, "IRQ_ENABLE");
+    enable("EVENTS_SET against FRAME_DONE");
+
+    // Time each source alone
+    frame_done_alone("FRAME_DONE alone", event_cycles);
+    @(negedge apb_clk);
+    fork
+      apb_transfer(1'b1, REG_EVENTS_SET, EVENT_FRAME_DONE, ignored, error, completed, 1'b1);
+      irq_rise(write_cycles);
+    join
+    if (!completed || error) fail($sformatf("EVENTS_SET FRAME_DONE while enabled: completed %b, PSLVERR %b", completed, error));
+    clear_frame_done("EVENTS_SET FRAME_DONE alone");
+    $display("%s: irq %0d apb_clk cycles after the last beat is released, %0d after an EVENTS_SET write starts",
+             test_name, event_cycles, write_cycles);
+    if (event_cycles >= 40 || write_cycles >= 40) begin
+      fail("FRAME_DONE or EVENTS_SET raised no irq, so they cannot be made to meet");
+      finish_run();
+    end
+
+    // The write sets FRAME_DONE one cycle before, in the same cycle as and one cycle after the core
+    for (int offset = -1; offset <= 1; offset++) begin
+      what = choose(offset == 0, "EVENTS_SET in the cycle of FRAME_DONE",
+                    choose(offset < 0, "EVENTS_SET a cycle before FRAME_DONE", "EVENTS_SET a cycle after FRAME_DONE"));
+      write_wait = 4 + event_cycles - write_cycles + offset;
+      if (write_wait < 1) begin
+        fail($sformatf("%s: the write would have to start before the held beat", what));
+        finish_run();
+      end
+      expected = write_wait + write_cycles < 4 + event_cycles ? write_wait + write_cycles : 4 + event_cycles;
+      hold_last_beat(what);
+      fork
+        begin
+          repeat (write_wait) @(negedge apb_clk);
+          apb_transfer(1'b1, REG_EVENTS_SET, EVENT_FRAME_DONE, ignored, error, completed, 1'b1);
+        end
+        release_last_beat();
+        irq_rise(meet_cycles);
+      join
+      if (!completed || error) fail($sformatf("%s: completed %b, PSLVERR %b", what, completed, error));
+      if (meet_cycles != expected) fail($sformatf("%s: irq %0d apb_clk cycles after the release, expected %0d", what, meet_cycles - 4, expected - 4));
+      if (offset == 0) begin
+        $display("%s: FRAME_DONE and the EVENTS_SET write set EVENTS on the same apb_clk edge, %0d after the release",
+                 test_name, event_cycles - 1);
+      end
+      clear_frame_done(what);
+    end
+
+    // FRAME_DONE keeps its timing, so the meeting above was in one cycle
+    frame_done_alone("FRAME_DONE alone again", event_cycles_again);
+    if (event_cycles_again != event_cycles) begin
+      fail($sformatf("FRAME_DONE reached irq after %0d cycles, earlier after %0d", event_cycles_again, event_cycles));
+    end
+
+    write_ok(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE");
+    stop_and_wait_idle("end of the EVENTS_SET checks");
+    check_events(32'h0, "EVENTS after the EVENTS_SET checks");
+    check_slices_register();
+  endtask
+
   // Run: guarded accesses
 
   task automatic test_access();
@@ -1270,7 +1494,7 @@ module mannar_rvd_tb;
     read_expect(REG_CLIP, 32'hFFFF_FFFF, {16'b0, CLIP_DEFAULT}, "CLIP reset value");
     read_expect(REG_LATENCY, 32'hFFFF_FFFF, 32'h0000_00FF, "LATENCY reset value");
     read_expect(REG_SLICES, 32'hFFFF_FFFF, 32'h0, "SLICES reset value");
-    unmapped[0] = 12'h01C;
+    unmapped[0] = 12'h02C;
     unmapped[1] = 12'h028;
     unmapped[2] = 12'h100;
     unmapped[3] = 12'h3FC;
@@ -1284,6 +1508,10 @@ module mannar_rvd_tb;
     read_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
     read_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after unmapped writes");
 
+    // EVENTS_SET, and in both resets
+    events_set_bits();
+    events_set_in_resets();
+
     // Every lane copy of every weight
     configure("access setup");
     read_back_weights("weights after setup");
@@ -1298,6 +1526,10 @@ module mannar_rvd_tb;
     write_refused(REG_FRAME_SLICES, 32'h7, "FRAME_SLICES write while enabled");
     read_expect(REG_CLIP, 32'hFFFF_FFFF, {16'b0, case_clip}, "CLIP after a refused write");
     read_expect(REG_FRAME_SLICES, 32'hFFFF_FFFF, {16'b0, case_frame_slices}, "FRAME_SLICES after a refused write");
+    write_ok(REG_EVENTS_SET, EVENT_ERRORS, "EVENTS_SET while enabled");
+    read_expect(REG_EVENTS, 32'hFFFF_FFFF, EVENT_ERRORS, "EVENTS after EVENTS_SET while enabled");
+    write_ok(REG_EVENTS, EVENT_ERRORS, "clear EVENTS");
+    read_expect(REG_EVENTS, 32'hFFFF_FFFF, 32'h0, "EVENTS after the clear");
 
     // Refused with slices in flight and the output held
     ready_hold = 1'b1;
@@ -1355,6 +1587,9 @@ module mannar_rvd_tb;
     wait_drained(slice_total * 4096, "rest of case");
     check_events(case_events, "access EVENTS");
     final_checks(1'b0);
+
+    // A core event and an EVENTS_SET write on one bit
+    events_set_meets_frame_done();
   endtask
 
   // Run: resets swept across weight accesses
