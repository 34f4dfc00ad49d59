// Bit buffer memory

module rvd_ram_bitbuf (
  input  logic        wclk,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        rclk,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata
);

  logic write_clk;
  logic read_clk;

  // Clock each port only in the cycles that access it
  rvd_ram_clock_gate u_write_gate (
    .clk    (wclk),
    .enable (wen),
    .gclk   (write_clk)
  );

  rvd_ram_clock_gate u_read_gate (
    .clk    (rclk),
    .enable (ren),
    .gclk   (read_clk)
  );

  fakeregfile_128x64 u_macro (
    .wclk      (write_clk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (read_clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule
