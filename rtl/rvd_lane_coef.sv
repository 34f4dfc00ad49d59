// Lane coefficient buffer and read station

module rvd_lane_coef (
  input  logic        clk_decode,
  input  logic        clk_read,
  input  logic        rst_n,
  input  logic        coef_valid,
  input  logic        coef_write,
  input  logic        coef_first,
  input  logic        coef_end,
  input  logic [1:0]  coef_slot,
  input  logic [5:0]  coef_index,
  input  logic [15:0] coef_value,
  output logic [2:0]  cb_blocks,
  input  logic        cb_start,
  output logic        cb_valid,
  output logic [63:0] cb_data,
  output logic        lat_start,
  output logic [2:0]  blocks_sent,
  output logic        read_busy
);

  logic [63:0] written [4];
  logic [63:0] write_mask;
  logic        sending;
  logic [3:0]  send_word;
  logic [63:0] rdata;
  logic [3:0]  station_mask;
  logic        station_valid;
  logic        read_used;

  // Write one 16-bit lane of a transposed word
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      write_mask[16 * lane +: 16] = {16{coef_index[1:0] == 2'(lane)}};
    end
  end

  // Keep a written map for each slot, cleared by a new block
  always_ff @(posedge clk_decode) begin
    for (int slot = 0; slot < 4; slot++) begin
      if (coef_valid & (coef_slot == 2'(slot))) begin
        for (int bit_index = 0; bit_index < 64; bit_index++) begin
          if (coef_write & (coef_index == 6'(bit_index))) begin
            written[slot][bit_index] <= 1'b1;
          end else if (coef_first) begin
            written[slot][bit_index] <= 1'b0;
          end
        end
      end
    end
  end

  // Count complete blocks
  always_ff @(posedge clk_decode) begin
    if (!rst_n) begin
      cb_blocks <= '0;
    end else if (coef_valid & coef_end) begin
      cb_blocks <= cb_blocks + 3'd1;
    end
  end

  // Send the oldest complete block, one word a cycle
  always_ff @(posedge clk_read) begin
    if (!rst_n) begin
      sending   <= 1'b0;
      send_word <= '0;
    end else if (cb_start) begin
      sending   <= 1'b1;
      send_word <= '0;
    end else if (sending) begin
      send_word <= send_word + 4'd1;
      if (send_word == 4'd15) begin
        sending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_read) begin
    if (!rst_n) begin
      blocks_sent <= '0;
    end else if (sending & (send_word == 4'd15)) begin
      blocks_sent <= blocks_sent + 3'd1;
    end
  end

  // Read only words that hold a written coefficient, since the station
  // clears every lane that the written map leaves out
  assign read_used = sending & (|written[blocks_sent[1:0]][4 * send_word +: 4]);

  rvd_ram_coef u_ram (
    .wclk  (clk_decode),
    .wen   (coef_valid & coef_write),
    .waddr ({coef_slot, coef_index[5:2]}),
    .wdata ({4{coef_value}}),
    .wmask (write_mask),
    .rclk  (clk_read),
    .ren   (read_used),
    .raddr ({blocks_sent[1:0], send_word}),
    .rdata (rdata)
  );

  // Apply the written map at the station
  always_ff @(posedge clk_read) begin
    if (!rst_n) begin
      station_mask  <= '0;
      station_valid <= 1'b0;
      cb_valid      <= 1'b0;
      lat_start     <= 1'b0;
    end else begin
      station_mask  <= sending ? written[blocks_sent[1:0]][4 * send_word +: 4] : 4'd0;
      station_valid <= sending;
      cb_valid      <= station_valid;
      lat_start     <= sending & (send_word == 4'd0);
    end
  end

  always_ff @(posedge clk_read) begin
    for (int lane = 0; lane < 4; lane++) begin
      cb_data[16 * lane +: 16] <= rdata[16 * lane +: 16] & {16{station_mask[lane]}};
    end
  end

  assign read_busy = sending | station_valid | cb_valid | lat_start;

endmodule
