// Clock gate cell model

module ICGx8DC_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  // Follow the enable while the clock is low
  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  // Pass no edge while the latch holds an unknown value, so that flops behind
  // a gate that never opened keep their unknown state
  assign GCLK = CLK & (enable_latched === 1'b1);

endmodule
