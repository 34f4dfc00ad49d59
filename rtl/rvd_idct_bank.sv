// Transpose banks

module rvd_idct_bank #(
  parameter int WIDTH = 19
) (
  input  logic                  clk,
  input  logic                  write,
  input  logic                  write_bank,
  input  logic                  write_half,
  input  logic [2:0]            write_column,
  input  logic [3:0][WIDTH-1:0] write_data,
  input  logic [1:0][7:0]       read_select,
  output logic [7:0][WIDTH-1:0] read_data
);

  logic [1:0][7:0][7:0][WIDTH-1:0] entry;

  // Write four rows of one column
  always_ff @(posedge clk) begin
    if (write) begin
      for (int j = 0; j < 4; j++) begin
        entry[write_bank][{write_half, 2'(j)}][write_column] <= write_data[j];
      end
    end
  end

  // Read the row whose one-hot select is set
  always_comb begin
    read_data = '0;
    for (int b = 0; b < 2; b++) begin
      for (int r = 0; r < 8; r++) begin
        if (read_select[b][r]) begin
          read_data = read_data | entry[b][r];
        end
      end
    end
  end

endmodule
