// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int LONGEST_RUN = 12;
  localparam int PATTERN_BITS = LONGEST_RUN * (LONGEST_RUN + 1) / 2;
  localparam int SEARCH_MARGIN = 64;
  localparam int MAX_CLOCKS = 1 << 16;
  localparam real HALF_PERIOD_NS = 5.0;

  // Ports
  logic        core_clk;
  logic        apb_clk;
  logic        core_rst_n;
  logic        apb_rst_n;
  logic [63:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tlast;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tuser;
  logic        m_axis_tready;
  logic [11:0] apb_paddr;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  // Chains as the layout report gives them
  int length [CHAINS];
  int inversions [CHAINS];
  bit on_apb [CHAINS];
  bit passed [CHAINS];
  int finished;
  bit started;

  // Pattern of alternating runs of 1 to LONGEST_RUN bits, which matches no
  // shifted copy of itself
  bit pattern [PATTERN_BITS];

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

  // Run both clocks at 100 MHz, apb_clk a quarter period behind
  initial begin
    core_clk = 1'b0;
    forever #(HALF_PERIOD_NS) core_clk = ~core_clk;
  end

  initial begin
    apb_clk = 1'b0;
    #(HALF_PERIOD_NS / 2.0);
    forever #(HALF_PERIOD_NS) apb_clk = ~apb_clk;
  end

  // Hold the shift mode and park every functional input
  initial begin
    scan_en       = 1'b1;
    test_mode     = 1'b1;
    core_rst_n    = 1'b1;
    apb_rst_n     = 1'b1;
    s_axis_tdata  = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast  = 1'b0;
    m_axis_tready = 1'b0;
    apb_paddr     = '0;
    apb_psel      = 1'b0;
    apb_penable   = 1'b0;
    apb_pwrite    = 1'b0;
    apb_pwdata    = '0;
    scan_in       = '0;
  end

  // Shift the pattern into one chain and record its output after each edge
  task automatic shift_chain(input int chain);
    int clocks;
    int found;
    bit inverted;
    bit matched;
    logic seen [];
    bit expected_inversion;
    string clock_name;
    string polarity_note;

    clocks = length[chain] + PATTERN_BITS + SEARCH_MARGIN;
    seen = new[clocks + 1];
    scan_in[chain] = pattern[0];
    for (int edge_count = 1; edge_count <= clocks; edge_count++) begin
      if (on_apb[chain]) begin
        @(posedge apb_clk);
        @(negedge apb_clk);
      end else begin
        @(posedge core_clk);
        @(negedge core_clk);
      end
      seen[edge_count] = scan_out[chain];
      scan_in[chain] = edge_count < PATTERN_BITS ? pattern[edge_count] : 1'b0;
    end

    // Find the first delay and polarity at which the whole pattern comes out
    found = -1;
    inverted = 1'b0;
    for (int delay = 1; delay + PATTERN_BITS - 1 <= clocks && found < 0; delay++) begin
      for (int polarity = 0; polarity < 2 && found < 0; polarity++) begin
        matched = 1'b1;
        for (int index = 0; index < PATTERN_BITS; index++) begin
          if (seen[delay + index] !== (pattern[index] ^ polarity[0])) begin
            matched = 1'b0;
          end
        end
        if (matched) begin
          found = delay;
          inverted = polarity[0];
        end
      end
    end

    // Compare with the chain's length and inversion count
    expected_inversion = inversions[chain][0];
    clock_name = "core_clk";
    if (on_apb[chain]) begin
      clock_name = "apb_clk";
    end
    polarity_note = ", not inverted";
    if (inverted) begin
      polarity_note = ", inverted";
    end
    if (found == length[chain] && inverted == expected_inversion) begin
      passed[chain] = 1'b1;
      $display("scan_shift: chain %0d (%s, %0d flops, %0d inversions): pattern out after %0d clocks%s, as expected",
               chain, clock_name, length[chain], inversions[chain], found, polarity_note);
    end else if (found < 0) begin
      $display("scan_shift: chain %0d (%s, %0d flops, %0d inversions): FAIL, pattern not seen within %0d clocks",
               chain, clock_name, length[chain], inversions[chain], clocks);
    end else begin
      $display("scan_shift: chain %0d (%s, %0d flops, %0d inversions): FAIL, pattern out after %0d clocks%s",
               chain, clock_name, length[chain], inversions[chain], found, polarity_note);
    end
    finished++;
  endtask

  // Shift each chain in a process of its own
  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    initial begin
      wait (started);
      shift_chain(chain);
    end
  end

  // Report progress on the longest chain
  initial begin
    int total;
    total = 0;
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] + PATTERN_BITS + SEARCH_MARGIN > total) begin
        total = length[chain] + PATTERN_BITS + SEARCH_MARGIN;
      end
    end
    for (int step = 1; step < 4; step++) begin
      #(2.0 * HALF_PERIOD_NS * real'(total / 4));
      $display("scan_shift: %0d of %0d clocks shifted", step * (total / 4), total);
    end
  end

  initial begin
    int value;
    int failures;
    int run;
    int bit_index;
    bit level;

    // Read each chain's length, inversions and clock
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("SCAN SHIFT FAIL: no +length%0d", chain);
        $finish;
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("inversions%0d=%%d", chain), value)) begin
        $display("SCAN SHIFT FAIL: no +inversions%0d", chain);
        $finish;
      end
      inversions[chain] = value;
      if (!$value$plusargs($sformatf("apb%0d=%%d", chain), value)) begin
        $display("SCAN SHIFT FAIL: no +apb%0d", chain);
        $finish;
      end
      on_apb[chain] = value != 0;
      if (length[chain] < 1 || length[chain] + PATTERN_BITS + SEARCH_MARGIN > MAX_CLOCKS) begin
        $display("SCAN SHIFT FAIL: chain %0d has a length of %0d", chain, length[chain]);
        $finish;
      end
    end

    // Build the pattern
    bit_index = 0;
    level = 1'b1;
    for (run = 1; run <= LONGEST_RUN; run++) begin
      for (int count = 0; count < run; count++) begin
        pattern[bit_index] = level;
        bit_index++;
      end
      level = !level;
    end
    $display("scan_shift: scan_en = 1, test_mode = 1, both clocks at 100 MHz, %0d-bit pattern of runs 1 to %0d",
             PATTERN_BITS, LONGEST_RUN);

    // Shift every chain at once
    started = 1'b1;
    wait (finished == CHAINS);

    // Count the failed chains
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!passed[chain]) begin
        failures++;
      end
    end
    if (failures == 0) begin
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(2.0 * HALF_PERIOD_NS * real'(MAX_CLOCKS) * 2.0);
    $display("SCAN SHIFT FAIL: watchdog");
    $finish;
  end

endmodule
