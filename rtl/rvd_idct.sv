// Shared inverse transform

module rvd_idct (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [15:0]      clip,
  input  logic [3:0][2:0]  cb_blocks,
  output logic [3:0]       cb_start,
  input  logic [3:0]       cb_valid,
  input  logic [3:0][63:0] cb_data,
  input  logic [3:0][6:0]  mos_limit,
  output logic             rs_valid,
  output logic [1:0]       rs_lane,
  output logic [63:0]      rs_data,
  output logic             idle
);

  localparam int ROW_WIDTH    = 19;
  localparam int COLUMN_WIDTH = 22;

  logic                   gclk;
  logic                   gate_enable_q;
  logic                   busy;
  logic                   wake;

  logic [3:0][2:0]        blocks_q;
  logic [3:0][6:0]        limit_q;
  logic [15:0]            clip_q;
  logic                   word_valid_q;
  logic [1:0]             word_lane_q;
  logic [63:0]            word_q;

  logic [3:0][6:0]        started_q;
  logic [3:0]             candidate;
  logic                   pick_valid;
  logic [1:0]             pick;
  logic                   start;
  logic [1:0]             last_lane_q;
  logic [3:0]             cooldown_q;
  logic [2:0]             inflight_q;
  logic                   last_beat;

  logic [3:0]             word_count_q;
  logic [63:0]            even_word_q;
  logic                   row_load;
  logic                   row_build_q;
  logic                   row_left_q;
  logic                   row_right_q;
  logic [2:0]             row_column_q;
  logic [1:0]             row_lane_q;
  logic [2:0]             write_column_q;
  logic [1:0]             write_lane_q;
  logic                   write_bank_q;
  logic [3:0][ROW_WIDTH-1:0] row_x;

  logic                   column_start;
  logic                   column_active_q;
  logic [3:0]             column_count_q;
  logic                   read_bank_q;
  logic [1:0]             column_lane_q;
  logic                   column_load;
  logic [7:0][ROW_WIDTH-1:0] bank_row;
  logic                   fetch_first;
  logic                   fetch_next;
  logic                   fetch_bank;
  logic [2:0]             fetch_row;
  logic                   fetch_q;
  logic                   fetch_first_q;
  logic [1:0][7:0]        fetch_select_q;
  logic [7:0][ROW_WIDTH-1:0] column_in_q;
  logic                   column_build_q;
  logic                   column_left_q;
  logic                   column_right_q;
  logic [2:0]             column_row_q;
  logic [1:0]             column_row_lane_q;
  logic [2:0]             out_row_q;
  logic [1:0]             out_lane_q;
  logic [3:0][COLUMN_WIDTH-1:0] column_x;
  logic [3:0][15:0]       sample;

  // Register the inputs on the free-running clock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blocks_q     <= '0;
      limit_q      <= {4{7'd64}};
      word_valid_q <= 1'b0;
    end else begin
      blocks_q     <= cb_blocks;
      limit_q      <= mos_limit;
      word_valid_q <= |cb_valid;
    end
  end

  // Only one lane drives the bus at a time, and an idle lane drives zero
  always_ff @(posedge clk) begin
    clip_q      <= clip;
    word_q      <= cb_data[0] | cb_data[1] | cb_data[2] | cb_data[3];
    word_lane_q <= {cb_valid[3] | cb_valid[2], cb_valid[3] | cb_valid[1]};
  end

  // Open the gate one cycle ahead of any work
  assign busy = (inflight_q != 3'd0) | rs_valid | word_valid_q;
  assign wake = |candidate;

  always_ff @(posedge clk) begin
    gate_enable_q <= busy | wake | !rst_n;
  end

  rvd_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable_q),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // Report idle on the free-running clock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b1;
    end else begin
      idle <= !busy;
    end
  end

  // Find lanes with a complete block and room in their slice buffers
  for (genvar i = 0; i < 4; i++) begin : g_candidate
    assign candidate[i] = (blocks_q[i] != started_q[i][2:0]) & (started_q[i] != limit_q[i]);
  end

  // Pick round-robin after the last lane served
  always_comb begin
    logic [1:0] lane;
    pick_valid = 1'b0;
    pick       = last_lane_q;
    for (int k = 1; k <= 4; k++) begin
      lane = last_lane_q + 2'(k);
      if (!pick_valid && candidate[lane]) begin
        pick_valid = 1'b1;
        pick       = lane;
      end
    end
  end

  assign start = pick_valid & (cooldown_q == 4'd0);

  // Start a block at most every 16 cycles
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      started_q   <= '0;
      cb_start    <= '0;
      last_lane_q <= 2'd3;
      cooldown_q  <= '0;
    end else begin
      cb_start <= '0;
      if (start) begin
        started_q[pick] <= started_q[pick] + 7'd1;
        cb_start[pick]  <= 1'b1;
        last_lane_q     <= pick;
        cooldown_q      <= 4'd15;
      end else if (cooldown_q != 4'd0) begin
        cooldown_q <= cooldown_q - 4'd1;
      end
    end
  end

  // Count blocks between start and last result beat
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      inflight_q <= '0;
    end else if (start && !last_beat) begin
      inflight_q <= inflight_q + 3'd1;
    end else if (!start && last_beat) begin
      inflight_q <= inflight_q - 3'd1;
    end
  end

  // Pair the two words of each stored row
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      word_count_q <= '0;
    end else if (word_valid_q) begin
      word_count_q <= word_count_q + 4'd1;
    end
  end

  always_ff @(posedge gclk) begin
    if (word_valid_q && !word_count_q[0]) begin
      even_word_q <= word_q;
    end
  end

  assign row_load = word_valid_q & word_count_q[0];

  // Track the row pass stages
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      row_build_q  <= 1'b0;
      row_left_q   <= 1'b0;
      row_right_q  <= 1'b0;
      write_bank_q <= 1'b0;
    end else begin
      row_build_q <= row_load;
      row_left_q  <= row_build_q;
      row_right_q <= row_left_q;
      if (row_right_q && write_column_q == 3'd7) begin
        write_bank_q <= !write_bank_q;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (row_load) begin
      row_column_q <= word_count_q[3:1];
      row_lane_q   <= word_lane_q;
    end
    if (row_build_q) begin
      write_column_q <= row_column_q;
      write_lane_q   <= row_lane_q;
    end
  end

  rvd_idct_transform #(
    .IN_WIDTH (16),
    .BIAS     (0)
  ) u_row (
    .clk   (gclk),
    .load  (row_load),
    .d     ({word_q, even_word_q}),
    .build (row_build_q),
    .turn  (row_left_q),
    .right (row_right_q),
    .x     (row_x)
  );

  rvd_idct_bank #(
    .WIDTH (ROW_WIDTH)
  ) u_bank (
    .clk          (gclk),
    .write        (row_left_q | row_right_q),
    .write_bank   (write_bank_q),
    .write_half   (row_right_q),
    .write_column (write_column_q),
    .write_data   (row_x),
    .read_select  (fetch_select_q),
    .read_data    (bank_row)
  );

  // Start the column pass as row 0 of the last column is written
  assign column_start = row_left_q & (write_column_q == 3'd7);
  assign column_load  = column_active_q & !column_count_q[0];

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      column_active_q <= 1'b0;
      column_count_q  <= '0;
    end else if (column_start) begin
      column_active_q <= 1'b1;
      column_count_q  <= '0;
    end else if (column_active_q) begin
      column_count_q <= column_count_q + 4'd1;
      if (column_count_q == 4'd15) begin
        column_active_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (column_start) begin
      read_bank_q   <= write_bank_q;
      column_lane_q <= write_lane_q;
    end
  end

  // Fetch each row one cycle before the column pass takes it, with the select decoded a cycle
  // earlier still because it fans out to every bit of the read multiplexer
  assign fetch_first = row_build_q & (row_column_q == 3'd7);
  assign fetch_next  = fetch_first | (column_active_q & !column_count_q[0] & (column_count_q != 4'd14));
  assign fetch_bank  = fetch_first ? write_bank_q : read_bank_q;
  assign fetch_row   = fetch_first ? 3'd0 : column_count_q[3:1] + 3'd1;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      fetch_q        <= 1'b0;
      fetch_first_q  <= 1'b0;
      fetch_select_q <= '0;
    end else begin
      fetch_q        <= fetch_next;
      fetch_first_q  <= fetch_first;
      fetch_select_q <= '0;
      if (fetch_next) begin
        fetch_select_q <= 16'd1 << {fetch_bank, fetch_row};
      end
    end
  end

  // Row 0 is fetched while its last entry is still being written, so that entry bypasses the bank
  always_ff @(posedge gclk) begin
    if (fetch_q) begin
      column_in_q[6:0] <= bank_row[6:0];
      column_in_q[7]   <= fetch_first_q ? row_x[0] : bank_row[7];
    end
  end

  // Track the column pass stages
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      column_build_q <= 1'b0;
      column_left_q  <= 1'b0;
      column_right_q <= 1'b0;
    end else begin
      column_build_q <= column_load;
      column_left_q  <= column_build_q;
      column_right_q <= column_left_q;
    end
  end

  always_ff @(posedge gclk) begin
    if (column_load) begin
      column_row_q      <= column_count_q[3:1];
      column_row_lane_q <= column_lane_q;
    end
    if (column_build_q) begin
      out_row_q  <= column_row_q;
      out_lane_q <= column_row_lane_q;
    end
  end

  // Add the rounding constant once, at the DC input of the column pass
  rvd_idct_transform #(
    .IN_WIDTH (ROW_WIDTH),
    .BIAS     (32)
  ) u_column (
    .clk   (gclk),
    .load  (column_load),
    .d     (column_in_q),
    .build (column_build_q),
    .turn  (column_left_q),
    .right (column_right_q),
    .x     (column_x)
  );

  // Scale and clip the samples
  for (genvar j = 0; j < 4; j++) begin : g_sample
    always_comb begin
      if (column_x[j][COLUMN_WIDTH-1]) begin
        sample[j] = '0;
      end else if ({1'b0, column_x[j][COLUMN_WIDTH-2:6]} > clip_q) begin
        sample[j] = clip_q;
      end else begin
        sample[j] = {1'b0, column_x[j][COLUMN_WIDTH-2:6]};
      end
    end
  end

  assign last_beat = column_right_q & (out_row_q == 3'd7);

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      rs_valid <= 1'b0;
    end else begin
      rs_valid <= column_left_q | column_right_q;
    end
  end

  always_ff @(posedge gclk) begin
    if (column_left_q || column_right_q) begin
      rs_lane <= out_lane_q;
      rs_data <= sample;
    end
  end

endmodule
