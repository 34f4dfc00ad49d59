// Slice buffer memory

module rvd_ram_slice (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic ram_clk;

  // Clock the memory only in the cycles that access it
  rvd_ram_clock_gate u_gate (
    .clk    (clk),
    .enable (ce),
    .gclk   (ram_clk)
  );

  fakeram_256x128 u_macro (
    .clk     (ram_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
