// Function-mode bench for the four-state run of the blanes_lcs netlist
`timescale 1ns/1ps

module netlist_four_state_tb;

  localparam real PIX_PERIOD = 11.261;
  localparam real MEM_PERIOD = 10.0;
  localparam real CAM_PERIOD = 13.468;
  localparam real RELEASE_NS = 203.3;
  localparam real END_NS = 5000.0;

  logic pix_clk = 1'b0;
  logic mem_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic cam_clk = 1'b0;
  logic resets_n = 1'b0;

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
  wire [19:0]  scan_out;

  int trace;
  string trace_file;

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
    .pix_rst_n       (resets_n),
    .mem_rst_n       (resets_n),
    .cfg_rst_n       (resets_n),
    .cam_rst_n       (resets_n),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         ('0),
    .scan_out        (scan_out),
    .m_axi_arvalid   (m_axi_arvalid),
    .m_axi_arready   (1'b1),
    .m_axi_arid      (m_axi_arid),
    .m_axi_araddr    (m_axi_araddr),
    .m_axi_arlen     (m_axi_arlen),
    .m_axi_arsize    (m_axi_arsize),
    .m_axi_arburst   (m_axi_arburst),
    .m_axi_rvalid    (1'b0),
    .m_axi_rready    (m_axi_rready),
    .m_axi_rid       (1'b0),
    .m_axi_rdata     (128'b0),
    .m_axi_rresp     (2'b0),
    .m_axi_rlast     (1'b0),
    .s_axil_awvalid  (1'b0),
    .s_axil_awready  (s_axil_awready),
    .s_axil_awaddr   (8'b0),
    .s_axil_wvalid   (1'b0),
    .s_axil_wready   (s_axil_wready),
    .s_axil_wdata    (32'b0),
    .s_axil_wstrb    (4'b0),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (1'b1),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_arvalid  (1'b0),
    .s_axil_arready  (s_axil_arready),
    .s_axil_araddr   (8'b0),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (1'b1),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .stop_req        (1'b0),
    .stop_ack        (stop_ack),
    .blend_valid     (blend_valid),
    .blend_ready     (4'hF),
    .blend_pixel     (blend_pixel),
    .disp_line_start (1'b0),
    .disp_vblank     (1'b0),
    .cam_in          (144'b0),
    .cam_out         (cam_out)
  );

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
    $fdisplay(trace, "cam_clk %0.3f cam_out=%b", $realtime, cam_out);

  initial begin
    if (!$value$plusargs("trace=%s", trace_file)) begin
      $display("FOUR-STATE ERROR: +trace is required");
      $finish(1);
    end
    trace = $fopen(trace_file, "w");
    if (trace == 0) begin
      $display("FOUR-STATE ERROR: cannot write %s", trace_file);
      $finish(1);
    end
    $fdisplay(trace, "release %0.3f", RELEASE_NS);
    #(RELEASE_NS) resets_n = 1'b1;
    #(END_NS - RELEASE_NS);
    $fclose(trace);
    $display("FOUR-STATE DONE");
    $finish;
  end

endmodule
