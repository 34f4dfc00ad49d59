// Input skid buffer

module rvd_dispatch_skid (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] in_data,
  input  logic        in_last,
  input  logic        in_tag,
  input  logic        in_valid,
  output logic        in_ready_q,
  output logic        head_valid,
  output logic [63:0] head_data,
  output logic        head_last,
  output logic        head_tag,
  input  logic        head_take
);

  logic [1:0]  count;
  logic [1:0]  count_next;
  logic        push;
  logic [63:0] spare_data;
  logic        spare_last;
  logic        spare_tag;

  assign push = in_valid & in_ready_q;
  assign head_valid = count != 2'd0;

  // Count the held words
  always_comb begin
    count_next = count;
    if (push & !head_take) begin
      count_next = count + 2'd1;
    end else if (head_take & !push) begin
      count_next = count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count      <= 2'd0;
      in_ready_q <= 1'b0;
    end else begin
      count      <= count_next;
      in_ready_q <= count_next != 2'd2;
    end
  end

  // Shift the words toward the head
  always_ff @(posedge clk) begin
    if (push & ((count == 2'd0) | ((count == 2'd1) & head_take))) begin
      head_data <= in_data;
      head_last <= in_last;
      head_tag  <= in_tag;
    end else if (head_take & (count == 2'd2)) begin
      head_data <= spare_data;
      head_last <= spare_last;
      head_tag  <= spare_tag;
    end

    if (push & (count != 2'd0)) begin
      spare_data <= in_data;
      spare_last <= in_last;
      spare_tag  <= in_tag;
    end
  end

endmodule
