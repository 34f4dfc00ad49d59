// Memory clock gating checks

module mem_clock_checks (
  input logic core_clk
);

  localparam int LANES = 4;
  localparam int LANE_PINS = 7;
  localparam int PINS = LANES * LANE_PINS;
  localparam int REPORTED = 10;
  localparam int PROGRESS_CYCLES = 5000;

  logic [PINS-1:0] pin;
  logic [PINS-1:0] enable;
  logic [PINS-1:0] enable_sampled;
  string           pin_name [PINS];
  string           enable_name [PINS];

  int unsigned     window_rises [PINS];
  realtime         window_rise_time [PINS];
  longint unsigned pulses [PINS];
  longint unsigned pin_failures [PINS];
  longint unsigned cycles = 0;
  longint unsigned failures = 0;
  realtime         core_rise_time = 0.0;
  bit              core_rose = 1'b0;

  // Tap every clock pin and its enable at the macro
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int BASE = lane * LANE_PINS;

    assign pin[BASE + 0]    = mannar_rvd_tb.dut.g_lane[lane].u_lane.u_ring.u_ram.u_macro.wclk;
    assign enable[BASE + 0] = mannar_rvd_tb.dut.g_lane[lane].u_lane.u_ring.u_ram.u_macro.wen_in;
    assign pin[BASE + 1]    = mannar_rvd_tb.dut.g_lane[lane].u_lane.u_ring.u_ram.u_macro.rclk;
    assign enable[BASE + 1] = mannar_rvd_tb.dut.g_lane[lane].u_lane.u_ring.u_ram.u_macro.ren_in;
    assign pin[BASE + 2]    = mannar_rvd_tb.dut.g_lane[lane].u_lane.u_coef.u_ram.u_macro.wclk;
    assign enable[BASE + 2] = mannar_rvd_tb.dut.g_lane[lane].u_lane.u_coef.u_ram.u_macro.wen_in;
    assign pin[BASE + 3]    = mannar_rvd_tb.dut.g_lane[lane].u_lane.u_coef.u_ram.u_macro.rclk;
    assign enable[BASE + 3] = mannar_rvd_tb.dut.g_lane[lane].u_lane.u_coef.u_ram.u_macro.ren_in;
    assign pin[BASE + 4]    = mannar_rvd_tb.dut.g_lane[lane].u_lane.u_dequant.u_ram.u_macro.clk;
    assign enable[BASE + 4] = mannar_rvd_tb.dut.g_lane[lane].u_lane.u_dequant.u_ram.u_macro.ce_in;
    assign pin[BASE + 5]    = mannar_rvd_tb.dut.g_lane[lane].u_mosaic.g_buffer[0].u_ram.u_macro.clk;
    assign enable[BASE + 5] = mannar_rvd_tb.dut.g_lane[lane].u_mosaic.g_buffer[0].u_ram.u_macro.ce_in;
    assign pin[BASE + 6]    = mannar_rvd_tb.dut.g_lane[lane].u_mosaic.g_buffer[1].u_ram.u_macro.clk;
    assign enable[BASE + 6] = mannar_rvd_tb.dut.g_lane[lane].u_mosaic.g_buffer[1].u_ram.u_macro.ce_in;
  end

  // Name the pins in the order of the taps
  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      pin_name[lane * LANE_PINS + 0] = $sformatf("g_lane[%0d].u_lane.u_ring.u_ram.u_macro.wclk", lane);
      pin_name[lane * LANE_PINS + 1] = $sformatf("g_lane[%0d].u_lane.u_ring.u_ram.u_macro.rclk", lane);
      pin_name[lane * LANE_PINS + 2] = $sformatf("g_lane[%0d].u_lane.u_coef.u_ram.u_macro.wclk", lane);
      pin_name[lane * LANE_PINS + 3] = $sformatf("g_lane[%0d].u_lane.u_coef.u_ram.u_macro.rclk", lane);
      pin_name[lane * LANE_PINS + 4] = $sformatf("g_lane[%0d].u_lane.u_dequant.u_ram.u_macro.clk", lane);
      pin_name[lane * LANE_PINS + 5] = $sformatf("g_lane[%0d].u_mosaic.g_buffer[0].u_ram.u_macro.clk", lane);
      pin_name[lane * LANE_PINS + 6] = $sformatf("g_lane[%0d].u_mosaic.g_buffer[1].u_ram.u_macro.clk", lane);
      enable_name[lane * LANE_PINS + 0] = "wen_in";
      enable_name[lane * LANE_PINS + 1] = "ren_in";
      enable_name[lane * LANE_PINS + 2] = "wen_in";
      enable_name[lane * LANE_PINS + 3] = "ren_in";
      enable_name[lane * LANE_PINS + 4] = "ce_in";
      enable_name[lane * LANE_PINS + 5] = "ce_in";
      enable_name[lane * LANE_PINS + 6] = "ce_in";
    end
    for (int k = 0; k < PINS; k++) begin
      window_rises[k] = 0;
      window_rise_time[k] = 0.0;
      pulses[k] = 0;
      pin_failures[k] = 0;
    end
    $display("mem_clock: checking %0d memory clock pins against their enables at every core_clk edge", PINS);
  end

  function automatic void fail(int k, realtime when, string message);
    failures++;
    pin_failures[k]++;
    if (failures <= REPORTED) begin
      $display("mem_clock: fail at %0.3f ns: %s: %s", when, pin_name[k], message);
    end
    if (failures == REPORTED) begin
      $display("mem_clock: further failures are counted, not printed");
    end
  endfunction

  // Pad names by hand, because Verilator carries the left-justify flag of a
  // string field over to the fields after it
  function automatic string padded(string text, int width);
    string result;
    result = text;
    while (result.len() < width) result = {result, " "};
    return result;
  endfunction

  // Count the rises of each pin
  for (genvar k = 0; k < PINS; k++) begin : g_pin
    always @(posedge pin[k]) begin
      window_rises[k] = window_rises[k] + 1;
      window_rise_time[k] = $realtime;
    end
  end

  // Sample the enables as the macros see them at the edge
  always @(posedge core_clk) begin
    core_rise_time = $realtime;
    core_rose = 1'b1;
    enable_sampled = enable;
  end

  // Judge each cycle at the falling edge, after every rise at the rising edge
  // has been counted. A rise anywhere between two falling edges lands in that
  // window, where an off-edge rise shows by its time and a glitch by a second
  // rise.
  always @(negedge core_clk) begin
    if (core_rose) begin
      cycles++;
      for (int k = 0; k < PINS; k++) begin
        if (window_rises[k] > 1) begin
          fail(k, window_rise_time[k], $sformatf("rose %0d times in one core_clk cycle", window_rises[k]));
        end else if (window_rises[k] == 1 && window_rise_time[k] != core_rise_time) begin
          fail(k, window_rise_time[k], $sformatf("rose off the core_clk edge at %0.3f ns", core_rise_time));
        end else if (window_rises[k] == 1 && !enable_sampled[k]) begin
          fail(k, core_rise_time, $sformatf("pulsed with %s low", enable_name[k]));
        end else if (window_rises[k] == 0 && enable_sampled[k]) begin
          fail(k, core_rise_time, $sformatf("no pulse with %s high", enable_name[k]));
        end
        pulses[k] += window_rises[k];
        window_rises[k] = 0;
      end
      if (cycles % PROGRESS_CYCLES == 0) begin
        $display("mem_clock: %0d core_clk cycles judged, %0d failures", cycles, failures);
      end
    end
  end

  // Print each pin's pulses and duty, then the verdict
  final begin
    longint unsigned total;
    longint unsigned kind_pulses;
    int              failed_pins;
    total = 0;
    failed_pins = 0;
    $display("mem_clock: %s %s %9s %8s %9s", padded("pin", 52), padded("enable", 7), "pulses", "duty", "failures");
    for (int k = 0; k < PINS; k++) begin
      total += pulses[k];
      if (pin_failures[k] > 0) failed_pins++;
      $display("mem_clock: %s %s %9d %7.2f%% %9d", padded(pin_name[k], 52), padded(enable_name[k], 7), pulses[k],
               cycles > 0 ? 100.0 * real'(pulses[k]) / real'(cycles) : 0.0, pin_failures[k]);
    end

    // Average each kind of pin over the lanes
    for (int kind = 0; kind < LANE_PINS; kind++) begin
      kind_pulses = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        kind_pulses += pulses[lane * LANE_PINS + kind];
      end
      $display("mem_clock: %s %s %9d %7.2f%%", padded({"g_lane[*]", pin_name[kind].substr(9, pin_name[kind].len() - 1)}, 52),
               padded(enable_name[kind], 7), kind_pulses / LANES,
               cycles > 0 ? 100.0 * real'(kind_pulses) / real'(cycles) / real'(LANES) : 0.0);
    end
    $display("mem_clock: %0d core_clk cycles, %0d pulses at %0d pins", cycles, total, PINS);

    // Name the failed pins and give the verdict
    for (int k = 0; k < PINS; k++) begin
      if (pin_failures[k] > 0) begin
        $display("mem_clock: failed pin %s: %0d failures", pin_name[k], pin_failures[k]);
      end
    end
    if (cycles == 0) begin
      $display("MEM CLOCK FAIL: no core_clk cycle was judged");
    end else if (total == 0) begin
      $display("MEM CLOCK FAIL: no memory clock pin pulsed in %0d cycles", cycles);
    end else if (failures > 0) begin
      $display("MEM CLOCK FAIL: %0d failures at %0d of %0d pins in %0d cycles", failures, failed_pins, PINS, cycles);
    end else begin
      $display("MEM CLOCK PASS: %0d pins, %0d cycles, %0d pulses", PINS, cycles, total);
    end
  end

endmodule

// Place the checks beside the design in the locked testbench
bind mannar_rvd_tb mem_clock_checks u_mem_clock_checks (.core_clk (core_clk));
