// Mannar-RVD top-level testbench

`timescale 1ns / 1ps

module mannar_rvd_tb;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_EVENTS = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] REG_FRAME_SLICES = 12'h014;
  localparam logic [11:0] REG_CLIP = 12'h018;
  localparam logic [11:0] REG_EVENTS_SET = 12'h01C;
  localparam logic [11:0] REG_LATENCY = 12'h020;
  localparam logic [11:0] REG_SLICES = 12'h024;
  localparam logic [11:0] REG_WEIGHT = 12'h400;

  localparam logic [31:0] ID_VALUE = 32'h52D5_0101;
  localparam logic [15:0] MARKER = 16'h52D5;
  localparam logic [15:0] CLIP_DEFAULT = 16'h0FFF;

  localparam int STATUS_IDLE = 0;
  localparam int STATUS_CORE_RESET = 1;
  localparam int STATUS_ACCESS_OK = 2;

  localparam logic [31:0] EVENT_ERRORS = 32'h0000_0007;
  localparam logic [31:0] EVENT_FRAME_DONE = 32'h0000_0100;
  localparam logic [31:0] EVENT_ALL = 32'h0000_0107;

  // Stream sizes
  localparam int BEATS_PER_SLICE = 512;
  localparam int BLOCKS_PER_SLICE = 32;
  localparam int MAX_IN_BEATS = 1 << 16;
  localparam int MAX_SLICES = 256;
  localparam int MAX_OUT_BEATS = MAX_SLICES * BEATS_PER_SLICE;
  localparam int MAX_RECORD = 4096;

  // Bounds
  localparam int APB_TIMEOUT = 32;
  localparam int STALL_LIMIT = 20000;
  localparam int READY_LIMIT = 200;
  localparam int IRQ_DELAY_LIMIT = 200;
  localparam int LATENCY_LIMIT = 33;
  localparam int LATENCY_FLOOR = 16;
  localparam int HOLD_LIMIT = 20000;

  // A slice leaves only once its 32 blocks have passed the transform, at 16 cycles a block at
  // best, so no beat of a slice can follow its header within this many cycles
  localparam int FIRST_BEAT_FLOOR = 64;

  // Clocks and resets
  real core_period = 1.0;
  real apb_period = 10.0;
  real apb_phase = 3.137;

  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic apb_rst_n = 1'b1;

  // Ports
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic [63:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tuser;
  logic        m_axis_tready = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;

  mannar_rvd dut (
    .core_clk      (core_clk),
    .apb_clk       (apb_clk),
    .core_rst_n    (core_rst_n),
    .apb_rst_n     (apb_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tready (m_axis_tready),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .irq           (irq)
  );

  // Run selection
  string test_name = "workload";
  string case_override = "";
  int seed = 1;
  int errors = 0;
  bit armed = 1'b0;
  longint unsigned core_cycle = 0;

  // Case data
  logic [67:0] in_beats [MAX_IN_BEATS];
  logic [67:0] out_beats [MAX_OUT_BEATS];
  logic [27:0] case_weights [64];
  logic [31:0] case_config [8];
  string case_name = "";
  int in_total = 0;
  int out_total = 0;
  int slice_total = 0;
  logic [15:0] case_clip = '0;
  logic [15:0] case_frame_slices = '0;
  logic [31:0] case_events = '0;
  int slice_start [MAX_SLICES + 1];
  bit slice_output [MAX_SLICES];
  logic [27:0] weight_now [64];

  // Output checker state
  int expect_queue [$];
  int out_beat = 0;
  int slice_errors = 0;
  int slices_since_reset = 0;
  int slices_checked = 0;
  longint unsigned slice_end [MAX_RECORD];
  bit held_valid = 1'b0;
  logic [65:0] held_beat = '0;
  int stall_cycles = 0;
  int ready_percent = 100;
  bit ready_hold = 1'b0;
  int ready_burst = 0;

  // Frame done prediction
  int frame_position = 0;
  int frame_slices_active = 0;
  longint unsigned frame_done_cycles [$];
  int frames_predicted = 0;
  int frame_irqs = 0;
  bit irq_server_on = 1'b0;

  // Input driver state
  int gap_percent = 0;
  int gap_longest = 1;
  real driver_negedge = -1.0;
  int send_slice_index = -1;
  int send_word_index = 0;
  bit send_header_pending = 1'b0;
  bit after_core_reset = 1'b0;
  bit dropping = 1'b0;
  bit pause_input = 1'b0;
  bit check_first_cycle = 1'b0;
  bit input_done = 1'b0;

  // Reset bookkeeping
  int core_resets = 0;
  int apb_resets = 0;
  bit check_ready_return = 1'b0;
  bit waiting_ready = 1'b0;
  longint unsigned release_cycle = 0;
  int first_cycle_transfers = 0;
  bit header_since_reset = 1'b0;
  longint unsigned header_cycle = 0;

  // APB bus ownership
  bit apb_busy = 1'b0;

  // Random numbers
  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    int unsigned span;
    span = unsigned'(high - low + 1);
    return low + int'(random_word() % span);
  endfunction

  function automatic real random_real(real low, real high);
    return low + (high - low) * (real'(random_range(0, 99999)) / 100000.0);
  endfunction

  // Report
  function automatic string choose(bit condition, string yes, string no);
    if (condition) return yes;
    return no;
  endfunction

  function automatic string now();
    return $sformatf("%0.3f ns", $realtime);
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %s: %s: %s", test_name, now(), message);
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("%s: all checks passed", test_name);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end
    $finish;

    // Hold this process until the time step ends
    #1;
  endtask

  always @(posedge core_clk) begin
    if (errors >= 20) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, errors);
      $finish;
    end
  end

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      apb_phase = 3.137 + 0.061 * (seed % 5);
    end
    #(apb_phase);
    forever #(apb_period / 2.0) apb_clk = ~apb_clk;
  end

  // Check that a time lies at least 20 ps from every clock edge
  function automatic bit near_edge(real time_ns);
    real core_half;
    real apb_half;
    real core_offset;
    real apb_offset;
    core_half = core_period / 2.0;
    apb_half = apb_period / 2.0;
    core_offset = time_ns - core_half * $floor(time_ns / core_half);
    apb_offset = (time_ns - apb_phase) - apb_half * $floor((time_ns - apb_phase) / apb_half);
    return core_offset < 0.02 || core_offset > core_half - 0.02 || apb_offset < 0.02 || apb_offset > apb_half - 0.02;
  endfunction

  // Wait a random time that ends away from every clock edge
  task automatic wait_odd(real low_ns, real high_ns);
    real target;
    target = $realtime + random_real(low_ns, high_ns);
    while (near_edge(target)) begin
      target = target + 0.037;
    end
    #(target - $realtime);
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  // Case loading

  task automatic load_case(string name);
    string path;
    int slices;
    path = {"tests/cases/", name};
    case_name = name;
    foreach (case_config[i]) case_config[i] = '0;
    $readmemh({path, ".cfg.hex"}, case_config);
    $readmemh({path, ".wt.hex"}, case_weights);
    $readmemh({path, ".in.hex"}, in_beats);
    $readmemh({path, ".out.hex"}, out_beats);
    case_clip = case_config[0][15:0];
    case_frame_slices = case_config[1][15:0];
    in_total = int'(case_config[2]);
    out_total = int'(case_config[3]);
    slice_total = int'(case_config[4]);
    case_events = case_config[5];
    if (in_total < 1 || in_total > MAX_IN_BEATS || slice_total < 1 || slice_total > MAX_SLICES) begin
      fail($sformatf("case %s: sizes out of range (%0d input beats, %0d slices)", name, in_total, slice_total));
      finish_run();
    end
    if (out_total != slice_total * BEATS_PER_SLICE) begin
      fail($sformatf("case %s: %0d output beats for %0d slices", name, out_total, slice_total));
      finish_run();
    end

    // Find the slice boundaries by tlast
    slices = 0;
    slice_start[0] = 0;
    for (int i = 0; i < in_total; i++) begin
      if (in_beats[i][64]) begin
        slices++;
        if (slices <= MAX_SLICES) slice_start[slices] = i + 1;
      end
    end
    if (slices != slice_total || !in_beats[in_total - 1][64]) begin
      fail($sformatf("case %s: %0d slices end in tlast, configuration says %0d", name, slices, slice_total));
      finish_run();
    end
    foreach (slice_output[i]) slice_output[i] = 1'b0;
    $display("%s: case %s, %0d slices, %0d input beats, CLIP 0x%h, FRAME_SLICES %0d, EVENTS 0x%h",
             test_name, name, slice_total, in_total, case_clip, case_frame_slices, case_events);
  endtask

  function automatic bit slice_is_frame_start(int slice);
    return out_beats[slice * BEATS_PER_SLICE][65];
  endfunction

  function automatic int first_missing();
    for (int i = 0; i < slice_total; i++) begin
      if (!slice_output[i]) return i;
    end
    return slice_total;
  endfunction

  // Output beats

  function automatic void take_beat();
    int slice;
    logic [67:0] expected;
    logic [65:0] seen;
    if (expect_queue.size() == 0) begin
      fail($sformatf("output beat 0x%h with no slice expected", m_axis_tdata));
      return;
    end
    slice = expect_queue[0];
    expected = out_beats[slice * BEATS_PER_SLICE + out_beat];
    seen = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
    if (seen !== expected[65:0]) begin
      if (slice_errors < 4) begin
        fail($sformatf("%s slice %0d of %0d beat %0d: got tuser %b tlast %b 0x%h, expected tuser %b tlast %b 0x%h",
                       case_name, slice + 1, slice_total, out_beat + 1, seen[65], seen[64], seen[63:0], expected[65], expected[64], expected[63:0]));
      end

      // Name a slice that was taken whole but never came out
      if (out_beat == 0 && expect_queue.size() > 1) begin
        if (seen[63:0] === out_beats[expect_queue[1] * BEATS_PER_SLICE][63:0]) begin
          fail($sformatf("%s slice %0d of %0d was taken, header first, but never came out; slice %0d came in its place",
                         case_name, slice + 1, slice_total, expect_queue[1] + 1));
        end
      end
      slice_errors++;
    end
    out_beat++;
    if (out_beat == BEATS_PER_SLICE) begin
      out_beat = 0;
      void'(expect_queue.pop_front());
      slice_output[slice] = 1'b1;
      slices_since_reset++;
      if (slices_checked < MAX_RECORD) slice_end[slices_checked] = core_cycle;
      slices_checked++;
      if (slice_errors == 0) begin
        $display("%s: %s slice %0d of %0d ok", test_name, case_name, slice + 1, slice_total);
      end else begin
        $display("%s: %s slice %0d of %0d has %0d wrong beats", test_name, case_name, slice + 1, slice_total, slice_errors);
      end
      slice_errors = 0;

      // Predict FRAME_DONE
      if (slice_is_frame_start(slice)) begin
        frame_position = 1;
      end else if (frame_position > 0) begin
        frame_position++;
      end
      if (frame_position > 0 && frame_position == frame_slices_active) begin
        frame_done_cycles.push_back(core_cycle);
        frames_predicted++;
      end
    end
  endfunction

  // Output monitor and port rules
  always @(posedge core_clk) begin
    core_cycle = core_cycle + 1;
    if (armed) begin
      if (!core_rst_n) begin
        assert (!(s_axis_tvalid && s_axis_tready)) else $error("s_axis_ handshake while core_rst_n is low");
        assert (!(m_axis_tvalid && m_axis_tready)) else $error("m_axis_ handshake while core_rst_n is low");
      end

      // Hold a stalled beat
      if (held_valid) begin
        if (!m_axis_tvalid) begin
          fail("m_axis_tvalid fell before its beat was taken");
        end else if ({m_axis_tuser, m_axis_tlast, m_axis_tdata} !== held_beat) begin
          fail("m_axis_ beat changed while m_axis_tready was low");
        end
      end
      held_valid = core_rst_n && m_axis_tvalid && !m_axis_tready;
      held_beat = {m_axis_tuser, m_axis_tlast, m_axis_tdata};

      if (m_axis_tvalid && m_axis_tready) begin
        if (!header_since_reset) begin
          fail($sformatf("output beat 0x%h with no header taken since the core reset: a beat of a slice that the reset dropped", m_axis_tdata));
        end else if (core_cycle < header_cycle + FIRST_BEAT_FLOOR) begin
          fail($sformatf("output beat 0x%h %0d cycles after the first header since the core reset, too soon for that slice: a beat of a slice that the reset dropped",
                         m_axis_tdata, core_cycle - header_cycle));
        end
        take_beat();
        stall_cycles = 0;
      end else if (expect_queue.size() > 0 && m_axis_tready && core_rst_n) begin
        stall_cycles++;
        if (stall_cycles == STALL_LIMIT) begin
          fail($sformatf("no output beat for %0d cycles with %0d slices expected", STALL_LIMIT, expect_queue.size()));
          finish_run();
        end
      end else begin
        stall_cycles = 0;
      end

      // Expect tready back after a core reset
      if (waiting_ready && core_rst_n) begin
        if (s_axis_tready) begin
          waiting_ready = 1'b0;
          if (s_axis_tvalid) first_cycle_transfers++;
        end else if (core_cycle - release_cycle > READY_LIMIT) begin
          waiting_ready = 1'b0;
          fail($sformatf("s_axis_tready low %0d cycles after core_rst_n rose", READY_LIMIT));
        end
      end
    end
  end

  // Output backpressure
  always @(negedge core_clk) begin
    if (ready_hold) begin
      m_axis_tready = 1'b0;
    end else if (ready_percent >= 100) begin
      m_axis_tready = 1'b1;
    end else if (ready_burst > 0) begin
      ready_burst--;
      m_axis_tready = 1'b0;
    end else begin
      if (random_range(0, 1999) == 0) ready_burst = random_range(100, 800);
      m_axis_tready = random_range(0, 99) < ready_percent;
    end
  end

  // Reset edges
  always @(negedge core_rst_n) begin
    if (armed) begin
      core_resets++;
      expect_queue.delete();
      out_beat = 0;
      slice_errors = 0;
      held_valid = 1'b0;
      after_core_reset = 1'b1;
      dropping = 1'b0;
      slices_since_reset = 0;
      header_since_reset = 1'b0;
      frame_position = 0;
      frame_done_cycles.delete();
      waiting_ready = 1'b0;
      #0.001;
      if (s_axis_tready || m_axis_tvalid) fail("s_axis_tready or m_axis_tvalid did not fall with core_rst_n");
    end
  end

  always @(posedge core_rst_n) begin
    if (armed && check_ready_return) begin
      release_cycle = core_cycle;
      waiting_ready = 1'b1;
    end
  end

  always @(negedge apb_rst_n) begin
    if (armed) begin
      apb_resets++;
      #0.001;
      if (apb_pready) fail("apb_pready did not fall with apb_rst_n");
    end
  end

  always @(posedge apb_clk) begin
    if (armed && !apb_rst_n) begin
      assert (!(apb_psel && apb_penable && apb_pready)) else $error("APB transfer completed while apb_rst_n is low");
      if (apb_pready) fail("apb_pready high while apb_rst_n is low");
    end
  end

  // APB transfers

  // One master process drives the bus, so that callers stay small
  int apb_requested = 0;
  int apb_served = 0;
  bit request_write = 1'b0;
  logic [11:0] request_address = '0;
  logic [31:0] request_data = '0;
  bit request_immediate = 1'b0;
  logic [31:0] response_data = '0;
  bit response_error = 1'b0;
  bit response_completed = 1'b0;
  real request_start = 0.0;
  real response_end = 0.0;

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error, output bit completed,
                              input bit immediate = 1'b0);
    while (apb_busy) @(negedge apb_clk);
    apb_busy = 1'b1;
    request_write = write;
    request_address = address;
    request_data = data;
    request_immediate = immediate;
    apb_requested++;
    wait (apb_served == apb_requested);
    read_data = response_data;
    error = response_error;
    completed = response_completed;
    apb_busy = 1'b0;
  endtask

  initial begin : apb_master
    int resets_at_start;
    int waited;
    forever begin
      wait (apb_requested != apb_served);
      response_data = '0;
      response_error = 1'b0;
      response_completed = 1'b0;
      waited = 0;
      if (!request_immediate) @(negedge apb_clk);

      // Start no access while the bus is in reset
      if (!apb_rst_n) begin
        wait (apb_rst_n);
      end
      resets_at_start = apb_resets;
      request_start = $realtime;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_paddr = request_address;
      apb_pwrite = request_write;
      apb_pwdata = request_data;
      @(negedge apb_clk);
      if (apb_resets == resets_at_start) apb_penable = 1'b1;

      // Wait for PREADY
      forever begin
        @(posedge apb_clk);
        if (apb_resets != resets_at_start) break;
        if (apb_pready) begin
          if (waited == 0) fail($sformatf("APB access to 0x%h completed without a wait state", request_address));
          response_end = $realtime;
          response_completed = 1'b1;
          response_data = apb_prdata;
          response_error = apb_pslverr;
          break;
        end
        waited++;
        if (waited >= APB_TIMEOUT) begin
          fail($sformatf("APB %s of 0x%h: PREADY low for %0d cycles", choose(request_write, "write", "read"), request_address, APB_TIMEOUT));
          break;
        end
      end

      // Leave the bus, or hold it through a reset as a master on its own reset would
      if (apb_resets != resets_at_start) begin
        wait (apb_rst_n);
      end else begin
        #(apb_period * 0.1);
      end
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_served++;
    end
  end

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value, output bit error);
    bit completed;
    apb_transfer(1'b0, address, '0, value, error, completed);
    if (!completed) error = 1'b1;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value, output bit error);
    logic [31:0] ignored;
    bit completed;
    apb_transfer(1'b1, address, value, ignored, error, completed);
    if (!completed) error = 1'b1;
  endtask

  task automatic read_value(input logic [11:0] address, output logic [31:0] value);
    bit error;
    apb_read(address, value, error);
    if (error) fail($sformatf("read of 0x%h ended with PSLVERR", address));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_value(address, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("%s: read 0x%h from 0x%h, expected 0x%h under mask 0x%h", what, value, address, expected, mask));
    end
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] value, input string what);
    bit error;
    apb_write(address, value, error);
    if (error) fail($sformatf("%s: write of 0x%h to 0x%h ended with PSLVERR", what, value, address));
  endtask

  task automatic write_refused(input logic [11:0] address, input logic [31:0] value, input string what);
    bit error;
    apb_write(address, value, error);
    if (!error) fail($sformatf("%s: write of 0x%h to 0x%h was not refused", what, value, address));
  endtask

  task automatic read_refused(input logic [11:0] address, input string what);
    logic [31:0] value;
    bit error;
    apb_read(address, value, error);
    if (!error) fail($sformatf("%s: read of 0x%h was not refused", what, address));
  endtask

  function automatic logic [11:0] weight_address(int entry, int copy);
    return REG_WEIGHT | 12'(copy << 8) | 12'(entry << 2);
  endfunction

  // Poll STATUS until one of its bits has a value
  task automatic wait_status(input int index, input bit value, input int limit_ns, input string what);
    logic [31:0] status;
    real start;
    start = $realtime;
    forever begin
      read_value(REG_STATUS, status);
      if (status[index] == value) break;
      if ($realtime - start > limit_ns) begin
        fail($sformatf("%s: STATUS bit %0d not %0d after %0d ns (STATUS 0x%h)", what, index, value, limit_ns, status));
        break;
      end
    end
  endtask

  // Wait until guarded and handshake accesses are allowed. A core reset may have ended just now,
  // so give its flag time to reach the APB side first.
  task automatic wait_access(input string what, input bit settle = 1'b1);
    logic [31:0] status;
    real start;
    if (settle) #(4.0 * apb_period);
    start = $realtime;
    forever begin
      read_value(REG_STATUS, status);
      if (status[STATUS_ACCESS_OK] && !status[STATUS_CORE_RESET]) break;
      if ($realtime - start > 20000.0) begin
        fail($sformatf("%s: no access allowed after 20000 ns (STATUS 0x%h)", what, status));
        break;
      end
    end
  endtask

  // Setup

  task automatic write_weights(input string what);
    for (int entry = 0; entry < 64; entry++) begin
      write_ok(weight_address(entry, 0), {4'b0, case_weights[entry]}, what);
      weight_now[entry] = case_weights[entry];
    end
  endtask

  task automatic read_back_weights(input string what);
    logic [31:0] value;
    for (int copy = 0; copy < 4; copy++) begin
      for (int entry = 0; entry < 64; entry++) begin
        read_value(weight_address(entry, copy), value);
        if (value[27:0] !== weight_now[entry]) begin
          fail($sformatf("%s: weight %0d copy %0d reads 0x%h, expected 0x%h", what, entry, copy, value[27:0], weight_now[entry]));
        end
      end
    end
  endtask

  task automatic configure(input string what);
    wait_access(what);
    write_weights(what);
    write_ok(REG_CLIP, {16'b0, case_clip}, what);
    write_ok(REG_FRAME_SLICES, {16'b0, case_frame_slices}, what);
    read_expect(REG_CLIP, 32'hFFFF, {16'b0, case_clip}, what);
    read_expect(REG_FRAME_SLICES, 32'hFFFF, {16'b0, case_frame_slices}, what);
    frame_slices_active = int'(case_frame_slices);
  endtask

  task automatic enable(input string what);
    write_ok(REG_CTRL, 32'h1, what);
  endtask

  task automatic stop_and_wait_idle(input string what);
    write_ok(REG_CTRL, 32'h0, what);
    wait_status(STATUS_IDLE, 1'b1, 50000, what);
  endtask

  // Reset

  task automatic power_up();
    #0.3;
    armed = 1'b1;
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    wait_core(20);
    wait_odd(0.1, 0.9);
    core_rst_n = 1'b1;
    wait_odd(12.0, 18.0);
    apb_rst_n = 1'b1;
    wait_core(10);
  endtask

  task automatic pulse_core_reset(input real low_ns, input real high_ns);
    core_rst_n = 1'b0;
    wait_odd(low_ns, high_ns);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_apb_reset(input real low_ns, input real high_ns);
    apb_rst_n = 1'b0;
    wait_odd(low_ns, high_ns);
    apb_rst_n = 1'b1;
  endtask

  // Input stream. Every input is driven on the falling edge of its clock, because in Verilator
  // a value that a bench process writes at a rising edge can reach the design's flops at that edge.

  task automatic to_negedge();
    if ($realtime != driver_negedge) begin
      @(negedge core_clk);
      driver_negedge = $realtime;
    end
  endtask

  // Account for a word that the port took
  function automatic void word_taken(int slice, bit header, logic [63:0] data, bit last);
    if (after_core_reset) begin
      after_core_reset = 1'b0;
      if (!(header && data[63:48] == MARKER)) begin
        dropping = 1'b1;
        if (data[63:48] == MARKER) begin
          fail($sformatf("payload word 0x%h after a core reset carries the marker; try another seed", data));
        end
      end
    end
    if (header && !dropping) begin
      expect_queue.push_back(slice);
      if (!header_since_reset) begin
        header_since_reset = 1'b1;
        header_cycle = core_cycle;
      end
    end
    if (last) dropping = 1'b0;
  endfunction

  task automatic send_word(input logic [63:0] data, input bit last, input int slice, input bit header);
    bit first_cycle;
    to_negedge();
    if (gap_percent > 0 && random_range(0, 99) < gap_percent) begin
      repeat (random_range(1, gap_longest)) @(negedge core_clk);
      driver_negedge = $realtime;
    end
    s_axis_tvalid = 1'b1;
    s_axis_tdata = data;
    s_axis_tlast = last;
    send_header_pending = header;
    first_cycle = 1'b1;
    forever begin
      @(posedge core_clk);
      if (s_axis_tready) break;
      if (first_cycle && header && check_first_cycle) begin
        fail($sformatf("header of slice %0d not taken in the first cycle after a long gap", slice + 1));
      end
      first_cycle = 1'b0;
    end
    check_first_cycle = 1'b0;
    send_header_pending = 1'b0;
    word_taken(slice, header, data, last);
    @(negedge core_clk);
    driver_negedge = $realtime;
    s_axis_tvalid = 1'b0;
  endtask

  task automatic send_slice(input int slice);
    int first;
    int last;
    first = slice_start[slice];
    last = slice_start[slice + 1] - 1;
    send_slice_index = slice;
    for (int word = first; word <= last; word++) begin
      send_word_index = word - first;
      send_word(in_beats[word][63:0], in_beats[word][64], slice, word == first);
    end
    send_slice_index = -1;
  endtask

  task automatic send_slices(input int first, input int count);
    for (int slice = first; slice < first + count; slice++) begin
      while (pause_input) @(negedge core_clk);
      send_slice(slice);
    end
  endtask

  task automatic wait_drained(input int limit_cycles, input string what);
    longint unsigned start;
    start = core_cycle;
    while (expect_queue.size() > 0) begin
      @(negedge core_clk);
      if (core_cycle - start > limit_cycles) begin
        fail($sformatf("%s: %0d slices not output after %0d cycles", what, expect_queue.size(), limit_cycles));
        finish_run();
      end
    end
  endtask

  // Throughput between the ends of slices well inside a stretch of output
  function automatic real cycles_per_block(int first_record, int count);
    int low;
    int high;
    low = first_record + count / 4;
    high = first_record + (3 * count) / 4;
    if (high <= low || high >= MAX_RECORD || high >= slices_checked) return 0.0;
    return real'(slice_end[high] - slice_end[low]) / real'((high - low) * BLOCKS_PER_SLICE);
  endfunction

  // Block latency from LATENCY, lowest and highest since core reset. The first sample row of a
  // block needs all 16 coefficient words, which leave the lane on 16 consecutive cycles, so no
  // block can take fewer than 16 cycles.
  task automatic check_latency(input bit print_figure);
    logic [31:0] value;
    read_value(REG_LATENCY, value);
    if (value[7:0] != value[15:8]) begin
      fail($sformatf("block latency varies: lowest %0d, highest %0d", value[7:0], value[15:8]));
    end else if (value[7:0] < LATENCY_FLOOR || value[7:0] > LATENCY_LIMIT) begin
      fail($sformatf("block latency %0d cycles, bounds %0d to %0d", value[7:0], LATENCY_FLOOR, LATENCY_LIMIT));
    end
    if (print_figure) $display("FIGURE block_latency_cycles %0d", value[15:8]);
    $display("%s: LATENCY lowest %0d highest %0d", test_name, value[7:0], value[15:8]);
  endtask

  task automatic check_slices_register();
    logic [31:0] value;
    read_value(REG_SLICES, value);
    if (value != slices_since_reset) begin
      fail($sformatf("SLICES reads %0d, %0d slices left since the core reset", value, slices_since_reset));
    end
  endtask

  // FRAME_DONE interrupts, served while the stream runs
  task automatic serve_frame_irqs();
    logic [31:0] events;
    longint unsigned done_cycle;
    while (irq_server_on) begin
      @(posedge apb_clk);
      if (!irq) continue;
      if (frame_done_cycles.size() == 0) begin
        fail("irq rose with no frame completed");
        irq_server_on = 1'b0;
        break;
      end
      done_cycle = frame_done_cycles.pop_front();
      if (core_cycle - done_cycle > IRQ_DELAY_LIMIT) begin
        fail($sformatf("irq rose %0d cycles after the frame's last slice", core_cycle - done_cycle));
      end
      read_value(REG_EVENTS, events);
      if (events !== EVENT_FRAME_DONE) fail($sformatf("EVENTS 0x%h with irq, expected FRAME_DONE alone", events));
      write_ok(REG_EVENTS, EVENT_FRAME_DONE, "clear FRAME_DONE");
      repeat (3) @(posedge apb_clk);
      if (irq) fail("irq still high after FRAME_DONE was cleared");
      frame_irqs++;
      $display("%s: FRAME_DONE %0d served", test_name, frame_irqs);
    end
  endtask

  task automatic check_frame_irqs();
    repeat (20) @(posedge apb_clk);
    if (frame_irqs != frames_predicted) begin
      fail($sformatf("%0d FRAME_DONE interrupts, %0d frames completed", frame_irqs, frames_predicted));
    end
    if ((frames_predicted > 0) != (case_events[8] == 1'b1)) begin
      fail($sformatf("frames completed %0d, but the case expects FRAME_DONE %b", frames_predicted, case_events[8]));
    end
  endtask

  // Check EVENTS against the case and clear it
  task automatic check_events(input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_value(REG_EVENTS, value);
    if ((value & EVENT_ALL) !== (expected & EVENT_ALL)) begin
      fail($sformatf("%s: EVENTS 0x%h, expected 0x%h", what, value, expected & EVENT_ALL));
    end
    if (irq) fail($sformatf("%s: irq high with IRQ_ENABLE 0", what));
  endtask

  // Common end of a run
  task automatic final_checks(input bit print_figure);
    stop_and_wait_idle("end of run");
    read_expect(REG_STATUS, 32'h7, 32'h5, "STATUS at the end");
    check_slices_register();
    check_latency(print_figure);
  endtask

  // Run: sustained workload

  task automatic run_stream(input string name, output real measured);
    int first_record;
    first_record = slices_checked;
    send_slices(0, slice_total);
    wait_drained(slice_total * 4096, name);
    measured = cycles_per_block(first_record, slice_total);
  endtask

  task automatic test_workload();
    real measured;
    load_case(case_override != "" ? case_override : "workload");
    configure("workload setup");
    write_ok(REG_IRQ_ENABLE, EVENT_FRAME_DONE, "IRQ_ENABLE");
    enable("workload");
    irq_server_on = 1'b1;
    fork
      serve_frame_irqs();
    join_none
    run_stream("workload", measured);
    $display("FIGURE cycles_per_block %0.2f", measured);
    check_frame_irqs();
    irq_server_on = 1'b0;
    repeat (2) @(posedge apb_clk);
    check_events(32'h0, "workload EVENTS");
    final_checks(1'b1);
  endtask

  // Run: dense slices at full rate

  task automatic test_dense();
    real measured;
    string text;
    load_case(case_override != "" ? case_override : "dense");
    configure("dense setup");
    enable("dense");
    run_stream("dense", measured);
    text = $sformatf("%0.2f", measured);
    $display("%s: cycles per block %s", case_name, text);
    if (text != "16.00") fail($sformatf("dense slices take %s cycles a block, expected 16.00", text));
    check_events(case_events, "dense EVENTS");
    final_checks(1'b0);
  endtask

  // Run: payloads of 100, 160 and 200 words

  task automatic test_payloads();
    real measured;
    string names [3];
    names[0] = "payload100";
    names[1] = "payload160";
    names[2] = "payload200";
    for (int i = 0; i < 3; i++) begin
      load_case(names[i]);
      if (i > 0) stop_and_wait_idle({names[i], " stop"});
      configure({names[i], " setup"});
      enable(names[i]);
      run_stream(names[i], measured);
      $display("%s: cycles per block %0.2f", case_name, measured);
      check_events(case_events, {names[i], " EVENTS"});
      write_ok(REG_EVENTS, EVENT_ALL, "clear EVENTS");
    end
    final_checks(1'b0);
  endtask

  // Run: input gaps and output backpressure

  task automatic asleep_weight_access();
    int entry;
    logic [27:0] trial;
    entry = random_range(0, 63);
    trial = weight_now[entry] ^ 28'(random_range(1, 1 << 27));
    $display("%s: weight %0d written and read with the lanes asleep", test_name, entry);
    stop_and_wait_idle("gate closed access");
    wait_access("gate closed access");
    wait_core(300);
    write_ok(weight_address(entry, 0), {4'b0, trial}, "write with lanes asleep");
    for (int copy = 0; copy < 4; copy++) begin
      wait_core(300);
      read_expect(weight_address(entry, copy), 32'h0FFF_FFFF, {4'b0, trial}, $sformatf("weight %0d copy %0d", entry, copy));
    end
    write_ok(weight_address(entry, 0), {4'b0, weight_now[entry]}, "restore weight");
    for (int copy = 0; copy < 4; copy++) begin
      read_expect(weight_address(entry, copy), 32'h0FFF_FFFF, {4'b0, weight_now[entry]}, $sformatf("weight %0d copy %0d", entry, copy));
    end
    enable("after access");
  endtask

  task automatic test_gaps();
    load_case(case_override != "" ? case_override : "content");
    configure("gaps setup");
    enable("gaps");
    ready_percent = 70;
    gap_percent = 15;
    gap_longest = 12;
    for (int slice = 0; slice < slice_total; slice++) begin
      if (slice % 3 == 2) begin
        wait_drained(slice_total * 8192, "gaps");
        wait_core(random_range(200, 400));
        if (slice == 2) begin
          asleep_weight_access();
          wait_core(random_range(200, 400));
        end
        $display("%s: long gap before slice %0d", test_name, slice + 1);
        check_first_cycle = 1'b1;
      end
      send_slice(slice);
    end
    wait_drained(slice_total * 8192, "gaps");
    ready_percent = 100;
    check_events(case_events, "gaps EVENTS");
    write_ok(REG_EVENTS, EVENT_ALL, "clear EVENTS");
    held_output();
    final_checks(1'b0);
  endtask

  // Every input word of the case held must be taken while m_axis_tready stays low, because each
  // lane has room for its four slices in two slice buffers, four coefficient slots and its ring
  task automatic held_output();
    longint unsigned start;
    load_case("held");
    stop_and_wait_idle("held setup");
    configure("held setup");
    enable("held");
    ready_hold = 1'b1;
    input_done = 1'b0;
    fork
      begin
        send_slices(0, slice_total);
        input_done = 1'b1;
      end
    join_none
    start = core_cycle;
    while (!input_done && core_cycle - start < HOLD_LIMIT) @(negedge core_clk);
    if (input_done) begin
      $display("%s: %0d input beats taken in %0d cycles with the output held", test_name, in_total, core_cycle - start);
    end else begin
      fail($sformatf("input stopped at word %0d of slice %0d of %0d with the output held %0d cycles",
                     send_word_index + 1, send_slice_index + 1, slice_total, HOLD_LIMIT));
    end
    ready_hold = 1'b0;
    wait (input_done);
    wait_drained(slice_total * 4096, "held");
    check_events(case_events, "held EVENTS");
  endtask

  // Run: core reset alone in mid-traffic

  bit resets_done = 1'b0;
  bit hold_headers = 1'b0;
  bit holding = 1'b0;

  task automatic stream_with_resends();
    int next;
    int resets_seen;
    next = 0;
    resets_seen = core_resets;
    forever begin
      if (core_resets != resets_seen) begin
        resets_seen = core_resets;
        next = first_missing();
        $display("%s: resending from slice %0d", test_name, next + 1);
      end
      if (next >= slice_total) begin
        if (!resets_done) begin
          next = 0;
        end else if (first_missing() == slice_total) begin
          break;
        end else if (expect_queue.size() == 0) begin
          next = first_missing();
        end else begin
          @(negedge core_clk);
          continue;
        end
      end

      // Wait before a header while a run holds the input
      while (hold_headers) begin
        holding = 1'b1;
        @(negedge core_clk);
        driver_negedge = $realtime;
      end
      holding = 1'b0;

      send_slice(next);
      next++;
    end
  endtask

  task automatic make_core_resets(input int count);
    int kind;
    logic [31:0] status;
    for (int i = 0; i < count; i++) begin
      while (slices_since_reset < 1 + i % 3) @(negedge core_clk);
      wait_core(random_range(100, 1500));
      kind = (i + seed) % 3;

      // Pick the moment
      for (int tries = 0; tries < 20000; tries++) begin
        @(negedge core_clk);
        #0.01;
        if (kind == 0 && send_slice_index >= 0 && send_word_index > 2 && s_axis_tvalid) break;
        if (kind == 1 && send_header_pending && s_axis_tvalid) break;
        if (kind == 2 && out_beat > 32 && out_beat < 480) break;
      end
      wait_odd(0.02, 0.42);
      $display("%s: core reset %0d of %0d (%s), slices since reset %0d", test_name, i + 1, count,
               choose(kind == 0, "mid input slice", choose(kind == 1, "at a header", "mid output slice")), slices_since_reset);
      core_rst_n = 1'b0;
      if (i == 1) begin
        // Read STATUS during a long reset
        read_value(REG_STATUS, status);
        read_value(REG_STATUS, status);
        if (!status[STATUS_CORE_RESET]) fail("STATUS.CORE_RESET low during a core reset");
        wait_odd(5.0, 10.0);
      end else begin
        wait_odd(2.0, 30.0);
      end
      core_rst_n = 1'b1;
    end
    resets_done = 1'b1;
  endtask

  task automatic weight_access_with_short_reset();
    int entry;
    logic [27:0] trial;
    logic [31:0] ignored;
    logic [31:0] value;
    bit error;
    bit completed;
    real offset;
    entry = random_range(0, 63);
    trial = weight_now[entry] ^ 28'(random_range(1, 1 << 27));
    offset = random_real(5.0, 45.0);
    stop_and_wait_idle("short reset access");
    wait_access("short reset access");
    $display("%s: 4 ns core reset %0.1f ns into a write of weight %0d", test_name, offset, entry);
    fork
      apb_transfer(1'b1, weight_address(entry, 0), {4'b0, trial}, ignored, error, completed);
      begin
        wait_odd(offset, offset);
        core_rst_n = 1'b0;
        #4.0;
        core_rst_n = 1'b1;
      end
    join
    if (!completed) fail("weight write lost across a short core reset");
    wait_access("after short reset");
    for (int copy = 0; copy < 4; copy++) begin
      read_value(weight_address(entry, copy), value);
      if (!error && value[27:0] !== trial) fail($sformatf("weight write acknowledged, copy %0d reads 0x%h", copy, value[27:0]));
      if (error && value[27:0] !== trial && value[27:0] !== weight_now[entry]) begin
        fail($sformatf("copy %0d reads 0x%h, neither old nor new", copy, value[27:0]));
      end
    end
    $display("%s: write ended with %s", test_name, choose(error, "PSLVERR", "OKAY"));

    // Put the case weight back
    write_ok(weight_address(entry, 0), {4'b0, weight_now[entry]}, "restore weight");
    for (int copy = 0; copy < 4; copy++) begin
      read_expect(weight_address(entry, copy), 32'h0FFF_FFFF, {4'b0, weight_now[entry]}, "restored weight");
    end
  endtask

  task automatic test_core_reset();
    load_case(case_override != "" ? case_override : "workload");
    configure("core reset setup");
    enable("core reset");
    check_ready_return = 1'b1;
    fork
      stream_with_resends();
      make_core_resets(6);
    join
    wait_drained(slice_total * 4096, "core reset");
    check_slices_register();
    check_latency(1'b0);
    read_expect(REG_CLIP, 32'hFFFF, {16'b0, case_clip}, "CLIP kept over core resets");
    read_expect(REG_CTRL, 32'h1, 32'h1, "CTRL kept over core resets");
    $display("%s: %0d of %0d core resets in traffic had a transfer in the first cycle of s_axis_tready", test_name,
             first_cycle_transfers, core_resets - 1);
    if (first_cycle_transfers == 0) fail("no transfer in the first cycle after a core reset");

    // Short reset across a weight write, then traffic again
    check_ready_return = 1'b0;
    weight_access_with_short_reset();
    enable("after short reset");
    send_slices(0, slice_total < 3 ? slice_total : 3);
    wait_drained(slice_total * 4096, "after short reset");
    final_checks(1'b0);
  endtask

  // Run: APB reset alone in mid-traffic

  task automatic test_apb_reset();
    logic [31:0] value;
    logic [31:0] status;
    bit error;
    bit completed;
    int resume;
    int slices_before;
    int waited;
    load_case(case_override != "" ? case_override : "workload");
    configure("APB reset setup");
    write_ok(REG_IRQ_ENABLE, EVENT_ALL, "IRQ_ENABLE");
    enable("APB reset");
    input_done = 1'b0;
    fork
      begin
        send_slices(0, slice_total);
        input_done = 1'b1;
      end
    join_none

    // Reset the bus during a read, once the input is inside a slice
    while (slices_since_reset < 6) read_value(REG_SLICES, value);
    waited = 0;
    while (!(send_slice_index >= 0 && send_word_index > 0)) begin
      @(negedge core_clk);
      waited++;
      if (waited > STALL_LIMIT) begin
        fail("input never inside a slice");
        finish_run();
      end
    end
    pause_input = 1'b1;
    resume = send_slice_index + 1;
    $display("%s: APB reset during slice %0d input, %0d slices out", test_name, resume, slices_since_reset);
    fork
      apb_transfer(1'b0, REG_SLICES, '0, value, error, completed);
      begin
        wait_odd(12.0, 28.0);
        pulse_apb_reset(15.0, 60.0);
      end
    join
    $display("%s: read across the APB reset %s", test_name, choose(completed, "completed before it", "was lost with the bus"));

    // Access in the first cycle after the reset
    apb_transfer(1'b0, REG_CTRL, '0, value, error, completed, 1'b1);
    if (!completed || error || value != 0) fail($sformatf("first access after APB reset: CTRL 0x%h, PSLVERR %b", value, error));
    read_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after APB reset");
    read_expect(REG_CLIP, 32'hFFFF_FFFF, {16'b0, CLIP_DEFAULT}, "CLIP after APB reset");
    read_expect(REG_FRAME_SLICES, 32'hFFFF_FFFF, 32'h0, "FRAME_SLICES after APB reset");
    read_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE after APB reset");
    read_expect(REG_EVENTS, EVENT_ERRORS, 32'h0, "EVENTS after APB reset");
    if (irq) fail("irq high after APB reset");
    slices_before = slices_since_reset;
    read_value(REG_SLICES, value);
    if (value < slices_before || value > slices_since_reset) begin
      fail($sformatf("SLICES reads %0d after APB reset, %0d to %0d slices out", value, slices_before, slices_since_reset));
    end

    // Enable again before IDLE rises
    read_value(REG_STATUS, status);
    if (status[STATUS_IDLE]) fail("the core was idle before ENABLE was written again; no slice was in flight");
    enable("again before idle");
    wait_drained(slice_total * 4096, "slices in flight at APB reset");
    $display("%s: slices in flight at the APB reset finished with their setup", test_name);

    // Set the case up again and send the rest
    stop_and_wait_idle("after APB reset");
    configure("after APB reset");
    write_ok(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE");
    enable("after APB reset");
    pause_input = 1'b0;
    wait (input_done);
    wait_drained(slice_total * 4096, "after APB reset");
    write_ok(REG_EVENTS, EVENT_ALL, "clear EVENTS");
    final_checks(1'b0);
  endtask

  // EVENTS_SET

  // Write EVENTS_SET and check irq one apb_clk cycle after the write's last edge
  task automatic events_set_write(input logic [31:0] value, input bit irq_expected, input string what);
    bit error;
    if (irq) fail($sformatf("%s: irq high before the write", what));
    apb_write(REG_EVENTS_SET, value, error);
    if (error) fail($sformatf("%s: write of 0x%h to 0x%h ended with PSLVERR", what, value, REG_EVENTS_SET));
    repeat (2) @(negedge apb_clk);
    if (irq !== irq_expected) fail($sformatf("%s: irq %b one apb_clk cycle after the write", what, irq));
  endtask

  task automatic events_set_bits();
    logic [31:0] mask;
    bit enabled;
    string what;
    read_expect(REG_EVENTS_SET, 32'hFFFF_FFFF, 32'h0, "EVENTS_SET read");

    // Each bit with its interrupt enabled, then disabled and the other bits enabled
    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      if (!EVENT_ALL[bit_index]) continue;
      mask = 32'h1 << bit_index;
      for (int pass = 0; pass < 2; pass++) begin
        enabled = pass == 0;
        what = $sformatf("EVENTS_SET bit %0d with its interrupt %s", bit_index, choose(enabled, "enabled", "disabled"));
        write_ok(REG_IRQ_ENABLE, enabled ? mask : EVENT_ALL & ~mask, what);
        events_set_write(mask, enabled, what);
        read_expect(REG_EVENTS, 32'hFFFF_FFFF, mask, what);
        if (irq !== enabled) fail($sformatf("%s: irq %b after the EVENTS read", what, irq));
        write_ok(REG_EVENTS, mask, {what, ", clear"});
        read_expect(REG_EVENTS, 32'hFFFF_FFFF, 32'h0, {what, ", cleared"});
        if (irq) fail($sformatf("%s: irq high after the clear", what));
      end
    end

    // Writes of 0 and of the unused bits set nothing
    write_ok(REG_IRQ_ENABLE, EVENT_ALL, "IRQ_ENABLE");
    events_set_write(32'h0, 1'b0, "EVENTS_SET written 0");
    events_set_write(~EVENT_ALL, 1'b0, "EVENTS_SET unused bits");
    read_expect(REG_EVENTS, 32'hFFFF_FFFF, 32'h0, "EVENTS after EVENTS_SET writes of 0 and the unused bits");

    // Every bit at once, then a write of 0 that leaves them set
    events_set_write(EVENT_ALL, 1'b1, "EVENTS_SET every bit");
    read_expect(REG_EVENTS, 32'hFFFF_FFFF, EVENT_ALL, "EVENTS after EVENTS_SET every bit");
    read_expect(REG_EVENTS_SET, 32'hFFFF_FFFF, 32'h0, "EVENTS_SET read with every bit set");
    write_ok(REG_EVENTS_SET, 32'h0, "EVENTS_SET written 0 with every bit set");
    read_expect(REG_EVENTS, 32'hFFFF_FFFF, EVENT_ALL, "EVENTS after EVENTS_SET written 0");
    read_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, EVENT_ALL, "IRQ_ENABLE after EVENTS_SET writes");
    read_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after EVENTS_SET writes");
    write_ok(REG_EVENTS, EVENT_ERRORS, "clear the error events");
    read_expect(REG_EVENTS, 32'hFFFF_FFFF, EVENT_FRAME_DONE, "EVENTS after clearing the error events");
    if (!irq) fail("irq low with FRAME_DONE set and enabled");
    write_ok(REG_EVENTS, EVENT_FRAME_DONE, "clear FRAME_DONE");
    repeat (2) @(negedge apb_clk);
    if (irq) fail("irq high after EVENTS was cleared");
    read_expect(REG_EVENTS, 32'hFFFF_FFFF, 32'h0, "EVENTS after clearing FRAME_DONE");
    write_ok(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE");
  endtask

  // The core's events are masked in both cases, but a write of EVENTS_SET is not
  task automatic events_set_in_resets();
    logic [31:0] value;
    logic [31:0] ignored;
    bit error;
    bit completed;

    // First access after an APB reset, in its first cycle. The bits set before the reset
    // are the complement, so the read shows both the reset's clear and the write.
    for (int pass = 0; pass < 2; pass++) begin
      value = pass == 0 ? 32'h0000_0006 : 32'h0000_0101;
      write_ok(REG_EVENTS_SET, EVENT_ALL & ~value, "EVENTS_SET before the APB reset");
      wait_odd(1.0, 2.0);
      pulse_apb_reset(12.0, 40.0);
      apb_transfer(1'b1, REG_EVENTS_SET, value, ignored, error, completed, 1'b1);
      if (!completed || error) fail($sformatf("EVENTS_SET as the first access after an APB reset: completed %b, PSLVERR %b", completed, error));
      read_expect(REG_EVENTS, 32'hFFFF_FFFF, value, "EVENTS after EVENTS_SET as the first access after an APB reset");
      if (irq) fail("irq high after an APB reset");
      write_ok(REG_EVENTS, value, "clear EVENTS");
    end

    // During a core reset
    wait_odd(1.0, 2.0);
    core_rst_n = 1'b0;
    wait_status(STATUS_CORE_RESET, 1'b1, 1000, "core reset for EVENTS_SET");
    write_ok(REG_EVENTS_SET, EVENT_ALL, "EVENTS_SET during a core reset");
    read_expect(REG_STATUS, 32'h1 << STATUS_CORE_RESET, 32'h1 << STATUS_CORE_RESET, "CORE_RESET after the EVENTS_SET write");
    read_expect(REG_EVENTS, 32'hFFFF_FFFF, EVENT_ALL, "EVENTS after EVENTS_SET during a core reset");
    wait_odd(1.0, 2.0);
    core_rst_n = 1'b1;
    wait_access("after the EVENTS_SET core reset");
    read_expect(REG_EVENTS, 32'hFFFF_FFFF, EVENT_ALL, "EVENTS after the core reset ended");
    write_ok(REG_EVENTS, EVENT_ALL, "clear EVENTS");
    read_expect(REG_EVENTS, 32'hFFFF_FFFF, 32'h0, "EVENTS after the clear");
  endtask

  // Send slice 1 of the case and hold its last output beat. The delay from the beat to FRAME_DONE
  // in EVENTS varies by up to three apb_clk cycles with the phase of the core cycle count, so start
  // the slice at a multiple of 2,560 core cycles to give every slice the same delay.
  task automatic hold_last_beat(input string what);
    longint unsigned start;
    while (core_cycle % 2560 != 0) @(negedge core_clk);
    send_slice(0);
    start = core_cycle;
    while (!(expect_queue.size() == 1 && out_beat == BEATS_PER_SLICE - 1)) begin
      @(posedge core_clk);
      #0.1;
      if (core_cycle - start > STALL_LIMIT) begin
        fail($sformatf("%s: slice 1 did not reach its last beat", what));
        finish_run();
      end
    end
    ready_hold = 1'b1;
    wait_core(IRQ_DELAY_LIMIT);
    if (!m_axis_tvalid || m_axis_tready || out_beat != BEATS_PER_SLICE - 1) fail($sformatf("%s: last beat not held", what));
    if (irq) fail($sformatf("%s: irq high before the frame's last beat was taken", what));
  endtask

  // Count falling edges of apb_clk, from the one the caller waits at, until irq is high
  task automatic irq_rise(output int cycles);
    cycles = 0;
    do begin
      @(negedge apb_clk);
      cycles++;
    end while (!irq && cycles < 40);
  endtask

  task automatic clear_frame_done(input string what);
    wait_drained(BEATS_PER_SLICE, what);
    read_expect(REG_EVENTS, 32'hFFFF_FFFF, EVENT_FRAME_DONE, what);
    write_ok(REG_EVENTS, EVENT_FRAME_DONE, {what, ", clear"});
    repeat (8) @(negedge apb_clk);
    if (irq) fail($sformatf("%s: irq high after one clear", what));
    read_expect(REG_EVENTS, 32'hFFFF_FFFF, 32'h0, {what, ", after one clear"});
  endtask

  // Release the held beat four apb_clk cycles on, which leaves room to start a write before it
  task automatic release_last_beat();
    repeat (4) @(negedge apb_clk);
    ready_hold = 1'b0;
  endtask

  task automatic frame_done_alone(input string what, output int cycles);
    hold_last_beat(what);
    release_last_beat();
    irq_rise(cycles);
    clear_frame_done(what);
  endtask

  // Both sources are timed to irq, which follows EVENTS by one cycle, so equal counts mean
  // that the core's event and the write set FRAME_DONE on the same apb_clk edge
  task automatic events_set_meets_frame_done();
    logic [31:0] ignored;
    bit error;
    bit completed;
    int event_cycles;
    int event_cycles_again;
    int write_cycles;
    int meet_cycles;
    int write_wait;
    int expected;
    string what;
    write_ok(REG_EVENTS, EVENT_ALL, "clear EVENTS");
    write_ok(REG_FRAME_SLICES, 32'h1, "FRAME_SLICES of one slice");
    frame_slices_active = 1;
    write_ok(REG_IRQ_ENABLE, EVENT_FRAME_DONE, "IRQ_ENABLE");
    enable("EVENTS_SET against FRAME_DONE");

    // Time each source alone
    frame_done_alone("FRAME_DONE alone", event_cycles);
    @(negedge apb_clk);
    fork
      apb_transfer(1'b1, REG_EVENTS_SET, EVENT_FRAME_DONE, ignored, error, completed, 1'b1);
      irq_rise(write_cycles);
    join
    if (!completed || error) fail($sformatf("EVENTS_SET FRAME_DONE while enabled: completed %b, PSLVERR %b", completed, error));
    clear_frame_done("EVENTS_SET FRAME_DONE alone");
    $display("%s: irq %0d apb_clk cycles after the last beat is released, %0d after an EVENTS_SET write starts",
             test_name, event_cycles, write_cycles);
    if (event_cycles >= 40 || write_cycles >= 40) begin
      fail("FRAME_DONE or EVENTS_SET raised no irq, so they cannot be made to meet");
      finish_run();
    end

    // The write sets FRAME_DONE one cycle before, in the same cycle as and one cycle after the core
    for (int offset = -1; offset <= 1; offset++) begin
      what = choose(offset == 0, "EVENTS_SET in the cycle of FRAME_DONE",
                    choose(offset < 0, "EVENTS_SET a cycle before FRAME_DONE", "EVENTS_SET a cycle after FRAME_DONE"));
      write_wait = 4 + event_cycles - write_cycles + offset;
      if (write_wait < 1) begin
        fail($sformatf("%s: the write would have to start before the held beat", what));
        finish_run();
      end
      expected = write_wait + write_cycles < 4 + event_cycles ? write_wait + write_cycles : 4 + event_cycles;
      hold_last_beat(what);
      fork
        begin
          repeat (write_wait) @(negedge apb_clk);
          apb_transfer(1'b1, REG_EVENTS_SET, EVENT_FRAME_DONE, ignored, error, completed, 1'b1);
        end
        release_last_beat();
        irq_rise(meet_cycles);
      join
      if (!completed || error) fail($sformatf("%s: completed %b, PSLVERR %b", what, completed, error));
      if (meet_cycles != expected) fail($sformatf("%s: irq %0d apb_clk cycles after the release, expected %0d", what, meet_cycles - 4, expected - 4));
      if (offset == 0) begin
        $display("%s: FRAME_DONE and the EVENTS_SET write set EVENTS on the same apb_clk edge, %0d after the release",
                 test_name, event_cycles - 1);
      end
      clear_frame_done(what);
    end

    // FRAME_DONE keeps its timing, so the meeting above was in one cycle
    frame_done_alone("FRAME_DONE alone again", event_cycles_again);
    if (event_cycles_again != event_cycles) begin
      fail($sformatf("FRAME_DONE reached irq after %0d cycles, earlier after %0d", event_cycles_again, event_cycles));
    end

    write_ok(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE");
    stop_and_wait_idle("end of the EVENTS_SET checks");
    check_events(32'h0, "EVENTS after the EVENTS_SET checks");
    check_slices_register();
  endtask

  // Run: guarded accesses

  task automatic test_access();
    bit error;
    logic [11:0] unmapped [6];
    int entry;
    int held;
    logic [27:0] trial;
    load_case(case_override != "" ? case_override : "small");

    // Reset values and unmapped addresses
    read_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    read_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL reset value");
    read_expect(REG_EVENTS, 32'hFFFF_FFFF, 32'h0, "EVENTS reset value");
    read_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE reset value");
    read_expect(REG_FRAME_SLICES, 32'hFFFF_FFFF, 32'h0, "FRAME_SLICES reset value");
    read_expect(REG_CLIP, 32'hFFFF_FFFF, {16'b0, CLIP_DEFAULT}, "CLIP reset value");
    read_expect(REG_LATENCY, 32'hFFFF_FFFF, 32'h0000_00FF, "LATENCY reset value");
    read_expect(REG_SLICES, 32'hFFFF_FFFF, 32'h0, "SLICES reset value");
    unmapped[0] = 12'h02C;
    unmapped[1] = 12'h028;
    unmapped[2] = 12'h100;
    unmapped[3] = 12'h3FC;
    unmapped[4] = 12'h800;
    unmapped[5] = 12'hFFC;
    foreach (unmapped[i]) begin
      read_refused(unmapped[i], "unmapped address");
      write_refused(unmapped[i], 32'h1, "unmapped address");
    end
    write_ok(REG_ID, 32'h0, "write to ID");
    read_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    read_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after unmapped writes");

    // EVENTS_SET, and in both resets
    events_set_bits();
    events_set_in_resets();

    // Every lane copy of every weight
    configure("access setup");
    read_back_weights("weights after setup");

    // Refused while enabled and idle
    enable("access");
    wait_core(100);
    read_expect(REG_STATUS, 32'h4, 32'h0, "ACCESS_OK while enabled");
    write_refused(weight_address(7, 0), 32'h0ABC_DEF, "weight write while enabled");
    read_refused(weight_address(7, 2), "weight read while enabled");
    write_refused(REG_CLIP, 32'h0123, "CLIP write while enabled");
    write_refused(REG_FRAME_SLICES, 32'h7, "FRAME_SLICES write while enabled");
    read_expect(REG_CLIP, 32'hFFFF_FFFF, {16'b0, case_clip}, "CLIP after a refused write");
    read_expect(REG_FRAME_SLICES, 32'hFFFF_FFFF, {16'b0, case_frame_slices}, "FRAME_SLICES after a refused write");
    write_ok(REG_EVENTS_SET, EVENT_ERRORS, "EVENTS_SET while enabled");
    read_expect(REG_EVENTS, 32'hFFFF_FFFF, EVENT_ERRORS, "EVENTS after EVENTS_SET while enabled");
    write_ok(REG_EVENTS, EVENT_ERRORS, "clear EVENTS");
    read_expect(REG_EVENTS, 32'hFFFF_FFFF, 32'h0, "EVENTS after the clear");

    // Refused with slices in flight and the output held
    ready_hold = 1'b1;
    held = slice_total < 4 ? slice_total : 4;
    send_slices(0, held);
    wait_core(2000);
    write_ok(REG_CTRL, 32'h0, "stop with slices in flight");
    wait_core(200);
    read_expect(REG_STATUS, 32'h5, 32'h0, "STATUS with slices in flight");
    write_refused(weight_address(9, 0), 32'h0000_001, "weight write while not idle");
    read_refused(weight_address(9, 1), "weight read while not idle");
    write_refused(REG_CLIP, 32'h0456, "CLIP write while not idle");
    read_expect(REG_CLIP, 32'hFFFF_FFFF, {16'b0, case_clip}, "CLIP while not idle");

    // ENABLE written 1 and 0 while the slices drain
    write_ok(REG_CTRL, 32'h1, "ENABLE 1 while draining");
    write_ok(REG_CTRL, 32'h0, "ENABLE 0 while draining");
    write_refused(weight_address(9, 0), 32'h0000_001, "weight write after ENABLE 1 and 0 while draining");
    wait_core(500);
    read_expect(REG_STATUS, 32'h5, 32'h0, "STATUS while draining");
    ready_hold = 1'b0;
    ready_percent = 80;
    wait_drained(slice_total * 8192, "held slices");
    ready_percent = 100;

    // Allowed once idle, with every copy read back
    wait_access("after drain");
    entry = random_range(0, 63);
    trial = weight_now[entry] ^ 28'(random_range(1, 1 << 27));
    write_ok(weight_address(entry, 3), {4'b0, trial}, "weight write once idle");
    for (int copy = 0; copy < 4; copy++) begin
      read_expect(weight_address(entry, copy), 32'h0FFF_FFFF, {4'b0, trial}, $sformatf("new weight %0d copy %0d", entry, copy));
    end
    write_ok(weight_address(entry, 0), {4'b0, weight_now[entry]}, "restore weight");
    read_back_weights("weights after restore");

    // ENABLE written 1 and then 0 at once while idle. The core sees each write within a few
    // core cycles, so the access after them may be refused or allowed, but it must act as answered.
    write_ok(REG_CTRL, 32'h1, "ENABLE 1");
    write_ok(REG_CTRL, 32'h0, "ENABLE 0");
    apb_write(weight_address(entry, 0), {4'b0, trial}, error);
    $display("%s: weight write right after ENABLE 1 and 0 ended with %s", test_name, choose(error, "PSLVERR", "OKAY"));
    wait_access("after ENABLE 1 then 0");
    for (int copy = 0; copy < 4; copy++) begin
      read_expect(weight_address(entry, copy), 32'h0FFF_FFFF, {4'b0, error ? weight_now[entry] : trial},
                  $sformatf("weight %0d copy %0d after the write", entry, copy));
    end
    write_ok(weight_address(entry, 0), {4'b0, weight_now[entry]}, "restore weight");
    write_ok(REG_CLIP, {16'b0, case_clip}, "CLIP once the core saw ENABLE");
    read_expect(weight_address(entry, 2), 32'h0FFF_FFFF, {4'b0, weight_now[entry]}, "restored weight");

    // The rest of the case
    enable("rest of case");
    if (slice_total > held) send_slices(held, slice_total - held);
    wait_drained(slice_total * 4096, "rest of case");
    check_events(case_events, "access EVENTS");
    final_checks(1'b0);

    // A core event and an EVENTS_SET write on one bit
    events_set_meets_frame_done();
  endtask

  // Run: resets swept across weight accesses

  task automatic sweep_step(input bit apb_side, input bit write, input int step, input int steps);
    int entry;
    int copy;
    logic [27:0] old_value;
    logic [27:0] new_value;
    logic [31:0] value;
    logic [31:0] first_value;
    logic [27:0] copies [4];
    bit error;
    bit completed;
    bit first_error;
    bit first_completed;
    real offset;
    real reset_fall;
    real reset_rise;
    real access_start;
    real access_end;
    string outcome;
    entry = (step * 5 + (apb_side ? 17 : 0) + (write ? 0 : 33)) % 64;
    copy = step % 4;
    old_value = weight_now[entry];
    new_value = old_value ^ 28'(random_range(1, 1 << 27));
    offset = -20.0 + 110.0 * real'(step) / real'(steps) + random_real(0.0, 3.0);

    wait_access("sweep start", 1'b0);
    fork
      begin
        if (offset < 0.0) wait_odd(-offset, -offset);
        apb_transfer(write, write ? weight_address(entry, 0) : weight_address(entry, copy), {4'b0, new_value}, value, error, completed);
        access_start = request_start;
        access_end = response_end;
      end
      begin
        if (offset > 0.0) wait_odd(offset, offset);
        reset_fall = $realtime;
        if (apb_side) begin
          pulse_apb_reset(12.0, 40.0);
        end else begin
          pulse_core_reset(2.0, 20.0);
        end
        reset_rise = $realtime;
      end
    join
    if (!completed) begin
      outcome = "lost with the bus";
    end else if (error) begin
      outcome = $sformatf("PSLVERR at %0.1f ns", access_end);
    end else begin
      outcome = $sformatf("OKAY at %0.1f ns", access_end);
    end

    // First access after an APB reset, in its first cycle
    if (apb_side) begin
      wait (apb_rst_n);
      apb_transfer(1'b0, weight_address(entry, 0), '0, first_value, first_error, first_completed, 1'b1);
      if (!first_completed) fail("access after APB reset did not complete");
    end else begin
      first_completed = 1'b0;
    end

    if (!apb_side && !completed) fail("access lost across a core reset");
    if (completed && !error && !write && value[27:0] !== old_value) begin
      fail($sformatf("weight %0d copy %0d read 0x%h with OKAY, holds 0x%h (read from %0.1f ns, %s reset %0.1f to %0.1f ns)",
                     entry, copy, value[27:0], old_value, access_start, choose(apb_side, "APB", "core"), reset_fall, reset_rise));
    end

    // Each copy holds the old or the new value
    wait_access("sweep check");
    for (int i = 0; i < 4; i++) begin
      read_value(weight_address(entry, i), value);
      copies[i] = value[27:0];
      if (copies[i] !== old_value && !(write && copies[i] === new_value)) begin
        fail($sformatf("weight %0d copy %0d reads 0x%h, old 0x%h, new 0x%h", entry, i, copies[i], old_value, new_value));
      end
      if (write && completed && !error && copies[i] !== new_value) begin
        fail($sformatf("weight %0d write acknowledged, copy %0d reads 0x%h", entry, i, copies[i]));
      end
      if (apb_side && copies[i] !== copies[0]) begin
        fail($sformatf("weight %0d copies differ after an APB reset", entry));
      end
    end
    if (first_completed && !first_error && first_value[27:0] !== copies[0]) begin
      fail($sformatf("first access after APB reset read 0x%h, weight holds 0x%h", first_value[27:0], copies[0]));
    end

    // Registers after an APB reset
    if (apb_side) begin
      read_expect(REG_CLIP, 32'hFFFF_FFFF, {16'b0, CLIP_DEFAULT}, "CLIP after APB reset");
      read_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after APB reset");
    end

    // Write the entry again where the copies may differ
    if (write && (copies[0] !== new_value || copies[1] !== new_value || copies[2] !== new_value || copies[3] !== new_value)) begin
      write_ok(weight_address(entry, 0), {4'b0, new_value}, "write again");
      for (int i = 0; i < 4; i++) begin
        read_expect(weight_address(entry, i), 32'h0FFF_FFFF, {4'b0, new_value}, "written again");
      end
    end
    if (write) weight_now[entry] = new_value;
    $display("%s: %s reset %0.1f to %0.1f ns, weight %s from %0.1f ns: %s", test_name, choose(apb_side, "APB", "core"),
             reset_fall, reset_rise, choose(write, "write", "read"), access_start, outcome);
  endtask

  task automatic test_reset_sweep();
    int steps;
    steps = 40;
    void'($value$plusargs("steps=%d", steps));
    load_case(case_override != "" ? case_override : "small");
    configure("sweep setup");
    for (int step = 0; step < steps; step++) sweep_step(1'b0, 1'b1, step, steps);
    for (int step = 0; step < steps; step++) sweep_step(1'b0, 1'b0, step, steps);
    for (int step = 0; step < steps; step++) sweep_step(1'b1, 1'b1, step, steps);
    for (int step = 0; step < steps; step++) sweep_step(1'b1, 1'b0, step, steps);
    read_back_weights("weights after the sweep");

    // Traffic with the weights of the case
    write_weights("case weights");
    write_ok(REG_CLIP, {16'b0, case_clip}, "CLIP");
    write_ok(REG_FRAME_SLICES, {16'b0, case_frame_slices}, "FRAME_SLICES");
    enable("after sweep");
    send_slices(0, slice_total < 4 ? slice_total : 4);
    wait_drained(slice_total * 4096, "after sweep");
    final_checks(1'b0);
  endtask

  // Run: malformed slices

  bit poll_events = 1'b0;

  task automatic watch_events();
    logic [31:0] value;
    while (poll_events) begin
      wait_core(1500);
      if (!poll_events) break;
      read_value(REG_EVENTS, value);
      if ((value & EVENT_ERRORS & ~case_events) != 0) begin
        fail($sformatf("EVENTS 0x%h mid-stream, the case expects 0x%h at most", value, case_events));
      end
    end
  endtask

  task automatic test_malformed();
    real measured;
    logic [31:0] remaining;
    string last_names [4];
    int errors_before;
    load_case(case_override != "" ? case_override : "malformed");
    configure("malformed setup");
    enable("malformed");
    poll_events = 1'b1;
    fork
      watch_events();
    join_none
    run_stream("malformed", measured);
    poll_events = 1'b0;
    $display("%s: cycles per block %0.2f", case_name, measured);
    if (measured > 16.5) fail($sformatf("output slowed to %0.2f cycles a block by malformed slices", measured));

    // The last slice is malformed too, and the core still stops
    stop_and_wait_idle("stop after the last slice");
    check_events(case_events, "malformed EVENTS");
    if ((case_events & EVENT_ERRORS) == 0) fail("the malformed case expects no error event");

    // irq follows EVENTS and IRQ_ENABLE
    write_ok(REG_IRQ_ENABLE, EVENT_ALL, "IRQ_ENABLE");
    repeat (3) @(posedge apb_clk);
    if (!irq) fail("irq low with enabled EVENTS bits set");
    remaining = case_events & EVENT_ALL;
    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      if (remaining[bit_index]) begin
        write_ok(REG_EVENTS, 32'h1 << bit_index, "clear one event");
        remaining[bit_index] = 1'b0;
        read_expect(REG_EVENTS, 32'hFFFF_FFFF, remaining, "EVENTS after clearing one bit");
        repeat (2) @(posedge apb_clk);
        if (irq != (remaining != 0)) fail($sformatf("irq %b with EVENTS 0x%h enabled", irq, remaining));
      end
    end
    write_ok(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE");

    // Every slice of the case as the last one before ENABLE is cleared, first in
    // turn and then each alone after a core reset, so that it starts at ring word 0
    errors_before = errors;
    for (int slice = 0; slice < 2 * slice_total; slice++) begin
      if (slice == slice_total) begin
        read_expect(REG_EVENTS, 32'hFFFF_FFFF, case_events & EVENT_ALL, "EVENTS after every slice alone");
        write_ok(REG_EVENTS, EVENT_ALL, "clear EVENTS");
      end
      if (slice >= slice_total) begin
        wait_odd(1.0, 2.0);
        pulse_core_reset(2.0, 6.0);
        wait_access("one slice after reset");
      end
      enable("one slice");
      send_slice(slice % slice_total);
      write_ok(REG_CTRL, 32'h0, "stop after one slice");
      wait_status(STATUS_IDLE, 1'b1, 20000, $sformatf("stop after slice %0d of %0d alone", slice % slice_total + 1, slice_total));
      if (expect_queue.size() != 0) begin
        fail($sformatf("IDLE with slice %0d of %0d not output", slice % slice_total + 1, slice_total));
      end
      if (errors > errors_before) break;
    end

    // Clear a stuck core so that the last-slice cases still run
    if (errors > errors_before) begin
      pulse_core_reset(2.0, 6.0);
      wait_access("after a stuck slice");
    end
    write_ok(REG_EVENTS, EVENT_ALL, "clear EVENTS");

    // A malformed last slice of each kind, then stop
    last_names[0] = "malformed_last";
    last_names[1] = "malformed_last_short";
    last_names[2] = "malformed_last_empty";
    last_names[3] = "malformed_last_spare";
    for (int i = 0; i < 4; i++) begin
      load_case(last_names[i]);
      configure({last_names[i], " setup"});
      write_ok(REG_IRQ_ENABLE, i == 0 ? EVENT_FRAME_DONE : EVENT_ERRORS, "IRQ_ENABLE");
      enable(last_names[i]);
      run_stream(last_names[i], measured);
      stop_and_wait_idle({last_names[i], " stop"});
      read_expect(REG_EVENTS, 32'hFFFF_FFFF, case_events, {last_names[i], " EVENTS"});
      repeat (2) @(posedge apb_clk);
      if (irq != ((case_events & (i == 0 ? EVENT_FRAME_DONE : EVENT_ERRORS)) != 0)) begin
        fail($sformatf("%s: irq %b with EVENTS 0x%h", last_names[i], irq, case_events));
      end
      write_ok(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE");
      write_ok(REG_EVENTS, EVENT_ALL, "clear EVENTS");
      read_expect(REG_EVENTS, 32'hFFFF_FFFF, 32'h0, "EVENTS after clearing");
    end

    // Codes that meet a word end exactly or straddle the end mark, each kind in every lane
    load_case("word_end");
    configure("word_end setup");
    enable("word_end");
    run_stream("word_end", measured);
    stop_and_wait_idle("word_end stop");
    check_events(case_events, "word_end EVENTS");
    final_checks(1'b0);
  endtask

  // Run: reset pulses with no rising clock edge

  int short_apb_cuts = 0;

  // Pulse core_rst_n between two rising edges of core_clk. Full-rate pulses come while a slice
  // leaves, right after the last word of an input slice was taken. The others come once every
  // slice has left, with the next header held back until s_axis_tready is high and put on the
  // port inside the pulse's cycle, so that a port that opens early takes it.
  task automatic make_short_core_resets();
    real widths [2];
    real offset;
    bit at_header;
    int tries;
    widths[0] = 0.010;
    widths[1] = 0.400;
    foreach (widths[w]) begin
      for (int phase = 0; phase < 9; phase++) begin
        at_header = (phase + w) % 2 == 0;

        // Find the moment
        if (at_header) begin
          hold_headers = 1'b1;
          while (!(holding && expect_queue.size() == 0)) @(negedge core_clk);
        end else begin
          while (slices_since_reset < 1) @(negedge core_clk);
        end
        for (tries = 0; tries < STALL_LIMIT; tries++) begin
          @(posedge core_clk);
          if (at_header && !s_axis_tvalid && s_axis_tready) break;
          if (!at_header && s_axis_tvalid && s_axis_tready && s_axis_tlast && m_axis_tvalid && out_beat > 16 && out_beat < 496) break;
        end
        hold_headers = 1'b0;
        if (tries == STALL_LIMIT) begin
          fail($sformatf("no %s", choose(at_header, "s_axis_tready with the input idle", "slice end on s_axis_ while a slice was leaving m_axis_")));
          finish_run();
        end

        // Place the pulse at this phase of the cycle
        offset = 0.03 + (core_period - widths[w] - 0.06) * real'(phase) / 8.0;
        #(offset);
        if (at_header) begin
          $display("%s: core reset of %0.3f ns, %0.3f ns after a rising edge, every slice out and a header due in this cycle",
                   test_name, widths[w], offset);
        end else begin
          $display("%s: core reset of %0.3f ns, %0.3f ns after a rising edge, full rate with slice %0d beat %0d leaving", test_name,
                   widths[w], offset, expect_queue[0] + 1, out_beat + 1);
        end
        core_rst_n = 1'b0;
        #(widths[w]);
        core_rst_n = 1'b1;
      end
    end
    resets_done = 1'b1;
  endtask

  // Cut an outstanding weight read with an apb_rst_n pulse between two rising edges of apb_clk.
  // The bus is driven here rather than by the master process, because the master drops PSEL
  // only at a clock edge, and this master drops it with the reset and starts the next access
  // as soon as the reset ends.
  task automatic short_apb_reset_trial(input int trial, input real width, input int phase, input int cut_edge, input int follow,
                                       input bit late_start);
    int entry;
    int copy;
    int other;
    logic [11:0] follow_address;
    logic [31:0] value;
    bit error;
    int waited;
    real offset;
    string follow_name;
    entry = (trial * 7 + 3) % 64;
    copy = trial % 4;
    other = (entry + 32) % 64;
    if (weight_now[other] === weight_now[entry]) other = (other + 1) % 64;
    case (follow)
      0: begin
        follow_address = REG_STATUS;
        follow_name = "STATUS";
      end
      1: begin
        follow_address = REG_ID;
        follow_name = "ID";
      end
      default: begin
        follow_address = weight_address(other, copy);
        follow_name = $sformatf("weight %0d", other);
      end
    endcase
    wait_access("short APB reset", 1'b0);
    while (apb_busy) @(negedge apb_clk);
    apb_busy = 1'b1;

    // Start the weight read
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = weight_address(entry, copy);
    @(negedge apb_clk);
    apb_penable = 1'b1;

    // Hold it through some access edges with PREADY low
    waited = 0;
    forever begin
      @(posedge apb_clk);
      if (apb_pready || waited == cut_edge) break;
      waited++;
    end
    if (apb_pready) begin
      $display("%s: weight read ended after %0d wait states, before the cut", test_name, waited);
      #(apb_period * 0.1);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_busy = 1'b0;
      return;
    end
    short_apb_cuts++;

    // Cut it, and start the next access as the reset ends or a cycle later
    offset = 0.03 + (apb_period - width - 0.06) * real'(phase) / 11.0;
    #(offset);
    apb_rst_n = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    #(width);
    apb_rst_n = 1'b1;
    if (late_start) begin
      @(posedge apb_clk);
      @(negedge apb_clk);
    end
    apb_psel = 1'b1;
    apb_paddr = follow_address;
    @(posedge apb_clk);
    @(negedge apb_clk);
    apb_penable = 1'b1;

    // Count the wait states
    waited = 0;
    forever begin
      @(posedge apb_clk);
      if (apb_pready) break;
      waited++;
      if (waited == APB_TIMEOUT) break;
    end
    value = apb_prdata;
    error = apb_pslverr;
    #(apb_period * 0.1);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_busy = 1'b0;
    $display("%s: APB reset of %0.3f ns, %0.3f ns after access edge %0d of a weight %0d read; %s read %s: 0x%h, PSLVERR %b, %0d wait states",
             test_name, width, offset, cut_edge + 1, entry, follow_name, choose(late_start, "a cycle later", "as it ends"), value, error, waited);
    if (waited == APB_TIMEOUT) begin
      fail($sformatf("%s read after a short APB reset: PREADY low for %0d cycles", follow_name, APB_TIMEOUT));
    end else if (waited == 0) begin
      fail($sformatf("%s read after a short APB reset completed in its first access cycle, with no wait state", follow_name));
    end

    // Check that the read returns its own register, never the cut read's data
    if (follow == 0 && (error || value[31:3] != 0 || value[STATUS_CORE_RESET])) begin
      fail($sformatf("STATUS read after a short APB reset: 0x%h, PSLVERR %b (the cut read was of 0x%h)", value, error, weight_now[entry]));
    end
    if (follow == 1 && (error || value !== ID_VALUE)) begin
      fail($sformatf("ID read after a short APB reset: 0x%h, PSLVERR %b (the cut read was of 0x%h)", value, error, weight_now[entry]));
    end
    if (follow == 2 && !error && value !== {4'b0, weight_now[other]}) begin
      fail($sformatf("weight %0d read after a short APB reset: 0x%h, holds 0x%h (the cut read was of 0x%h)", other, value,
                     weight_now[other], weight_now[entry]));
    end

    // Check that the cut read changed nothing
    wait_access("after a short APB reset");
    read_expect(weight_address(entry, copy), 32'hFFFF_FFFF, {4'b0, weight_now[entry]}, "weight after its read was cut");
  endtask

  task automatic test_short_resets();
    real widths [2];
    int trial;
    load_case(case_override != "" ? case_override : "small");
    configure("short resets setup");

    // Cut weight reads with APB reset pulses
    widths[0] = 0.050;
    widths[1] = 4.0;
    trial = 0;
    foreach (widths[w]) begin
      for (int i = 0; i < 12; i++) begin
        short_apb_reset_trial(trial, widths[w], i, i % 4, i % 3, (i / 6) % 2 == 1);
        trial++;
      end
    end
    $display("%s: %0d of %0d APB reset pulses cut an outstanding weight read", test_name, short_apb_cuts, trial);
    if (short_apb_cuts < trial / 2) fail($sformatf("only %0d of %0d APB reset pulses cut an outstanding read", short_apb_cuts, trial));

    // Restore the setup that the APB resets cleared
    write_ok(REG_CLIP, {16'b0, case_clip}, "CLIP");
    write_ok(REG_FRAME_SLICES, {16'b0, case_frame_slices}, "FRAME_SLICES");

    // Pulse the core reset in traffic
    enable("short core resets");
    check_ready_return = 1'b1;
    fork
      stream_with_resends();
      make_short_core_resets();
    join
    wait_drained(slice_total * 4096, "short core resets");
    check_ready_return = 1'b0;
    read_expect(REG_CTRL, 32'h1, 32'h1, "CTRL kept over short core resets");
    read_expect(REG_CLIP, 32'hFFFF, {16'b0, case_clip}, "CLIP kept over short core resets");
    final_checks(1'b0);
  endtask

  // Run: spare words and the first-of-frame flag

  // Stream built from the loaded case. Slice n is the case's slice stream_source[n], given
  // stream_spare[n] spare words after its payload and the first-of-frame bit stream_frame[n].
  // The header's length counts the spare words, so each slice stays good, and its expected
  // beats are the case's own with tuser on beat 1 from the new bit.
  int stream_source [MAX_SLICES];
  int stream_spare [MAX_SLICES];
  bit stream_frame [MAX_SLICES];
  logic [67:0] source_in [MAX_IN_BEATS];
  logic [67:0] source_out [MAX_OUT_BEATS];
  int source_start [MAX_SLICES + 1];

  task automatic build_stream(input int count, input logic [15:0] frame_slices);
    int word;
    int first;
    int payload;
    int position;
    int frames;
    logic [63:0] header;
    source_in = in_beats;
    source_out = out_beats;
    source_start = slice_start;
    word = 0;
    for (int n = 0; n < count; n++) begin
      first = source_start[stream_source[n]];
      payload = source_start[stream_source[n] + 1] - first - 1;
      header = source_in[first][63:0];
      if (header[63:48] != MARKER || int'(header[15:0]) != payload || payload == 0) begin
        fail($sformatf("case %s slice %0d is not a good slice with a payload", case_name, stream_source[n] + 1));
        finish_run();
      end
      header[31] = stream_frame[n];
      header[15:0] = 16'(payload + stream_spare[n]);
      slice_start[n] = word;
      in_beats[word] = {4'b0, header};
      word++;

      // Copy the payload, then add spare words
      for (int i = 1; i <= payload; i++) begin
        in_beats[word] = {3'b0, i == payload && stream_spare[n] == 0, source_in[first + i][63:0]};
        word++;
      end
      for (int i = 1; i <= stream_spare[n]; i++) begin
        in_beats[word] = {3'b0, i == stream_spare[n], random_word(), random_word()};
        word++;
      end

      // Copy the expected beats
      for (int beat = 0; beat < BEATS_PER_SLICE; beat++) begin
        out_beats[n * BEATS_PER_SLICE + beat] = source_out[stream_source[n] * BEATS_PER_SLICE + beat];
      end
      out_beats[n * BEATS_PER_SLICE][65] = stream_frame[n];
    end
    slice_start[count] = word;
    slice_total = count;
    in_total = word;
    out_total = count * BEATS_PER_SLICE;
    foreach (slice_output[i]) slice_output[i] = 1'b0;

    // Count the frames that the stream completes
    position = 0;
    frames = 0;
    for (int n = 0; n < count; n++) begin
      if (stream_frame[n]) begin
        position = 1;
      end else if (position > 0) begin
        position++;
      end
      if (position > 0 && position == int'(frame_slices)) frames++;
    end
    case_frame_slices = frame_slices;
    case_events = frames > 0 ? EVENT_FRAME_DONE : 32'h0;
    case_name = {case_name, " with spare words"};
    $display("%s: %s, %0d slices, %0d input beats, FRAME_SLICES %0d, %0d frames to complete", test_name, case_name, slice_total,
             in_total, frame_slices, frames);
  endtask

  task automatic stream_frames_start(input string what);
    frame_done_cycles.delete();
    frames_predicted = 0;
    frame_irqs = 0;
    configure({what, " setup"});
    write_ok(REG_IRQ_ENABLE, EVENT_FRAME_DONE, "IRQ_ENABLE");
    enable(what);
    irq_server_on = 1'b1;
    fork
      serve_frame_irqs();
    join_none
  endtask

  task automatic stream_frames_end(input string what);
    check_frame_irqs();
    irq_server_on = 1'b0;
    repeat (2) @(posedge apb_clk);
    check_events(32'h0, {what, " EVENTS"});
    write_ok(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE");
  endtask

  task automatic test_spare_frames();
    // Slices of 58 to 85 code words, each of the first four with 200 spare words and the
    // first-of-frame bit, all in flight at once at full rate. The second four carry the bit
    // on one slice only and 40 to 200 spare words.
    load_case("held");
    for (int n = 0; n < 8; n++) begin
      stream_source[n] = 8 + n;
      stream_frame[n] = n < 4 || n == 5;
      stream_spare[n] = n == 6 ? 40 : 200;
    end
    build_stream(8, 16'd2);
    stream_frames_start("spare words in flight");
    send_slices(0, slice_total);
    wait_drained(slice_total * 8192, "spare words in flight");
    stream_frames_end("spare words in flight");
    stop_and_wait_idle("spare words in flight");

    // One slice at a time, each sent once the one before has left. Slices 1 and 17 carry 200
    // spare words at about one word in ten cycles, so their output starts before their last
    // word is taken. Slices 1 and 13 start frames, and slice 17 goes to the lane of both.
    load_case("small");
    for (int n = 0; n < 24; n++) begin
      stream_source[n] = n % 6;
      stream_frame[n] = n == 0 || n == 12;
      stream_spare[n] = n == 0 || n == 16 ? 200 : 0;
    end
    build_stream(24, 16'd6);
    stream_frames_start("slow spare words");
    for (int n = 0; n < slice_total; n++) begin
      wait_drained(8192, "slow spare words");
      gap_percent = stream_spare[n] > 0 ? 100 : 0;
      gap_longest = 17;
      send_slice(n);
    end
    gap_percent = 0;
    wait_drained(8192, "slow spare words");
    stream_frames_end("slow spare words");
    final_checks(1'b0);
  endtask

  // Watchdog
  initial begin
    real limit_ns;
    limit_ns = 500000.0;
    void'($value$plusargs("watchdog_ns=%f", limit_ns));
    #(limit_ns);
    $display("BENCH FAIL %s: watchdog after %0.0f ns", test_name, limit_ns);
    $finish;
  end

  // Main
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_override));
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0) random_state = 32'h1;
    foreach (weight_now[i]) weight_now[i] = '0;
    $display("%s: seed %0d, core_clk %0.3f ns, apb_clk %0.3f ns at %0.3f ns", test_name, seed, core_period, apb_period, apb_phase);
    power_up();
    case (test_name)
      "workload": test_workload();
      "dense": test_dense();
      "payloads": test_payloads();
      "gaps": test_gaps();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "access": test_access();
      "reset_sweep": test_reset_sweep();
      "malformed": test_malformed();
      "short_resets": test_short_resets();
      "spare_frames": test_spare_frames();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
