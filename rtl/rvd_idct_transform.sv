// Eight-point inverse transform

module rvd_idct_transform #(
  parameter int IN_WIDTH = 16,
  parameter int BIAS     = 0
) (
  input  logic                     clk,
  input  logic                     load,
  input  logic [7:0][IN_WIDTH-1:0] d,
  input  logic                     build,
  input  logic                     turn,
  input  logic                     right,
  output logic [3:0][IN_WIDTH+2:0] x
);

  localparam int EVEN_WIDTH = IN_WIDTH + 1;
  localparam int ODD_WIDTH  = IN_WIDTH + 2;
  localparam int SUM_WIDTH  = IN_WIDTH + 3;

  typedef logic signed [EVEN_WIDTH-1:0] even_t;
  typedef logic signed [ODD_WIDTH-1:0]  odd_t;
  typedef logic signed [SUM_WIDTH-1:0]  sum_t;

  even_t a0;
  even_t a2;
  even_t a4;
  even_t a6;
  odd_t  a1;
  odd_t  a3;
  odd_t  a5;
  odd_t  a7;

  even_t a0_q;
  even_t a2_q;
  even_t a4_q;
  even_t a6_q;
  odd_t  a1_q;
  odd_t  a3_q;
  odd_t  a5_q;
  odd_t  a7_q;

  sum_t b0;
  sum_t b1;
  sum_t b2;
  sum_t b3;
  sum_t b4;
  sum_t b5;
  sum_t b6;
  sum_t b7;

  sum_t [3:0] even_q;
  sum_t [3:0] odd_q;

  // First sums, each in the width that its range needs
  assign a0 = even_t'($signed(d[0])) + even_t'($signed(d[4])) + even_t'(BIAS);
  assign a4 = even_t'($signed(d[0])) - even_t'($signed(d[4])) + even_t'(BIAS);
  assign a2 = (even_t'($signed(d[2])) >>> 1) - even_t'($signed(d[6]));
  assign a6 = even_t'($signed(d[2])) + (even_t'($signed(d[6])) >>> 1);
  assign a1 = odd_t'($signed(d[5])) - odd_t'($signed(d[3])) - odd_t'($signed(d[7])) - (odd_t'($signed(d[7])) >>> 1);
  assign a3 = odd_t'($signed(d[1])) + odd_t'($signed(d[7])) - odd_t'($signed(d[3])) - (odd_t'($signed(d[3])) >>> 1);
  assign a5 = odd_t'($signed(d[7])) + odd_t'($signed(d[5])) + (odd_t'($signed(d[5])) >>> 1) - odd_t'($signed(d[1]));
  assign a7 = odd_t'($signed(d[3])) + odd_t'($signed(d[5])) + odd_t'($signed(d[1])) + (odd_t'($signed(d[1])) >>> 1);

  always_ff @(posedge clk) begin
    if (load) begin
      a0_q <= a0;
      a2_q <= a2;
      a4_q <= a4;
      a6_q <= a6;
      a1_q <= a1;
      a3_q <= a3;
      a5_q <= a5;
      a7_q <= a7;
    end
  end

  // Second sums
  assign b0 = sum_t'(a0_q) + sum_t'(a6_q);
  assign b2 = sum_t'(a4_q) + sum_t'(a2_q);
  assign b4 = sum_t'(a4_q) - sum_t'(a2_q);
  assign b6 = sum_t'(a0_q) - sum_t'(a6_q);
  assign b1 = sum_t'(a1_q) + (sum_t'(a7_q) >>> 2);
  assign b7 = sum_t'(a7_q) - (sum_t'(a1_q) >>> 2);
  assign b3 = sum_t'(a3_q) + (sum_t'(a5_q) >>> 2);
  assign b5 = (sum_t'(a3_q) >>> 2) - sum_t'(a5_q);

  // Hold the pairs of the left half, then reverse them for the right half.
  // The odd terms are stored inverted for the right half, so the subtract is only a carry-in
  // and the output adders see no operand select.
  always_ff @(posedge clk) begin
    if (build) begin
      even_q <= {b6, b4, b2, b0};
      odd_q  <= {b1, b3, b5, b7};
    end else if (turn) begin
      for (int i = 0; i < 4; i++) begin
        even_q[i] <= even_q[3-i];
        odd_q[i]  <= ~odd_q[3-i];
      end
    end
  end

  // Outputs: x0..x3 are sums, x4..x7 differences
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      x[i] = even_q[i] + odd_q[i] + sum_t'(right);
    end
  end

endmodule
