// Four-state reset check

`timescale 1ns / 1ps

module four_state_tb;

  // A reset port reaches the logic through two clocked flops, since the two
  // synchronizer flops assert at once. One more edge sets a unit's gate enable
  // flop and the next one clocks the flops behind its gate.
  localparam int SETTLE_EDGES = 4;
  localparam int HOLD_APB_CYCLES = 8;
  localparam int RUN_CORE_CYCLES = 3000;
  localparam int OUTPUTS = 7;
  localparam int CORE_OUTPUTS = 4;

  logic        core_clk = 1'b0;
  logic        apb_clk = 1'b0;
  logic        core_rst_n;
  logic        apb_rst_n;
  logic [63:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tuser;
  logic        m_axis_tready = 1'b1;
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  mannar_rvd dut (
    .core_clk      (core_clk),
    .apb_clk       (apb_clk),
    .core_rst_n    (core_rst_n),
    .apb_rst_n     (apb_rst_n),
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
    .irq           (irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run the clocks, with the APB edges away from the core edges
  always #0.5 core_clk = !core_clk;

  initial begin
    #2.3;
    forever #5 apb_clk = !apb_clk;
  end

  // Name the control outputs, core_clk ones first
  string name [OUTPUTS] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "m_axis_tuser",
                            "apb_pready", "apb_pslverr", "irq"};
  logic  value [OUTPUTS];

  always_comb begin
    value[0] = s_axis_tready;
    value[1] = m_axis_tvalid;
    value[2] = m_axis_tlast;
    value[3] = m_axis_tuser;
    value[4] = apb_pready;
    value[5] = apb_pslverr;
    value[6] = irq;
  end

  bit core_armed = 1'b0;
  bit apb_armed = 1'b0;
  int core_edges = 0;
  int apb_edges = 0;
  int samples [OUTPUTS];
  int unknown_samples [OUTPUTS];
  int last_unknown_edge [OUTPUTS];
  bit reported [OUTPUTS];

  initial begin
    for (int i = 0; i < OUTPUTS; i++) begin
      samples[i] = 0;
      unknown_samples[i] = 0;
      last_unknown_edge[i] = -1;
      reported[i] = 1'b0;
    end
  end

  // Count each domain's edges from the fall of its reset port
  always @(posedge core_clk) begin
    if (core_rst_n === 1'b0 || core_edges > 0) begin
      core_edges++;
    end
  end

  always @(posedge apb_clk) begin
    if (apb_rst_n === 1'b0 || apb_edges > 0) begin
      apb_edges++;
    end
  end

  // Sample each output mid-cycle on its own clock
  task automatic sample(input int first, input int last, input int edges, input bit armed);
    for (int i = first; i <= last; i++) begin
      if ($isunknown(value[i])) begin
        last_unknown_edge[i] = edges;
      end
      if (armed) begin
        samples[i]++;
        if ($isunknown(value[i])) begin
          unknown_samples[i]++;
          if (!reported[i]) begin
            reported[i] = 1'b1;
            $display("  %t: %s is %b, %0d edges after its reset port fell", $realtime, name[i], value[i], edges);
          end
        end
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (core_edges > 0) begin
      sample(0, CORE_OUTPUTS - 1, core_edges, core_armed);
    end
  end

  always @(negedge apb_clk) begin
    if (apb_edges > 0) begin
      sample(CORE_OUTPUTS, OUTPUTS - 1, apb_edges, apb_armed);
    end
  end

  // Arm each domain once its reset has had time to act
  initial begin
    wait (core_edges == SETTLE_EDGES);
    core_armed = 1'b1;
    $display("%t: core_clk outputs checked from here, %0d edges after core_rst_n fell", $realtime, SETTLE_EDGES);
  end

  initial begin
    wait (apb_edges == SETTLE_EDGES);
    apb_armed = 1'b1;
    $display("%t: apb_clk outputs checked from here, %0d edges after apb_rst_n fell", $realtime, SETTLE_EDGES);
  end

  // Reset from the unknown state, release, then idle
  initial begin
    int failures;
    $timeformat(-9, 1, " ns", 0);
    $display("four-state check of mannar_rvd: every flop and memory starts unknown");
    $display("inputs idle: s_axis_tvalid 0, m_axis_tready 1, apb_psel 0, scan_en 0, test_mode 0");

    #0.2;
    core_rst_n = 1'b0;
    apb_rst_n  = 1'b0;
    $display("%t: core_rst_n and apb_rst_n driven low, both clocks running", $realtime);

    repeat (HOLD_APB_CYCLES) @(posedge apb_clk);
    #1.3;
    core_rst_n = 1'b1;
    apb_rst_n  = 1'b1;
    $display("%t: both resets released after %0d core_clk and %0d apb_clk edges", $realtime, core_edges, apb_edges);

    repeat (RUN_CORE_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    $display("%t: ran %0d core_clk cycles idle after the release", $realtime, RUN_CORE_CYCLES);

    // Check the final values
    failures = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      if ($isunknown(value[i])) begin
        failures++;
        $display("  final: %s is %b", name[i], value[i]);
      end
    end

    // Report every output
    $display("%-14s %-8s %8s %8s %12s %6s", "output", "clock", "samples", "unknown", "last unknown", "final");
    for (int i = 0; i < OUTPUTS; i++) begin
      $display("%-14s %-8s %8d %8d %12d %6b", name[i], (i < CORE_OUTPUTS) ? "core_clk" : "apb_clk",
               samples[i], unknown_samples[i], last_unknown_edge[i], value[i]);
      if (unknown_samples[i] > 0) begin
        failures++;
      end
    end
    $display("(last unknown: the domain's edge count after its reset port fell, -1 for never)");

    if (samples[0] == 0 || samples[OUTPUTS - 1] == 0) begin
      failures++;
      $display("no samples taken in one of the domains");
    end

    if (failures == 0) begin
      $display("FOUR-STATE PASS: no control output unknown after %0d edges of its reset", SETTLE_EDGES);
    end else begin
      $display("FOUR-STATE FAIL: %0d unknown findings", failures);
    end
    $finish(0);
  end

endmodule
