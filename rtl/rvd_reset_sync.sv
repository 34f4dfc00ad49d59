// Reset synchronizer

module rvd_reset_sync (
  input  logic clk,
  input  logic rst_port_n,
  input  logic test_mode,
  output logic rst_async_n,
  output logic rst_n
);

  logic stage_qn;
  logic async_n;
  logic clocked_meta_n;
  logic clocked_n;

  // First stage clears (QN high), second stage sets (QN low) so the
  // chain needs no inverter: the low on stage_qn after the first edge
  // clears the second stage, whose QN is the released reset.
  DFFASRHQNx1_ASAP7_75t_L u_stage0 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_port_n),
    .SETN   (1'b1),
    .QN     (stage_qn)
  );

  DFFASRHQNx1_ASAP7_75t_L u_stage1 (
    .CLK    (clk),
    .D      (stage_qn),
    .RESETN (1'b1),
    .SETN   (rst_port_n),
    .QN     (async_n)
  );

  // Retime the release and the assertion for synchronous use
  always_ff @(posedge clk) begin
    clocked_meta_n <= async_n;
    clocked_n      <= clocked_meta_n;
  end

  // Hand the port straight through in test mode
  assign rst_async_n = test_mode ? rst_port_n : async_n;
  assign rst_n       = test_mode ? rst_port_n : clocked_n;

endmodule
