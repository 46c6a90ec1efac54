// Function-mode bench for the four-state run of the blanes_lcs netlist
`timescale 1ns/1ps

module netlist_four_state_tb #(
  parameter int SCAN_PORTS = 20
);

  localparam real PIX_PERIOD = 11.261;
  localparam real MEM_PERIOD = 10.0;
  localparam real CFG_PERIOD = 20.0;
  localparam real CAM_PERIOD = 13.468;
  localparam real RELEASE_NS = 203.3;
  localparam real RUN_NS = 800.0;

  logic pix_clk = 1'b0;
  logic mem_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic cam_clk = 1'b0;
  logic pix_rst_n = 1'b0;
  logic mem_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic cam_rst_n = 1'b0;

  logic                  m_axi_arready;
  logic                  m_axi_rvalid;
  logic                  m_axi_rid;
  logic [127:0]          m_axi_rdata;
  logic [1:0]            m_axi_rresp;
  logic                  m_axi_rlast;
  logic                  stop_req;
  logic [SCAN_PORTS-1:0] scan_in;
  logic                  s_axil_awvalid;
  logic [7:0]            s_axil_awaddr;
  logic                  s_axil_wvalid;
  logic [31:0]           s_axil_wdata;
  logic [3:0]            s_axil_wstrb;
  logic                  s_axil_bready;
  logic                  s_axil_arvalid;
  logic [7:0]            s_axil_araddr;
  logic                  s_axil_rready;
  logic [3:0]            blend_ready;
  logic                  disp_line_start;
  logic                  disp_vblank;
  logic [143:0]          cam_in;

  wire         m_axi_arvalid;
  wire         m_axi_arid;
  wire [39:0]  m_axi_araddr;
  wire [7:0]   m_axi_arlen;
  wire [2:0]   m_axi_arsize;
  wire [1:0]   m_axi_arburst;
  wire         m_axi_rready;
  wire         s_axil_awready;
  wire         s_axil_wready;
  wire         s_axil_bvalid;
  wire [1:0]   s_axil_bresp;
  wire         s_axil_arready;
  wire         s_axil_rvalid;
  wire [31:0]  s_axil_rdata;
  wire [1:0]   s_axil_rresp;
  wire         stop_ack;
  wire [3:0]   blend_valid;
  wire [131:0] blend_pixel;
  wire [143:0] cam_out;
  wire [SCAN_PORTS-1:0] scan_out;

  int trace;
  string trace_file;
  string bad_release = "";
  string x_input = "";
  int seed = 1;
  int mem_seed;
  int cfg_seed;
  int pix_seed;
  int cam_seed;

  // Clocks
  // cfg_clk is mem_clk divided by two with rising edges aligned.
  always #(PIX_PERIOD / 2) pix_clk = ~pix_clk;
  always #(MEM_PERIOD / 2) mem_clk = ~mem_clk;
  always #(CAM_PERIOD / 2) cam_clk = ~cam_clk;
  always @(posedge mem_clk) cfg_clk <= ~cfg_clk;

  blanes_lcs dut (
    .pix_clk         (pix_clk),
    .mem_clk         (mem_clk),
    .cfg_clk         (cfg_clk),
    .cam_clk         (cam_clk),
    .pix_rst_n       (pix_rst_n),
    .mem_rst_n       (mem_rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .cam_rst_n       (cam_rst_n),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .m_axi_arvalid   (m_axi_arvalid),
    .m_axi_arready   (m_axi_arready),
    .m_axi_arid      (m_axi_arid),
    .m_axi_araddr    (m_axi_araddr),
    .m_axi_arlen     (m_axi_arlen),
    .m_axi_arsize    (m_axi_arsize),
    .m_axi_arburst   (m_axi_arburst),
    .m_axi_rvalid    (m_axi_rvalid),
    .m_axi_rready    (m_axi_rready),
    .m_axi_rid       (m_axi_rid),
    .m_axi_rdata     (m_axi_rdata),
    .m_axi_rresp     (m_axi_rresp),
    .m_axi_rlast     (m_axi_rlast),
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
    .stop_req        (stop_req),
    .stop_ack        (stop_ack),
    .blend_valid     (blend_valid),
    .blend_ready     (blend_ready),
    .blend_pixel     (blend_pixel),
    .disp_line_start (disp_line_start),
    .disp_vblank     (disp_vblank),
    .cam_in          (cam_in),
    .cam_out         (cam_out)
  );

  // Random inputs
  // Every data and control input takes new random bits at each falling edge
  // of its clock, in reset and out of it, with no protocol behind them. With
  // +x_input=PORT that port is driven to X instead, the bad input that the
  // check must catch once its domain samples it.
  task automatic drive_mem();
    m_axi_arready = $random(mem_seed);
    m_axi_rvalid = $random(mem_seed);
    m_axi_rid = $random(mem_seed);
    m_axi_rdata = {$random(mem_seed), $random(mem_seed), $random(mem_seed), $random(mem_seed)};
    m_axi_rresp = $random(mem_seed);
    m_axi_rlast = $random(mem_seed);
    stop_req = $random(mem_seed);
    for (int bit_index = 0; bit_index < SCAN_PORTS; bit_index++)
      scan_in[bit_index] = $random(mem_seed);
    if (x_input == "m_axi_arready")
      m_axi_arready = 1'bx;
    if (x_input == "m_axi_rvalid")
      m_axi_rvalid = 1'bx;
    if (x_input == "m_axi_rlast")
      m_axi_rlast = 1'bx;
    if (x_input == "stop_req")
      stop_req = 1'bx;
    if (x_input == "scan_in")
      scan_in = 'x;
  endtask

  task automatic drive_cfg();
    s_axil_awvalid = $random(cfg_seed);
    s_axil_awaddr = $random(cfg_seed);
    s_axil_wvalid = $random(cfg_seed);
    s_axil_wdata = $random(cfg_seed);
    s_axil_wstrb = $random(cfg_seed);
    s_axil_bready = $random(cfg_seed);
    s_axil_arvalid = $random(cfg_seed);
    s_axil_araddr = $random(cfg_seed);
    s_axil_rready = $random(cfg_seed);
    if (x_input == "s_axil_awvalid")
      s_axil_awvalid = 1'bx;
    if (x_input == "s_axil_wvalid")
      s_axil_wvalid = 1'bx;
    if (x_input == "s_axil_bready")
      s_axil_bready = 1'bx;
    if (x_input == "s_axil_arvalid")
      s_axil_arvalid = 1'bx;
    if (x_input == "s_axil_rready")
      s_axil_rready = 1'bx;
  endtask

  task automatic drive_pix();
    blend_ready = $random(pix_seed);
    disp_line_start = $random(pix_seed);
    disp_vblank = $random(pix_seed);
    if (x_input == "blend_ready")
      blend_ready = 'x;
    if (x_input == "disp_line_start")
      disp_line_start = 1'bx;
    if (x_input == "disp_vblank")
      disp_vblank = 1'bx;
  endtask

  task automatic drive_cam();
    cam_in = {$random(cam_seed), $random(cam_seed), $random(cam_seed), $random(cam_seed), $random(cam_seed)};
    if (x_input == "cam_in")
      cam_in = 'x;
  endtask

  always @(negedge mem_clk) drive_mem();
  always @(negedge cfg_clk) drive_cfg();
  always @(negedge pix_clk) drive_pix();
  always @(negedge cam_clk) drive_cam();

  // Outputs as each domain samples them, just before its rising edge
  always @(posedge mem_clk)
    $fdisplay(trace, "mem_clk %0.3f m_axi_arvalid=%b m_axi_arid=%b m_axi_araddr=%b m_axi_arlen=%b m_axi_arsize=%b m_axi_arburst=%b m_axi_rready=%b stop_ack=%b",
              $realtime, m_axi_arvalid, m_axi_arid, m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst, m_axi_rready, stop_ack);

  always @(posedge cfg_clk)
    $fdisplay(trace, "cfg_clk %0.3f s_axil_awready=%b s_axil_wready=%b s_axil_bvalid=%b s_axil_bresp=%b s_axil_arready=%b s_axil_rvalid=%b s_axil_rdata=%b s_axil_rresp=%b",
              $realtime, s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp, s_axil_arready, s_axil_rvalid, s_axil_rdata, s_axil_rresp);

  always @(posedge pix_clk)
    $fdisplay(trace, "pix_clk %0.3f blend_valid=%b blend_pixel=%b", $realtime, blend_valid, blend_pixel);

  always @(posedge cam_clk)
    $fdisplay(trace, "cam_clk %0.3f cam_in=%b cam_out=%b", $realtime, cam_in, cam_out);

  // SRAM chip selects (active low), pipe 3 odd down to pipe 0 even, as the
  // pix domain samples them. With +bad_select one macro's write select is
  // held at 0, the bad input that the check must catch.
  wire [7:0] sram_csb0 = {
    dut.\g_pipe[3].u_pipe/u_line_buffer/u_sram_odd/u_macro .csb0,
    dut.\g_pipe[3].u_pipe/u_line_buffer/u_sram_even/u_macro .csb0,
    dut.\g_pipe[2].u_pipe/u_line_buffer/u_sram_odd/u_macro .csb0,
    dut.\g_pipe[2].u_pipe/u_line_buffer/u_sram_even/u_macro .csb0,
    dut.\g_pipe[1].u_pipe/u_line_buffer/u_sram_odd/u_macro .csb0,
    dut.\g_pipe[1].u_pipe/u_line_buffer/u_sram_even/u_macro .csb0,
    dut.\g_pipe[0].u_pipe/u_line_buffer/u_sram_odd/u_macro .csb0,
    dut.\g_pipe[0].u_pipe/u_line_buffer/u_sram_even/u_macro .csb0
  };
  wire [7:0] sram_csb1 = {
    dut.\g_pipe[3].u_pipe/u_line_buffer/u_sram_odd/u_macro .csb1,
    dut.\g_pipe[3].u_pipe/u_line_buffer/u_sram_even/u_macro .csb1,
    dut.\g_pipe[2].u_pipe/u_line_buffer/u_sram_odd/u_macro .csb1,
    dut.\g_pipe[2].u_pipe/u_line_buffer/u_sram_even/u_macro .csb1,
    dut.\g_pipe[1].u_pipe/u_line_buffer/u_sram_odd/u_macro .csb1,
    dut.\g_pipe[1].u_pipe/u_line_buffer/u_sram_even/u_macro .csb1,
    dut.\g_pipe[0].u_pipe/u_line_buffer/u_sram_odd/u_macro .csb1,
    dut.\g_pipe[0].u_pipe/u_line_buffer/u_sram_even/u_macro .csb1
  };

  always @(posedge pix_clk)
    $fdisplay(trace, "sram_select %0.3f csb0=%b csb1=%b", $realtime, sram_csb0, sram_csb1);

  // Reset ports
  task automatic log_ports();
    $fdisplay(trace, "ports %0.3f pix=%b mem=%b cfg=%b cam=%b", $realtime, pix_rst_n, mem_rst_n, cfg_rst_n, cam_rst_n);
  endtask

  // With +bad_release=DOMAIN that domain's port goes to X instead of 1 at its release alone, the bad input
  // that the check must catch. Icarus takes the first item of a case on a string whatever the string, so
  // the names are compared one by one.
  task automatic drive_reset(input string domain, input logic level);
    if (domain == "pix")
      pix_rst_n = level;
    if (domain == "mem")
      mem_rst_n = level;
    if (domain == "cfg")
      cfg_rst_n = level;
    if (domain == "cam")
      cam_rst_n = level;
    log_ports();
  endtask

  task automatic drive_all(input logic level);
    {pix_rst_n, mem_rst_n, cfg_rst_n, cam_rst_n} = {4{level}};
    log_ports();
  endtask

  task automatic reset_alone(input string domain, input real period);
    $fdisplay(trace, "reset %s %0.3f", domain, $realtime);
    drive_reset(domain, 1'b0);
    #(10 * period);
    $fdisplay(trace, "release %s %0.3f", domain, $realtime);
    drive_reset(domain, bad_release == domain ? 1'bx : 1'b1);
    #(RUN_NS);
  endtask

  task automatic release_alone(input string domain);
    $fdisplay(trace, "release %s %0.3f", domain, $realtime);
    drive_reset(domain, 1'b1);
    #(RUN_NS / 2);
  endtask

  initial begin
    if (!$value$plusargs("trace=%s", trace_file)) begin
      $display("FOUR-STATE ERROR: +trace is required");
      $finish(1);
    end
    void'($value$plusargs("bad_release=%s", bad_release));
    void'($value$plusargs("x_input=%s", x_input));
    void'($value$plusargs("seed=%d", seed));
    mem_seed = 4 * seed;
    cfg_seed = 4 * seed + 1;
    pix_seed = 4 * seed + 2;
    cam_seed = 4 * seed + 3;
    drive_mem();
    drive_cfg();
    drive_pix();
    drive_cam();
    if ($test$plusargs("bad_select"))
      force dut.\g_pipe[0].u_pipe/u_line_buffer/u_sram_even/u_macro .csb0 = 1'b0;
    trace = $fopen(trace_file, "w");
    if (trace == 0) begin
      $display("FOUR-STATE ERROR: cannot write %s", trace_file);
      $finish(1);
    end
    $fdisplay(trace, "reset all %0.3f", $realtime);
    drive_all(1'b0);

    // All four together from time 0
    #(RELEASE_NS);
    $fdisplay(trace, "release all %0.3f", $realtime);
    drive_all(1'b1);
    #(2 * RUN_NS);

    // Each alone while the others run; every time is off the clock edges
    reset_alone("mem", MEM_PERIOD);
    reset_alone("cfg", CFG_PERIOD);
    reset_alone("pix", PIX_PERIOD);
    reset_alone("cam", CAM_PERIOD);

    // All four asserted, then released one at a time while the rest are held
    $fdisplay(trace, "reset all %0.3f", $realtime);
    drive_all(1'b0);
    #(20 * CFG_PERIOD);
    release_alone("mem");
    release_alone("cfg");
    release_alone("pix");
    release_alone("cam");
    #(RUN_NS / 2);

    $fclose(trace);
    $display("FOUR-STATE DONE");
    $finish;
  end

endmodule
