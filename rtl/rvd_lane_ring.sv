// Lane bit-buffer ring and descriptor queue

module rvd_lane_ring (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        beat,
  input  logic        beat_write,
  input  logic        beat_last,
  input  logic        beat_marker_error,
  input  logic [63:0] beat_data,
  input  logic [2:0]  queue_count,
  input  logic        retire,
  output logic        word_valid,
  output logic        word_last,
  output logic [63:0] word_data,
  output logic        head_present,
  output logic        head_empty,
  output logic        head_marker_error,
  output logic        after_present,
  output logic        after_empty,
  output logic        after_marker_error,
  output logic [7:0]  ring_freed,
  output logic [2:0]  desc_retired,
  output logic        slice_open,
  output logic        busy
);

  logic       ring_write;
  logic [7:0] write_count;
  logic [7:0] read_count;
  logic [7:0] unread;
  logic       slice_written;

  logic       desc_push;
  logic [2:0] desc_tail;
  logic [2:0] desc_head;
  logic [2:0] desc_read;
  logic [6:0] desc_end [4];
  logic [3:0] desc_empty;
  logic [3:0] desc_marker_error;

  logic       read_present;
  logic       read_skip;
  logic       read_issue;
  logic       read_last;

  // Write payload words in ring order
  assign ring_write = beat & beat_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_count <= '0;
    end else if (ring_write) begin
      write_count <= write_count + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_written <= 1'b0;
    end else if (beat & beat_last) begin
      slice_written <= 1'b0;
    end else if (ring_write) begin
      slice_written <= 1'b1;
    end
  end

  // Mark the first beat of each slice, which carries its frame flag
  assign slice_open = beat & !slice_written;

  // Push a descriptor at the end of each slice
  assign desc_push = beat & beat_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_tail <= '0;
    end else if (desc_push) begin
      desc_tail <= desc_tail + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (desc_push) begin
      desc_end[desc_tail[1:0]]          <= beat_write ? write_count[6:0] : write_count[6:0] - 7'd1;
      desc_empty[desc_tail[1:0]]        <= !(beat_write | slice_written);
      desc_marker_error[desc_tail[1:0]] <= beat_marker_error;
    end
  end

  // Read ahead, tagging each slice's last word
  assign unread       = write_count - read_count;
  assign read_present = desc_read != desc_tail;
  assign read_skip    = read_present & desc_empty[desc_read[1:0]];
  assign read_last    = read_present & (read_count[6:0] == desc_end[desc_read[1:0]]);

  // A word without its descriptor may be read only when a later word exists,
  // because only the descriptor can tell that the newest word ends the slice.
  assign read_issue = !read_skip
                    & (unread != 8'd0)
                    & (read_present | (unread != 8'd1))
                    & ({1'b0, queue_count} + {3'b000, word_valid} < 4'd4);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_count <= '0;
    end else if (read_issue) begin
      read_count <= read_count + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_read <= '0;
    end else if (read_skip | (read_issue & read_last)) begin
      desc_read <= desc_read + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      word_last <= read_last;
    end
  end

  rvd_ram_bitbuf u_ram (
    .wclk  (clk),
    .wen   (ring_write),
    .waddr (write_count[6:0]),
    .wdata (beat_data),
    .rclk  (clk),
    .ren   (read_issue),
    .raddr (read_count[6:0]),
    .rdata (word_data)
  );

  // Retire descriptors as the decoder finishes slices
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_head <= '0;
    end else if (retire) begin
      desc_head <= desc_head + 3'd1;
    end
  end

  assign head_present      = desc_head != desc_tail;
  assign head_empty        = desc_empty[desc_head[1:0]];
  assign head_marker_error = desc_marker_error[desc_head[1:0]];

  // Look at the next descriptor while the head retires
  assign after_present      = (desc_head + 3'd1) != desc_tail;
  assign after_empty        = desc_empty[desc_head[1:0] + 2'd1];
  assign after_marker_error = desc_marker_error[desc_head[1:0] + 2'd1];

  assign ring_freed   = read_count;
  assign desc_retired = desc_head;

  assign busy = (unread != 8'd0) | word_valid | head_present;

endmodule
