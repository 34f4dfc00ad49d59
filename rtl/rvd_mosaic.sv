// Mosaic reassembly

module rvd_mosaic #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        rs_valid,
  input  logic [1:0]  rs_lane,
  input  logic [63:0] rs_data,
  input  logic        start_wake,
  input  logic        slice_open,
  input  logic        slice_frame_start,
  output logic [6:0]  mos_limit,
  output logic [1:0]  slices_ready,
  output logic        ready_frame_start,
  input  logic        px_pull,
  output logic        px_valid,
  output logic [63:0] px_data,
  output logic        lat_end,
  output logic        idle
);

  logic             gclk;
  logic             gate_enable_q;
  logic             busy;

  logic             hit;
  logic             hit_q;
  logic [127:0]     write_word_q;
  logic             start_q;
  logic             pull_q;

  logic [2:0]       pending_q;
  logic [3:0]       beat_q;
  logic [4:0]       block_q;
  logic             write_now;
  logic             block_done;
  logic [7:0]       write_address;
  logic             fill_buffer;

  logic [1:0]       drained;
  logic             drain_buffer;
  logic             undrained;
  logic [8:0]       drain_beat_q;
  logic             drain_done;
  logic             read_a;
  logic             read_b_q;
  logic [7:0]       read_address_q;
  logic [7:0]       read_address;
  logic             pull_1_q;
  logic             pull_2_q;
  logic [1:0]       group_1_q;
  logic [1:0]       group_2_q;
  logic [127:0]     plane_a_q;
  logic [127:0]     plane_b_q;
  logic [127:0]     plane_b;
  logic [1:0][127:0] read_data;
  logic [127:0]     buffer_data;

  logic [1:0]       ram_ce;
  logic [1:0]       ram_we;
  logic [1:0][7:0]  ram_addr;

  logic [3:0]       flag_count_q;
  logic [7:0]       flag_q;

  // Capture result beats of this lane on the free-running clock
  assign hit = rs_valid & (rs_lane == 2'(LANE));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_q   <= 1'b0;
      start_q <= 1'b0;
      pull_q  <= 1'b0;
    end else begin
      hit_q   <= hit;
      start_q <= start_wake;
      pull_q  <= px_pull;
    end
  end

  // Shift the two beats of a block row into one word
  always_ff @(posedge clk) begin
    if (hit) begin
      write_word_q <= {rs_data, write_word_q[127:64]};
    end
  end

  // Open the gate for a started block or a pull, and keep it open while either is in flight
  assign busy = (pending_q != 3'd0) | start_q | pull_q | pull_1_q | pull_2_q | read_b_q;

  always_ff @(posedge clk) begin
    gate_enable_q <= busy | start_wake | px_pull | !rst_n;
  end

  rvd_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable_q),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // Fill: write every second beat, block b at 64p + 8y + c
  assign write_now     = hit_q & beat_q[0];
  assign block_done    = hit_q & (beat_q == 4'd15);
  assign write_address = {block_q[4:3], beat_q[3:1], block_q[2:0]};
  assign fill_buffer   = slices_ready[0];

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      beat_q       <= '0;
      block_q      <= '0;
      slices_ready <= '0;
    end else if (hit_q) begin
      beat_q <= beat_q + 4'd1;
      if (beat_q == 4'd15) begin
        block_q <= block_q + 5'd1;
        if (block_q == 5'd31) begin
          slices_ready <= slices_ready + 2'd1;
        end
      end
    end
  end

  // Count blocks started and not yet written
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      pending_q <= '0;
    end else if (start_q && !block_done) begin
      pending_q <= pending_q + 3'd1;
    end else if (!start_q && block_done) begin
      pending_q <= pending_q - 3'd1;
    end
  end

  // Drain: slice k sits in buffer k mod 2, and the limit gives the drained count
  assign drained      = mos_limit[6:5] - 2'd2;
  assign drain_buffer = drained[0];
  assign undrained    = slices_ready != drained;
  assign drain_done   = pull_q & (drain_beat_q == 9'd511);

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      drain_beat_q <= '0;
      mos_limit    <= 7'd64;
    end else if (pull_q) begin
      drain_beat_q <= drain_beat_q + 9'd1;
      if (drain_beat_q == 9'd511) begin
        mos_limit <= mos_limit + 7'd32;
      end
    end
  end

  // Read plane a on the first beat of four, plane a + 1 in the next cycle
  assign read_a       = pull_q & (drain_beat_q[1:0] == 2'd0);
  assign read_address = read_b_q ? read_address_q : {drain_beat_q[5], 1'b0, drain_beat_q[8:6], drain_beat_q[4:2]};

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      read_b_q <= 1'b0;
      pull_1_q <= 1'b0;
      pull_2_q <= 1'b0;
    end else begin
      read_b_q <= read_a;
      pull_1_q <= pull_q;
      pull_2_q <= pull_1_q;
    end
  end

  always_ff @(posedge gclk) begin
    if (read_a) begin
      read_address_q <= {read_address[7], 1'b1, read_address[5:0]};
    end
    group_1_q <= drain_beat_q[1:0];
    group_2_q <= group_1_q;
  end

  // Drive the two slice buffers
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      ram_we[i]   = write_now & (fill_buffer == 1'(i));
      ram_ce[i]   = ram_we[i] | ((read_a | read_b_q) & (drain_buffer == 1'(i)));
      ram_addr[i] = ram_we[i] ? write_address : read_address;
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_buffer
    rvd_ram_slice u_ram (
      .clk   (gclk),
      .ce    (ram_ce[i]),
      .we    (ram_we[i]),
      .addr  (ram_addr[i]),
      .wdata (write_word_q),
      .rdata (read_data[i])
    );
  end

  assign buffer_data = read_data[drain_buffer];

  // Hold both plane words for the four beats of the group
  always_ff @(posedge gclk) begin
    if (read_b_q) begin
      plane_a_q <= buffer_data;
    end
    if (pull_2_q && group_2_q == 2'd0) begin
      plane_b_q <= buffer_data;
    end
  end

  // Interleave: even pixels from plane a, odd pixels from plane a + 1
  assign plane_b = (group_2_q == 2'd0) ? buffer_data : plane_b_q;

  always_ff @(posedge gclk) begin
    if (pull_2_q) begin
      px_data <= {plane_b[32*group_2_q+16 +: 16], plane_a_q[32*group_2_q+16 +: 16],
                  plane_b[32*group_2_q +: 16], plane_a_q[32*group_2_q +: 16]};
    end
  end

  // Pulses and the idle level on the free-running clock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      px_valid <= 1'b0;
      lat_end  <= 1'b0;
      idle     <= 1'b1;
    end else begin
      px_valid <= pull_2_q;
      lat_end  <= write_now & (beat_q == 4'd1);
      idle     <= !(busy | undrained | (block_q != 5'd0) | (beat_q != 4'd0) | (flag_count_q != 4'd0));
    end
  end

  // Queue the frame flag of each slice from its first input beat until it
  // is drained. A lane holds at most seven such slices: one arriving, four
  // with descriptors and two decoded that wait in the buffers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flag_count_q <= '0;
      flag_q       <= '0;
    end else begin
      if (drain_done) begin
        flag_q <= {1'b0, flag_q[7:1]};
      end
      if (slice_open) begin
        flag_q[3'(flag_count_q - 4'(drain_done))] <= slice_frame_start;
      end
      flag_count_q <= flag_count_q + 4'(slice_open) - 4'(drain_done);
    end
  end

  assign ready_frame_start = flag_q[0];

endmodule
