// Memory clock gate

module rvd_ram_clock_gate (
  input  logic clk,
  input  logic enable,
  output logic gclk
);

  // Drive the memory's clock pin straight from a gate sized for its 25 fF.
  // The test enable is tied low because no scan flop is clocked behind it.
  ICGx8DC_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (1'b0),
    .GCLK (gclk)
  );

endmodule
