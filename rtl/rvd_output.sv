// Output stream

module rvd_output (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [15:0]      frame_slices,
  input  logic [3:0][1:0]  slices_ready,
  input  logic [3:0]       ready_frame_start,
  output logic [3:0]       px_pull,
  input  logic [3:0]       px_valid,
  input  logic [3:0][63:0] px_data,
  output logic             m_axis_tvalid_q,
  output logic [63:0]      m_axis_tdata,
  output logic             m_axis_tlast,
  output logic             m_axis_tuser,
  input  logic             m_axis_tready,
  output logic             slice_sent,
  output logic             ev_frame_done,
  output logic             idle
);

  // A beat reaches beat_valid_q 7 cycles after its px_pull and leaves the FIFO 2 cycles later,
  // so each credit is out for 9 cycles and a 10-entry FIFO sustains one beat a cycle.
  localparam int TAG_STAGES = 8;
  localparam int DEPTH      = 10;

  logic                gclk;
  logic                gate_enable_q;
  logic                busy;
  logic                wake;

  logic [3:0][1:0]     ready_q;
  logic [3:0]          frame_q;
  logic [15:0]         frame_slices_q;
  logic                beat_valid_q;
  logic [63:0]         beat_data_q;
  logic [63:0]         beat_data;

  logic [1:0]          turn_q;
  logic [3:0][1:0]     taken_q;
  logic [8:0]          pull_beat_q;
  logic                ready;
  logic                pull;
  logic [3:0]          outstanding_q;
  logic [TAG_STAGES-1:0][1:0] tag_q;

  logic [DEPTH-1:0][65:0] fifo_q;
  logic [65:0]         fifo_head;
  logic [3:0]          write_pointer_q;
  logic [3:0]          read_pointer_q;
  logic [3:0]          fifo_count_q;
  logic                load;
  logic                handshake;
  logic                sent;

  logic [15:0]         frame_count_q;
  logic                frame_open_q;
  logic                frame_end;

  // Register the inputs on the free-running clock
  always_comb begin
    beat_data = '0;
    for (int i = 0; i < 4; i++) begin
      if (px_valid[i]) begin
        beat_data = beat_data | px_data[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q      <= '0;
      frame_q      <= '0;
      beat_valid_q <= 1'b0;
    end else begin
      ready_q      <= slices_ready;
      frame_q      <= ready_frame_start;
      beat_valid_q <= |px_valid;
    end
  end

  always_ff @(posedge clk) begin
    frame_slices_q <= frame_slices;
    beat_data_q    <= beat_data;
  end

  // Open the gate while a slice is ready or beats are on their way
  assign ready = ready_q[turn_q] != taken_q[turn_q];
  assign busy  = (outstanding_q != 4'd0) | (fifo_count_q != 4'd0) | m_axis_tvalid_q | beat_valid_q;
  assign wake  = ready;

  always_ff @(posedge clk) begin
    gate_enable_q <= busy | wake | !rst_n;
  end

  rvd_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable_q),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // Pull from the lane whose turn it is while credits remain
  assign pull = ready & (outstanding_q < 4'(DEPTH));

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      turn_q      <= '0;
      taken_q     <= '0;
      pull_beat_q <= '0;
      px_pull     <= '0;
    end else begin
      px_pull <= '0;
      if (pull) begin
        px_pull[turn_q] <= 1'b1;
        pull_beat_q     <= pull_beat_q + 9'd1;
        if (pull_beat_q == 9'd511) begin
          turn_q          <= turn_q + 2'd1;
          taken_q[turn_q] <= taken_q[turn_q] + 2'd1;
        end
      end
    end
  end

  // Tag the last beat and the first beat of a frame on their way round
  always_ff @(posedge gclk) begin
    tag_q[0] <= {pull & (pull_beat_q == 9'd0) & frame_q[turn_q], pull & (pull_beat_q == 9'd511)};
    for (int k = 1; k < TAG_STAGES; k++) begin
      tag_q[k] <= tag_q[k-1];
    end
  end

  // Move beats from the FIFO into the port flops
  assign load      = (fifo_count_q != 4'd0) & (!m_axis_tvalid_q | m_axis_tready);
  assign handshake = m_axis_tvalid_q & m_axis_tready;
  assign sent      = handshake & m_axis_tlast;
  assign fifo_head = fifo_q[read_pointer_q];

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      outstanding_q   <= '0;
      fifo_count_q    <= '0;
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
      m_axis_tvalid_q <= 1'b0;
      m_axis_tlast    <= 1'b0;
      m_axis_tuser    <= 1'b0;
    end else begin
      outstanding_q <= outstanding_q + 4'(pull) - 4'(load);
      fifo_count_q  <= fifo_count_q + 4'(beat_valid_q) - 4'(load);
      if (beat_valid_q) begin
        write_pointer_q <= (write_pointer_q == 4'(DEPTH - 1)) ? 4'd0 : write_pointer_q + 4'd1;
      end
      if (load) begin
        read_pointer_q <= (read_pointer_q == 4'(DEPTH - 1)) ? 4'd0 : read_pointer_q + 4'd1;
      end
      if (load) begin
        m_axis_tvalid_q <= 1'b1;
        {m_axis_tuser, m_axis_tlast} <= fifo_head[65:64];
      end else if (m_axis_tready) begin
        m_axis_tvalid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (beat_valid_q) begin
      fifo_q[write_pointer_q] <= {tag_q[TAG_STAGES-1], beat_data_q};
    end
    if (load) begin
      m_axis_tdata <= fifo_head[63:0];
    end
  end

  // Count slices from the last one with tuser
  assign frame_end = frame_open_q & (frame_count_q + 16'd1 == frame_slices_q);

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      frame_count_q <= '0;
      frame_open_q  <= 1'b0;
    end else if (handshake && m_axis_tuser) begin
      frame_count_q <= '0;
      frame_open_q  <= 1'b1;
    end else if (sent) begin
      frame_count_q <= frame_count_q + 16'd1;
      if (frame_end) begin
        frame_open_q <= 1'b0;
      end
    end
  end

  // Pulses and the idle level on the free-running clock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_sent    <= 1'b0;
      ev_frame_done <= 1'b0;
      idle          <= 1'b1;
    end else begin
      slice_sent    <= sent;
      ev_frame_done <= sent & frame_end;
      idle          <= !(busy | (pull_beat_q != 9'd0));
    end
  end

endmodule
