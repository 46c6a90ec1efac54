// BLANES-LCS layer composition sequencer
module blanes_lcs
  import lcs_pkg::*;
#(
  parameter int unsigned NUM_PIPES = 4
) (
  // clocks, resets and test
  input  logic                       pix_clk,
  input  logic                       mem_clk,
  input  logic                       cfg_clk,
  input  logic                       cam_clk,
  input  logic                       pix_rst_n,
  input  logic                       mem_rst_n,
  input  logic                       cfg_rst_n,
  input  logic                       cam_rst_n,
  input  logic                       test_mode,
  input  logic                       scan_en,
  // The chains are stitched in the flow, which connects these inputs.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]                scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]                scan_out,

  // AXI4 read master
  output logic                       m_axi_arvalid,
  input  logic                       m_axi_arready,
  output logic                       m_axi_arid,
  output logic [ADDR_WIDTH-1:0]      m_axi_araddr,
  output logic [7:0]                 m_axi_arlen,
  output logic [2:0]                 m_axi_arsize,
  output logic [1:0]                 m_axi_arburst,
  input  logic                       m_axi_rvalid,
  output logic                       m_axi_rready,
  input  logic                       m_axi_rid,
  input  logic [127:0]               m_axi_rdata,
  input  logic [1:0]                 m_axi_rresp,
  input  logic                       m_axi_rlast,

  // AXI4-Lite slave
  input  logic                       s_axil_awvalid,
  output logic                       s_axil_awready,
  input  logic [7:0]                 s_axil_awaddr,
  input  logic                       s_axil_wvalid,
  output logic                       s_axil_wready,
  input  logic [31:0]                s_axil_wdata,
  input  logic [3:0]                 s_axil_wstrb,
  output logic                       s_axil_bvalid,
  input  logic                       s_axil_bready,
  output logic [1:0]                 s_axil_bresp,
  input  logic                       s_axil_arvalid,
  output logic                       s_axil_arready,
  input  logic [7:0]                 s_axil_araddr,
  output logic                       s_axil_rvalid,
  input  logic                       s_axil_rready,
  output logic [31:0]                s_axil_rdata,
  output logic [1:0]                 s_axil_rresp,

  // clock-stop handshake
  input  logic                       stop_req,
  output logic                       stop_ack,

  // blender stream and raster
  output logic [NUM_PIPES-1:0]       blend_valid,
  input  logic [NUM_PIPES-1:0]       blend_ready,
  output logic [33*NUM_PIPES-1:0]    blend_pixel,
  input  logic                       disp_line_start,
  input  logic                       disp_vblank,

  // camera pass-through
  input  logic [143:0]               cam_in,
  output logic [143:0]               cam_out
);

  // Resets and the gated pixel clock
  logic mem_reset_n;
  logic cfg_reset_n;
  logic cam_reset_n;
  logic pix_clk_gated;
  logic pix_gate_enable;
  logic pix_hold_n;
  logic pix_port_rst_n;
  logic raster_reset_n;
  logic layer_reset_n;

  // Settings and status
  logic                   cfg_enable;
  logic [ADDR_WIDTH-1:8]  cfg_list_base;
  display_t               cfg_display;
  logic                   shadow_ready;
  logic                   shadow_busy;
  logic                   list_busy;
  logic [15:0]            frame_count;
  logic [NUM_PIPES-1:0]   range_error;
  logic                   list_read_error;
  logic                   late_list;
  logic                   line_read_error;

  // List fetch
  logic                   desc_ar_valid;
  logic                   desc_ar_ready;
  logic [ADDR_WIDTH-1:0]  desc_ar_addr;
  logic [7:0]             desc_ar_len;
  logic                   desc_r_valid;
  logic [127:0]           desc_r_data;
  logic [1:0]             desc_r_resp;
  logic                   desc_r_last;
  logic                   shadow_we;
  layer_t [NUM_PIPES-1:0] shadow_layers;
  display_t               shadow_display;

  // Layer copies and frames
  logic                   frame_start;
  logic                   frame_abort;
  logic                   frame_drained;
  layer_t [NUM_PIPES-1:0] mem_layers;
  layer_t [NUM_PIPES-1:0] pix_layers;
  // mem_display is read inside lcs_layer_state, and the pixel side needs no display height.
  /* verilator lint_off UNUSEDSIGNAL */
  display_t               mem_display;
  display_t               pix_display;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [NUM_PIPES-1:0]   pix_frame_start;
  logic [NUM_PIPES-1:0]   pix_frame_launch;

  // Line reads
  logic                   line_ar_valid;
  logic                   line_ar_ready;
  logic [ADDR_WIDTH-1:0]  line_ar_addr;
  logic [3:0]             line_ar_len;
  logic [2:0]             line_ar_pipe;
  logic                   line_ar_window_end;
  logic [NUM_PIPES-1:0]   fifo_wr_valid;
  logic [127:0]           fifo_wr_data;
  logic                   fifo_wr_window_end;
  logic [NUM_PIPES-1:0]   fifo_room;
  logic [NUM_PIPES-1:0][2:0] consumed_gray;
  logic                   line_idle;
  logic                   axi_idle;

  // Clock stop
  logic                   mem_flush;
  logic                   mem_run;
  logic                   stop_hold;
  logic                   pix_run;
  logic                   pix_start;

  // Raster and pipes
  logic                   line_start;
  logic [COORD_WIDTH-1:0] line_y;
  logic                   vblank_rise;
  logic                   stop_window;
  logic [NUM_PIPES-1:0]   overrun_toggle;
  logic [NUM_PIPES-1:0]   underrun_toggle;

  assign scan_out = '0;

  // Domain resets from their ports
  lcs_reset_sync u_mem_reset_sync (
    .clk        (mem_clk),
    .rst_n      (mem_rst_n),
    .test_mode  (test_mode),
    .test_rst_n (mem_rst_n),
    .rst_n_out  (mem_reset_n)
  );

  lcs_reset_sync u_cfg_reset_sync (
    .clk        (cfg_clk),
    .rst_n      (cfg_rst_n),
    .test_mode  (test_mode),
    .test_rst_n (cfg_rst_n),
    .rst_n_out  (cfg_reset_n)
  );

  lcs_reset_sync u_cam_reset_sync (
    .clk        (cam_clk),
    .rst_n      (cam_rst_n),
    .test_mode  (test_mode),
    .test_rst_n (cam_rst_n),
    .rst_n_out  (cam_reset_n)
  );

  // Root gate of the pixel clock
  lcs_clock_gate u_pix_gate (
    .clk         (pix_clk),
    .enable      (pix_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (pix_clk_gated)
  );

  // Pixel domain reset copies, one per consumer, all released on one edge by pix_hold_n
  lcs_reset_sync u_pix_reset_raster (
    .clk        (pix_clk_gated),
    .rst_n      (pix_hold_n),
    .test_mode  (test_mode),
    .test_rst_n (pix_rst_n),
    .rst_n_out  (raster_reset_n)
  );

  lcs_reset_sync u_pix_reset_layer (
    .clk        (pix_clk_gated),
    .rst_n      (pix_hold_n),
    .test_mode  (test_mode),
    .test_rst_n (pix_rst_n),
    .rst_n_out  (layer_reset_n)
  );

  // Registers
  lcs_cfg_regs #(
    .NUM_PIPES (NUM_PIPES)
  ) u_cfg_regs (
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (cfg_reset_n),
    .mem_clk         (mem_clk),
    .mem_rst_n       (mem_reset_n),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .cfg_enable      (cfg_enable),
    .cfg_list_base   (cfg_list_base),
    .cfg_display     (cfg_display),
    .shadow_ready    (shadow_ready),
    .list_busy       (list_busy),
    .stop_ack        (stop_ack),
    .pix_running     (mem_run),
    .frame_count     (frame_count),
    .shadow_we       (shadow_we),
    .range_error     (range_error),
    .list_read_error (list_read_error),
    .late_list       (late_list),
    .line_read_error (line_read_error),
    .mem_flush       (mem_flush),
    .overrun_toggle  (overrun_toggle),
    .underrun_toggle (underrun_toggle)
  );

  // Layer list
  lcs_desc_fetch #(
    .NUM_PIPES (NUM_PIPES)
  ) u_desc_fetch (
    .clk             (mem_clk),
    .rst_n           (mem_reset_n),
    .cfg_rst_n       (cfg_rst_n),
    .cfg_enable      (cfg_enable),
    .cfg_list_base   (cfg_list_base),
    .cfg_display     (cfg_display),
    .shadow_ready    (shadow_busy),
    .frame_start     (frame_start),
    .stop_hold       (stop_hold),
    .desc_ar_valid   (desc_ar_valid),
    .desc_ar_ready   (desc_ar_ready),
    .desc_ar_addr    (desc_ar_addr),
    .desc_ar_len     (desc_ar_len),
    .desc_r_valid    (desc_r_valid),
    .desc_r_data     (desc_r_data),
    .desc_r_resp     (desc_r_resp),
    .desc_r_last     (desc_r_last),
    .shadow_we       (shadow_we),
    .shadow_layers   (shadow_layers),
    .shadow_display  (shadow_display),
    .list_busy       (list_busy),
    .range_error     (range_error),
    .list_read_error (list_read_error)
  );

  lcs_layer_state #(
    .NUM_PIPES (NUM_PIPES)
  ) u_layer_state (
    .mem_clk         (mem_clk),
    .mem_rst_n       (mem_reset_n),
    .pix_clk         (pix_clk_gated),
    .pix_rst_n       (layer_reset_n),
    .shadow_we       (shadow_we),
    .shadow_layers   (shadow_layers),
    .shadow_display  (shadow_display),
    .mem_flush       (mem_flush),
    .mem_run         (mem_run),
    .frame_drained   (frame_drained),
    .shadow_ready    (shadow_ready),
    .shadow_busy     (shadow_busy),
    .frame_abort     (frame_abort),
    .frame_start     (frame_start),
    .frame_count     (frame_count),
    .late_list       (late_list),
    .mem_layers      (mem_layers),
    .mem_display     (mem_display),
    .vblank_rise     (vblank_rise),
    .pix_run         (pix_run),
    .pix_start       (pix_start),
    .pix_layers      (pix_layers),
    .pix_display     (pix_display),
    .pix_frame_start (pix_frame_start),
    .pix_frame_launch (pix_frame_launch)
  );

  // Line fetch
  lcs_fetch_sched #(
    .NUM_PIPES (NUM_PIPES)
  ) u_fetch_sched (
    .clk                (mem_clk),
    .rst_n              (mem_reset_n),
    .mem_layers         (mem_layers),
    .frame_start        (frame_start),
    .frame_abort        (frame_abort),
    .frame_drained      (frame_drained),
    .stop_hold          (stop_hold),
    .mem_flush          (mem_flush),
    .line_idle          (line_idle),
    .consumed_gray      (consumed_gray),
    .line_ar_valid      (line_ar_valid),
    .line_ar_ready      (line_ar_ready),
    .line_ar_addr       (line_ar_addr),
    .line_ar_len        (line_ar_len),
    .line_ar_pipe       (line_ar_pipe),
    .line_ar_window_end (line_ar_window_end)
  );

  lcs_axi_rd #(
    .NUM_PIPES (NUM_PIPES)
  ) u_axi_rd (
    .clk                (mem_clk),
    .rst_n              (mem_reset_n),
    .mem_flush          (mem_flush),
    .line_ar_valid      (line_ar_valid),
    .line_ar_ready      (line_ar_ready),
    .line_ar_addr       (line_ar_addr),
    .line_ar_len        (line_ar_len),
    .line_ar_pipe       (line_ar_pipe),
    .line_ar_window_end (line_ar_window_end),
    .desc_ar_valid      (desc_ar_valid),
    .desc_ar_ready      (desc_ar_ready),
    .desc_ar_addr       (desc_ar_addr),
    .desc_ar_len        (desc_ar_len),
    .desc_r_valid       (desc_r_valid),
    .desc_r_data        (desc_r_data),
    .desc_r_resp        (desc_r_resp),
    .desc_r_last        (desc_r_last),
    .fifo_wr_valid      (fifo_wr_valid),
    .fifo_wr_data       (fifo_wr_data),
    .fifo_wr_window_end (fifo_wr_window_end),
    .fifo_room          (fifo_room),
    .line_idle          (line_idle),
    .axi_idle           (axi_idle),
    .line_read_error    (line_read_error),
    .m_axi_arvalid      (m_axi_arvalid),
    .m_axi_arready      (m_axi_arready),
    .m_axi_arid         (m_axi_arid),
    .m_axi_araddr       (m_axi_araddr),
    .m_axi_arlen        (m_axi_arlen),
    .m_axi_arsize       (m_axi_arsize),
    .m_axi_arburst      (m_axi_arburst),
    .m_axi_rvalid       (m_axi_rvalid),
    .m_axi_rready       (m_axi_rready),
    .m_axi_rid          (m_axi_rid),
    .m_axi_rdata        (m_axi_rdata),
    .m_axi_rresp        (m_axi_rresp),
    .m_axi_rlast        (m_axi_rlast)
  );

  // Raster and clock stop
  lcs_raster u_raster (
    .clk             (pix_clk_gated),
    .rst_n           (raster_reset_n),
    .free_clk        (pix_clk),
    .port_rst_n      (pix_port_rst_n),
    .disp_line_start (disp_line_start),
    .disp_vblank     (disp_vblank),
    .pix_run         (pix_run),
    .stop_cutoff     (pix_display.stop_cutoff),
    .line_start      (line_start),
    .line_y          (line_y),
    .vblank_rise     (vblank_rise),
    .stop_window     (stop_window)
  );

  lcs_clock_stop u_clock_stop (
    .mem_clk         (mem_clk),
    .mem_rst_n       (mem_reset_n),
    .stop_req        (stop_req),
    .list_busy       (list_busy),
    .axi_idle        (axi_idle),
    .line_idle       (line_idle),
    .stop_window     (stop_window),
    .stop_ack        (stop_ack),
    .stop_hold       (stop_hold),
    .mem_flush       (mem_flush),
    .mem_run         (mem_run),
    .pix_clk         (pix_clk),
    .pix_rst_n       (pix_rst_n),
    .test_mode       (test_mode),
    .pix_port_rst_n  (pix_port_rst_n),
    .pix_gate_enable (pix_gate_enable),
    .pix_hold_n      (pix_hold_n),
    .pix_run         (pix_run),
    .pix_start       (pix_start)
  );

  // Pipes
  for (genvar p = 0; p < NUM_PIPES; p++) begin : g_pipe
    logic         pipe_reset_n;
    logic         fifo_rd_valid;
    logic [127:0] fifo_rd_data;
    logic         fifo_rd_window_end;
    logic         fifo_rd_pop;

    lcs_reset_sync u_pix_reset (
      .clk        (pix_clk_gated),
      .rst_n      (pix_hold_n),
      .test_mode  (test_mode),
      .test_rst_n (pix_rst_n),
      .rst_n_out  (pipe_reset_n)
    );

    lcs_return_fifo u_return_fifo (
      .mem_clk            (mem_clk),
      .mem_rst_n          (mem_reset_n),
      .pix_clk            (pix_clk_gated),
      .pix_rst_n          (pipe_reset_n),
      .scan_en            (scan_en),
      .mem_flush          (mem_flush),
      .line_idle          (line_idle),
      .fifo_wr_valid      (fifo_wr_valid[p]),
      .fifo_wr_data       (fifo_wr_data),
      .fifo_wr_window_end (fifo_wr_window_end),
      .fifo_room          (fifo_room[p]),
      .pix_run            (pix_run),
      .fifo_rd_valid      (fifo_rd_valid),
      .fifo_rd_data       (fifo_rd_data),
      .fifo_rd_window_end (fifo_rd_window_end),
      .fifo_rd_pop        (fifo_rd_pop)
    );

    lcs_pipe u_pipe (
      .clk                (pix_clk_gated),
      .rst_n              (pipe_reset_n),
      .fifo_rd_valid      (fifo_rd_valid),
      .fifo_rd_data       (fifo_rd_data),
      .fifo_rd_window_end (fifo_rd_window_end),
      .fifo_rd_pop        (fifo_rd_pop),
      .line_start         (line_start),
      .line_y             (line_y),
      .vblank_rise        (vblank_rise),
      .pix_frame_start    (pix_frame_start[p]),
      .pix_frame_launch   (pix_frame_launch[p]),
      .layer_enable       (pix_layers[p].enable),
      .layer_format       (pix_layers[p].format),
      .layer_alpha        (pix_layers[p].alpha),
      .layer_xpos         (pix_layers[p].xpos),
      .layer_ypos         (pix_layers[p].ypos),
      .layer_width        (pix_layers[p].width),
      .layer_height       (pix_layers[p].height),
      .display_width      (pix_display.width),
      .blend_ready        (blend_ready[p]),
      .blend_valid        (blend_valid[p]),
      .blend_pixel        (blend_pixel[33*p +: 33]),
      .consumed_gray      (consumed_gray[p]),
      .overrun_toggle     (overrun_toggle[p]),
      .underrun_toggle    (underrun_toggle[p])
    );
  end

  // Pass-through
  lcs_cam_pass u_cam_pass (
    .clk     (cam_clk),
    .rst_n   (cam_reset_n),
    .cam_in  (cam_in),
    .cam_out (cam_out)
  );

endmodule
