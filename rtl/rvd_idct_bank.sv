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
  logic [15:0][7:0][WIDTH-1:0]     selected;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar r = 0; r < 8; r++) begin : g_row

      // Write four rows of one column
      always_ff @(posedge clk) begin
        if (write && write_bank == 1'(b) && write_half == 1'(r / 4)) begin
          entry[b][r][write_column] <= write_data[r % 4];
        end
      end

      // Pass the row only while its one-hot select is set
      assign selected[8 * b + r] = read_select[b][r] ? entry[b][r] : '0;

    end
  end

  // Merge the selected rows
  always_comb begin
    read_data = '0;
    for (int k = 0; k < 16; k++) begin
      read_data = read_data | selected[k];
    end
  end

endmodule
