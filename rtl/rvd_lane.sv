// Parse lane

module rvd_lane #(parameter int LANE = 0) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        bs_valid,
  input  logic [1:0]  bs_lane,
  input  logic [63:0] bs_data,
  input  logic        bs_write,
  input  logic        bs_last,
  input  logic        bs_marker_error,
  input  logic        bs_length_error,
  input  logic        bs_frame_start,
  output logic [7:0]  ring_freed,
  output logic [2:0]  desc_retired,
  input  logic        wt_wake,
  input  logic        wt_valid,
  input  logic        wt_write,
  input  logic [5:0]  wt_addr,
  input  logic [27:0] wt_wdata,
  input  logic [1:0]  wt_copy,
  output logic [27:0] wt_rdata,
  output logic [2:0]  cb_blocks,
  input  logic        cb_start,
  output logic        cb_valid,
  output logic [63:0] cb_data,
  output logic        slice_open,
  output logic        slice_frame_start,
  output logic        lat_start,
  output logic        ev_decode,
  output logic        idle
);

  // Boundary flops
  logic        beat;
  logic        beat_write;
  logic        beat_last;
  logic        beat_marker_error;
  logic        beat_frame_start;
  logic [63:0] beat_data;
  logic        weight_wake;
  logic        weight_take;
  logic        weight_valid;
  logic        weight_write;
  logic [5:0]  weight_addr;
  logic [27:0] weight_wdata;
  logic        start;

  // Clocks
  logic        decode_enable;
  logic        read_enable;
  logic        clk_decode;
  logic        clk_read;

  // Ring to decoder
  logic        word_valid;
  logic        word_last;
  logic [63:0] word_data;
  logic [2:0]  queue_count;
  logic        head_present;
  logic        head_empty;
  logic        head_marker_error;
  logic        first_beat;
  logic        after_present;
  logic        after_empty;
  logic        after_marker_error;
  logic        retire;
  logic [2:0]  blocks_opened;
  logic [2:0]  blocks_sent;

  // Decoder to dequantizer
  logic        level_valid;
  logic        level_write;
  logic        level_first;
  logic        level_end;
  logic [1:0]  level_slot;
  logic [1:0]  level_plane;
  logic [5:0]  level_position;
  logic [12:0] level_value;
  logic [6:0]  level_factor;

  // Dequantizer to coefficient buffer
  logic        coef_valid;
  logic        coef_write;
  logic        coef_first;
  logic        coef_end;
  logic [1:0]  coef_slot;
  logic [5:0]  coef_index;
  logic [15:0] coef_value;

  logic        ring_busy;
  logic        decode_busy;
  logic        dequant_busy;
  logic        read_busy;

  // The descriptor carries no length error: the slice is decoded from the words delivered.
  /* verilator lint_off UNUSEDSIGNAL */
  logic        length_error_unused;
  assign length_error_unused = bs_length_error;
  /* verilator lint_on UNUSEDSIGNAL */

  // Register the bitstream beats of this lane
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= 1'b0;
    end else begin
      beat <= bs_valid & (bs_lane == 2'(LANE));
    end
  end

  always_ff @(posedge clk) begin
    if (bs_valid & (bs_lane == 2'(LANE))) begin
      beat_write        <= bs_write;
      beat_last         <= bs_last;
      beat_marker_error <= bs_marker_error;
      beat_frame_start  <= bs_frame_start & !bs_marker_error;
      beat_data         <= bs_data;
    end
  end

  // Take a weight write in every lane, and a read only in the lane whose
  // copy it returns. The lanes' ranks then differ, so synthesis keeps a rank
  // in each lane, beside its own weight memory, instead of merging them.
  assign weight_take = wt_valid & (wt_write | (wt_copy == 2'(LANE)));

  // Register the weight port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_wake  <= 1'b0;
      weight_valid <= 1'b0;
    end else begin
      weight_wake  <= wt_wake;
      weight_valid <= weight_take;
    end
  end

  always_ff @(posedge clk) begin
    if (weight_take) begin
      weight_write <= wt_write;
      weight_addr  <= wt_addr;
      weight_wdata <= wt_wdata;
    end
  end

  // Register the block start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start <= 1'b0;
    end else begin
      start <= cb_start;
    end
  end

  // Gate the decode part and the read station
  assign decode_enable = !rst_n | beat | weight_wake | weight_valid | ring_busy | decode_busy | dequant_busy;
  assign read_enable   = !rst_n | start | read_busy;

  rvd_clock_gate u_gate_decode (
    .clk         (clk),
    .enable      (decode_enable),
    .test_enable (scan_en),
    .gclk        (clk_decode)
  );

  rvd_clock_gate u_gate_read (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gclk        (clk_read)
  );

  rvd_lane_ring u_ring (
    .clk                (clk_decode),
    .rst_n              (rst_n),
    .beat               (beat),
    .beat_write         (beat_write),
    .beat_last          (beat_last),
    .beat_marker_error  (beat_marker_error),
    .beat_data          (beat_data),
    .queue_count        (queue_count),
    .retire             (retire),
    .word_valid         (word_valid),
    .word_last          (word_last),
    .word_data          (word_data),
    .head_present       (head_present),
    .head_empty         (head_empty),
    .head_marker_error  (head_marker_error),
    .after_present      (after_present),
    .after_empty        (after_empty),
    .after_marker_error (after_marker_error),
    .ring_freed         (ring_freed),
    .desc_retired       (desc_retired),
    .slice_open         (first_beat),
    .busy               (ring_busy)
  );

  rvd_lane_decode u_decode (
    .clk                (clk_decode),
    .rst_n              (rst_n),
    .word_valid         (word_valid),
    .word_last          (word_last),
    .word_data          (word_data),
    .queue_count        (queue_count),
    .head_present       (head_present),
    .head_empty         (head_empty),
    .head_marker_error  (head_marker_error),
    .after_present      (after_present),
    .after_empty        (after_empty),
    .after_marker_error (after_marker_error),
    .retire             (retire),
    .blocks_sent        (blocks_sent),
    .blocks_opened      (blocks_opened),
    .level_valid        (level_valid),
    .level_write        (level_write),
    .level_first        (level_first),
    .level_end          (level_end),
    .level_slot         (level_slot),
    .level_plane        (level_plane),
    .level_position     (level_position),
    .level_value        (level_value),
    .level_factor       (level_factor),
    .ev_decode          (ev_decode),
    .busy               (decode_busy)
  );

  rvd_lane_dequant u_dequant (
    .clk            (clk_decode),
    .rst_n          (rst_n),
    .level_valid    (level_valid),
    .level_write    (level_write),
    .level_first    (level_first),
    .level_end      (level_end),
    .level_slot     (level_slot),
    .level_plane    (level_plane),
    .level_position (level_position),
    .level_value    (level_value),
    .level_factor   (level_factor),
    .weight_valid   (weight_valid),
    .weight_write   (weight_write),
    .weight_addr    (weight_addr),
    .weight_wdata   (weight_wdata),
    .weight_rdata   (wt_rdata),
    .coef_valid     (coef_valid),
    .coef_write     (coef_write),
    .coef_first     (coef_first),
    .coef_end       (coef_end),
    .coef_slot      (coef_slot),
    .coef_index     (coef_index),
    .coef_value     (coef_value),
    .busy           (dequant_busy)
  );

  rvd_lane_coef u_coef (
    .clk_decode  (clk_decode),
    .clk_read    (clk_read),
    .rst_n       (rst_n),
    .coef_valid  (coef_valid),
    .coef_write  (coef_write),
    .coef_first  (coef_first),
    .coef_end    (coef_end),
    .coef_slot   (coef_slot),
    .coef_index  (coef_index),
    .coef_value  (coef_value),
    .cb_blocks   (cb_blocks),
    .cb_start    (start),
    .cb_valid    (cb_valid),
    .cb_data     (cb_data),
    .lat_start   (lat_start),
    .blocks_sent (blocks_sent),
    .read_busy   (read_busy)
  );

  // Give the mosaic each slice's frame flag with the slice's first beat, so
  // that the flag is queued before any block of the slice is decoded
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_open        <= 1'b0;
      slice_frame_start <= 1'b0;
    end else begin
      slice_open        <= first_beat;
      slice_frame_start <= first_beat & beat_frame_start;
    end
  end

  // Report idle when no slice, word or block is held, whatever the weight port does
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b1;
    end else begin
      idle <= !(beat | start | ring_busy | decode_busy | read_busy | (blocks_opened != blocks_sent));
    end
  end

endmodule
