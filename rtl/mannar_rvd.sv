// Mannar-RVD top

module mannar_rvd (
  input  logic        core_clk,
  input  logic        apb_clk,
  input  logic        core_rst_n,
  input  logic        apb_rst_n,
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  output logic        m_axis_tuser,
  input  logic        m_axis_tready,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,
  input  logic        scan_en,
  input  logic        test_mode,
  // The chains are stitched by the flow, so the RTL leaves scan_in open
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  localparam int LANES = 4;
  localparam int COEF_STATIONS = 1;

  // Resets
  logic core_rst_async_n;
  logic core_reset_n;
  logic apb_rst_async_n;
  logic apb_reset_n;

  // Port flops
  logic s_axis_tready_q;
  logic m_axis_tvalid_q;
  logic apb_pready_q;

  // Control crossings
  logic        enable_apb;
  logic [15:0] clip_apb;
  logic [15:0] frame_slices_apb;
  logic        req_apb;
  logic        req_write_apb;
  logic [9:0]  req_addr_apb;
  logic [31:0] req_wdata_apb;
  logic        ack_core;
  logic [31:0] rdata_core;
  logic        idle_core;
  logic        reset_flag_core;
  logic        enable_seen_core;
  logic [3:0]  event_toggle_core;

  // Core control
  logic        accept_enable;
  logic [15:0] clip;
  logic [15:0] frame_slices;
  logic        ctrl_wt_wake;
  logic        ctrl_wt_valid;
  logic        ctrl_wt_write;
  logic [5:0]  ctrl_wt_addr;
  logic [27:0] ctrl_wt_wdata;
  logic [1:0]  ctrl_wt_copy;
  logic        lane_wt_wake;
  logic        lane_wt_valid;
  logic        lane_wt_write;
  logic [5:0]  lane_wt_addr;
  logic [27:0] lane_wt_wdata;
  logic [1:0]  lane_wt_copy;
  logic [LANES-1:0][27:0] wt_rdata;

  // Dispatch and bitstream bus
  logic        dispatch_between;
  logic        dispatch_idle;
  logic        dispatch_ev_marker;
  logic        dispatch_ev_length;
  logic        dispatch_bs_valid;
  logic [1:0]  dispatch_bs_lane;
  logic [63:0] dispatch_bs_data;
  logic        dispatch_bs_write;
  logic        dispatch_bs_last;
  logic        dispatch_bs_marker_error;
  logic        dispatch_bs_length_error;
  logic        dispatch_bs_frame_start;
  logic        lane_bs_valid;
  logic [1:0]  lane_bs_lane;
  logic [63:0] lane_bs_data;
  logic        lane_bs_write;
  logic        lane_bs_last;
  logic        lane_bs_marker_error;
  logic        lane_bs_length_error;
  logic        lane_bs_frame_start;
  logic [LANES-1:0][7:0] lane_ring_freed;
  logic [LANES-1:0][2:0] lane_desc_retired;
  logic [LANES-1:0][7:0] dispatch_ring_freed;
  logic [LANES-1:0][2:0] dispatch_desc_retired;

  // Lanes to transform
  logic [LANES-1:0][2:0]  lane_cb_blocks;
  logic [LANES-1:0][2:0]  idct_cb_blocks;
  logic [LANES-1:0]       idct_cb_start;
  logic [LANES-1:0]       lane_cb_start;
  logic [LANES-1:0]       lane_cb_valid;
  logic [LANES-1:0][63:0] lane_cb_data;
  logic [LANES-1:0]       idct_cb_valid;
  logic [LANES-1:0][63:0] idct_cb_data;
  logic [LANES-1:0]       slice_open;
  logic [LANES-1:0]       slice_frame_start;
  logic [LANES-1:0]       lane_lat_start;
  logic [LANES-1:0]       lane_ev_decode;
  logic [LANES-1:0]       lane_idle;

  // Transform to mosaic units
  logic                   idct_idle;
  logic                   idct_rs_valid;
  logic [1:0]             idct_rs_lane;
  logic [63:0]            idct_rs_data;
  logic                   mosaic_rs_valid;
  logic [1:0]             mosaic_rs_lane;
  logic [63:0]            mosaic_rs_data;
  logic [LANES-1:0][6:0]  mosaic_mos_limit;
  logic [LANES-1:0][6:0]  idct_mos_limit;

  // Mosaic units to output
  logic [LANES-1:0][1:0]  mosaic_slices_ready;
  logic [LANES-1:0]       mosaic_ready_frame_start;
  logic [LANES-1:0][1:0]  output_slices_ready;
  logic [LANES-1:0]       output_ready_frame_start;
  logic [LANES-1:0]       output_px_pull;
  logic [LANES-1:0]       mosaic_px_pull;
  logic [LANES-1:0]       mosaic_px_valid;
  logic [LANES-1:0][63:0] mosaic_px_data;
  logic [LANES-1:0]       output_px_valid;
  logic [LANES-1:0][63:0] output_px_data;
  logic [LANES-1:0]       mosaic_lat_end;
  logic [LANES-1:0]       mosaic_idle;
  logic                   output_slice_sent;
  logic                   output_ev_frame_done;
  logic                   output_idle;

  // Status after the stations
  logic                   ctrl_dispatch_between;
  logic                   ctrl_dispatch_idle;
  logic                   ctrl_ev_marker;
  logic                   ctrl_ev_length;
  logic [LANES-1:0]       ctrl_lane_idle;
  logic [LANES-1:0]       ctrl_ev_decode;
  logic [LANES-1:0]       ctrl_lat_start;
  logic                   ctrl_idct_idle;
  logic [LANES-1:0]       ctrl_mosaic_idle;
  logic [LANES-1:0]       ctrl_lat_end;
  logic                   ctrl_output_idle;
  logic                   ctrl_ev_frame_done;
  logic                   ctrl_slice_sent;

  // Synchronize each reset
  rvd_reset_sync u_core_reset (
    .clk         (core_clk),
    .rst_port_n  (core_rst_n),
    .test_mode   (test_mode),
    .rst_async_n (core_rst_async_n),
    .rst_n       (core_reset_n)
  );

  rvd_reset_sync u_apb_reset (
    .clk         (apb_clk),
    .rst_port_n  (apb_rst_n),
    .test_mode   (test_mode),
    .rst_async_n (apb_rst_async_n),
    .rst_n       (apb_reset_n)
  );

  // Close the handshake ports at once in reset, and hold them closed with the
  // retimed reset too. A pulse with no clock edge in it releases the
  // synchronizer on the edge at which the retimed reset falls, one edge
  // before the logic reset acts.
  assign s_axis_tready = s_axis_tready_q & core_rst_async_n & core_reset_n;
  assign m_axis_tvalid = m_axis_tvalid_q & core_rst_async_n & core_reset_n;
  assign apb_pready = apb_pready_q & apb_rst_async_n & apb_reset_n;
  assign scan_out = 8'd0;

  // Registers on the APB clock
  rvd_apb u_apb (
    .clk               (apb_clk),
    .rst_n             (apb_reset_n),
    .apb_paddr         (apb_paddr),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready_q      (apb_pready_q),
    .apb_pslverr       (apb_pslverr),
    .irq               (irq),
    .enable_apb        (enable_apb),
    .clip_apb          (clip_apb),
    .frame_slices_apb  (frame_slices_apb),
    .req_apb           (req_apb),
    .req_write_apb     (req_write_apb),
    .req_addr_apb      (req_addr_apb),
    .req_wdata_apb     (req_wdata_apb),
    .ack_core          (ack_core),
    .rdata_core        (rdata_core),
    .idle_core         (idle_core),
    .reset_flag_core   (reset_flag_core),
    .enable_seen_core  (enable_seen_core),
    .event_toggle_core (event_toggle_core)
  );

  // Core control
  rvd_core_ctrl u_core_ctrl (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .test_mode         (test_mode),
    .enable_apb        (enable_apb),
    .clip_apb          (clip_apb),
    .frame_slices_apb  (frame_slices_apb),
    .req_apb           (req_apb),
    .req_write_apb     (req_write_apb),
    .req_addr_apb      (req_addr_apb),
    .req_wdata_apb     (req_wdata_apb),
    .ack_core          (ack_core),
    .rdata_core        (rdata_core),
    .idle_core         (idle_core),
    .reset_flag_core   (reset_flag_core),
    .enable_seen_core  (enable_seen_core),
    .event_toggle_core (event_toggle_core),
    .accept_enable     (accept_enable),
    .clip              (clip),
    .frame_slices      (frame_slices),
    .wt_wake           (ctrl_wt_wake),
    .wt_valid          (ctrl_wt_valid),
    .wt_write          (ctrl_wt_write),
    .wt_addr           (ctrl_wt_addr),
    .wt_wdata          (ctrl_wt_wdata),
    .wt_copy           (ctrl_wt_copy),
    .wt_rdata          (wt_rdata),
    .dispatch_between  (ctrl_dispatch_between),
    .dispatch_idle     (ctrl_dispatch_idle),
    .lane_idle         (ctrl_lane_idle),
    .idct_idle         (ctrl_idct_idle),
    .mosaic_idle       (ctrl_mosaic_idle),
    .output_idle       (ctrl_output_idle),
    .ev_marker         (ctrl_ev_marker),
    .ev_length         (ctrl_ev_length),
    .ev_decode         (ctrl_ev_decode),
    .ev_frame_done     (ctrl_ev_frame_done),
    .lat_start         (ctrl_lat_start),
    .lat_end           (ctrl_lat_end),
    .slice_sent        (ctrl_slice_sent)
  );

  // Weight port stations
  rvd_pipe_r #(.WIDTH(2)) u_station_wt_strobe (
    .clk   (core_clk),
    .rst_n (core_reset_n),
    .d     ({ctrl_wt_wake, ctrl_wt_valid}),
    .q     ({lane_wt_wake, lane_wt_valid})
  );

  rvd_pipe #(.WIDTH(37)) u_station_wt_fields (
    .clk (core_clk),
    .d   ({ctrl_wt_write, ctrl_wt_copy, ctrl_wt_addr, ctrl_wt_wdata}),
    .q   ({lane_wt_write, lane_wt_copy, lane_wt_addr, lane_wt_wdata})
  );

  // Slice dispatch
  rvd_dispatch u_dispatch (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tready_q (s_axis_tready_q),
    .accept_enable   (accept_enable),
    .between_slices  (dispatch_between),
    .idle            (dispatch_idle),
    .ev_marker       (dispatch_ev_marker),
    .ev_length       (dispatch_ev_length),
    .bs_valid        (dispatch_bs_valid),
    .bs_lane         (dispatch_bs_lane),
    .bs_data         (dispatch_bs_data),
    .bs_write        (dispatch_bs_write),
    .bs_last         (dispatch_bs_last),
    .bs_marker_error (dispatch_bs_marker_error),
    .bs_length_error (dispatch_bs_length_error),
    .bs_frame_start  (dispatch_bs_frame_start),
    .ring_freed      (dispatch_ring_freed),
    .desc_retired    (dispatch_desc_retired)
  );

  rvd_pipe_r #(.WIDTH(4)) u_station_dispatch_status (
    .clk   (core_clk),
    .rst_n (core_reset_n),
    .d     ({dispatch_between, dispatch_idle, dispatch_ev_marker, dispatch_ev_length}),
    .q     ({ctrl_dispatch_between, ctrl_dispatch_idle, ctrl_ev_marker, ctrl_ev_length})
  );

  // Bitstream bus station
  rvd_pipe_r #(.WIDTH(1)) u_station_bs_valid (
    .clk   (core_clk),
    .rst_n (core_reset_n),
    .d     (dispatch_bs_valid),
    .q     (lane_bs_valid)
  );

  rvd_pipe #(.WIDTH(71)) u_station_bs (
    .clk (core_clk),
    .d   ({dispatch_bs_lane, dispatch_bs_data, dispatch_bs_write, dispatch_bs_last,
           dispatch_bs_marker_error, dispatch_bs_length_error, dispatch_bs_frame_start}),
    .q   ({lane_bs_lane, lane_bs_data, lane_bs_write, lane_bs_last,
           lane_bs_marker_error, lane_bs_length_error, lane_bs_frame_start})
  );

  // Parse lanes and mosaic units
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    rvd_lane #(.LANE(lane)) u_lane (
      .clk               (core_clk),
      .rst_n             (core_reset_n),
      .scan_en           (scan_en),
      .bs_valid          (lane_bs_valid),
      .bs_lane           (lane_bs_lane),
      .bs_data           (lane_bs_data),
      .bs_write          (lane_bs_write),
      .bs_last           (lane_bs_last),
      .bs_marker_error   (lane_bs_marker_error),
      .bs_length_error   (lane_bs_length_error),
      .bs_frame_start    (lane_bs_frame_start),
      .ring_freed        (lane_ring_freed[lane]),
      .desc_retired      (lane_desc_retired[lane]),
      .wt_wake           (lane_wt_wake),
      .wt_valid          (lane_wt_valid),
      .wt_write          (lane_wt_write),
      .wt_addr           (lane_wt_addr),
      .wt_wdata          (lane_wt_wdata),
      .wt_copy           (lane_wt_copy),
      .wt_rdata          (wt_rdata[lane]),
      .cb_blocks         (lane_cb_blocks[lane]),
      .cb_start          (lane_cb_start[lane]),
      .cb_valid          (lane_cb_valid[lane]),
      .cb_data           (lane_cb_data[lane]),
      .slice_open        (slice_open[lane]),
      .slice_frame_start (slice_frame_start[lane]),
      .lat_start         (lane_lat_start[lane]),
      .ev_decode         (lane_ev_decode[lane]),
      .idle              (lane_idle[lane])
    );

    rvd_pipe #(.WIDTH(11)) u_station_credit (
      .clk (core_clk),
      .d   ({lane_ring_freed[lane], lane_desc_retired[lane]}),
      .q   ({dispatch_ring_freed[lane], dispatch_desc_retired[lane]})
    );

    rvd_pipe #(.WIDTH(3)) u_station_cb_blocks (
      .clk (core_clk),
      .d   (lane_cb_blocks[lane]),
      .q   (idct_cb_blocks[lane])
    );

    rvd_pipe_r #(.WIDTH(1)) u_station_cb_start (
      .clk   (core_clk),
      .rst_n (core_reset_n),
      .d     (idct_cb_start[lane]),
      .q     (lane_cb_start[lane])
    );

    rvd_pipe_r #(.WIDTH(1), .DEPTH(COEF_STATIONS)) u_station_cb_valid (
      .clk   (core_clk),
      .rst_n (core_reset_n),
      .d     (lane_cb_valid[lane]),
      .q     (idct_cb_valid[lane])
    );

    rvd_pipe #(.WIDTH(64), .DEPTH(COEF_STATIONS)) u_station_cb_data (
      .clk (core_clk),
      .d   (lane_cb_data[lane]),
      .q   (idct_cb_data[lane])
    );

    rvd_pipe_r #(.WIDTH(3)) u_station_lane_status (
      .clk   (core_clk),
      .rst_n (core_reset_n),
      .d     ({lane_idle[lane], lane_ev_decode[lane], lane_lat_start[lane]}),
      .q     ({ctrl_lane_idle[lane], ctrl_ev_decode[lane], ctrl_lat_start[lane]})
    );

    rvd_mosaic #(.LANE(lane)) u_mosaic (
      .clk               (core_clk),
      .rst_n             (core_reset_n),
      .scan_en           (scan_en),
      .rs_valid          (mosaic_rs_valid),
      .rs_lane           (mosaic_rs_lane),
      .rs_data           (mosaic_rs_data),
      .start_wake        (lane_cb_start[lane]),
      .slice_open        (slice_open[lane]),
      .slice_frame_start (slice_frame_start[lane]),
      .mos_limit         (mosaic_mos_limit[lane]),
      .slices_ready      (mosaic_slices_ready[lane]),
      .ready_frame_start (mosaic_ready_frame_start[lane]),
      .px_pull           (mosaic_px_pull[lane]),
      .px_valid          (mosaic_px_valid[lane]),
      .px_data           (mosaic_px_data[lane]),
      .lat_end           (mosaic_lat_end[lane]),
      .idle              (mosaic_idle[lane])
    );

    rvd_pipe #(.WIDTH(7)) u_station_mos_limit (
      .clk (core_clk),
      .d   (mosaic_mos_limit[lane]),
      .q   (idct_mos_limit[lane])
    );

    rvd_pipe #(.WIDTH(3)) u_station_slices_ready (
      .clk (core_clk),
      .d   ({mosaic_slices_ready[lane], mosaic_ready_frame_start[lane]}),
      .q   ({output_slices_ready[lane], output_ready_frame_start[lane]})
    );

    rvd_pipe_r #(.WIDTH(1)) u_station_px_pull (
      .clk   (core_clk),
      .rst_n (core_reset_n),
      .d     (output_px_pull[lane]),
      .q     (mosaic_px_pull[lane])
    );

    rvd_pipe_r #(.WIDTH(1)) u_station_px_valid (
      .clk   (core_clk),
      .rst_n (core_reset_n),
      .d     (mosaic_px_valid[lane]),
      .q     (output_px_valid[lane])
    );

    rvd_pipe #(.WIDTH(64)) u_station_px_data (
      .clk (core_clk),
      .d   (mosaic_px_data[lane]),
      .q   (output_px_data[lane])
    );

    rvd_pipe_r #(.WIDTH(2)) u_station_mosaic_status (
      .clk   (core_clk),
      .rst_n (core_reset_n),
      .d     ({mosaic_idle[lane], mosaic_lat_end[lane]}),
      .q     ({ctrl_mosaic_idle[lane], ctrl_lat_end[lane]})
    );
  end

  // Shared inverse transform
  rvd_idct u_idct (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .clip      (clip),
    .cb_blocks (idct_cb_blocks),
    .cb_start  (idct_cb_start),
    .cb_valid  (idct_cb_valid),
    .cb_data   (idct_cb_data),
    .mos_limit (idct_mos_limit),
    .rs_valid  (idct_rs_valid),
    .rs_lane   (idct_rs_lane),
    .rs_data   (idct_rs_data),
    .idle      (idct_idle)
  );

  rvd_pipe_r #(.WIDTH(1)) u_station_idct_status (
    .clk   (core_clk),
    .rst_n (core_reset_n),
    .d     (idct_idle),
    .q     (ctrl_idct_idle)
  );

  // Result bus station
  rvd_pipe_r #(.WIDTH(1)) u_station_rs_valid (
    .clk   (core_clk),
    .rst_n (core_reset_n),
    .d     (idct_rs_valid),
    .q     (mosaic_rs_valid)
  );

  rvd_pipe #(.WIDTH(66)) u_station_rs (
    .clk (core_clk),
    .d   ({idct_rs_lane, idct_rs_data}),
    .q   ({mosaic_rs_lane, mosaic_rs_data})
  );

  // Pixel output
  rvd_output u_output (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .frame_slices      (frame_slices),
    .slices_ready      (output_slices_ready),
    .ready_frame_start (output_ready_frame_start),
    .px_pull           (output_px_pull),
    .px_valid          (output_px_valid),
    .px_data           (output_px_data),
    .m_axis_tvalid_q   (m_axis_tvalid_q),
    .m_axis_tdata      (m_axis_tdata),
    .m_axis_tlast      (m_axis_tlast),
    .m_axis_tuser      (m_axis_tuser),
    .m_axis_tready     (m_axis_tready),
    .slice_sent        (output_slice_sent),
    .ev_frame_done     (output_ev_frame_done),
    .idle              (output_idle)
  );

  rvd_pipe_r #(.WIDTH(3)) u_station_output_status (
    .clk   (core_clk),
    .rst_n (core_reset_n),
    .d     ({output_idle, output_ev_frame_done, output_slice_sent}),
    .q     ({ctrl_output_idle, ctrl_ev_frame_done, ctrl_slice_sent})
  );

endmodule
