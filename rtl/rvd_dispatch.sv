// Slice dispatch

module rvd_dispatch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready_q,
  input  logic        accept_enable,
  output logic        between_slices,
  output logic        idle,
  output logic        ev_marker,
  output logic        ev_length,
  output logic        bs_valid,
  output logic [1:0]  bs_lane,
  output logic [63:0] bs_data,
  output logic        bs_write,
  output logic        bs_last,
  output logic        bs_marker_error,
  output logic        bs_length_error,
  output logic        bs_frame_start,
  input  logic [3:0][7:0] ring_freed,
  input  logic [3:0][2:0] desc_retired
);

  localparam logic [15:0] MARKER = 16'h52D5;

  typedef enum logic [2:0] {
    FIRST,
    HEADER,
    PAYLOAD,
    SKIP,
    DROP
  } state_t;

  logic        gclk;
  logic        head_valid;
  logic [63:0] head_data;
  logic        head_last;
  logic        head_marker;
  logic        head_take;

  state_t      state;
  state_t      state_next;
  logic [1:0]  slice_count;
  logic [1:0]  slice_lane;
  logic [15:0] remaining;
  logic        slice_frame_start;

  logic [3:0][7:0] written;
  logic [3:0][2:0] sent;
  logic [3:0]      ring_room;
  logic [3:0]      desc_room;
  logic [3:0][7:0] written_next;
  logic [3:0][2:0] sent_next;
  logic [3:0]      ring_room_next;
  logic [3:0]      desc_room_next;
  logic [3:0][7:0] ring_used;
  logic [3:0][2:0] desc_used;

  logic        header_ready;
  logic        take_header;
  logic        drop_word;
  logic        take_payload;
  logic        take_skip;
  logic        beat_next;
  logic [1:0]  beat_lane;
  logic        beat_marker_error;
  logic        beat_length_error;
  logic        beat_frame_start;
  logic        between_next;

  // Compare the marker as the word enters the boundary, which keeps the
  // compare out of the path from the head word to the skid and credit updates.
  rvd_dispatch_skid u_skid (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_data    (s_axis_tdata),
    .in_last    (s_axis_tlast),
    .in_tag     (s_axis_tdata[63:48] == MARKER),
    .in_valid   (s_axis_tvalid),
    .in_ready_q (s_axis_tready_q),
    .head_valid (head_valid),
    .head_data  (head_data),
    .head_last  (head_last),
    .head_tag   (head_marker),
    .head_take  (head_take)
  );

  // Open the gate while a word waits or a beat must be cleared
  rvd_clock_gate u_gate (
    .clk         (clk),
    .enable      (head_valid | bs_valid | ev_marker | ev_length | !rst_n),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // Classify the head word
  assign header_ready = (state == HEADER) | ((state == FIRST) & head_marker);

  assign take_header = head_valid & header_ready & accept_enable & (!head_last | desc_room[slice_count]);
  assign drop_word = head_valid & (((state == FIRST) & !head_marker) | (state == DROP));
  assign take_payload = head_valid & (state == PAYLOAD) & ring_room[slice_lane] & (!head_last | desc_room[slice_lane]);
  assign take_skip = head_valid & (state == SKIP) & (!head_last | desc_room[slice_lane]);
  assign head_take = take_header | drop_word | take_payload | take_skip;

  // Form the next beat
  assign beat_next = (take_header & head_last) | take_payload | (take_skip & head_last);
  assign beat_lane = take_header ? slice_count : slice_lane;
  assign beat_marker_error = take_header ? !head_marker : (state == SKIP);
  assign beat_frame_start = take_header ? (head_marker & head_data[31]) : slice_frame_start;

  always_comb begin
    if (take_header) begin
      beat_length_error = head_marker & (head_data[15:0] != 16'd0);
    end else begin
      beat_length_error = (state == PAYLOAD) & (remaining != 16'd1);
    end
  end

  // Step the slice state
  always_comb begin
    state_next = state;
    if (take_header) begin
      if (head_last) begin
        state_next = HEADER;
      end else if (head_marker) begin
        state_next = PAYLOAD;
      end else begin
        state_next = SKIP;
      end
    end else if (head_take & head_last) begin
      state_next = HEADER;
    end else if (drop_word) begin
      state_next = DROP;
    end
  end

  assign between_next = (state_next != PAYLOAD) & (state_next != SKIP);

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      state          <= FIRST;
      slice_count    <= 2'd0;
      between_slices <= 1'b1;
      idle           <= 1'b1;
    end else begin
      state          <= state_next;
      between_slices <= between_next;
      idle           <= between_next & !beat_next;
      if (take_header) begin
        slice_count <= slice_count + 2'd1;
      end
    end
  end

  // Hold the slice being taken
  always_ff @(posedge gclk) begin
    if (take_header) begin
      slice_lane        <= slice_count;
      remaining         <= head_data[15:0];
      slice_frame_start <= head_marker & head_data[31];
    end else if (take_payload & (remaining != 16'd0)) begin
      remaining <= remaining - 16'd1;
    end
  end

  // Count ring words and descriptors held by each lane
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      written_next[lane]   = written[lane] + {7'd0, take_payload & (slice_lane == lane[1:0])};
      sent_next[lane]      = sent[lane] + {2'd0, beat_next & head_last & (beat_lane == lane[1:0])};
      ring_used[lane]      = written_next[lane] - ring_freed[lane];
      desc_used[lane]      = sent_next[lane] - desc_retired[lane];
      ring_room_next[lane] = ring_used[lane] < 8'd128;
      desc_room_next[lane] = desc_used[lane] < 3'd4;
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      written   <= '0;
      sent      <= '0;
      ring_room <= '1;
      desc_room <= '1;
    end else begin
      written   <= written_next;
      sent      <= sent_next;
      ring_room <= ring_room_next;
      desc_room <= desc_room_next;
    end
  end

  // Drive the bitstream bus
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      bs_valid  <= 1'b0;
      ev_marker <= 1'b0;
      ev_length <= 1'b0;
    end else begin
      bs_valid  <= beat_next;
      ev_marker <= beat_next & head_last & beat_marker_error;
      ev_length <= beat_next & head_last & beat_length_error;
    end
  end

  always_ff @(posedge gclk) begin
    bs_lane         <= beat_lane;
    bs_data         <= head_data;
    bs_write        <= take_payload;
    bs_last         <= head_last;
    bs_marker_error <= beat_marker_error;
    bs_length_error <= beat_length_error;
    bs_frame_start  <= beat_frame_start;
  end

endmodule
