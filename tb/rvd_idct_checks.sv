// Transform row pairing checks

`timescale 1ns / 1ps

module rvd_idct_checks (
  input logic       clk,
  input logic       rst_n,
  input logic [3:0] cb_valid,
  input logic       word_valid_q,
  input logic [1:0] word_lane_q,
  input logic [3:0] word_count_q,
  input logic       row_load
);

  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  // Keep the coefficient bus to one lane a cycle
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
                   $onehot0(cb_valid))
    else $error("transform: lanes %b drive the coefficient bus in one cycle", cb_valid);

  // Take both words of a row from one lane on consecutive core_clk cycles.
  // The word count steps only on the gated clock, so a count one higher than
  // in the cycle before also shows that the gate passed the edge between them.
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
                   row_load |-> $past(word_valid_q) && $past(word_count_q) + 4'd1 == word_count_q)
    else $error("transform: row %0d loaded without its first word in the cycle before (valid %b, count %0d then %0d)",
                word_count_q[3:1], $past(word_valid_q), $past(word_count_q), word_count_q);

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
                   row_load |-> $past(word_lane_q) == word_lane_q)
    else $error("transform: row %0d takes its first word from lane %0d and its second from lane %0d",
                word_count_q[3:1], $past(word_lane_q), word_lane_q);

endmodule

// Attach to the transform
bind rvd_idct rvd_idct_checks u_row_checks (
  .clk          (clk),
  .rst_n        (rst_n),
  .cb_valid     (cb_valid),
  .word_valid_q (word_valid_q),
  .word_lane_q  (word_lane_q),
  .word_count_q (word_count_q),
  .row_load     (row_load)
);
